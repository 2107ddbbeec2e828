// Rate buffer: a ring of 424 eight-byte units in blocks of eight. Blocks 0 to 41 keep four units in the 256x64 and
// four in one line buffer word (255 - block), and blocks 42 to 52 lie in the 256x64 alone, so each line buffer word
// is read while the fetch takes the four units in front of it. Fetched units go into a 48-byte window whose first
// three 6-byte groups are the next mux words. A loader reads the next slice's first five units into a head while the
// slice before runs, and the window takes the head once the decoder has had its last word of the old slice, so the
// zero fill is never read and slices run back to back.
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
  localparam int MIXED_BLOCKS = 42;
  localparam int MARKERS = 3;
  localparam int HEAD_UNITS = 5;
  localparam int HEAD_BYTES = 8 * HEAD_UNITS;
  localparam int WINDOW_BYTES = 48;

  function automatic logic [8:0] next_unit(input logic [8:0] unit);
    return (unit == 9'(UNITS - 1)) ? 9'd0 : unit + 9'd1;
  endfunction

  // place of a unit
  function automatic logic unit_mixed(input logic [8:0] unit);
    return unit[8:3] < 6'(MIXED_BLOCKS);
  endfunction

  function automatic logic unit_small(input logic [8:0] unit);
    return !unit[2] || !unit_mixed(unit);
  endfunction

  function automatic logic [7:0] small_address(input logic [8:0] unit);
    return unit_mixed(unit) ? {unit[8:3], unit[1:0]} : {5'(unit[8:3] - 6'(MIXED_BLOCKS / 2)), unit[2:0]};
  endfunction

  function automatic logic [7:0] line_word(input logic [8:0] unit);
    return {2'b11, ~unit[8:3]};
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

  // accept side
  always_ff @(posedge clk)
    if (!rst_n || clear) begin
      accepted_total <= '0;
      accept_addr <= '0;
    end else if (hold_push) begin
      accepted_total <= accepted_total + 16'd1;
      accept_addr <= next_unit(accept_addr);
    end

  // staging word, written to the line buffer when its four units are in. Its lanes stay readable for one cycle
  // after the write, while the fetch's copy of the word is filled from it.
  logic [255:0] staging_data;
  logic [7:0]   staging_word;
  logic [3:0]   staging_lanes;
  logic         staging_commit;
  logic         staging_grant;
  logic         staging_done;

  // read side state
  typedef enum logic [1:0] {READ_IDLE, READ_ACTIVE} read_state_t;
  read_state_t read_state;
  logic [8:0]  fetch_addr;
  logic [12:0] fetch_chunk_unit;
  logic [15:0] fetch_line;
  logic        fetch_exhausted;
  logic [8:0]  fetch_stored;
  logic        unit_ready;
  logic        jump;

  assign fetch_exhausted = (fetch_line == slice_height);
  assign unit_ready = fetch_stored != 9'd0;

  // head loader state
  logic [HEAD_BYTES*8-1:0] head_data;
  logic        head_ready;
  logic        loading;
  logic [8:0]  load_addr;
  logic [15:0] load_total;
  logic [2:0]  load_count;
  logic [9:0]  load_stored;
  logic        load_settled;
  logic        armed;

  // line buffer reads: the fetch's own, then the staging write, then the loader's
  logic        fetch_read_pending;
  logic [7:0]  fetch_read_word;
  logic        fetch_read_grant;
  logic        fetch_return;
  logic        load_read_pending;
  logic [7:0]  load_read_word;
  logic        load_read_grant;
  logic        load_return;

  assign extension_request = fetch_read_pending || staging_commit || load_read_pending;
  assign extension_write = !fetch_read_pending && staging_commit;
  assign extension_addr = fetch_read_pending ? fetch_read_word : staging_commit ? staging_word : load_read_word;
  assign extension_wdata = staging_data;

  assign fetch_read_grant = fetch_read_pending && extension_grant;
  assign staging_grant = !fetch_read_pending && staging_commit && extension_grant;
  assign load_read_grant = !fetch_read_pending && !staging_commit && load_read_pending && extension_grant;

  // the fetch's copy of one line buffer word, older than the staging word where both hold a unit
  logic [255:0] line_data;
  logic [7:0]   line_word_held;
  logic         line_valid;

  // the unit under the fetch pointer
  logic       fetch_small;
  logic [7:0] fetch_word;
  logic [1:0] fetch_lane;
  logic       fetch_in_staging;
  logic       fetch_in_line;
  logic       fetch_in_return;

  assign fetch_small = unit_small(fetch_addr);
  assign fetch_word = line_word(fetch_addr);
  assign fetch_lane = fetch_addr[1:0];
  assign fetch_in_staging = (staging_word == fetch_word) && staging_lanes[fetch_lane];
  assign fetch_in_line = line_valid && (line_word_held == fetch_word);
  assign fetch_in_return = fetch_return && (fetch_read_word == fetch_word);

  // window of fetched bytes; word k is bytes 6k to 6k+5, byte 0 first in the stream
  logic [7:0]  window [WINDOW_BYTES];
  logic [5:0]  window_bytes;
  logic [5:0]  window_after_pop;
  logic        window_room;
  logic [1:0]  pop_words;

  assign pop_words = slice_begin ? 2'd3 : word_pop;
  assign window_after_pop = window_bytes - 6'(6 * pop_words);

  // Each cycle the fetch takes at most one unit, which lands in the window a cycle later, so the room test counts
  // the unit in flight.
  logic        take_q;
  logic        take_small_q;
  logic [63:0] take_data;
  logic        fetch_active;
  logic        take_zero;
  logic        take_unit;
  logic        small_read;

  assign window_room = (window_bytes + (take_q ? 6'd8 : 6'd0)) <= 6'(WINDOW_BYTES - 8);
  assign fetch_active = (read_state == READ_ACTIVE) && window_room;
  assign take_zero = fetch_active && fetch_exhausted;
  assign take_unit = fetch_active && !fetch_exhausted && unit_ready
                     && (fetch_small || fetch_in_staging || fetch_in_line || fetch_in_return);
  assign small_read = take_unit && fetch_small;

  always_ff @(posedge clk)
    if (!rst_n || clear || jump) begin
      take_q <= 1'b0;
      take_small_q <= 1'b0;
    end else begin
      take_q <= take_zero || take_unit;
      take_small_q <= small_read;
    end

  // Units stored ahead of the fetch and ahead of the loader are counted in registers of their own, so that the
  // 256x64's enable tests a register instead of waiting for a subtraction of the totals. The loader's count is
  // signed, because a slice's marker is set before its first unit leaves the holding buffer.
  logic [15:0] load_first_stored;
  logic        load_issue;
  logic        load_start;

  assign load_first_stored = stored_total - marker_total[0];

  // The late store and take only choose among counts worked out from the registers.
  always_ff @(posedge clk)
    if (!rst_n || clear) begin
      fetch_stored <= '0;
    end else if (jump) begin
      fetch_stored <= hold_pop ? 9'(load_stored + 10'd1) : 9'(load_stored);
    end else if (hold_pop != take_unit) begin
      fetch_stored <= hold_pop ? fetch_stored + 9'd1 : fetch_stored - 9'd1;
    end

  always_ff @(posedge clk)
    if (!rst_n || clear) begin
      load_stored <= '0;
    end else if (load_start) begin
      load_stored <= hold_pop ? 10'(load_first_stored + 16'd1) : 10'(load_first_stored);
    end else if (hold_pop != load_issue) begin
      load_stored <= hold_pop ? load_stored + 10'd1 : load_stored - 10'd1;
    end

  always_ff @(posedge clk)
    if (take_zero)
      take_data <= '0;
    else if (take_unit && !fetch_small)
      take_data <= fetch_in_staging ? staging_data[64*fetch_lane +: 64]
                   : fetch_in_line ? line_data[64*fetch_lane +: 64]
                   : extension_rdata[64*fetch_lane +: 64];

  // small SRAM port: the fetch, then the loader, then a held write. The loader stays off whenever the fetch could
  // read, which keeps the fetch's long ready term out of the loader's enable and last in the address select.
  logic fetch_may_read_small;
  logic load_small_read;
  logic hold_small;
  logic hold_extension;

  assign fetch_may_read_small = (read_state == READ_ACTIVE) && window_room && !fetch_exhausted && fetch_small;
  assign hold_small = (hold_count != 2'd0) && unit_small(hold_addr[0]);
  assign hold_extension = (hold_count != 2'd0) && !unit_small(hold_addr[0]);

  assign small_ce = small_read || load_small_read || hold_small;
  assign small_we = !small_read && !load_small_read;
  assign small_addr = load_small_read ? small_address(load_addr)
                      : small_read ? small_address(fetch_addr)
                      : small_address(hold_addr[0]);
  assign small_wdata = hold_data[0];

  // hold buffer drains into the small SRAM or the staging word
  assign hold_pop = (hold_small && !small_read && !load_small_read)
                    || (hold_extension && !staging_commit);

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
  always_ff @(posedge clk)
    if (!rst_n || clear) begin
      staging_lanes <= '0;
      staging_word <= '0;
      staging_commit <= 1'b0;
      staging_done <= 1'b0;
    end else begin
      staging_done <= staging_grant;
      if (staging_grant)
        staging_commit <= 1'b0;
      if (staging_done)
        staging_lanes <= '0;
      if (hold_pop && hold_extension) begin
        staging_word <= line_word(hold_addr[0]);
        staging_lanes[hold_addr[0][1:0]] <= 1'b1;
        if (hold_addr[0][1:0] == 2'd3)
          staging_commit <= 1'b1;
      end
    end

  // Lanes are written by constant index here and in the head. A write at a variable offset comes back from Yosys
  // as a part-select with a negative base, which Verilator reads wrongly in the netlist.
  always_ff @(posedge clk)
    if (hold_pop && hold_extension)
      for (int lane = 0; lane < 4; lane++)
        if (hold_addr[0][1:0] == 2'(lane))
          staging_data[64*lane +: 64] <= hold_data[0];

  // the fetch's line buffer word. A word that is written while the fetch is in its block, or while it is held,
  // is taken from the staging word, which is newer than a read that returns in the same cycle.
  logic fill_from_staging;
  logic fill_from_return;

  assign fill_from_staging = staging_done && ((staging_word == fetch_word)
                                              || (line_valid && line_word_held == staging_word && !fetch_in_return));
  assign fill_from_return = fetch_in_return && !fill_from_staging;

  always_ff @(posedge clk)
    if (!rst_n || clear) begin
      line_valid <= 1'b0;
      line_word_held <= '0;
    end else if (fill_from_staging) begin
      line_valid <= 1'b1;
      line_word_held <= staging_word;
    end else if (fill_from_return) begin
      line_valid <= 1'b1;
      line_word_held <= fetch_read_word;
    end

  always_ff @(posedge clk)
    if (fill_from_staging)
      line_data <= staging_data;
    else if (fill_from_return)
      line_data <= extension_rdata;

  // The fetch asks for the line buffer word of the block it is in as soon as it enters the block. For the block
  // after the head the request goes out in the cycle before the jump, whether or not the word is held, so that
  // the head covers the read. A word read before its units are written is harmless, since those units come from
  // the staging word and the write refreshes the copy.
  logic       jump_next;
  logic [7:0] head_end_word;
  logic       read_wanted;

  assign jump_next = !jump && ((read_state == READ_IDLE) || slice_finish) && (head_ready || (loading && load_settled));
  assign head_end_word = line_word(load_addr);
  assign read_wanted = unit_mixed(fetch_addr) && !fetch_in_line && !fetch_in_return;

  always_ff @(posedge clk)
    if (!rst_n || clear) begin
      fetch_read_pending <= 1'b0;
    end else if (jump_next) begin
      fetch_read_pending <= unit_mixed(load_addr);
      fetch_read_word <= head_end_word;
    end else if (slice_finish) begin
      fetch_read_pending <= 1'b0;
    end else if (fetch_read_pending) begin
      fetch_read_pending <= !extension_grant;
    end else if ((read_state == READ_ACTIVE) && !fetch_exhausted && read_wanted) begin
      fetch_read_pending <= 1'b1;
      fetch_read_word <= fetch_word;
    end

  // a read whose word is replaced before it returns is dropped
  always_ff @(posedge clk)
    if (!rst_n || clear) begin
      fetch_return <= 1'b0;
      load_return <= 1'b0;
    end else begin
      fetch_return <= fetch_read_grant && !jump_next;
      load_return <= load_read_grant;
    end

  // Head loader: reads the first units of the slice at marker 0 while the slice before it runs. Units come from
  // the 256x64, the staging word or a line buffer read, one landing in each cycle.
  logic        load_ready;
  logic        load_small;
  logic [7:0]  load_word;
  logic [1:0]  load_lane;
  logic        load_in_staging;
  logic        load_from_staging;
  logic        load_read_start;
  logic        load_small_q;
  logic [2:0]  load_slot_q;
  logic [1:0]  load_read_lane;
  logic [2:0]  load_read_slot;

  assign load_ready = loading && (load_count != 3'(HEAD_UNITS)) && !load_stored[9] && (load_stored != 10'd0);
  assign load_small = unit_small(load_addr);
  assign load_word = line_word(load_addr);
  assign load_lane = load_addr[1:0];
  assign load_in_staging = (staging_word == load_word) && staging_lanes[load_lane];

  assign load_small_read = load_ready && load_small && !fetch_may_read_small && !load_read_pending;
  assign load_from_staging = load_ready && !load_small && load_in_staging && !load_read_pending
                             && !load_small_q && !load_return;
  assign load_read_start = load_ready && !load_small && !load_in_staging && !load_read_pending
                           && !load_return;
  assign load_issue = load_small_read || load_from_staging || load_read_start;
  assign load_start = !loading && !head_ready && !armed && (marker_count != 3'd0);
  assign load_settled = (load_count == 3'(HEAD_UNITS)) && !load_small_q && !load_read_pending && !load_return;

  always_ff @(posedge clk)
    if (!rst_n || clear) begin
      loading <= 1'b0;
      head_ready <= 1'b0;
      load_count <= '0;
      load_small_q <= 1'b0;
      load_read_pending <= 1'b0;
    end else begin
      load_small_q <= load_small_read;
      if (load_small_read)
        load_slot_q <= load_count;
      if (load_read_grant)
        load_read_pending <= 1'b0;
      if (load_start) begin
        loading <= 1'b1;
        load_addr <= marker_addr[0];
        load_total <= marker_total[0];
        load_count <= '0;
      end else if (loading && load_settled) begin
        loading <= 1'b0;
        head_ready <= 1'b1;
      end else if (load_issue) begin
        load_addr <= next_unit(load_addr);
        load_total <= load_total + 16'd1;
        load_count <= load_count + 3'd1;
        if (load_read_start) begin
          load_read_pending <= 1'b1;
          load_read_word <= load_word;
          load_read_lane <= load_lane;
          load_read_slot <= load_count;
        end
      end
      if (jump)
        head_ready <= 1'b0;
    end

  // head units
  logic        land;
  logic [2:0]  land_slot;
  logic [63:0] land_data;

  assign land = load_small_q || load_return || load_from_staging;
  assign land_slot = load_small_q ? load_slot_q : load_return ? load_read_slot : load_count;
  assign land_data = load_small_q ? small_rdata
                     : load_return ? extension_rdata[64*load_read_lane +: 64]
                     : staging_data[64*load_lane +: 64];

  always_ff @(posedge clk)
    if (land)
      for (int slot = 0; slot < HEAD_UNITS; slot++)
        if (land_slot == 3'(slot))
          head_data[64*slot +: 64] <= land_data;

  // fetch pointer and the slice it reads
  assign jump = (read_state == READ_IDLE) && head_ready;
  assign marker_pop = slice_begin;

  always_ff @(posedge clk)
    if (!rst_n || clear) begin
      read_state <= READ_IDLE;
      fetch_addr <= '0;
      fetched_total <= '0;
      fetch_chunk_unit <= '0;
      fetch_line <= '0;
    end else begin
      if (slice_finish) begin
        read_state <= READ_IDLE;
      end else if (jump) begin
        read_state <= READ_ACTIVE;
        fetch_addr <= load_addr;
        fetched_total <= load_total;
        fetch_chunk_unit <= 13'(HEAD_UNITS);
        fetch_line <= '0;
      end else if (take_unit) begin
        fetch_addr <= next_unit(fetch_addr);
        fetched_total <= fetched_total + 16'd1;
        if (fetch_chunk_unit == chunk_units - 13'd1) begin
          fetch_chunk_unit <= '0;
          fetch_line <= fetch_line + 16'd1;
        end else begin
          fetch_chunk_unit <= fetch_chunk_unit + 13'd1;
        end
      end
    end

  // window update: pop whole words, then append the unit taken in the cycle before
  logic        window_push;
  logic [63:0] window_push_data;

  assign window_push = take_q;
  assign window_push_data = take_small_q ? small_rdata : take_data;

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
      window_next = 6'(HEAD_BYTES);
    else if (read_state == READ_IDLE)
      window_next = '0;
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
      for (int i = 0; i < HEAD_BYTES; i++)
        window[i] <= head_data[8*i +: 8];
    end else begin
      // Source indexes are constants kept inside the window, because with 48 entries a computed index would read
      // past its end.
      for (int i = 0; i < WINDOW_BYTES; i++) begin
        logic [7:0] value;
        value = 8'd0;
        for (int words = 0; words < 4; words++)
          if (pop_words == 2'(words) && i + 6 * words < WINDOW_BYTES)
            value = window[(i + 6 * words) % WINDOW_BYTES];
        if (window_push && (i >= int'(window_after_pop)) && (i < int'(window_after_pop) + 8))
          value = push_rotated[8*(i % 8) +: 8];
        window[i] <= value;
      end
    end

  assign word0 = {window[0], window[1], window[2], window[3], window[4], window[5]};
  assign word1 = {window[6], window[7], window[8], window[9], window[10], window[11]};
  assign word2 = {window[12], window[13], window[14], window[15], window[16], window[17]};

  // the head's first three words go to the shifters when the slice begins
  assign slice_head = {word0, word1, word2};

  always_ff @(posedge clk)
    if (!rst_n || clear)
      armed <= 1'b0;
    else if (jump)
      armed <= 1'b1;
    else if (slice_begin)
      armed <= 1'b0;

  // due one cycle after the delay has run out, so the engine's start decision comes from a register
  always_ff @(posedge clk)
    if (!rst_n || clear)
      slice_due <= 1'b0;
    else
      slice_due <= armed && !slice_begin && (marker_delay[0] == 16'd0) && (word_count == 3'd3);

  // events and activity
  // the zero fill left behind the last slice of a frame keeps no clock running
  assign busy = (marker_count != 3'd0) || (read_state == READ_ACTIVE) || (hold_count != 2'd0) || staging_commit
                || staging_done || fetch_read_pending || load_read_pending;

  always_ff @(posedge clk)
    if (!rst_n || clear)
      overflow <= 1'b0;
    else
      overflow <= (wr_valid && !wr_ready && (allocated >= 16'(UNITS))) || marker_lost;

endmodule
