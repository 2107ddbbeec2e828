// Link receiver: lane symbols in, stream words and frame handshakes out
//
// Each lane is descrambled ahead of the deskew, because its LFSR restarts at
// that lane's own SR. We measure the lane skew on every line start (BS, or SR
// in its place) and delay each lane so that the four line starts line up. A
// line parser then walks the four symbol times of each clock, keeps the active
// bytes up to the line's budget of slices_per_line * chunk_size, and packs
// them into 128-bit words for the stream FIFO. A separate path checks the PPS
// packet's parity and holds it in a clock-gated register bank for the frame
// start handshake. The start is decided two clocks after the first active
// line's BE, when the checks of a packet that ended right before it are in,
// and the packer runs far enough behind the parser to drop the line's first
// bytes if the start is turned down.
module link_rx #(
  parameter int LOST_CYCLES_LOG2 = 13
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          core_cross_rst_n,
  input  logic          bus_cross_rst_n,
  input  logic          scan_en,

  input  logic [143:0]  lnk_sym,

  output logic          wr_valid,
  output logic [127:0]  wr_data,
  input  logic          wr_full,

  output logic          fe_req,
  input  logic          fe_ack,
  output logic          fs_req,
  input  logic          fs_ack,
  output logic [1023:0] pps_bytes,

  input  logic          cfg_req,
  input  logic          cfg_link_enable,
  output logic          cfg_ack,

  output logic          event_req,
  output logic [3:0]    event_held,
  input  logic          event_ack
);

  // control codes
  localparam logic [8:0] CODE_BS = 9'h1BC;
  localparam logic [8:0] CODE_SR = 9'h11C;
  localparam logic [8:0] CODE_BE = 9'h1FB;
  localparam logic [8:0] CODE_SS = 9'h15C;
  localparam logic [8:0] CODE_SE = 9'h1FD;
  localparam logic [8:0] CODE_FS = 9'h1FE;
  localparam logic [8:0] CODE_FE = 9'h1F7;

  // PPS packet of 33 parity groups in 42 symbol times
  localparam logic [31:0] PPS_HEADER = 32'h007F_1000;
  localparam int SDP_SYMBOLS = 42;
  localparam int SDP_WORDS = 11;
  localparam int START_WAIT_CYCLES = 2;
  localparam int FE_DRAIN_CYCLES = 4;

  typedef enum logic [2:0] {
    PARSE_IDLE,
    PARSE_VBID,
    PARSE_MVID,
    PARSE_MAUD,
    PARSE_BLANK,
    PARSE_SDP,
    PARSE_DATA,
    PARSE_FILL
  } parse_t;

  // configuration and handshake ends
  logic link_enable_pending;
  logic link_enable;
  logic fe_ack_sync;
  logic fs_ack_sync;

  config_receiver #(.WIDTH(1)) u_config (
    .clk   (clk),
    .rst_n (bus_cross_rst_n),
    .req   (cfg_req),
    .data  (cfg_link_enable),
    .ack   (cfg_ack),
    .value (link_enable_pending)
  );

  sync_bits #(.WIDTH(2)) u_sync_ack (
    .clk   (clk),
    .rst_n (core_cross_rst_n),
    .d     ({fe_ack, fs_ack}),
    .q     ({fe_ack_sync, fs_ack_sync})
  );

  // input register, descramblers and lane history
  logic [143:0] raw_word;
  logic [143:0] descrambled;
  logic [143:0] history1;
  logic [143:0] history2;
  logic [143:0] history3;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    lane_descrambler u_descrambler (
      .clk         (clk),
      .rst_n       (rst_n),
      .scrambled   (raw_word[36*l +: 36]),
      .descrambled (descrambled[36*l +: 36])
    );
  end

  always_ff @(posedge clk) begin
    raw_word <= lnk_sym;
    history1 <= descrambled;
    history2 <= history1;
    history3 <= history2;
  end

  // skew measurement

  // A window opens at the first lane that shows a line start and closes when
  // all four have shown it, at most two clocks later (8 symbol times of skew).
  logic       lane_hit [4];
  logic [1:0] lane_slot [4];
  logic [3:0] lane_seed;
  logic       window_open;
  logic [1:0] window_cycle;
  logic [3:0] arrival_seen;
  logic [3:0] arrival_pos [4];
  logic [3:0] lane_delay [4];
  logic       locked;

  logic [1:0] cycle_now;
  logic [3:0] pos_now [4];
  logic [3:0] present;
  logic       window_active;
  logic       window_close;
  logic [3:0] pos_max;
  logic [3:0] pos_min;
  logic       skew_ok;
  logic [3:0] delay_new [4];
  logic       delay_changed;
  logic       skew_error;

  always_comb
    for (int l = 0; l < 4; l++) begin
      lane_hit[l] = 1'b0;
      lane_slot[l] = 2'd0;
      lane_seed[l] = 1'b0;
      for (int s = 3; s >= 0; s--) begin
        if (raw_word[36*l + 9*s +: 9] == CODE_BS || raw_word[36*l + 9*s +: 9] == CODE_SR) begin
          lane_hit[l] = 1'b1;
          lane_slot[l] = 2'(s);
        end
        if (raw_word[36*l + 9*s +: 9] == CODE_SR)
          lane_seed[l] = 1'b1;
      end
    end

  always_comb begin
    cycle_now = window_open ? window_cycle : 2'd0;
    for (int l = 0; l < 4; l++) begin
      pos_now[l] = arrival_seen[l] ? arrival_pos[l] : {cycle_now, lane_slot[l]};
      present[l] = arrival_seen[l] || lane_hit[l];
    end

    pos_max = 4'd0;
    pos_min = 4'd15;
    for (int l = 0; l < 4; l++) begin
      if (pos_now[l] > pos_max)
        pos_max = pos_now[l];
      if (pos_now[l] < pos_min)
        pos_min = pos_now[l];
    end

    window_active = window_open || lane_hit[0] || lane_hit[1] || lane_hit[2] || lane_hit[3];
    window_close = window_active && (&present || cycle_now == 2'd2);
    skew_ok = &present && pos_max - pos_min <= 4'd8;

    delay_changed = 1'b0;
    for (int l = 0; l < 4; l++) begin
      delay_new[l] = pos_max - pos_now[l];
      if (delay_new[l] != lane_delay[l])
        delay_changed = 1'b1;
    end

    skew_error = window_close && (!skew_ok || (locked && delay_changed));
  end

  // Delays take effect on the word in history1, which is the word just
  // measured, so the BS symbols come out aligned.
  logic watchdog_expired;
  logic stream_lost;
  logic lane_error_set;

  always_ff @(posedge clk)
    if (!rst_n) begin
      window_open <= 1'b0;
      window_cycle <= 2'd0;
      arrival_seen <= 4'd0;
      locked <= 1'b0;
      stream_lost <= 1'b0;
      lane_error_set <= 1'b0;
      for (int l = 0; l < 4; l++) begin
        arrival_pos[l] <= 4'd0;
        lane_delay[l] <= 4'd0;
      end
    end else begin
      stream_lost <= skew_error || (locked && watchdog_expired);
      lane_error_set <= skew_error && link_enable;

      if (window_close) begin
        window_open <= 1'b0;
        arrival_seen <= 4'd0;
        locked <= skew_ok;
        if (skew_ok)
          for (int l = 0; l < 4; l++)
            lane_delay[l] <= delay_new[l];
      end else if (window_active) begin
        window_open <= 1'b1;
        window_cycle <= cycle_now + 2'd1;
        arrival_seen <= present;
        for (int l = 0; l < 4; l++)
          arrival_pos[l] <= pos_now[l];
      end

      if (watchdog_expired)
        locked <= 1'b0;
    end

  // deskew

  // aligned[s][l] is symbol time s of lane l, and history3 holds the oldest word.
  logic [8:0] lane_window [4][12];
  logic [8:0] deskewed [4][4];
  logic [8:0] aligned [4][4];
  logic       aligned_locked;
  logic       aligned_lost;

  always_comb
    for (int l = 0; l < 4; l++) begin
      for (int s = 0; s < 4; s++) begin
        lane_window[l][s] = history3[36*l + 9*s +: 9];
        lane_window[l][s + 4] = history2[36*l + 9*s +: 9];
        lane_window[l][s + 8] = history1[36*l + 9*s +: 9];
      end
      for (int s = 0; s < 4; s++) begin
        deskewed[s][l] = lane_window[l][8 + s];
        for (int d = 1; d <= 8; d++)
          if (lane_delay[l] == 4'(d))
            deskewed[s][l] = lane_window[l][8 + s - d];
      end
    end

  // descrambler alignment

  // Until every lane has shown SR since the reset and since link_enable was
  // last set, its descrambler output is noise, so the parser ignores the stream.
  logic [3:0] lane_seeded;

  always_ff @(posedge clk)
    if (!rst_n || !link_enable)
      lane_seeded <= 4'd0;
    else
      lane_seeded <= lane_seeded | lane_seed;

  // The lock state travels with the word it applies to.
  always_ff @(posedge clk) begin
    aligned <= deskewed;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      aligned_locked <= 1'b0;
      aligned_lost <= 1'b0;
    end else begin
      aligned_locked <= locked && &lane_seeded;
      aligned_lost <= stream_lost;
    end

  // line parser
  parse_t      parse_state;
  logic        line_active;
  logic        first_line;
  logic        active_seen;
  logic        frame_run;
  logic [5:0]  sdp_count;
  logic [1:0]  start_wait;
  logic        start_ended;
  logic [15:0] line_left;
  logic [15:0] frame_chunk;
  logic        pps_pass;
  logic        pps_held;
  logic        fe_pending;
  logic [1023:0] pps_bank;
  logic [15:0] pps_chunk;
  logic        handshake_idle;

  parse_t      state;
  logic        next_line_active;
  logic        next_first_line;
  logic        next_active_seen;
  logic        next_frame_run;
  logic [5:0]  next_sdp_count;
  logic [1:0]  next_start_wait;
  logic        next_start_ended;
  logic [15:0] next_frame_chunk;
  logic [15:0] left_base;
  logic [2:0]  left_small;
  logic [2:0]  left_used;
  logic [3:0]  keep;
  logic        bs_seen;
  logic        vblank_start;
  logic        frame_end;
  logic        frame_start;
  logic        start_dropped;
  logic        start_cancel;
  logic        ss_seen;
  logic        sdp_good;
  logic [1:0]  ss_slot;
  logic        packet_header;
  logic        short_pps;
  logic        lane_mismatch;

  assign pps_chunk = {pps_bank[14*8 +: 8], pps_bank[15*8 +: 8]};
  assign handshake_idle = !fs_req && !fs_ack_sync && !fe_pending && !fe_req && !fe_ack_sync;

  always_comb begin
    state = parse_state;
    next_line_active = line_active;
    next_first_line = first_line;
    next_active_seen = active_seen;
    next_frame_run = frame_run;
    next_sdp_count = sdp_count;
    next_start_wait = start_wait;
    next_start_ended = start_ended;
    next_frame_chunk = frame_chunk;
    left_base = line_left;
    left_small = |line_left[15:2] ? 3'd4 : {1'b0, line_left[1:0]};
    left_used = 3'd0;
    keep = 4'd0;
    bs_seen = 1'b0;
    vblank_start = 1'b0;
    frame_end = 1'b0;
    frame_start = 1'b0;
    start_dropped = 1'b0;
    start_cancel = 1'b0;
    ss_seen = 1'b0;
    sdp_good = 1'b0;
    ss_slot = 2'd0;
    packet_header = 1'b0;
    short_pps = 1'b0;
    lane_mismatch = 1'b0;

    // lost stream
    if (aligned_lost) begin
      frame_end = next_frame_run;
      if (next_start_wait != 2'd0)
        next_start_ended = 1'b1;
      next_frame_run = 1'b0;
      next_active_seen = 1'b0;
      next_first_line = 1'b0;
    end
    if (!aligned_locked || aligned_lost)
      state = PARSE_IDLE;

    // The parser may have seen an active line in the clocks before the gate
    // closed. Forgetting it lets link_enable be set again.
    if (!aligned_locked) begin
      next_active_seen = 1'b0;
      next_first_line = 1'b0;
    end

    for (int s = 0; s < 4; s++) begin
      // A control code must be the same on all lanes once they are aligned.
      if (aligned[s][0][8] || aligned[s][1][8] || aligned[s][2][8] || aligned[s][3][8])
        if (aligned[s][1] != aligned[s][0] || aligned[s][2] != aligned[s][0] || aligned[s][3] != aligned[s][0])
          lane_mismatch = aligned_locked;

      if (aligned_locked && (aligned[s][0] == CODE_BS || aligned[s][0] == CODE_SR)) begin
        state = PARSE_VBID;
        bs_seen = 1'b1;
      end else begin
        case (state)
          PARSE_VBID: begin
            if (!aligned[s][0][0]) begin
              next_line_active = 1'b1;
              next_first_line = !next_active_seen;
              next_active_seen = 1'b1;
            end else begin
              next_line_active = 1'b0;
              next_first_line = 1'b0;
              if (next_active_seen) begin
                vblank_start = 1'b1;
                frame_end = next_frame_run;
                if (next_start_wait != 2'd0)
                  next_start_ended = 1'b1;
                next_frame_run = 1'b0;
                next_active_seen = 1'b0;
              end
            end
            state = PARSE_MVID;
          end

          PARSE_MVID:
            state = PARSE_MAUD;

          PARSE_MAUD:
            state = PARSE_BLANK;

          PARSE_BLANK:
            if (aligned[s][0] == CODE_SS) begin
              // The word pipeline takes one SS per clock, so a packet that
              // began and ended earlier in this clock is judged here. With
              // the PPS header it is far too short.
              if (ss_seen && packet_header)
                short_pps = 1'b1;
              state = PARSE_SDP;
              next_sdp_count = 6'd0;
              ss_seen = 1'b1;
              ss_slot = 2'(s);
              packet_header = 1'b0;
            end else if (aligned[s][0] == CODE_BE) begin
              state = PARSE_DATA;

              // The frame's bytes are kept from here on, and the start is
              // decided once a PPS packet just before this BE is checked.
              if (next_line_active && next_first_line) begin
                next_first_line = 1'b0;
                next_start_wait = 2'(START_WAIT_CYCLES);
                next_frame_chunk = pps_chunk;
              end

              // line byte budget
              if (next_line_active && (next_frame_run || next_start_wait != 2'd0)) begin
                left_base = next_frame_chunk;
                left_small = |next_frame_chunk[15:2] ? 3'd4 : {1'b0, next_frame_chunk[1:0]};
                left_used = 3'd0;
              end
            end

          PARSE_SDP:
            if (aligned[s][0] == CODE_SE) begin
              // Only the packet that was open when this clock began can have
              // full length, and only its SE goes to the word pipeline. A
              // later packet in this clock is judged on its own SS.
              state = PARSE_BLANK;
              if (!ss_seen)
                sdp_good = next_sdp_count == 6'(SDP_SYMBOLS);
            end else if (aligned[s][0][8]) begin
              state = PARSE_BLANK;
            end else begin
              if (next_sdp_count == 6'd0)
                packet_header = {aligned[s][3][7:0], aligned[s][2][7:0], aligned[s][1][7:0], aligned[s][0][7:0]} ==
                                PPS_HEADER;
              if (next_sdp_count != 6'd63)
                next_sdp_count = next_sdp_count + 6'd1;
            end

          PARSE_DATA:
            if (aligned[s][0] == CODE_FS) begin
              state = PARSE_FILL;
            end else if (!aligned[s][0][8] && next_line_active && (next_frame_run || next_start_wait != 2'd0) &&
                         left_small != 3'd0) begin
              keep[s] = 1'b1;
              left_small = left_small - 3'd1;
              left_used = left_used + 3'd1;
            end

          PARSE_FILL:
            if (aligned[s][0] == CODE_FE)
              state = PARSE_DATA;

          default: ;
        endcase
      end
    end

    // Frame start decision. A frame whose vertical blanking or lost stream
    // came while the decision was pending starts and ends here.
    if (start_wait == 2'd1) begin
      if (link_enable && core_cross_rst_n && pps_pass && handshake_idle && pps_held) begin
        frame_start = 1'b1;
        if (next_start_ended)
          frame_end = 1'b1;
        else
          next_frame_run = 1'b1;
      end else begin
        start_cancel = 1'b1;
        start_dropped = link_enable && core_cross_rst_n && pps_pass;
      end
      if (next_start_wait == 2'd1)
        next_start_wait = 2'd0;
      next_start_ended = 1'b0;
    end else if (start_wait != 2'd0) begin
      next_start_wait = start_wait - 2'd1;
    end
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      parse_state <= PARSE_IDLE;
      line_active <= 1'b0;
      first_line <= 1'b0;
      active_seen <= 1'b0;
      sdp_count <= 6'd0;
      line_left <= 16'd0;
    end else begin
      parse_state <= state;
      line_active <= next_line_active;
      first_line <= next_first_line;
      active_seen <= next_active_seen;
      sdp_count <= next_sdp_count;
      line_left <= left_base - 16'(left_used);
    end

  always_ff @(posedge clk)
    if (!rst_n || !core_cross_rst_n) begin
      frame_run <= 1'b0;
      start_wait <= 2'd0;
      start_ended <= 1'b0;
      frame_chunk <= 16'd0;
    end else begin
      frame_run <= next_frame_run;
      start_wait <= next_start_wait;
      start_ended <= next_start_ended;
      frame_chunk <= next_frame_chunk;
    end

  // Lines far longer than any line the link can carry mean the stream is gone.
  logic [LOST_CYCLES_LOG2-1:0] since_bs;

  assign watchdog_expired = &since_bs;

  always_ff @(posedge clk)
    if (!rst_n || !aligned_locked || bs_seen)
      since_bs <= '0;
    else
      since_bs <= since_bs + 1'b1;

  // link_enable changes only outside a frame
  always_ff @(posedge clk)
    if (!rst_n)
      link_enable <= 1'b0;
    else if (!active_seen && !frame_run && start_wait == 2'd0)
      link_enable <= link_enable_pending;

  // parsed stages

  // Kept bytes reach the packer three clocks after the parser. A start turned
  // down clears them on the way, and a start taken raises fs_req two clocks
  // ahead of the frame's first word.
  logic [127:0] aligned_data;
  logic [127:0] stage_data;
  logic [127:0] wait_data;
  logic [127:0] pack_data;
  logic [3:0]   stage_keep;
  logic [3:0]   wait_keep;
  logic [3:0]   pack_keep;
  logic         pack_start;
  logic         stage_ss;
  logic [1:0]   stage_ss_slot;
  logic         stage_sdp_good;
  logic         stage_short_pps;

  always_comb
    for (int s = 0; s < 4; s++)
      for (int l = 0; l < 4; l++)
        aligned_data[32*s + 8*l +: 8] = aligned[s][l][7:0];

  always_ff @(posedge clk) begin
    stage_data <= aligned_data;
    wait_data <= stage_data;
    pack_data <= wait_data;
    stage_ss_slot <= ss_slot;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      stage_keep <= 4'd0;
      wait_keep <= 4'd0;
      pack_keep <= 4'd0;
      pack_start <= 1'b0;
      stage_ss <= 1'b0;
      stage_sdp_good <= 1'b0;
      stage_short_pps <= 1'b0;
    end else begin
      stage_keep <= start_cancel ? 4'd0 : keep;
      wait_keep <= start_cancel ? 4'd0 : stage_keep;
      pack_keep <= start_cancel ? 4'd0 : wait_keep;
      pack_start <= frame_start;
      stage_ss <= ss_seen && link_enable;
      stage_sdp_good <= sdp_good;
      stage_short_pps <= short_pps && link_enable;
    end

  // word packing

  // Kept symbol times are compacted, appended to the up to three held from
  // earlier clocks, and every fourth completes a word.
  logic [1:0]  pack_count;
  logic [95:0] pack_hold;
  logic [1:0]  hold_count;
  logic [1:0]  prefix [4];
  logic [2:0]  kept_count;
  logic [31:0] compact [4];
  logic [31:0] joined [7];
  logic [2:0]  total;

  always_comb begin
    hold_count = pack_start ? 2'd0 : pack_count;

    kept_count = 3'd0;
    for (int s = 0; s < 4; s++) begin
      prefix[s] = kept_count[1:0];
      kept_count = kept_count + 3'(pack_keep[s]);
    end

    for (int j = 0; j < 4; j++) begin
      compact[j] = 32'd0;
      for (int s = 0; s < 4; s++)
        if (pack_keep[s] && prefix[s] == 2'(j))
          compact[j] = compact[j] | pack_data[32*s +: 32];
    end

    for (int i = 0; i < 7; i++) begin
      joined[i] = 32'd0;
      if (i < 3 && 2'(i) < hold_count)
        joined[i] = pack_hold[32*i +: 32];
      for (int j = 0; j < 4; j++)
        if (int'(hold_count) + j == i)
          joined[i] = compact[j];
    end

    total = 3'(hold_count) + kept_count;
  end

  always_ff @(posedge clk)
    if (!rst_n || !core_cross_rst_n) begin
      wr_valid <= 1'b0;
      pack_count <= 2'd0;
    end else begin
      wr_valid <= total >= 3'd4;
      pack_count <= total >= 3'd4 ? 2'(total - 3'd4) : total[1:0];
    end

  always_ff @(posedge clk) begin
    wr_data <= {joined[3], joined[2], joined[1], joined[0]};
    if (total >= 3'd4)
      pack_hold <= {joined[6], joined[5], joined[4]};
    else
      pack_hold <= {joined[2], joined[1], joined[0]};
  end

  // PPS packet words

  // The packet's symbol times are contiguous after SS, so word w (16 packet
  // bytes) is a fixed slice of the aligned word and the one before it, one
  // word a clock from the clock after SS. A new SS ends the words of the
  // packet before it.
  logic         sdp_run;
  logic [3:0]   sdp_index;
  logic [1:0]   sdp_phase;
  logic         word_run;
  logic [3:0]   word_index;
  logic [1:0]   word_phase;
  logic [255:0] sdp_pair;
  logic [127:0] sdp_word;
  logic         header_now;
  logic         header_next;
  logic [127:0] pps_word;
  logic [3:0]   pps_word_index;
  logic         pps_word_valid;

  assign word_run = stage_ss || sdp_run;
  assign word_index = stage_ss ? 4'd0 : sdp_index;
  assign word_phase = stage_ss ? stage_ss_slot : sdp_phase;
  assign sdp_pair = {aligned_data, stage_data};
  assign sdp_word = sdp_pair[32*(int'(word_phase) + 1) +: 128];
  assign header_now = sdp_word[31:0] == PPS_HEADER;
  assign header_next = word_run && word_index == 4'd0 && header_now;

  always_ff @(posedge clk)
    if (!rst_n) begin
      sdp_run <= 1'b0;
      sdp_index <= 4'd0;
      sdp_phase <= 2'd0;
      pps_word_valid <= 1'b0;
    end else begin
      pps_word_valid <= word_run;
      if (word_run) begin
        sdp_run <= word_index != 4'(SDP_WORDS - 1);
        sdp_index <= word_index + 4'd1;
        sdp_phase <= word_phase;
      end
    end

  always_ff @(posedge clk) begin
    pps_word <= sdp_word;
    pps_word_index <= word_index;
  end

  // PPS checks

  // Word w starts at byte w mod 5 of a parity group, so a word holds the end
  // of one group, two whole groups and the start of another. Word 10 holds
  // only group 32 and the padding.
  logic       header_match;
  logic       pps_word_take;
  logic       pps_word_last;
  logic       length_good;
  logic       capture_allowed;
  logic       capture_clean;
  logic       parity_good;
  logic [7:0] parity_carry;
  logic [2:0] phase;
  logic [7:0] fragment [4];
  logic       fragment_good [4];
  logic       word_good;
  logic       pps_good;
  logic       parity_error_set;

  assign pps_word_take = pps_word_valid && header_match;
  assign pps_word_last = pps_word_index == 4'(SDP_WORDS - 1) || stage_ss;
  assign capture_allowed = !fs_req && !fs_ack_sync;

  always_comb begin
    phase = 3'(pps_word_index % 4'd5);
    for (int k = 0; k < 4; k++) begin
      fragment[k] = 8'd0;
      for (int p = 0; p < 16; p++)
        if ((int'(phase) + p) / 5 == k)
          fragment[k] = fragment[k] ^ pps_word[8*p +: 8];
    end

    fragment_good[0] = (phase == 3'd0 ? fragment[0] : fragment[0] ^ parity_carry) == 8'd0;
    fragment_good[1] = fragment[1] == 8'd0;
    fragment_good[2] = fragment[2] == 8'd0;
    fragment_good[3] = phase != 3'd4 || fragment[3] == 8'd0;

    if (pps_word_index == 4'(SDP_WORDS - 1))
      word_good = fragment_good[0];
    else
      word_good = fragment_good[0] && fragment_good[1] && fragment_good[2] && fragment_good[3];

    pps_good = parity_good && word_good && length_good;
  end

  always_ff @(posedge clk) begin
    parity_carry <= fragment[3];
    if (word_run && word_index == 4'd0)
      header_match <= header_now;
  end

  // The SE of a full packet is kept until the packet's last word is checked.
  // It arrives in the clock of that check or the one before, and the next
  // packet's SS no earlier than the check.
  logic sdp_length_good;

  assign length_good = sdp_length_good || stage_sdp_good;

  always_ff @(posedge clk)
    if (!rst_n)
      sdp_length_good <= 1'b0;
    else if (stage_ss)
      sdp_length_good <= 1'b0;
    else if (stage_sdp_good)
      sdp_length_good <= 1'b1;

  always_ff @(posedge clk)
    if (!rst_n) begin
      parity_good <= 1'b0;
      capture_clean <= 1'b0;
      parity_error_set <= 1'b0;
    end else begin
      parity_error_set <= stage_short_pps;
      if (pps_word_take) begin
        if (pps_word_index == 4'd0) begin
          parity_good <= word_good;
          capture_clean <= capture_allowed;
        end else begin
          parity_good <= parity_good && word_good;
          capture_clean <= capture_clean && capture_allowed;
        end
        if (pps_word_last)
          parity_error_set <= !pps_good || stage_short_pps;
      end
    end

  // A new PPS packet replaces the old one, and every vertical blanking
  // starts without one. An ignored stream keeps none, so that the first
  // frame after SR waits for a PPS of its own. A blanking or a lost stream
  // that comes while a start is open clears the PPS after the decision.
  logic pps_clear;

  assign pps_clear = next_start_wait == 2'd0 && (vblank_start || aligned_lost || !aligned_locked || start_ended);

  always_ff @(posedge clk)
    if (!rst_n || !core_cross_rst_n) begin
      pps_pass <= 1'b0;
      pps_held <= 1'b0;
    end else if (pps_clear) begin
      pps_pass <= 1'b0;
      pps_held <= 1'b0;
    end else if (header_next || stage_short_pps) begin
      pps_pass <= 1'b0;
      pps_held <= 1'b0;
    end else if (pps_word_take && pps_word_last) begin
      pps_pass <= pps_good;
      pps_held <= pps_good && capture_clean && capture_allowed;
    end

  // PPS register bank

  // Each packet word has its own clock gate. Every PPS byte has a fixed place
  // in one word, so the bank needs no load multiplexers.
  logic [SDP_WORDS-1:0] bank_clock;

  for (genvar w = 0; w < SDP_WORDS; w++) begin : g_bank_gate
    logic enable;

    assign enable = pps_word_take && capture_allowed && pps_word_index == 4'(w);

    clock_gate u_gate (
      .clk     (clk),
      .enable  (enable),
      .scan_en (scan_en),
      .gclk    (bank_clock[w])
    );
  end

  for (genvar k = 0; k < 128; k++) begin : g_bank_byte
    localparam int PACKET_BYTE = 5 * (k / 4 + 1) + k % 4;

    logic [7:0] value;

    always_ff @(posedge bank_clock[PACKET_BYTE / 16])
      value <= pps_word[8*(PACKET_BYTE % 16) +: 8];

    assign pps_bank[8*k +: 8] = value;
  end

  assign pps_bytes = pps_bank;

  // frame handshakes

  // Frame end waits until the last word of the frame has left the packer,
  // so the core's view of the write pointer at fe_req covers the whole frame.
  logic [2:0] fe_drain;

  always_ff @(posedge clk)
    if (!rst_n || !core_cross_rst_n) begin
      fe_pending <= 1'b0;
      fe_drain <= 3'd0;
    end else if (frame_end) begin
      fe_pending <= 1'b1;
      fe_drain <= 3'(FE_DRAIN_CYCLES);
    end else if (fe_pending) begin
      if (fe_drain != 3'd0)
        fe_drain <= fe_drain - 3'd1;
      else if (!fs_req && !fs_ack_sync)
        fe_pending <= 1'b0;
    end

  always_ff @(posedge clk)
    if (!core_cross_rst_n)
      fe_req <= 1'b0;
    else if (fe_pending && fe_drain == 3'd0 && !fs_req && !fs_ack_sync)
      fe_req <= 1'b1;
    else if (fe_ack_sync)
      fe_req <= 1'b0;

  always_ff @(posedge clk)
    if (!core_cross_rst_n)
      fs_req <= 1'b0;
    else if (frame_start)
      fs_req <= 1'b1;
    else if (fs_ack_sync)
      fs_req <= 1'b0;

  // events
  logic [3:0] event_set;
  logic       overflow_set;
  logic       dropped_set;
  logic       mismatch_set;

  always_ff @(posedge clk)
    if (!rst_n) begin
      overflow_set <= 1'b0;
      dropped_set <= 1'b0;
      mismatch_set <= 1'b0;
    end else begin
      overflow_set <= wr_valid && wr_full;
      dropped_set <= start_dropped;
      mismatch_set <= lane_mismatch && link_enable;
    end

  assign event_set = {lane_error_set || mismatch_set, dropped_set, parity_error_set, overflow_set};

  event_send #(.WIDTH(4)) u_events (
    .clk   (clk),
    .rst_n (bus_cross_rst_n),
    .set   (event_set),
    .req   (event_req),
    .held  (event_held),
    .ack   (event_ack)
  );

endmodule
