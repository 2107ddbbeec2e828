// Sending end of a configuration crossing (four-phase request and acknowledge)
//
// We copy the register value into a held data register, raise req one cycle
// later and keep the data until the peer has dropped ack again. A transfer
// starts whenever the held copy differs from the register, and once more
// after every reset of this end, so a peer that comes back from reset gets
// the whole value even when it has not changed here.
module config_send #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] value,
  output logic             req,
  output logic [WIDTH-1:0] data,
  input  logic             ack
);

  logic ack_sync;
  logic resend;
  logic loaded;
  logic idle;

  sync_bits #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  assign idle = !req && !loaded && !ack_sync;

  always_ff @(posedge clk)
    if (!rst_n) begin
      req <= 1'b0;
      data <= '0;
      resend <= 1'b1;
      loaded <= 1'b0;
    end else begin
      // load, then request
      if (idle && (resend || value != data)) begin
        data <= value;
        resend <= 1'b0;
        loaded <= 1'b1;
      end

      if (loaded) begin
        req <= 1'b1;
        loaded <= 1'b0;
      end

      if (req && ack_sync)
        req <= 1'b0;
    end

endmodule
