// Chunk distributor: stream words from the FIFO to the slice engines' rate buffers
//
// Each line of the stream is four chunks of chunk_size bytes, chunk k for engine k.
// We hold one 128-bit word and send its two 64-bit halves in turn, each to the engine
// that owns it, through a two-entry queue per engine so that an engine's ready only
// moves its own queue. Outside an accepted frame every word is read and dropped,
// except while frame_ctrl holds the stream for a frame start it has not yet decided.
module chunk_dist
  import apure_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // frame control
  input  logic                      frame_start,
  input  logic                      frame_end,
  input  logic                      stream_hold,
  input  logic [15:0]               chunk_size,
  input  logic [15:0]               pic_height,
  output logic                      byte_count_error,
  output logic                      stream_drained,

  // stream FIFO read side
  input  logic                      rd_valid,
  input  logic [127:0]              rd_data,
  output logic                      rd_ready,

  // rate buffer write ports, engine e in [64*e +: 64]
  output logic [NUM_ENGINES-1:0]    rb_wr_valid,
  output logic [64*NUM_ENGINES-1:0] rb_wr_data,
  input  logic [NUM_ENGINES-1:0]    rb_wr_ready
);

  localparam int ENGINE_BITS = $clog2(NUM_ENGINES);

  logic running;
  logic lines_done;
  logic overrun;

  // frame counting on the read side, down-counters with registered last flags
  logic [13:0] line_words;
  logic [13:0] line_words_left;
  logic        line_word_last;
  logic        line_end;
  logic [15:0] lines_left;
  logic        line_last;

  // routing of halves
  logic [12:0]            chunk_halves;
  logic [12:0]            chunk_halves_left;
  logic                   chunk_half_end;
  logic [ENGINE_BITS-1:0] target;

  // held words, the spare one keeps rd_ready on a flop
  logic         word_valid;
  logic         word_half;
  logic [127:0] word_data;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic [63:0]  half_data;
  logic         take_word;
  logic         send_half;
  logic         word_done;

  // engine queues, entry 0 is the head
  logic [NUM_ENGINES-1:0] head_valid;
  logic [NUM_ENGINES-1:0] tail_valid;
  logic [63:0]            tail_data [NUM_ENGINES];

  assign half_data = word_half ? word_data[127:64] : word_data[63:0];
  assign send_half = word_valid && !tail_valid[target];
  assign word_done = send_half && word_half;

  // FIFO read
  assign rd_ready = running ? lines_done || !spare_valid : !stream_hold && !frame_start;
  assign take_word = running && !lines_done && rd_valid && !spare_valid;

  // The link writes nothing between its frame end and the next frame start, so
  // a few cycles without a word while discarding mean the FIFO is empty.
  logic [2:0] quiet_cycles;

  always_ff @(posedge clk)
    if (!rst_n || running || stream_hold || rd_valid)
      quiet_cycles <= '0;
    else if (quiet_cycles != 3'd4)
      quiet_cycles <= quiet_cycles + 3'd1;

  assign stream_drained = quiet_cycles == 3'd4;

  // frame state and read-side counters
  always_ff @(posedge clk)
    if (!rst_n) begin
      running <= 1'b0;
      lines_done <= 1'b0;
      overrun <= 1'b0;
      byte_count_error <= 1'b0;
      line_words <= '0;
      line_words_left <= '0;
      line_word_last <= 1'b0;
      line_end <= 1'b0;
      lines_left <= '0;
      line_last <= 1'b0;
      chunk_halves <= '0;
    end else begin
      byte_count_error <= 1'b0;
      line_end <= 1'b0;

      if (frame_end) begin
        running <= 1'b0;
        byte_count_error <= running && (overrun || !lines_done);
      end else if (frame_start) begin
        // A line is 4 chunks, chunk_size / 4 words of 16 bytes.
        running <= 1'b1;
        lines_done <= pic_height == 16'd0;
        overrun <= 1'b0;
        line_words <= chunk_size[15:2];
        line_words_left <= chunk_size[15:2];
        line_word_last <= chunk_size[15:2] == 14'd1;
        lines_left <= pic_height;
        line_last <= pic_height == 16'd1;
        chunk_halves <= chunk_size[15:3];
      end else if (running) begin
        if (lines_done && rd_valid)
          overrun <= 1'b1;

        if (take_word) begin
          if (line_word_last) begin
            line_words_left <= line_words;
            line_word_last <= line_words == 14'd1;
            line_end <= 1'b1;
            if (line_last)
              lines_done <= 1'b1;
          end else begin
            line_words_left <= line_words_left - 14'd1;
            line_word_last <= line_words_left == 14'd2;
          end
        end

        // Lines are counted one cycle late, which is safe because a line
        // has at least two words.
        if (line_end) begin
          lines_left <= lines_left - 16'd1;
          line_last <= lines_left == 16'd2;
        end
      end
    end

  // held words and routing
  always_ff @(posedge clk)
    if (!rst_n || frame_end) begin
      word_valid <= 1'b0;
      word_half <= 1'b0;
      spare_valid <= 1'b0;
      chunk_halves_left <= '0;
      chunk_half_end <= 1'b0;
      target <= '0;
    end else if (frame_start) begin
      word_valid <= 1'b0;
      word_half <= 1'b0;
      spare_valid <= 1'b0;
      chunk_halves_left <= chunk_size[15:3];
      chunk_half_end <= chunk_size[15:3] == 13'd1;
      target <= '0;
    end else begin
      if (send_half) begin
        word_half <= !word_half;
        if (chunk_half_end) begin
          chunk_halves_left <= chunk_halves;
          chunk_half_end <= chunk_halves == 13'd1;
          target <= target + 1'b1;
        end else begin
          chunk_halves_left <= chunk_halves_left - 13'd1;
          chunk_half_end <= chunk_halves_left == 13'd2;
        end
      end

      if (!word_valid || word_done) begin
        word_valid <= spare_valid || take_word;
        spare_valid <= 1'b0;
      end else if (take_word) begin
        spare_valid <= 1'b1;
      end
    end

  always_ff @(posedge clk) begin
    if (!word_valid || word_done) begin
      if (spare_valid)
        word_data <= spare_data;
      else
        word_data <= rd_data;
    end

    if (take_word && word_valid && !word_done)
      spare_data <= rd_data;
  end

  // engine queues
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_queue
    logic push;
    logic pop;

    assign push = send_half && target == ENGINE_BITS'(e);
    assign pop = head_valid[e] && rb_wr_ready[e];

    // Queues are emptied at frame end without a transfer, because the engines
    // drop their rate buffers on the same pulse.
    always_ff @(posedge clk)
      if (!rst_n || frame_end || frame_start) begin
        head_valid[e] <= 1'b0;
        tail_valid[e] <= 1'b0;
      end else begin
        if (pop)
          head_valid[e] <= tail_valid[e] || push;
        else if (push)
          head_valid[e] <= 1'b1;

        if (pop)
          tail_valid[e] <= tail_valid[e] && push;
        else if (push && head_valid[e])
          tail_valid[e] <= 1'b1;
      end

    always_ff @(posedge clk) begin
      if (pop) begin
        if (tail_valid[e])
          rb_wr_data[64*e +: 64] <= tail_data[e];
        else if (push)
          rb_wr_data[64*e +: 64] <= half_data;
      end else if (push && !head_valid[e]) begin
        rb_wr_data[64*e +: 64] <= half_data;
      end

      if (push && head_valid[e] && !pop)
        tail_data[e] <= half_data;
    end
  end

  assign rb_wr_valid = head_valid;

endmodule
