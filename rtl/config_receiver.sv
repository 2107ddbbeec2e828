// Receiving end of a configuration crossing (four-phase request and acknowledge)
module config_receiver #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req,
  input  logic [WIDTH-1:0] data,
  output logic             ack,
  output logic [WIDTH-1:0] value
);

  logic req_sync;

  sync_bits #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // The sender holds data from before req rises until ack falls, so data is
  // sampled here without a synchronizer of its own.
  always_ff @(posedge clk)
    if (!rst_n) begin
      ack <= 1'b0;
      value <= RESET_VALUE;
    end else if (req_sync && !ack) begin
      ack <= 1'b1;
      value <= data;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end

endmodule
