// Sticky event flags, cleared from another domain by request and acknowledge
module sticky_events #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] set,
  output logic [WIDTH-1:0] flags,
  input  logic             clear_req,
  input  logic [WIDTH-1:0] clear_mask,
  output logic             clear_ack
);

  logic             req_sync;
  logic             take;
  logic [WIDTH-1:0] clear;

  sync_bits #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clear_req),
    .q     (req_sync)
  );

  // The mask is held while the request is up, so it is read directly.
  assign take = req_sync && !clear_ack;
  assign clear = take ? clear_mask : '0;

  // An event in the cycle of a clear keeps its flag set.
  always_ff @(posedge clk)
    if (!rst_n)
      flags <= '0;
    else
      flags <= (flags & ~clear) | set;

  always_ff @(posedge clk)
    if (!rst_n)
      clear_ack <= 1'b0;
    else if (take)
      clear_ack <= 1'b1;
    else if (!req_sync)
      clear_ack <= 1'b0;

endmodule
