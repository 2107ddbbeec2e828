// DisplayPort descrambler of one lane, four symbols a clock
module lane_descrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [35:0] scrambled,
  output logic [35:0] descrambled
);

  localparam logic [8:0]  CODE_SR = 9'h11C;
  localparam logic [15:0] SEED = 16'hFFFF;
  localparam logic [15:0] TAPS = 16'h0039;

  logic [15:0] state;
  logic [15:0] next_state;
  logic [8:0]  symbol;
  logic [7:0]  mask;

  // 32 serial steps
  // Every symbol moves the LFSR on by 8 steps, control symbols too, and the
  // first output bit goes to bit 0. SR re-seeds without a step of its own.
  always_comb begin
    next_state = state;
    for (int s = 0; s < 4; s++) begin
      symbol = scrambled[9*s +: 9];
      mask = 8'd0;
      if (symbol == CODE_SR) begin
        next_state = SEED;
      end else begin
        for (int k = 0; k < 8; k++) begin
          mask[k] = next_state[15];
          next_state = {next_state[14:0], 1'b0} ^ (next_state[15] ? TAPS : 16'd0);
        end
      end
      descrambled[9*s +: 9] = symbol[8] ? symbol : {1'b0, symbol[7:0] ^ mask};
    end
  end

  always_ff @(posedge clk)
    if (!rst_n)
      state <= SEED;
    else
      state <= next_state;

endmodule
