// Previous reconstructed line in the 256x256, nine 26-bit pixels a word, and the port it shares with the rate
// buffer. The above pixels leave as a stream that runs LEAD positions ahead of the reconstruction, and each word is
// read into a register a whole word before the stream reaches it, so the macro's output never meets the pixel
// loop. Line writes come first on the port, since a line read can wait a cycle.
module line_buffer #(
  parameter int LEAD = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,
  input  logic         advance,

  input  logic         write_valid,
  input  logic [25:0]  write_pixel,
  output logic [25:0]  above_pixel,

  input  logic         extension_request,
  input  logic         extension_write,
  input  logic [7:0]   extension_addr,
  input  logic [255:0] extension_wdata,
  output logic         extension_grant,
  output logic [255:0] extension_rdata,

  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [255:0] ram_wdata,
  input  logic [255:0] ram_rdata
);

  localparam int LINE_WORDS = 214;
  localparam int START = LEAD + 1;

  function automatic logic [7:0] next_word(input logic [7:0] word);
    return (word == 8'(LINE_WORDS - 1)) ? 8'd0 : word + 8'd1;
  endfunction

  // above stream position
  logic [7:0]   stream_word;
  logic [3:0]   stream_lane;
  logic [233:0] current_word;
  logic [233:0] ahead_word;
  logic [7:0]   read_word;
  logic         read_pending;
  logic         read_return;
  logic         word_end;

  assign word_end = (stream_lane == 4'd8) || ((stream_word == 8'(LINE_WORDS - 1)) && (stream_lane == 4'd2));

  // the stream runs one position ahead of above_pixel, which leaves from a register
  always_ff @(posedge clk)
    if (advance)
      above_pixel <= current_word[26*stream_lane +: 26];

  always_ff @(posedge clk)
    if (!rst_n || restart) begin
      stream_word <= 8'(START / 9);
      stream_lane <= 4'(START % 9);
      read_word <= next_word(8'(START / 9));
      read_pending <= 1'b1;
    end else begin
      if (read_return) begin
        read_pending <= 1'b0;
        read_word <= next_word(read_word);
      end
      if (advance) begin
        if (word_end) begin
          stream_word <= next_word(stream_word);
          stream_lane <= '0;
          read_pending <= 1'b1;
        end else begin
          stream_lane <= stream_lane + 4'd1;
        end
      end
    end

  // entering word w reads word w + 1 into the ahead register; a read that lands on the very cycle the stream
  // moves on goes straight to the current word
  logic         read_return_q;

  always_ff @(posedge clk)
    if (!rst_n || restart)
      read_return_q <= 1'b0;
    else
      read_return_q <= read_return;

  always_ff @(posedge clk) begin
    if (advance && word_end)
      current_word <= read_return_q ? ram_rdata[233:0] : ahead_word;
    if (read_return_q)
      ahead_word <= ram_rdata[233:0];
  end

  // write packing: the ninth pixel goes straight to the macro with the eight held ones
  logic [207:0] pack_word;
  logic [3:0]   pack_lane;
  logic [7:0]   pack_index;
  logic         pack_end;
  logic         write_now;
  logic [233:0] write_data;

  assign pack_end = (pack_lane == 4'd8) || ((pack_index == 8'(LINE_WORDS - 1)) && (pack_lane == 4'd2));
  assign write_now = write_valid && pack_end;

  always_ff @(posedge clk)
    if (!rst_n || restart) begin
      pack_lane <= '0;
      pack_index <= '0;
    end else if (write_valid) begin
      if (pack_end) begin
        pack_lane <= '0;
        pack_index <= next_word(pack_index);
      end else begin
        pack_lane <= pack_lane + 4'd1;
      end
    end

  // Pixels go into their lanes by constant index, because a write at a variable offset comes back from Yosys
  // as a negative-base part-select that Verilator reads wrongly in the netlist.
  always_ff @(posedge clk)
    if (write_valid && !pack_end)
      for (int lane = 0; lane < 8; lane++)
        if (pack_lane[2:0] == 3'(lane))
          pack_word[26*lane +: 26] <= write_pixel;

  always_comb begin
    write_data = {26'd0, pack_word};
    for (int lane = 0; lane < 9; lane++)
      if (pack_lane == 4'(lane))
        write_data[26*lane +: 26] = write_pixel;
  end

  // port: line write, then line read, then the rate buffer
  assign read_return = read_pending && !read_return_q && !write_now;
  assign extension_grant = extension_request && !read_return && !write_now;

  assign ram_ce = write_now || read_return || extension_request;
  assign ram_we = write_now ? 1'b1 : read_return ? 1'b0 : extension_write;
  assign ram_addr = write_now ? pack_index : read_return ? read_word : extension_addr;
  assign ram_wdata = write_now ? {22'd0, write_data} : extension_wdata;
  assign extension_rdata = ram_rdata;

endmodule
