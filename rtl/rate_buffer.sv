// Rate buffer: a ring of 424 eight-byte units, 0 to 255 in the 256x64 and 256 to 423 in words 214 to 255 of the
// line buffer. The write side marks where each slice starts and keeps the next slice's first 32 bytes aside; the
// read side jumps to the mark once the decoder has taken its last word of the old slice, so the zero fill is never
// read and slices run back to back. Fetched units go into a 32-byte window whose first three 6-byte groups are the
// next mux words.
module rate_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  input  logic [12:0]  chunk_units,
  input  logic [15:0]  slice_height,
  input  logic [15:0]  initial_dec_delay,

  input  logic         wr_valid,
  input  logic [63:0]  wr_data,
  output logic         wr_ready,

  output logic         small_ce,
  output logic         small_we,
  output logic [7:0]   small_addr,
  output logic [63:0]  small_wdata,
  input  logic [63:0]  small_rdata,

  output logic         extension_request,
  output logic         extension_write,
  output logic [7:0]   extension_addr,
  output logic [255:0] extension_wdata,
  input  logic         extension_grant,
  input  logic [255:0] extension_rdata,

  output logic         slice_due,
  output logic [143:0] slice_head,
  input  logic         slice_begin,
  input  logic         slice_finish,

  output logic [2:0]   word_count,
  output logic [47:0]  word0,
  output logic [47:0]  word1,
  output logic [47:0]  word2,
  input  logic [1:0]   word_pop,

  output logic         busy,
  output logic         overflow
);

  localparam int UNITS = 424;
  localparam int SMALL_UNITS = 256;
  localparam int EXTENSION_BASE_WORD = 214;
  localparam int MARKERS = 3;

  function automatic logic [8:0] next_unit(input logic [8:0] unit);
    return (unit == 9'(UNITS - 1)) ? 9'd0 : unit + 9'd1;
  endfunction

  // write holding buffer, two entries
  logic [63:0] hold_data [2];
  logic [8:0]  hold_addr [2];
  logic [1:0]  hold_count;
  logic        hold_push;
  logic        hold_pop;

  // unit counters (wrap at 2^16, never more than UNITS apart)
  logic [15:0] accepted_total;
  logic [15:0] stored_total;
  logic [15:0] fetched_total;
  logic [8:0]  accept_addr;
  logic [15:0] allocated;

  assign allocated = accepted_total - fetched_total;
  assign hold_push = wr_valid && wr_ready;

  // slice boundaries on the write side
  logic [12:0] write_chunk_unit;
  logic [15:0] write_line;
  logic        write_slice_first;

  assign write_slice_first = (write_chunk_unit == 13'd0) && (write_line == 16'd0);

  always_ff @(posedge clk)
    if (!rst_n || clear) begin
      write_chunk_unit <= '0;
      write_line <= '0;
    end else if (hold_push) begin
      if (write_chunk_unit == chunk_units - 13'd1) begin
        write_chunk_unit <= '0;
        write_line <= (write_line == slice_height - 16'd1) ? 16'd0 : write_line + 16'd1;
      end else begin
        write_chunk_unit <= write_chunk_unit + 13'd1;
      end
    end

  // slice start markers
  logic [8:0]  marker_addr [MARKERS];
  logic [15:0] marker_total [MARKERS];
  logic [15:0] marker_delay [MARKERS];
  logic [2:0]  marker_count;
  logic        marker_push;
  logic        marker_pop;
  logic        marker_lost;

  assign marker_push = hold_push && write_slice_first;
  assign marker_lost = marker_push && (marker_count == 3'(MARKERS)) && !marker_pop;

  always_ff @(posedge clk)
    if (!rst_n || clear) begin
      marker_count <= '0;
      for (int i = 0; i < MARKERS; i++) begin
        marker_addr[i] <= '0;
        marker_total[i] <= '0;
        marker_delay[i] <= '0;
      end
    end else begin
      for (int i = 0; i < MARKERS; i++) begin
        if (marker_pop) begin
          if (i < MARKERS - 1) begin
            marker_addr[i] <= marker_addr[i+1];
            marker_total[i] <= marker_total[i+1];
            marker_delay[i] <= (marker_delay[i+1] != 16'd0) ? marker_delay[i+1] - 16'd1 : 16'd0;
          end
        end else begin
          marker_delay[i] <= (marker_delay[i] != 16'd0) ? marker_delay[i] - 16'd1 : 16'd0;
        end
        if (marker_push && !marker_lost && (3'(i) == marker_count - 3'(marker_pop))) begin
          marker_addr[i] <= accept_addr;
          marker_total[i] <= accepted_total;
          marker_delay[i] <= initial_dec_delay;
        end
      end
      marker_count <= marker_count + 3'(marker_push && !marker_lost) - 3'(marker_pop);
    end

  // head of the next slice. Its fourth unit goes into the window at the jump, so group 0 finds its three words
  // even when the slice's first fetches go through the line buffer port, at two cycles for each new word. A slice
  // that arrives while another one still waits to start gets no head and starts from the window instead, three
  // cycles later.
  logic [255:0] head_data;
  logic [2:0]   head_fill;
  logic         head_valid;
  logic         head_capture;

  assign head_capture = marker_push && (marker_count - 3'(marker_pop) == 3'd0);

  always_ff @(posedge clk)
    if (!rst_n || clear) begin
      head_valid <= 1'b0;
      head_fill <= '0;
    end else if (head_capture) begin
      head_valid <= 1'b1;
      head_fill <= 3'd1;
    end else if (marker_pop) begin
      head_valid <= 1'b0;
    end else if (hold_push && head_valid && head_fill != 3'd4) begin
      head_fill <= head_fill + 3'd1;
    end

  // Lanes are written by constant index here and in the staging word. A write at a variable offset comes back
  // from Yosys as a part-select with a negative base, which Verilator reads wrongly in the netlist.
  always_ff @(posedge clk)
    if (head_capture)
      head_data[63:0] <= wr_data;
    else if (hold_push && head_valid && head_fill != 3'd4)
      for (int lane = 1; lane < 4; lane++)
        if (head_fill == 3'(lane))
          head_data[64*lane +: 64] <= wr_data;

  // accept side
  always_ff @(posedge clk)
    if (!rst_n || clear) begin
      accepted_total <= '0;
      accept_addr <= '0;
    end else if (hold_push) begin
      accepted_total <= accepted_total + 16'd1;
      accept_addr <= next_unit(accept_addr);
    end

  // extension staging word, written to the line buffer when its four units are in
  logic [255:0] staging_data;
  logic [7:0]   staging_word;
  logic [3:0]   staging_lanes;
  logic         staging_full;
  logic         staging_commit;

  // read side state
  typedef enum logic [1:0] {READ_IDLE, READ_ACTIVE} read_state_t;
  read_state_t read_state;
  logic [8:0]  fetch_addr;
  logic [12:0] fetch_chunk_unit;
  logic [15:0] fetch_line;
  logic        fetch_exhausted;
  logic [15:0] available;
  logic        unit_ready;
  logic        small_read;
  logic        small_read_q;
  logic        extension_read_q;
  logic [255:0] line_data;
  logic [255:0] line_view;
  logic [7:0]   line_word;
  logic         line_valid;
  logic        jump;

  // right after a jump the fetch pointer can be up to two units ahead of what is stored
  assign available = stored_total - fetched_total;
  assign unit_ready = !available[15] && (available != 16'd0);
  assign fetch_exhausted = (fetch_line == slice_height);

  // small SRAM port: a fetch wins over a held write
  logic        hold_small;
  logic        hold_extension;
  logic        fetch_want;
  logic        fetch_small;
  logic        fetch_in_line;
  logic        fetch_in_staging;
  logic [7:0]  fetch_word;
  logic [1:0]  fetch_lane;
  logic [8:0]  fetch_offset;
  logic        fetch_take;
  logic        fetch_push_now;
  logic [63:0] fetch_push_data;

  assign hold_small = (hold_count != 2'd0) && (hold_addr[0] < 9'(SMALL_UNITS));
  assign hold_extension = (hold_count != 2'd0) && (hold_addr[0] >= 9'(SMALL_UNITS));
  assign fetch_offset = fetch_addr - 9'(SMALL_UNITS);
  assign fetch_word = 8'(EXTENSION_BASE_WORD) + 8'(fetch_offset[8:2]);
  assign fetch_lane = fetch_offset[1:0];
  assign fetch_small = fetch_addr < 9'(SMALL_UNITS);
  assign fetch_in_staging = (staging_word == fetch_word) && staging_lanes[fetch_lane];
  assign fetch_in_line = (line_valid || extension_read_q) && (line_word == fetch_word);
  assign line_view = extension_read_q ? extension_rdata : line_data;

  // window of fetched bytes; word k is bytes 6k to 6k+5, byte 0 first in the stream
  logic [7:0]  window [32];
  logic [5:0]  window_bytes;
  logic [5:0]  window_after_pop;
  logic        window_push;
  logic [63:0] window_push_data;
  logic        window_room;

  logic [1:0]  pop_words;
  logic        fast_start;

  assign pop_words = (slice_begin && !fast_start) ? 2'd3 : word_pop;
  assign window_after_pop = window_bytes - 6'(6 * pop_words);
  assign window_room = (window_bytes + (small_read_q ? 6'd8 : 6'd0)) <= 6'd24;

  assign fetch_want = (read_state == READ_ACTIVE) && window_room && !jump;
  assign small_read = fetch_want && !fetch_exhausted && unit_ready && fetch_small;
  assign fetch_push_now = fetch_want && !small_read_q && (fetch_exhausted
                          || (unit_ready && !fetch_small && (fetch_in_staging || fetch_in_line)));
  assign fetch_push_data = fetch_exhausted ? 64'd0
                           : fetch_in_staging ? staging_data[64*fetch_lane +: 64]
                           : line_view[64*fetch_lane +: 64];
  assign fetch_take = small_read || (fetch_push_now && !fetch_exhausted);

  // extension reads go out as a request and come back the cycle after the grant
  logic extension_read_want;
  assign extension_read_want = fetch_want && !fetch_exhausted && unit_ready && !fetch_small
                               && !fetch_in_staging && !fetch_in_line;

  assign small_ce = small_read || hold_small;
  assign small_we = !small_read;
  assign small_addr = small_read ? fetch_addr[7:0] : hold_addr[0][7:0];
  assign small_wdata = hold_data[0];

  assign extension_request = staging_commit || extension_read_want;
  assign extension_write = staging_commit;
  assign extension_addr = staging_commit ? staging_word : fetch_word;
  assign extension_wdata = staging_data;

  // hold buffer drains into the small SRAM or the staging word
  assign hold_pop = (hold_small && !small_read)
                    || (hold_extension && !staging_full);

  always_ff @(posedge clk)
    if (!rst_n || clear) begin
      hold_count <= '0;
      wr_ready <= 1'b0;
      stored_total <= '0;
    end else begin
      logic [1:0] count;
      count = hold_count - 2'(hold_pop) + 2'(hold_push);
      hold_count <= count;
      wr_ready <= (count <= 2'd1)
                  && ((allocated + 16'(hold_push)) < 16'(UNITS));
      if (hold_pop)
        stored_total <= stored_total + 16'd1;
    end

  always_ff @(posedge clk) begin
    if (hold_pop) begin
      hold_data[0] <= hold_data[1];
      hold_addr[0] <= hold_addr[1];
    end
    if (hold_push) begin
      if (hold_count == 2'd0 || (hold_count == 2'd1 && hold_pop)) begin
        hold_data[0] <= wr_data;
        hold_addr[0] <= accept_addr;
      end else begin
        hold_data[1] <= wr_data;
        hold_addr[1] <= accept_addr;
      end
    end
  end

  // staging word
  logic [8:0] hold_offset;
  assign hold_offset = hold_addr[0] - 9'(SMALL_UNITS);
  assign staging_full = staging_commit;

  always_ff @(posedge clk)
    if (!rst_n || clear) begin
      staging_lanes <= '0;
      staging_word <= '0;
      staging_commit <= 1'b0;
    end else begin
      if (staging_commit && extension_grant) begin
        staging_commit <= 1'b0;
        staging_lanes <= '0;
      end
      if (hold_pop && hold_extension) begin
        staging_word <= 8'(EXTENSION_BASE_WORD) + 8'(hold_offset[8:2]);
        staging_lanes[hold_offset[1:0]] <= 1'b1;
        if (hold_offset[1:0] == 2'd3)
          staging_commit <= 1'b1;
      end
    end

  always_ff @(posedge clk)
    if (hold_pop && hold_extension)
      for (int lane = 0; lane < 4; lane++)
        if (hold_offset[1:0] == 2'(lane))
          staging_data[64*lane +: 64] <= hold_data[0];

  // extension read tracking and the cached line buffer word
  always_ff @(posedge clk)
    if (!rst_n || clear) begin
      extension_read_q <= 1'b0;
      line_valid <= 1'b0;
      line_word <= '0;
    end else begin
      extension_read_q <= 1'b0;
      if (extension_read_want && !staging_commit && extension_grant) begin
        extension_read_q <= 1'b1;
        line_word <= fetch_word;
      end
      if (extension_read_q)
        line_valid <= 1'b1;
      if (staging_commit && extension_grant && staging_word == line_word)
        line_valid <= 1'b0;
      if (jump)
        line_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (extension_read_q)
      line_data <= extension_rdata;

  // fetch pointer and the slice it reads
  logic [8:0] head_end_addr;
  logic       armed;
  logic       fast_jump;

  // a read still in flight for the old slice is dropped by the jump
  assign jump = (read_state == READ_IDLE) && (marker_count != 3'd0) && (!head_valid || head_fill == 3'd4);
  assign fast_jump = head_valid;
  assign marker_pop = slice_begin;
  assign head_end_addr = (marker_addr[0] >= 9'(UNITS - 4)) ? marker_addr[0] - 9'(UNITS - 4) : marker_addr[0] + 9'd4;

  always_ff @(posedge clk)
    if (!rst_n || clear) begin
      read_state <= READ_IDLE;
      fetch_addr <= '0;
      fetched_total <= '0;
      fetch_chunk_unit <= '0;
      fetch_line <= '0;
      small_read_q <= 1'b0;
    end else begin
      small_read_q <= small_read;
      if (slice_finish) begin
        read_state <= READ_IDLE;
      end else if (jump) begin
        read_state <= READ_ACTIVE;
        fetch_addr <= fast_jump ? head_end_addr : marker_addr[0];
        fetched_total <= marker_total[0] + (fast_jump ? 16'd4 : 16'd0);
        fetch_chunk_unit <= fast_jump ? 13'd4 : 13'd0;
        fetch_line <= '0;
      end else if (fetch_take || (fetch_push_now && fetch_exhausted)) begin
        if (fetch_take) begin
          fetch_addr <= next_unit(fetch_addr);
          fetched_total <= fetched_total + 16'd1;
        end
        if (!fetch_exhausted) begin
          if (fetch_chunk_unit == chunk_units - 13'd1) begin
            fetch_chunk_unit <= '0;
            fetch_line <= fetch_line + 16'd1;
          end else begin
            fetch_chunk_unit <= fetch_chunk_unit + 13'd1;
          end
        end
      end
    end

  // window update: pop whole words, then append the unit that arrived
  assign window_push = small_read_q || fetch_push_now;
  assign window_push_data = small_read_q ? small_rdata : fetch_push_data;

  // the unit is turned so that each window byte picks its byte from a fixed lane
  logic [63:0] push_rotated;
  assign push_rotated = {window_push_data, window_push_data} >> (64 - 8 * window_after_pop[2:0]);

  function automatic logic [2:0] words_in(input logic [5:0] bytes);
    return (bytes >= 6'd18) ? 3'd3 : (bytes >= 6'd12) ? 3'd2 : (bytes >= 6'd6) ? 3'd1 : 3'd0;
  endfunction

  logic [5:0] window_next;

  always_comb
    if (clear || slice_finish)
      window_next = '0;
    else if (jump)
      window_next = fast_jump ? 6'd14 : 6'd0;
    else
      window_next = window_after_pop + (window_push ? 6'd8 : 6'd0);

  // the word count leaves from a register, since it decides the engine's stall
  always_ff @(posedge clk)
    if (!rst_n) begin
      window_bytes <= '0;
      word_count <= '0;
    end else begin
      window_bytes <= window_next;
      word_count <= words_in(window_next);
    end

  always_ff @(posedge clk)
    if (jump) begin
      for (int i = 0; i < 14; i++)
        window[i] <= head_data[8*(18 + i) +: 8];
    end else begin
      for (int i = 0; i < 32; i++) begin
        logic [7:0] value;
        int source;
        source = i + 6 * int'(pop_words);
        value = (source < 32) ? window[source] : 8'd0;
        if (window_push && (i >= int'(window_after_pop)) && (i < int'(window_after_pop) + 8))
          value = push_rotated[8*(i % 8) +: 8];
        window[i] <= value;
      end
    end

  assign word0 = {window[0], window[1], window[2], window[3], window[4], window[5]};
  assign word1 = {window[6], window[7], window[8], window[9], window[10], window[11]};
  assign word2 = {window[12], window[13], window[14], window[15], window[16], window[17]};

  always_ff @(posedge clk)
    if (!rst_n || clear) begin
      armed <= 1'b0;
      fast_start <= 1'b0;
    end else if (jump) begin
      armed <= 1'b1;
      fast_start <= fast_jump;
    end else if (slice_begin) begin
      armed <= 1'b0;
    end

  // due one cycle after the delay has run out, so the engine's start decision comes from a register
  always_ff @(posedge clk)
    if (!rst_n || clear)
      slice_due <= 1'b0;
    else
      slice_due <= armed && !slice_begin && (marker_delay[0] == 16'd0) && (fast_start || word_count == 3'd3);

  // first three mux words, first byte in the top bits
  always_comb
    if (fast_start)
      for (int i = 0; i < 18; i++)
        slice_head[143 - 8*i -: 8] = head_data[8*i +: 8];
    else
      slice_head = {word0, word1, word2};

  // events and activity
  // the zero fill left behind the last slice of a frame keeps no clock running
  assign busy = (marker_count != 3'd0) || (read_state == READ_ACTIVE) || (hold_count != 2'd0) || staging_commit;

  always_ff @(posedge clk)
    if (!rst_n || clear)
      overflow <= 1'b0;
    else
      overflow <= (wr_valid && !wr_ready && (allocated >= 16'(UNITS))) || marker_lost;

endmodule
