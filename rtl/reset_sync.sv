// Reset synchronizer for an asynchronous reset pin
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic test_mode_n;
  logic bypass_n;
  logic synced_n;

  // The kit's scan flops have no asynchronous reset, so the pin is sampled
  // like data. Clocks must run while the pin is held low.
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  // Test bypass from kit gates. Synthesis folded a plain mux into a gate with
  // a consensus term, which left the raw pin on a timing path in mission mode.
  // With separate NAND gates, test_mode at 0 cuts the pin at the first gate.
  INVx1_ASAP7_75t_R u_test_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  NAND2x1_ASAP7_75t_R u_bypass_gate (
    .A (test_mode),
    .B (rst_pin_n),
    .Y (bypass_n)
  );

  NAND2x1_ASAP7_75t_R u_synced_gate (
    .A (test_mode_n),
    .B (stage2),
    .Y (synced_n)
  );

  NAND2x1_ASAP7_75t_R u_select_gate (
    .A (bypass_n),
    .B (synced_n),
    .Y (rst_n)
  );

endmodule
