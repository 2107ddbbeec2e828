// Four-state reset check: no control output is unknown once each domain's reset has acted
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 1.25;
  localparam real LINK_PERIOD = 4.938;
  localparam real BUS_PERIOD = 5.0;

  // Cycles of core_clk watched after the resets end
  localparam int WATCH_CYCLES = 2000;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         lnk_clk = 1'b0;
  logic         lnk_rst_n = 1'b0;
  logic [143:0] lnk_sym = '0;
  logic [63:0]  dsi0_data;
  logic         dsi0_valid;
  logic         dsi0_last;
  logic [7:0]   dsi0_keep;
  logic         dsi0_ready = 1'b1;
  logic [63:0]  dsi1_data;
  logic         dsi1_valid;
  logic         dsi1_last;
  logic [7:0]   dsi1_keep;
  logic         dsi1_ready = 1'b1;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic         hready = 1'b1;
  logic [31:0]  hwdata = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         irq;

  apure_dsc dut (.*);

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(LINK_PERIOD / 2) lnk_clk = !lnk_clk;
  always #(BUS_PERIOD / 2) hclk = !hclk;

  // The data words may stay unknown while valid is low, so only the controls are watched.
  logic [9:0] controls;
  assign controls = {dsi0_valid, dsi0_last, dsi1_valid, dsi1_last, hreadyout, hresp, irq, |dsi0_keep, |dsi1_keep,
                     |scan_out};

  int errors = 0;
  logic watching = 1'b0;

  always @(posedge core_clk)
    if (watching && $isunknown(controls)) begin
      errors++;
      if (errors <= 5)
        $display("RESET X at %0t: controls %b", $time, controls);
    end

  // AHB read of STATUS once every domain is up
  task automatic read_status(output logic [31:0] value);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 12'h00C;
    hwrite = 1'b0;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    value = hrdata;
  endtask

  initial begin
    logic [31:0] status;

    // Resets held for 20 ns, longer than three periods of the slowest clock
    #20;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    lnk_rst_n = 1'b1;

    // The reset synchronizers take a few cycles of their own clock.
    repeat (8) @(posedge hclk);
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge core_clk);

    read_status(status);
    if ($isunknown(status))
      begin
        errors++;
        $display("RESET X: STATUS reads %h", status);
      end

    if (errors == 0)
      $display("RESET CHECK PASS: no control output unknown in %0d core cycles after reset", WATCH_CYCLES);
    else
      $error("RESET CHECK FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
