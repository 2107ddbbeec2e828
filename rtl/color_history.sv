// Indexed color history: 32-entry move-to-front list of the line's pixels. The list register holds the entries
// as they stood before the left pixel entered, which is what indices 1 to 31 select, so the reconstruction loop
// only adds the left pixel to its final select. The left pixel is moved to the front beside the loop.
module color_history (
  input  logic        clk,
  input  logic        advance,
  input  logic        clear,
  input  logic        step,
  input  logic        line_start,
  input  logic [25:0] left_pixel,
  input  logic [4:0]  index,
  output logic [25:0] entry,
  output logic        entry_valid
);

  localparam int SIZE = 32;

  logic [25:0]     pixels [SIZE];
  logic [SIZE-1:0] valid;

  // move to front, entries behind the match stay in place
  logic [SIZE-1:0] match;
  logic [SIZE-1:0] shift;

  always_comb
    for (int j = 0; j < SIZE; j++)
      match[j] = valid[j] && (pixels[j] == left_pixel);

  always_comb
    for (int j = 0; j < SIZE; j++)
      shift[j] = (j == 0) || (match & ((SIZE)'(1) << j) - 1'b1) == '0;

  always_ff @(posedge clk)
    if (clear)
      valid <= '0;
    else if (advance && step) begin
      if (line_start) begin
        valid <= '0;
      end else begin
        valid[0] <= 1'b1;
        for (int j = 1; j < SIZE; j++)
          if (shift[j])
            valid[j] <= valid[j-1];
      end
    end

  always_ff @(posedge clk)
    if (advance && step && !line_start) begin
      pixels[0] <= left_pixel;
      for (int j = 1; j < SIZE; j++)
        if (shift[j])
          pixels[j] <= pixels[j-1];
    end

  // index j selects entry j - 1
  assign entry = pixels[index - 5'd1];
  assign entry_valid = (index != 5'd0) && valid[index - 5'd1];

endmodule
