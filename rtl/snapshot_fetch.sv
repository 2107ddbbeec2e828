// Bus end of a snapshot crossing: requests held values from a peer in a loop
module snapshot_fetch #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             req,
  input  logic             ack,
  input  logic [WIDTH-1:0] held,
  output logic [WIDTH-1:0] snapshot
);

  logic ack_sync;

  sync_bits #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // The peer holds its values from raising ack until req falls, and they
  // were launched no later than ack, so they are stable once ack_sync is seen.
  always_ff @(posedge clk)
    if (!rst_n) begin
      req <= 1'b0;
      snapshot <= '0;
    end else begin
      if (!req && !ack_sync)
        req <= 1'b1;

      if (req && ack_sync) begin
        req <= 1'b0;
        snapshot <= held;
      end
    end

endmodule
