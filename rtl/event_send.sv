// Source end of an event crossing: pending bits sent to hclk as a held word
module event_send #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] set,
  output logic             req,
  output logic [WIDTH-1:0] held,
  input  logic             ack
);

  logic             ack_sync;
  logic [WIDTH-1:0] pending;
  logic             load;

  sync_bits #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // An event in the cycle of a load stays pending for the next transfer.
  assign load = !req && !ack_sync && pending != '0;

  // The held word and req are loaded on the same edge. The bus end samples
  // the word at least two of its own cycles after req, which covers the
  // crossing's delay bound.
  always_ff @(posedge clk)
    if (!rst_n) begin
      pending <= '0;
      held <= '0;
      req <= 1'b0;
    end else begin
      pending <= (load ? '0 : pending) | set;

      if (load) begin
        held <= pending;
        req <= 1'b1;
      end else if (ack_sync) begin
        req <= 1'b0;
      end
    end

endmodule
