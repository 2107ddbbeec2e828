// Scan shift through every chain of the layout netlist at once
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;
  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;

  // Shift cycles past the longest chain, so every chain is compared on at least this many bits
  localparam int MARKER_BITS = 256;

  logic         shift_clock = 1'b0;
  logic [143:0] lnk_sym = '0;
  logic [63:0]  dsi0_data;
  logic         dsi0_valid;
  logic         dsi0_last;
  logic [7:0]   dsi0_keep;
  logic [63:0]  dsi1_data;
  logic         dsi1_valid;
  logic         dsi1_last;
  logic [7:0]   dsi1_keep;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         irq;

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // Shift mode
  // The resets stay asserted throughout, since test mode may only be left with all three asserted together.
  apure_dsc dut (
    .lnk_clk    (shift_clock),
    .lnk_rst_n  (1'b0),
    .lnk_sym    (lnk_sym),
    .dsi0_data  (dsi0_data),
    .dsi0_valid (dsi0_valid),
    .dsi0_last  (dsi0_last),
    .dsi0_keep  (dsi0_keep),
    .dsi0_ready (1'b1),
    .dsi1_data  (dsi1_data),
    .dsi1_valid (dsi1_valid),
    .dsi1_last  (dsi1_last),
    .dsi1_keep  (dsi1_keep),
    .dsi1_ready (1'b1),
    .hclk       (shift_clock),
    .hresetn    (1'b0),
    .hsel       (1'b0),
    .haddr      (12'h000),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hready     (1'b1),
    .hwdata     (32'h0),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .core_clk   (shift_clock),
    .core_rst_n (1'b0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .irq        (irq)
  );

  // Chain list
  int    length [CHAINS];
  int    parity [CHAINS];
  string clock [CHAINS];

  task automatic read_chains(string path);
    int file;
    int chain;
    int count;
    string name;
    int chain_length;
    int chain_parity;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open chain list %s", path);
    for (int index = 0; index < CHAINS; index++) begin
      count = $fscanf(file, "%d %d %d %s\n", chain, chain_length, chain_parity, name);
      if (count != 4 || chain != index) $fatal(1, "%s: line %0d is not chain %0d", path, index + 1, index);
      if (chain_length < 1 || chain_length > MAX_LENGTH) $fatal(1, "chain %0d: length %0d", index, chain_length);
      length[index] = chain_length;
      parity[index] = chain_parity;
      clock[index] = name;
    end
    $fclose(file);
  endtask

  // Pattern and what came back
  logic [15:0] pattern [MAX_LENGTH + MARKER_BITS + 1];
  logic [15:0] returned [MAX_LENGTH + MARKER_BITS];
  int cycles;

  // A chain of the wrong length or parity is located by trying every other lag.
  function automatic string diagnose(int chain);
    for (int lag = 1; lag < cycles - 32; lag++) begin
      for (int invert = 0; invert < 2; invert++) begin
        int match = 1;
        for (int cycle = lag - 1; cycle < cycles && match; cycle++)
          match = returned[cycle][chain] === (pattern[cycle + 1 - lag][chain] ^ invert[0]);
        if (match) return $sformatf("pattern returns after %0d cycles with %s parity", lag, invert ? "odd" : "even");
      end
    end
    return "pattern never returns";
  endfunction

  initial begin
    string path;
    int longest;
    int mismatches;
    int first_bad;
    int passed;
    int failed;
    int domain_passed [string];
    int domain_total [string];
    logic [31:0] state;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    read_chains(path);
    longest = 0;
    foreach (length[chain]) longest = length[chain] > longest ? length[chain] : longest;
    cycles = longest + MARKER_BITS;

    // xorshift32, 16 bits a cycle
    state = 32'h1d87_2b41;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern[cycle] = state[23:8];
    end

    // Shift: a bit applied before edge N leaves the last flop after edge N + length - 1.
    scan_in = pattern[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge shift_clock);
      @(negedge shift_clock);
      returned[cycle] = scan_out;
      scan_in = pattern[cycle + 1];
    end

    // Compare
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      first_bad = -1;
      for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
        if (returned[cycle][chain] !== (pattern[cycle + 1 - length[chain]][chain] ^ parity[chain][0])) begin
          mismatches++;
          if (first_bad < 0) first_bad = cycle;
        end
      end
      domain_total[clock[chain]]++;
      domain_passed[clock[chain]] += mismatches == 0;
      if (mismatches == 0) begin
        passed++;
        $display("PASS chain %2d %s %4d flops, %s parity, %0d bits compared", chain, clock[chain],
                 length[chain], parity[chain] ? "odd" : "even", cycles - length[chain] + 1);
      end else begin
        failed++;
        $error("chain %0d (%s): %0d of %0d bits wrong from cycle %0d", chain, clock[chain], mismatches,
               cycles - length[chain] + 1, first_bad);
        $display("FAIL chain %2d %s %4d flops, %s parity expected: %s", chain, clock[chain], length[chain],
                 parity[chain] ? "odd" : "even", diagnose(chain));
      end
    end

    foreach (domain_total[name])
      $display("%s: %0d of %0d chains shift", name, domain_passed[name], domain_total[name]);
    $display("%0d shift cycles, %0.1f us simulated", cycles, $realtime / 1000.0);
    $display("%0d passed, %0d failed", passed, failed);
    $display("SCAN CHECK %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
