// Bus end of an event crossing: takes the held word once per request
module event_receive #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req,
  input  logic [WIDTH-1:0] held,
  output logic             ack,
  output logic [WIDTH-1:0] set
);

  logic req_sync;
  logic take;

  sync_bits #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // The sender holds the word from req rising until ack falls, so it is read
  // here without a synchronizer of its own.
  assign take = req_sync && !ack;
  assign set = take ? held : '0;

  always_ff @(posedge clk)
    if (!rst_n)
      ack <= 1'b0;
    else if (take)
      ack <= 1'b1;
    else if (!req_sync)
      ack <= 1'b0;

endmodule
