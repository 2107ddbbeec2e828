// Event crossings from a core and a link source into hclk, against the latency bound
`timescale 1ns/1ps
module event_transfer_tb;

  localparam int WIDTH = 4;
  localparam real HCLK_PERIOD = 5.0;
  localparam real SOURCE_PERIOD [2] = '{1.25, 4.938};
  localparam int CYCLES = 200000;

  logic hclk = 1'b0;
  logic hrst_n = 1'b0;
  int   errors = 0;
  // An event must reach IRQ_STATUS within 12 hclk plus 9 source cycles of its
  // own cycle. +bound_cut=N takes N ps off that, to see the check fail.
  int   bound_cut = 0;

  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic             clk = 1'b0;
    logic             rst_n = 1'b0;
    logic [WIDTH-1:0] set = '0;
    logic             req;
    logic [WIDTH-1:0] held;
    logic             ack;
    logic [WIDTH-1:0] taken;
    real              queued [WIDTH][$];
    real              in_flight [WIDTH][$];
    real              worst = 0.0;
    int               delivered = 0;
    int               rate = 5;

    // a source clock off any multiple of hclk
    initial begin
      #(0.37 * (p + 1));
      forever #(SOURCE_PERIOD[p] / 2) clk = ~clk;
    end

    event_send #(.WIDTH(WIDTH)) u_send (
      .clk   (clk),
      .rst_n (rst_n),
      .set   (set),
      .req   (req),
      .held  (held),
      .ack   (ack)
    );

    event_receive #(.WIDTH(WIDTH)) u_receive (
      .clk   (hclk),
      .rst_n (rst_n && hrst_n),
      .req   (req),
      .held  (held),
      .ack   (ack),
      .set   (taken)
    );

    // events, changed right after each source edge and sampled at the next
    always @(posedge clk) begin
      #0.05;
      for (int b = 0; b < WIDTH; b++)
        set[b] <= rst_n && $urandom_range(99) < rate;
    end

    // A load at the next edge takes the events queued before this cycle.
    always @(negedge clk) begin
      if (u_send.load)
        for (int b = 0; b < WIDTH; b++) begin
          if (in_flight[b].size() != 0) begin
            $error("pair %0d: a load while bit %0d is still in flight", p, b);
            errors++;
          end
          in_flight[b] = queued[b];
          queued[b].delete();
        end
      for (int b = 0; b < WIDTH; b++)
        if (set[b])
          queued[b].push_back($realtime - SOURCE_PERIOD[p] / 2);
    end

    // The bits taken in this cycle reach IRQ_STATUS at the next hclk edge.
    always @(negedge hclk) begin
      for (int b = 0; b < WIDTH; b++) begin
        if (taken[b] != (u_receive.take && in_flight[b].size() != 0)) begin
          $error("pair %0d: bit %0d taken %0b with %0d events in flight", p, b, taken[b],
                 in_flight[b].size());
          errors++;
        end
        if (taken[b]) begin
          automatic real arrival = $realtime + HCLK_PERIOD / 2;
          for (int e = 0; e < in_flight[b].size(); e++) begin
            automatic real latency = arrival - in_flight[b][e];
            if (latency > worst)
              worst = latency;
            if (latency > 12 * HCLK_PERIOD + 9 * SOURCE_PERIOD[p] - bound_cut / 1000.0) begin
              $error("pair %0d: bit %0d took %.3f ns", p, b, latency);
              errors++;
            end
          end
          delivered += in_flight[b].size();
          in_flight[b].delete();
        end
      end
    end
  end

  initial begin
    void'($value$plusargs("bound_cut=%d", bound_cut));
    repeat (4) @(posedge hclk);
    hrst_n = 1'b1;
    g_pair[0].rst_n = 1'b1;
    g_pair[1].rst_n = 1'b1;

    // sparse, then dense, then single events far apart
    repeat (CYCLES / 4) @(posedge hclk);
    g_pair[0].rate = 60;
    g_pair[1].rate = 60;
    repeat (CYCLES / 4) @(posedge hclk);
    g_pair[0].rate = 1;
    g_pair[1].rate = 1;
    repeat (CYCLES / 2) @(posedge hclk);
    g_pair[0].rate = 0;
    g_pair[1].rate = 0;
    repeat (100) @(posedge hclk);

    for (int p = 0; p < 2; p++)
      for (int b = 0; b < WIDTH; b++)
        if (p == 0 ? g_pair[0].queued[b].size() + g_pair[0].in_flight[b].size() != 0
                   : g_pair[1].queued[b].size() + g_pair[1].in_flight[b].size() != 0) begin
          $error("pair %0d: bit %0d has events left", p, b);
          errors++;
        end

    $display("core events %0d, worst %.3f ns of %.3f; link events %0d, worst %.3f ns of %.3f",
             g_pair[0].delivered, g_pair[0].worst, 12 * HCLK_PERIOD + 9 * SOURCE_PERIOD[0],
             g_pair[1].delivered, g_pair[1].worst, 12 * HCLK_PERIOD + 9 * SOURCE_PERIOD[1]);
    if (errors == 0)
      $display("EVENT TRANSFER PASS");
    else
      $fatal(1, "EVENT TRANSFER FAIL, %0d errors", errors);
    $finish;
  end

endmodule
