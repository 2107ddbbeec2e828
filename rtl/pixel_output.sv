// YCoCg-R to RGB and the output queue behind px_valid and px_ready
module pixel_output #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        in_valid,
  input  logic [7:0]  in_y,
  input  logic [8:0]  in_co,
  input  logic [8:0]  in_cg,
  output logic        room,

  output logic        px_valid,
  output logic [23:0] px_data,
  input  logic        px_ready
);

  function automatic logic [7:0] clamp_component(input logic signed [10:0] value);
    if (value < 0)
      return 8'd0;
    else if (value > 11'sd255)
      return 8'd255;
    else
      return value[7:0];
  endfunction

  // color conversion, one register stage
  logic signed [10:0] co;
  logic signed [10:0] cg;
  logic signed [10:0] temp;
  logic signed [10:0] green;
  logic signed [10:0] blue;
  logic signed [10:0] red;
  logic               rgb_valid;
  logic [23:0]        rgb;

  assign co = $signed({2'b00, in_co}) - 11'sd256;
  assign cg = $signed({2'b00, in_cg}) - 11'sd256;
  assign temp = $signed({3'b000, in_y}) - (cg >>> 1);
  assign green = cg + temp;
  assign blue = temp - (co >>> 1);
  assign red = co + blue;

  always_ff @(posedge clk)
    if (!rst_n || clear)
      rgb_valid <= 1'b0;
    else
      rgb_valid <= in_valid;

  always_ff @(posedge clk)
    if (in_valid)
      rgb <= {clamp_component(red), clamp_component(green), clamp_component(blue)};

  // output queue
  logic [23:0] queue [DEPTH];
  logic [$clog2(DEPTH):0] count;
  logic [$clog2(DEPTH)-1:0] head;
  logic [$clog2(DEPTH)-1:0] tail;
  logic [$clog2(DEPTH):0] count_next;
  logic pop;

  assign pop = px_valid && px_ready;
  assign count_next = count + ($clog2(DEPTH)+1)'(rgb_valid) - ($clog2(DEPTH)+1)'(pop);

  // room counts the pixels of this cycle's advance and of the two stages behind it
  always_ff @(posedge clk)
    if (!rst_n || clear) begin
      count <= '0;
      head <= '0;
      tail <= '0;
      room <= 1'b0;
    end else begin
      count <= count_next;
      if (rgb_valid)
        tail <= tail + 1'b1;
      if (pop)
        head <= head + 1'b1;
      room <= count_next + ($clog2(DEPTH)+1)'(in_valid) <= ($clog2(DEPTH)+1)'(DEPTH - 2);
    end

  always_ff @(posedge clk)
    if (rgb_valid)
      queue[tail] <= rgb;

  assign px_valid = count != '0;
  assign px_data = queue[head];

endmodule
