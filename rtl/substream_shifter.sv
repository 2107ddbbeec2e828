// Funnel shifter of one substream, next bit in bit 83
module substream_shifter (
  input  logic        clk,
  input  logic        advance,
  input  logic        load,
  input  logic        update,
  input  logic [5:0]  consume,
  input  logic        append,
  input  logic [47:0] word,
  output logic [83:0] bits,
  output logic [6:0]  count
);

  logic [83:0] kept;
  logic [6:0]  kept_count;
  logic [83:0] placed;

  assign kept = bits << consume;
  assign kept_count = count - 7'(consume);
  assign placed = {word, 36'd0} >> kept_count;

  always_ff @(posedge clk)
    if (advance) begin
      if (load) begin
        bits <= {word, 36'd0};
        count <= 7'd48;
      end else if (update) begin
        bits <= append ? (kept | placed) : kept;
        count <= kept_count + (append ? 7'd48 : 7'd0);
      end
    end

endmodule
