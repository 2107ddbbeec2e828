// Reset synchronizer for an asynchronous reset pin
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // The kit's scan flops have no asynchronous reset, so the pin is sampled
  // like data. Clocks must run while the pin is held low.
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  // test bypass
  assign rst_n = test_mode ? rst_pin_n : stage2;

endmodule
