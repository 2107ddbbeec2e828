`timescale 1ns/1ps

module apure_dsc_tb;

  localparam real LINK_PERIOD = 4.938;
  localparam real BUS_PERIOD = 5.0;
  localparam real RESET_HOLD = 20.0;
  localparam real BUS_DRIVE = 1.0;
  localparam real LINK_DRIVE = 1.0;
  localparam int EVENT_CHECK_WORDS = 100;
  localparam int HOLD_AFTER_START_WORDS = 100;
  localparam int SLOT_AT_ONCE_CYCLES = 4;
  localparam int FIRST_LINE_WAIT = 1024;
  localparam int FRAME_START_CYCLES = 128;
  localparam int EVENT_SETTLE_CYCLES = 40;

  localparam logic [8:0] SYMBOL_BS = 9'h1BC;
  localparam logic [8:0] SYMBOL_SR = 9'h11C;
  localparam logic [8:0] SYMBOL_SS = 9'h15C;
  localparam logic [5:0] TYPE_VSYNC = 6'h01;
  localparam logic [5:0] TYPE_HSYNC = 6'h21;

  // The standard's string escapes have no \r, and a simulator may read "\r" as the letter r.
  localparam byte CARRIAGE_RETURN = 8'h0D;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_DSI_CFG = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_SCRATCH = 12'h018;
  localparam logic [11:0] REG_DSI_TIMING = 12'h01C;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h020;
  localparam logic [11:0] REG_REFUSED_COUNT = 12'h024;
  localparam logic [11:0] REG_PPS_PIC = 12'h030;
  localparam logic [11:0] REG_PPS_SLICE = 12'h034;
  localparam logic [11:0] REG_PPS_RATE = 12'h038;
  localparam logic [31:0] ID_VALUE = 32'h4453_4301;

  localparam logic [31:0] EVENT_FIFO_OVERFLOW = 32'h01;
  localparam logic [31:0] EVENT_PPS_PARITY = 32'h02;
  localparam logic [31:0] EVENTS_TIMED = 32'h06;
  localparam logic [31:0] EVENTS_ALL = 32'hFF;
  localparam logic [31:0] EVENTS_ABANDON = 32'hB8;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
  } dsi_word_t;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } bus_op_t;

  typedef enum int {DECODED, REFUSED, DROPPED, DAMAGED} outcome_t;

  // clocks, with unrelated start phases
  real core_period = 1.25;
  logic core_clk = 1'b0;
  logic lnk_clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.31;
    // verilator lint_off ZERODLY
    forever #(core_period / 2.0) core_clk = ~core_clk;
    // verilator lint_on ZERODLY
  end

  initial begin
    #1.7;
    forever #(LINK_PERIOD / 2.0) lnk_clk = ~lnk_clk;
  end

  initial begin
    #3.13;
    forever #(BUS_PERIOD / 2.0) hclk = ~hclk;
  end

  // design under test
  logic         core_rst_n = 1'b0;
  logic         lnk_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic [143:0] lnk_sym = '0;
  logic [63:0]  dsi0_data;
  logic         dsi0_valid;
  logic         dsi0_last;
  logic [7:0]   dsi0_keep;
  logic         dsi0_ready = 1'b0;
  logic [63:0]  dsi1_data;
  logic         dsi1_valid;
  logic         dsi1_last;
  logic [7:0]   dsi1_keep;
  logic         dsi1_ready = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic         hready = 1'b1;
  logic [31:0]  hwdata = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [15:0]  scan_out;
  logic         irq;
  logic         test_mode = 1'b0;

  apure_dsc dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .lnk_clk    (lnk_clk),
    .lnk_rst_n  (lnk_rst_n),
    .lnk_sym    (lnk_sym),
    .dsi0_data  (dsi0_data),
    .dsi0_valid (dsi0_valid),
    .dsi0_last  (dsi0_last),
    .dsi0_keep  (dsi0_keep),
    .dsi0_ready (dsi0_ready),
    .dsi1_data  (dsi1_data),
    .dsi1_valid (dsi1_valid),
    .dsi1_last  (dsi1_last),
    .dsi1_keep  (dsi1_keep),
    .dsi1_ready (dsi1_ready),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hready     (hready),
    .hwdata     (hwdata),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (16'h0000),
    .scan_out   (scan_out),
    .irq        (irq)
  );

  // run settings
  string test_name = "stream";
  string case_root = "tests/cases";
  string case_list = "basic";
  int error_count = 0;
  int error_limit = 20;
  real timeout_us = 0.0;

  // report and count a failed check
  function automatic void fail(string message);
    error_count++;
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void check_value(string what, logic [31:0] got, logic [31:0] want, logic [31:0] mask = 32'hFFFF_FFFF);
    if ((got & mask) !== (want & mask))
      fail($sformatf("%s read %08h, expected %08h under mask %08h", what, got, want, mask));
  endfunction

  // small generator of its own, so runs repeat under any simulator seed
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // case description
  string case_keys[string];

  function automatic int case_int(string key, int fallback);
    int value;
    if (!case_keys.exists(key))
      return fallback;
    if ($sscanf(case_keys[key], "%d", value) != 1)
      return fallback;
    return value;
  endfunction

  function automatic string case_text(string key, string fallback);
    if (!case_keys.exists(key))
      return fallback;
    return case_keys[key];
  endfunction

  function automatic bit is_comment(string line);
    int i;
    i = 0;
    while (i < line.len() && (line[i] == " " || line[i] == "\t"))
      i++;
    if (i >= line.len() || line[i] == "\n" || line[i] == CARRIAGE_RETURN)
      return 1;
    if (line[i] == "#")
      return 1;
    return i + 1 < line.len() && line[i] == "/" && line[i + 1] == "/";
  endfunction

  task automatic read_case_keys(string path);
    int file;
    string line;
    string key;
    string value;
    int split;
    case_keys.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH NOTE no %s", path);
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (is_comment(line))
        continue;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == CARRIAGE_RETURN))
        line = line.substr(0, line.len() - 2);
      split = 0;
      while (split < line.len() && line[split] != " " && line[split] != "\t")
        split++;
      key = line.substr(0, split - 1);
      while (split < line.len() && (line[split] == " " || line[split] == "\t"))
        split++;
      value = split < line.len() ? line.substr(split, line.len() - 1) : "";
      case_keys[key] = value;
    end
    $fclose(file);
  endtask

  // link stream and the frame boundaries seen on lane 0
  logic [143:0] link_words[$];
  int link_active_start[$];
  int link_active_end[$];
  outcome_t link_outcome[$];
  int link_position = -1;
  bit link_done = 1'b0;
  realtime link_start_time = 0.0;

  // words are driven one per link clock from word 0 on
  function automatic realtime link_word_time(int word);
    return link_start_time + word * LINK_PERIOD;
  endfunction

  task automatic read_link(string path);
    int file;
    string line;
    logic [143:0] word;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (is_comment(line))
        continue;
      if ($sscanf(line, "%h", word) == 1)
        link_words.push_back(word);
    end
    $fclose(file);
  endtask

  // A frame's active lines run from the first line start (BS or SR) whose
  // VB-ID has the vertical blanking flag clear to the next one that has it set,
  // as seen on lane 0. Lane 0 is descrambled from its first SR on, so a stream
  // that never sends SR is read as it stands.
  function automatic void find_link_frames();
    bit in_blanking;
    bit expect_vbid;
    bit aligned;
    int bs_word;
    logic [8:0] symbol;
    logic [15:0] lfsr;
    logic [7:0] key;
    link_active_start.delete();
    link_active_end.delete();
    in_blanking = 1'b1;
    expect_vbid = 1'b0;
    aligned = 1'b0;
    lfsr = 16'hFFFF;
    bs_word = 0;
    foreach (link_words[i]) begin
      for (int s = 0; s < 4; s++) begin
        symbol = link_words[i][9 * s +: 9];
        if (symbol == SYMBOL_SR) begin
          lfsr = 16'hFFFF;
          aligned = 1'b1;
        end else if (aligned) begin
          for (int k = 0; k < 8; k++) begin
            key[k] = lfsr[15];
            lfsr = {lfsr[14:0], 1'b0} ^ (lfsr[15] ? 16'h0039 : 16'h0000);
          end
          if (!symbol[8])
            symbol[7:0] ^= key;
        end
        if (expect_vbid) begin
          expect_vbid = 1'b0;
          if (!symbol[0] && in_blanking) begin
            link_active_start.push_back(bs_word);
            in_blanking = 1'b0;
          end else if (symbol[0] && !in_blanking) begin
            link_active_end.push_back(bs_word);
            in_blanking = 1'b1;
          end
        end
        if (symbol == SYMBOL_BS || symbol == SYMBOL_SR) begin
          expect_vbid = 1'b1;
          bs_word = i;
        end
      end
    end
    if (!in_blanking)
      link_active_end.push_back(link_words.size());
  endfunction

  // expected DSI words, split into frames at each Vsync Start
  dsi_word_t expected[2][$];
  int frame_first[2][$];
  int frame_link[$];
  bit frame_checked[$];
  bit garbage_before[$];
  bit garbage_after_last;

  function automatic bit is_short(dsi_word_t word);
    return word.keep == 8'h0F && word.last;
  endfunction

  function automatic bit is_vsync(dsi_word_t word);
    return is_short(word) && word.data[5:0] == TYPE_VSYNC;
  endfunction

  function automatic bit is_hsync(dsi_word_t word);
    return is_short(word) && word.data[5:0] == TYPE_HSYNC;
  endfunction

  task automatic read_expected(int port, string path);
    int file;
    string line;
    logic [63:0] data;
    int keep;
    int last;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (is_comment(line))
        continue;
      if ($sscanf(line, "%h %h %h", data, keep, last) == 3)
        expected[port].push_back('{data, keep[7:0], last[0]});
    end
    $fclose(file);
  endtask

  function automatic void find_expected_frames();
    for (int p = 0; p < 2; p++) begin
      frame_first[p].delete();
      foreach (expected[p][i])
        if (is_vsync(expected[p][i]))
          frame_first[p].push_back(i);
    end
  endfunction

  // case facts gathered over the parts of a run's case
  logic [31:0] want_events;
  logic [31:0] allowed_events;
  logic [31:0] frame_events[$];
  int hold_frame;
  int first_counted;
  int pps_lines;
  int pps_slice_height;
  int pps_bits_per_pixel;
  int pps_chunk_size;

  function automatic logic [31:0] event_bits(string text);
    string item;
    logic [31:0] bits;
    int start;
    bits = 0;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == "," || text[i] == " ") begin
        if (i > start) begin
          item = text.substr(start, i - 1);
          case (item)
            "fifo_overflow":       bits[0] = 1'b1;
            "pps_parity_error":    bits[1] = 1'b1;
            "pps_refused":         bits[2] = 1'b1;
            "frame_start_dropped": bits[3] = 1'b1;
            "frame_mismatch":      bits[4] = 1'b1;
            "rate_buffer_error":   bits[5] = 1'b1;
            "lane_skew_error":     bits[6] = 1'b1;
            "dsi_abort":           bits[7] = 1'b1;
            "none": ;
            default: fail($sformatf("unknown event name %s", item));
          endcase
        end
        start = i + 1;
      end
    end
    return bits;
  endfunction

  // One line per link frame: frameN OUTCOME lines L slice_height H bits_per_pixel B chunk_size C ...
  function automatic void read_outcomes();
    string outcome;
    int lines;
    int slice_height;
    int bits_per_pixel;
    int chunk_size;
    int frames;
    frames = case_int("frames", 0);
    if (case_keys.exists("ready_hold_after_frame"))
      hold_frame = link_outcome.size() + case_int("ready_hold_after_frame", 0);
    for (int f = 0; f < frames; f++) begin
      frame_events.push_back(event_bits(case_text($sformatf("frame%0d_events", f), "none")));
      outcome = "decoded";
      if ($sscanf(case_text($sformatf("frame%0d", f), "decoded"), "%s lines %d slice_height %d bits_per_pixel %d chunk_size %d",
                  outcome, lines, slice_height, bits_per_pixel, chunk_size) != 5)
        lines = 0;
      case (outcome)
        "decoded": begin
          link_outcome.push_back(DECODED);
          if (lines > 0) begin
            pps_lines = lines;
            pps_slice_height = slice_height;
            pps_bits_per_pixel = bits_per_pixel;
            pps_chunk_size = chunk_size;
          end
        end
        "refused": link_outcome.push_back(REFUSED);
        "dropped": link_outcome.push_back(DROPPED);
        default: link_outcome.push_back(DAMAGED);
      endcase
    end
    want_events |= event_bits(case_text("events", ""));
    allowed_events |= event_bits(case_text("events_allowed", ""));
  endfunction

  // Pair expected frames with decoded link frames. A frame whose link frame the
  // bench disturbs is not checked, and any output is allowed after a damaged or
  // disturbed frame until the next checked frame's Vsync Start.
  task automatic map_frames(int disturbed);
    int g;
    bit loose;
    frame_link.delete();
    frame_checked.delete();
    garbage_before.delete();
    loose = 1'b0;
    g = 0;
    foreach (link_outcome[f]) begin
      if (link_outcome[f] == DECODED) begin
        frame_link.push_back(f);
        frame_checked.push_back(f != disturbed);
        garbage_before.push_back(loose);
        loose = (f == disturbed);
        g++;
      end else if (link_outcome[f] == DAMAGED) begin
        loose = 1'b1;
      end
    end
    garbage_after_last = loose;
    if (frame_first[0].size() != g || frame_first[1].size() != g)
      fail($sformatf("case lists %0d and %0d expected frames for %0d decoded link frames",
                     frame_first[0].size(), frame_first[1].size(), g));
  endtask

  // port monitors
  int position[2];
  int frame_index[2];
  bit seeking[2];
  bit port_failed[2];
  int transfers[2];
  realtime last_transfer;
  int packet_word[2];
  int frames_seen[2];
  int line_in_frame[2];
  int frame_word[2];
  realtime line_start_time[2][$];
  int line_start_frame[2][$];
  realtime line_end_time[2][$];
  realtime hsync_time[2];
  int line_cycles_max = 0;

  // blanking lines between frames, when the case sets DSI_TIMING
  typedef enum int {PORT_IDLE, PORT_LINES, PORT_BLANKING} port_phase_t;
  int dsi_line_period = 0;
  int dsi_front_porch = 0;
  longint core_cycle = 0;
  port_phase_t port_phase[2];
  longint last_sync_cycle[2];
  longint frame_done_cycle[2];
  int porch_hsyncs[2];
  int blanking_packets[2];
  bit vsync_sent[2];
  bit vsync_at_once[2];
  bit after_vsync[2];
  bit line_hsync_held[2];
  int slots_on_time[2];
  int slots_at_once[2];
  int vsyncs_early[2];
  int hsyncs_unlisted[2];
  int tail_packets[2];
  bit sync_early[2];
  bit held_hsync_early[2];
  bit held_hsync_waited[2];
  realtime held_hsync_time[2];

  // +ready_random_port=P keeps the other port's ready high
  bit ready_random = 1'b0;
  int ready_random_port = -1;
  int ready_percent = 85;
  int low_cycles[2];
  bit hold_low[2];
  int window_after = 0;
  int window_cycles = 0;
  int window_frame[2];
  int window_port = 0;
  bit hold_after_first_line = 1'b0;

  bit axis_armed = 1'b0;
  bit pending[2];
  dsi_word_t previous[2];
  int core_reset_age = 0;
  int core_release_age = 100;

  function automatic bit link_frame_begun(int f);
    return f < link_active_start.size() && link_position >= link_active_start[f];
  endfunction

  function automatic int link_next_start(int f);
    return f + 1 < link_active_start.size() ? link_active_start[f + 1] : link_words.size() + 1;
  endfunction

  // A frame's Vsync Start must leave while its own frame is the newest on the link.
  function automatic bit link_frame_current(int f);
    return link_frame_begun(f) && link_position < link_next_start(f);
  endfunction

  function automatic void enter_frame(int p, bit skipped);
    while (frame_index[p] < frame_link.size() && !frame_checked[frame_index[p]]) begin
      frame_index[p]++;
      skipped = 1'b1;
    end
    if (frame_index[p] < frame_link.size()) begin
      position[p] = frame_first[p][frame_index[p]];
      seeking[p] = skipped || garbage_before[frame_index[p]];
    end else begin
      position[p] = expected[p].size();
      seeking[p] = 1'b0;
      if (skipped)
        garbage_after_last = 1'b1;
    end
  endfunction

  function automatic void reset_monitor();
    for (int p = 0; p < 2; p++) begin
      frame_index[p] = 0;
      port_failed[p] = 1'b0;
      transfers[p] = 0;
      packet_word[p] = 0;
      frames_seen[p] = 0;
      line_in_frame[p] = 0;
      frame_word[p] = 0;
      line_start_time[p].delete();
      line_start_frame[p].delete();
      line_end_time[p].delete();
      port_phase[p] = PORT_IDLE;
      blanking_packets[p] = 0;
      slots_on_time[p] = 0;
      slots_at_once[p] = 0;
      vsyncs_early[p] = 0;
      hsyncs_unlisted[p] = 0;
      tail_packets[p] = 0;
      after_vsync[p] = 1'b0;
      line_hsync_held[p] = 1'b0;
      sync_early[p] = 1'b0;
      vsync_at_once[p] = 1'b0;
      low_cycles[p] = 0;
      hold_low[p] = 1'b0;
      window_frame[p] = -1;
      enter_frame(p, 1'b0);
    end
    last_transfer = $realtime;
  endfunction

  // With blanking lines a port is complete once the last frame's front porch,
  // its Vsync Start and one more Hsync Start have been sent.
  function automatic bit port_complete(int p);
    if (port_failed[p])
      return 1'b1;
    if (dsi_line_period > 0 && !(port_phase[p] == PORT_BLANKING && blanking_packets[p] >= dsi_front_porch + 2))
      return 1'b0;
    return position[p] >= expected[p].size() && !seeking[p];
  endfunction

  // Blanking slots, checked at each sync packet's transfer. A slot comes
  // line_period cycles after the previous sync transfer, or at once if that
  // time had passed when the frame's last packet was done. A packet that waited
  // on ready only has to be late, and the next slot counts from its transfer.
  function automatic void check_sync_slot(int p, dsi_word_t word, bit waited);
    longint slot;
    bit vsync;
    vsync = is_vsync(word);
    sync_early[p] = 1'b0;
    if (port_phase[p] == PORT_IDLE && vsync)
      vsync_at_once[p] = 1'b1;
    if (port_phase[p] == PORT_BLANKING) begin
      slot = last_sync_cycle[p] + dsi_line_period;
      if (blanking_packets[p] == 0 && slot <= frame_done_cycle[p] + SLOT_AT_ONCE_CYCLES) begin
        if (!waited && core_cycle > frame_done_cycle[p] + SLOT_AT_ONCE_CYCLES)
          fail($sformatf("dsi%0d first blanking packet %0d cycles after the frame's last packet, expected at once",
                         p, core_cycle - frame_done_cycle[p]));
        slots_at_once[p]++;
      end else if (vsync_at_once[p]) begin
        // the first line follows a Vsync Start sent at once
      end else if (vsync && !vsync_sent[p] && core_cycle < slot && !waited) begin
        vsync_at_once[p] = 1'b1;
        vsyncs_early[p]++;
        $display("BENCH NOTE dsi%0d Vsync Start at once for a frame that started, %0d cycles before its slot", p,
                 slot - core_cycle);
      end else if (!vsync && vsync_sent[p] && core_cycle < slot && frame_index[p] < frame_link.size() &&
                   link_frame_begun(frame_link[frame_index[p]])) begin
        // a first line that waited out FIRST_LINE_WAIT, judged once the next packet shows it
        sync_early[p] = 1'b1;
      end else if (waited && core_cycle < slot) begin
        fail($sformatf("dsi%0d %s Start %0d cycles after the previous sync packet, expected %0d or later", p,
                       vsync ? "Vsync" : "Hsync", core_cycle - last_sync_cycle[p], slot - last_sync_cycle[p]));
      end else if (!waited && core_cycle != slot) begin
        fail($sformatf("dsi%0d %s Start %0d cycles after the previous sync packet with ready high, expected %0d", p,
                       vsync ? "Vsync" : "Hsync", core_cycle - last_sync_cycle[p], slot - last_sync_cycle[p]));
      end else if (!waited) begin
        slots_on_time[p]++;
      end
      if (vsync) begin
        if (vsync_sent[p])
          fail($sformatf("dsi%0d second Vsync Start in one blanking", p));
        else if (vsync_at_once[p] ? porch_hsyncs[p] > dsi_front_porch : porch_hsyncs[p] != dsi_front_porch)
          fail($sformatf("dsi%0d Vsync Start after %0d front porch Hsync Starts, expected %0d", p, porch_hsyncs[p],
                         dsi_front_porch));
        vsync_sent[p] = 1'b1;
      end else if (!vsync_sent[p]) begin
        porch_hsyncs[p]++;
      end
      blanking_packets[p]++;
    end
    last_sync_cycle[p] = core_cycle;
  endfunction

  // A frame's last packet is a long one not followed by another active line.
  function automatic bit ends_frame(int p, int index);
    if (is_short(expected[p][index]) || !expected[p][index].last)
      return 1'b0;
    return !(index + 2 < expected[p].size() && is_hsync(expected[p][index + 1]) && !is_short(expected[p][index + 2]));
  endfunction

  function automatic void enter_blanking(int p);
    int f;
    port_phase[p] = PORT_BLANKING;
    frame_done_cycle[p] = core_cycle;
    porch_hsyncs[p] = 0;
    blanking_packets[p] = 0;
    vsync_sent[p] = 1'b0;
    vsync_at_once[p] = 1'b0;
    f = frame_link[frame_index[p]];
    if (f < link_active_end.size() && link_active_end[f] < link_words.size())
      $display("BENCH NOTE dsi%0d sent expected frame %0d in full %0.1f ns after the end of link frame %0d", p,
               frame_index[p], $realtime - link_word_time(link_active_end[f]), f);
  endfunction

  // cycles since the BS of the first active line of the port's next frame
  function automatic int cycles_after_start(int p, realtime moment);
    return $rtoi((moment - link_word_time(link_active_start[frame_link[frame_index[p]]])) / core_period);
  endfunction

  // A held Hsync Start that another one followed was a blanking packet. It
  // must have gone in its slot, and not in a slot after its frame had started.
  function automatic void check_blanking_hsync(int p);
    int after_start;
    after_start = cycles_after_start(p, held_hsync_time[p]);
    if (held_hsync_early[p])
      fail($sformatf("dsi%0d blanking Hsync Start before its slot, %0d cycles after the frame's start on the link", p,
                     after_start));
    else if (!held_hsync_waited[p] && after_start > FRAME_START_CYCLES)
      fail($sformatf("dsi%0d blanking Hsync Start %0d cycles after the frame's start on the link, in the first line's slot",
                     p, after_start));
  endfunction

  // The first line after blanking lines goes in its slot, but waits at most
  // FIRST_LINE_WAIT cycles after the port has seen its frame start, and then
  // goes at once. The port sees the start after the BS of the frame's first
  // active line, within FRAME_START_CYCLES, which the interface leaves open.
  function automatic void check_first_line(int p);
    int after_start;
    string placed;
    after_start = cycles_after_start(p, held_hsync_time[p]);
    placed = vsync_at_once[p] ? "after a Vsync Start at once" : held_hsync_early[p] ? "before its slot" : "in its slot";
    $display("BENCH NOTE dsi%0d first line of expected frame %0d: Hsync Start %0d cycles after the frame's start, %s", p,
             frame_index[p], after_start, placed);
    if (vsync_at_once[p])
      return;
    if (held_hsync_early[p] && after_start < FIRST_LINE_WAIT)
      fail($sformatf("dsi%0d first line's Hsync Start before its slot, %0d cycles after the frame's start, expected %0d or more",
                     p, after_start, FIRST_LINE_WAIT));
    if (!held_hsync_waited[p] && after_start > FIRST_LINE_WAIT + FRAME_START_CYCLES)
      fail($sformatf("dsi%0d first line's Hsync Start %0d cycles after the frame's start, expected at most %0d", p,
                     after_start, FIRST_LINE_WAIT + FRAME_START_CYCLES));
  endfunction

  function automatic void compare_word(int p, dsi_word_t word, bit packet_start, bit waited);
    dsi_word_t want;
    logic [63:0] mask;
    bit blanking_case;
    if (port_failed[p])
      return;
    blanking_case = dsi_line_period > 0;
    if (position[p] >= expected[p].size()) begin
      if (blanking_case && is_short(word) && (is_hsync(word) || is_vsync(word))) begin
        tail_packets[p]++;
        return;
      end
      if (!garbage_after_last) begin
        fail($sformatf("dsi%0d word %0d beyond the expected list: data %016h keep %02h last %0d",
                       p, position[p], word.data, word.keep, word.last));
        port_failed[p] = 1'b1;
      end
      return;
    end
    if (seeking[p]) begin
      if (!(is_vsync(word) && link_frame_begun(frame_link[frame_index[p]])))
        return;
      seeking[p] = 1'b0;
    end
    want = expected[p][position[p]];

    // Hsync Starts between a Vsync Start and the first line are not listed, so
    // each is held until the next packet shows whether it was the line's own.
    if (after_vsync[p] && is_hsync(word) && is_hsync(want) && word.data[31:0] == want.data[31:0]) begin
      if (line_hsync_held[p] && vsync_at_once[p]) begin
        fail($sformatf("dsi%0d blanking Hsync Start after a Vsync Start sent at once", p));
        port_failed[p] = 1'b1;
      end
      if (line_hsync_held[p]) begin
        hsyncs_unlisted[p]++;
        check_blanking_hsync(p);
      end
      line_hsync_held[p] = 1'b1;
      held_hsync_early[p] = sync_early[p];
      held_hsync_waited[p] = waited;
      held_hsync_time[p] = $realtime;
      return;
    end
    if (after_vsync[p]) begin
      after_vsync[p] = 1'b0;
      if (line_hsync_held[p]) begin
        line_hsync_held[p] = 1'b0;
        position[p]++;
        want = expected[p][position[p]];
        check_first_line(p);
      end
    end

    // with blanking lines the Vsync Start may go before its frame, but not the first line
    if (position[p] == frame_first[p][frame_index[p]] + (blanking_case ? 2 : 0) &&
        !link_frame_current(frame_link[frame_index[p]])) begin
      fail($sformatf("dsi%0d starts expected frame %0d at link word %0d, outside link frame %0d (words %0d to %0d)",
                     p, frame_index[p], link_position, frame_link[frame_index[p]],
                     link_active_start[frame_link[frame_index[p]]], link_next_start(frame_link[frame_index[p]])));
      port_failed[p] = 1'b1;
      return;
    end
    for (int b = 0; b < 8; b++)
      mask[8 * b +: 8] = {8{want.keep[b]}};
    if (word.keep !== want.keep || word.last !== want.last || (word.data & mask) !== (want.data & mask)) begin
      fail($sformatf("dsi%0d word %0d (frame %0d, word %0d of the frame): expected %016h %02h %0d, got %016h %02h %0d",
                     p, position[p], frame_index[p], position[p] - frame_first[p][frame_index[p]],
                     want.data, want.keep, want.last, word.data, word.keep, word.last));
      port_failed[p] = 1'b1;
      return;
    end
    if (packet_start && !is_short(want))
      port_phase[p] = PORT_LINES;
    if (ends_frame(p, position[p]))
      enter_blanking(p);
    if (blanking_case && is_vsync(want))
      after_vsync[p] = 1'b1;
    position[p]++;
    if (frame_index[p] + 1 < frame_link.size() && position[p] == frame_first[p][frame_index[p] + 1]) begin
      frame_index[p]++;
      enter_frame(p, 1'b0);
    end
  endfunction

  function automatic void take_transfer(int p, dsi_word_t word, bit waited);
    bit packet_start;
    packet_start = packet_word[p] == 0;
    transfers[p]++;
    last_transfer = $realtime;
    if (packet_word[p] == 0) begin
      if (dsi_line_period > 0 && !port_failed[p] && (is_hsync(word) || is_vsync(word)))
        check_sync_slot(p, word, waited);
      if (is_short(word) && word.data[5:0] == TYPE_VSYNC) begin
        frames_seen[p]++;
        line_in_frame[p] = 0;
        frame_word[p] = 0;
      end
      if (is_short(word) && word.data[5:0] == TYPE_HSYNC) begin
        hsync_time[p] = $realtime;
        if (hold_after_first_line && p == 0 && frames_seen[p] == 1)
          hold_low[p] = 1'b1;
      end
      if (!is_short(word)) begin
        line_start_time[p].push_back(hsync_time[p]);
        line_start_frame[p].push_back(frames_seen[p] - 1);
        line_in_frame[p]++;
      end
    end
    if (word.last && packet_word[p] > 0)
      line_end_time[p].push_back($realtime);
    frame_word[p]++;
    if (window_cycles > 0 && p == window_port && frame_word[p] == window_after && window_frame[p] != frames_seen[p]) begin
      low_cycles[p] = window_cycles;
      window_frame[p] = frames_seen[p];
      $display("BENCH NOTE dsi%0d not ready for %0d cycles after word %0d of frame %0d", p, window_cycles,
               window_after, frames_seen[p] - 1);
    end
    packet_word[p] = word.last ? 0 : packet_word[p] + 1;
    compare_word(p, word, packet_start, waited);
  endfunction

  function automatic bit next_ready(int p);
    if (low_cycles[p] > 0) begin
      low_cycles[p]--;
      return 1'b0;
    end
    if (hold_low[p])
      return 1'b0;
    if (ready_random && (ready_random_port < 0 || ready_random_port == p))
      return (next_random() % 100) < ready_percent;
    return 1'b1;
  endfunction

  // AXI-Stream rules and the quiet outputs of a core in reset
  task automatic watch_port(int p, logic valid, logic ready, dsi_word_t word, bit quiet);
    bit waited;
    if (quiet)
      assert (!valid) else $error("dsi%0d valid while the core is in reset", p);
    if (axis_armed && pending[p]) begin
      assert (valid) else $error("dsi%0d dropped valid without a transfer", p);
      assert (word == previous[p])
        else $error("dsi%0d changed %016h %02h %0d to %016h %02h %0d while not ready", p,
                    previous[p].data, previous[p].keep, previous[p].last, word.data, word.keep, word.last);
    end
    if (axis_armed && valid) begin
      assert (word.keep != 8'h00 && (word.keep & 8'(word.keep + 8'd1)) == 8'h00)
        else $error("dsi%0d keep %02h is not a run of low bytes", p, word.keep);
      assert (word.last || word.keep == 8'hFF)
        else $error("dsi%0d keep %02h on a word that is not last", p, word.keep);
    end
    waited = axis_armed && pending[p];
    pending[p] = axis_armed && valid && !ready;
    previous[p] = word;
    if (axis_armed && valid && ready)
      take_transfer(p, word, waited);
  endtask

  // Ready changes in the middle of a cycle, so the value driven here is the
  // one the next rising edge samples beside the valid seen now.
  initial begin : dsi_side
    bit quiet;
    forever begin
      @(negedge core_clk);
      core_cycle++;
      dsi0_ready = next_ready(0);
      dsi1_ready = next_ready(1);
      if (!core_rst_n) begin
        core_reset_age++;
        core_release_age = 0;
      end else begin
        core_reset_age = 0;
        core_release_age++;
      end
      quiet = (!core_rst_n && core_reset_age > 4) || (core_rst_n && core_release_age <= 2);
      if (!core_rst_n || core_release_age <= 2) begin
        pending[0] = 1'b0;
        pending[1] = 1'b0;
        packet_word[0] = 0;
        packet_word[1] = 0;
      end
      watch_port(0, dsi0_valid, dsi0_ready, '{dsi0_data, dsi0_keep, dsi0_last}, quiet);
      watch_port(1, dsi1_valid, dsi1_ready, '{dsi1_data, dsi1_keep, dsi1_last}, quiet);
    end
  end

  // link driver, one word per link clock
  task automatic play_link();
    link_done = 1'b0;
    foreach (link_words[i]) begin
      @(posedge lnk_clk);
      #(LINK_DRIVE);
      lnk_sym = link_words[i];
      link_position = i;
      if (i == 0)
        link_start_time = $realtime;
    end
    @(posedge lnk_clk);
    #(LINK_DRIVE);
    lnk_sym = '0;
    link_position = link_words.size();
    link_done = 1'b1;
  endtask

  // AHB-Lite master: address phase of one transfer beside the data phase of the
  // one before, read data taken in the middle of its data phase
  function automatic bus_op_t write_op(logic [11:0] address, logic [31:0] data);
    return '{1'b1, address, data};
  endfunction

  function automatic bus_op_t read_op(logic [11:0] address);
    return '{1'b0, address, 32'h0};
  endfunction

  task automatic bus_access(input bus_op_t ops[$], output logic [31:0] reads[$], input bit aligned = 1'b0);
    reads = {};
    if (!aligned) begin
      @(posedge hclk);
      #(BUS_DRIVE);
    end
    for (int k = 0; k <= ops.size(); k++) begin
      if (k < ops.size()) begin
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = ops[k].write;
        haddr = ops[k].address;
        hsize = 3'b010;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
      end
      if (k > 0 && ops[k - 1].write)
        hwdata = ops[k - 1].data;
      @(negedge hclk);
      if (k > 0) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("AHB data phase at %03h: hreadyout %b hresp %b", ops[k - 1].address, hreadyout, hresp));
        if (!ops[k - 1].write)
          reads.push_back(hrdata);
      end
      if (k < ops.size()) begin
        @(posedge hclk);
        #(BUS_DRIVE);
      end
    end
  endtask

  task automatic bus_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] reads[$];
    bus_access({write_op(address, data)}, reads);
  endtask

  task automatic bus_read(logic [11:0] address, output logic [31:0] data);
    logic [31:0] reads[$];
    bus_access({read_op(address)}, reads);
    data = reads[0];
  endtask

  // Reads IRQ_STATUS in every cycle until each bit of the mask has been seen
  // or the link reaches a word. A bit's time is that of the first read that
  // shows it.
  task automatic watch_irq_status(logic [31:0] mask, int until_word, output realtime seen[8]);
    logic [31:0] found;
    found = 0;
    foreach (seen[b])
      seen[b] = 0.0;
    @(posedge hclk);
    #(BUS_DRIVE);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = REG_IRQ_STATUS;
    hsize = 3'b010;
    forever begin
      @(posedge hclk);
      #(BUS_DRIVE);
      @(negedge hclk);
      for (int b = 0; b < 8; b++)
        if (mask[b] && hrdata[b] === 1'b1 && !found[b]) begin
          found[b] = 1'b1;
          seen[b] = $realtime;
        end
      if ((found & mask) == mask || link_position >= until_word)
        break;
    end
    @(posedge hclk);
    #(BUS_DRIVE);
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  task automatic wait_bus_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] want, real limit_ns, string what);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      bus_read(REG_STATUS, status);
      if ((status & mask) == want)
        return;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("STATUS %08h after %0.0f ns waiting for %s", status, limit_ns, what));
        return;
      end
      wait_bus_cycles(4);
    end
  endtask

  // resets
  task automatic reset_all();
    @(posedge hclk);
    #(BUS_DRIVE);
    core_rst_n = 1'b0;
    lnk_rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_HOLD);
    @(posedge hclk);
    #(BUS_DRIVE);
    core_rst_n = 1'b1;
    lnk_rst_n = 1'b1;
    hresetn = 1'b1;
    axis_armed = 1'b1;
  endtask

  // register programming before the stream
  logic [31:0] dsi_config;
  logic [31:0] dsi_timing;

  task automatic program_registers(logic [31:0] enable_mask, logic [31:0] control);
    logic [31:0] reads[$];
    dsi_config = {26'd0, expected[1][0].data[7:6], 2'b00, expected[0][0].data[7:6]};
    if (expected[0].size() == 0 || expected[1].size() == 0)
      dsi_config = 32'h0;
    dsi_timing = {8'd0, 8'(dsi_front_porch), 16'(dsi_line_period)};
    bus_access({write_op(REG_IRQ_ENABLE, enable_mask), write_op(REG_DSI_CFG, dsi_config), read_op(REG_DSI_CFG),
                write_op(REG_DSI_TIMING, dsi_timing), read_op(REG_DSI_TIMING), write_op(REG_CTRL, control),
                read_op(REG_CTRL), read_op(REG_IRQ_ENABLE)}, reads);
    check_value("DSI_CFG", reads[0], dsi_config, 32'h33);
    check_value("DSI_TIMING", reads[1], dsi_timing, 32'h00FF_FFFF);
    check_value("CTRL", reads[2], control, 32'h3);
    check_value("IRQ_ENABLE", reads[3], enable_mask, 32'hFF);
  endtask

  // final register checks of a case
  task automatic check_end_registers(logic [31:0] events, logic [31:0] allowed, bit undisturbed);
    logic [31:0] reads[$];
    int decoded;
    int dropped;
    int refused;
    decoded = 0;
    dropped = 0;
    refused = 0;
    foreach (link_outcome[f]) begin
      if (link_outcome[f] == DECODED)
        decoded++;
      if (link_outcome[f] == DROPPED)
        dropped++;
      if (link_outcome[f] == REFUSED && f >= first_counted)
        refused++;
    end

    // the counters cross by snapshot, so only the second read is judged
    bus_access({read_op(REG_FRAME_COUNT), read_op(REG_REFUSED_COUNT)}, reads);
    wait_bus_cycles(20);
    bus_access({read_op(REG_IRQ_STATUS), read_op(REG_STATUS), read_op(REG_FRAME_COUNT), read_op(REG_REFUSED_COUNT),
                read_op(REG_PPS_PIC), read_op(REG_PPS_SLICE), read_op(REG_PPS_RATE)}, reads);
    $display("BENCH NOTE IRQ_STATUS %08h STATUS %08h FRAME_COUNT %0d REFUSED_COUNT %0d PPS %08h %08h %08h",
             reads[0], reads[1], reads[2], reads[3], reads[4], reads[5], reads[6]);
    check_value("IRQ_STATUS", reads[0], events, EVENTS_ALL & ~allowed);
    check_value("STATUS up bits", reads[1], 32'h3, 32'h3);
    check_value("STATUS frame_active", reads[1], 32'h0, 32'h4);
    if (decoded > 0) begin
      check_value("STATUS pps_valid", reads[1], 32'h8, 32'h8);
      check_value("PPS_PIC pic_width", reads[4], 32'd7680, 32'hFFFF);
      check_value("PPS_SLICE slice_width", reads[5], 32'd1920, 32'hFFFF);
      if (pps_lines > 0) begin
        check_value("PPS_PIC pic_height", reads[4], pps_lines << 16, 32'hFFFF_0000);
        check_value("PPS_SLICE slice_height", reads[5], pps_slice_height << 16, 32'hFFFF_0000);
        check_value("PPS_RATE bits_per_pixel", reads[6], pps_bits_per_pixel, 32'h3FF);
        check_value("PPS_RATE chunk_size", reads[6], pps_chunk_size << 16, 32'hFFFF_0000);
      end
    end
    check_value("REFUSED_COUNT", reads[3], refused);
    if (undisturbed && decoded + dropped == link_outcome.size())
      check_value("FRAME_COUNT", reads[2], decoded);
  endtask

  // waits for the stream and both ports, then a quiet tail
  task automatic finish_stream();
    realtime limit;
    limit = $realtime + (link_words.size() * LINK_PERIOD) + 200_000.0;
    if (timeout_us > 0.0)
      limit = $realtime + timeout_us * 1000.0;
    forever begin
      wait_bus_cycles(20);
      if (link_done && port_complete(0) && port_complete(1))
        break;
      if (error_count >= error_limit)
        break;
      if ($realtime > limit || (link_done && $realtime - last_transfer > 60_000.0)) begin
        fail($sformatf("stalled: link word %0d of %0d, dsi0 at word %0d of %0d (%0d transfers), dsi1 at word %0d of %0d (%0d transfers)",
                       link_position, link_words.size(), position[0], expected[0].size(), transfers[0],
                       position[1], expected[1].size(), transfers[1]));
        break;
      end
    end
    low_cycles[0] = 0;
    low_cycles[1] = 0;
    hold_low[0] = 1'b0;
    hold_low[1] = 1'b0;
    wait_bus_cycles(600);
  endtask

  // Throughput of both ports over whole lines of the first frame. The window
  // runs from a line start to a later one inside one slice, after the first
  // lines, because a new slice starts its rate model again.
  task automatic report_throughput();
    realtime starts[$];
    int skip;
    int height;
    int first;
    int final_line;
    int best_first;
    int best_final;
    real rate;
    real total;
    skip = case_int("measure_skip_lines", 2);
    height = pps_slice_height > 0 ? pps_slice_height : 1 << 20;
    total = 0.0;
    for (int p = 0; p < 2; p++) begin
      starts.delete();
      foreach (line_start_time[p][i])
        if (line_start_frame[p][i] == 0)
          starts.push_back(line_start_time[p][i]);
      best_first = 0;
      best_final = 0;
      for (int slice = 0; slice * height < starts.size(); slice++) begin
        first = slice * height > skip ? slice * height : skip;
        final_line = (slice + 1) * height - 1 < starts.size() - 1 ? (slice + 1) * height - 1 : starts.size() - 1;
        if (final_line - first >= best_final - best_first) begin
          best_first = first;
          best_final = final_line;
        end
      end
      if (best_final <= best_first) begin
        fail($sformatf("dsi%0d has %0d line starts, too few to measure", p, starts.size()));
        return;
      end
      rate = (best_final - best_first) * 3840.0 / (starts[best_final] - starts[best_first]);
      total += rate;
      $display("BENCH NOTE dsi%0d lines %0d to %0d: %0.2f ns per line, %0.4f Gpix/s; lines %0d to %0d: %0.4f Gpix/s",
               p, best_first, best_final, (starts[best_final] - starts[best_first]) / (best_final - best_first), rate,
               skip, starts.size() - 1, (starts.size() - 1 - skip) * 3840.0 / (starts[starts.size() - 1] - starts[skip]));
    end
    $display("FIGURE gpix_per_s %0.4f", total);
  endtask

  // Engines that keep up finish each line of a frame one line time after the
  // last, and a port that is never held off ends its long packets at that
  // pace. A line's Hsync Start can go before its pixels, so the check uses the
  // long packets' last words.
  task automatic check_line_spacing();
    int cycles;
    int widest;
    int narrowest;
    int steps;
    int line;
    for (int p = 0; p < 2; p++) begin
      widest = 0;
      narrowest = 1 << 30;
      steps = 0;
      line = 0;
      for (int i = 1; i < line_end_time[p].size(); i++) begin
        line++;
        if (line_start_frame[p][i] != line_start_frame[p][i - 1]) begin
          line = 0;
          continue;
        end
        cycles = $rtoi((line_end_time[p][i] - line_end_time[p][i - 1]) / core_period + 0.5);
        if (cycles > line_cycles_max && widest <= line_cycles_max)
          fail($sformatf("dsi%0d line %0d of frame %0d ended %0d cycles after the line before, expected at most %0d",
                         p, line, line_start_frame[p][i], cycles, line_cycles_max));
        widest = cycles > widest ? cycles : widest;
        narrowest = cycles < narrowest ? cycles : narrowest;
        steps++;
      end
      if (steps == 0)
        fail($sformatf("dsi%0d has no two long packets in one frame to compare", p));
      else
        $display("BENCH NOTE dsi%0d long packets end %0d to %0d cycles apart over %0d lines", p, narrowest, widest,
                 steps);
    end
  endtask

  // mid-point of a link frame's active lines
  function automatic int middle_of(int f);
    if (f >= link_active_start.size())
      return link_words.size() / 2;
    return (link_active_start[f] + link_active_end[f]) / 2;
  endfunction

  task automatic core_reset_in(int f);
    logic [31:0] reads[$];
    logic [31:0] events;
    int point;
    point = middle_of(f);
    wait (link_position >= point);
    bus_access({read_op(REG_FRAME_COUNT), read_op(REG_IRQ_STATUS)}, reads);
    check_value("FRAME_COUNT before the core reset", reads[0], f);
    events = reads[1];
    core_rst_n = 1'b0;
    #(RESET_HOLD);
    @(posedge hclk);
    #(BUS_DRIVE);
    core_rst_n = 1'b1;
    bus_access({read_op(REG_STATUS), read_op(REG_FRAME_COUNT), write_op(REG_SCRATCH, 32'hC0DE_0001),
                read_op(REG_SCRATCH), read_op(REG_IRQ_STATUS)}, reads, 1'b1);
    check_value("STATUS core_up, frame_active and pps_valid right after the core reset", reads[0], 32'h0, 32'hD);
    check_value("FRAME_COUNT right after the core reset", reads[1], 32'h0);
    check_value("SCRATCH right after the core reset", reads[2], 32'hC0DE_0001);
    check_value("IRQ_STATUS bits set before the core reset", reads[3], events, events);
    wait_status(32'h3, 32'h3, 5000.0, "core_up after the core reset");
  endtask

  task automatic link_reset_in(int f);
    logic [31:0] reads[$];
    logic [31:0] events;
    int point;
    point = middle_of(f);
    wait (link_position >= point);
    bus_read(REG_IRQ_STATUS, events);
    @(posedge lnk_clk);
    #(LINK_DRIVE + 1.3);
    lnk_rst_n = 1'b0;
    #(RESET_HOLD);
    @(posedge hclk);
    #(BUS_DRIVE);
    lnk_rst_n = 1'b1;
    bus_access({read_op(REG_STATUS), read_op(REG_IRQ_STATUS), write_op(REG_SCRATCH, 32'hC0DE_0002),
                read_op(REG_SCRATCH)}, reads, 1'b1);
    check_value("STATUS link_up right after the link reset", reads[0], 32'h0, 32'h2);
    check_value("IRQ_STATUS bits set before the link reset", reads[1], events, events);
    check_value("SCRATCH right after the link reset", reads[2], 32'hC0DE_0002);
    wait_status(32'h3, 32'h3, 5000.0, "link_up after the link reset");
  endtask

  // IRQ_STATUS keeps its bits through a link and a core reset, and only the
  // bus reset clears it.
  task automatic resets_keep_events();
    logic [31:0] reads[$];
    logic [31:0] events;
    bus_access({write_op(REG_IRQ_ENABLE, EVENTS_ALL), read_op(REG_IRQ_STATUS)}, reads);
    events = reads[0] & EVENTS_ALL;
    $display("BENCH NOTE IRQ_STATUS %08h before the link, core and bus resets", events);
    if (events == 0) begin
      fail("no event left set to carry through the resets");
      return;
    end

    @(posedge lnk_clk);
    #(LINK_DRIVE);
    lnk_rst_n = 1'b0;
    #(RESET_HOLD);
    @(posedge hclk);
    #(BUS_DRIVE);
    lnk_rst_n = 1'b1;
    bus_access({read_op(REG_STATUS), read_op(REG_IRQ_STATUS)}, reads, 1'b1);
    check_value("STATUS link_up right after the final link reset", reads[0], 32'h0, 32'h2);
    check_value("IRQ_STATUS right after the final link reset", reads[1], events, EVENTS_ALL);
    wait_status(32'h3, 32'h3, 5000.0, "link_up after the final link reset");
    bus_access({read_op(REG_IRQ_STATUS)}, reads);
    check_value("IRQ_STATUS once the link is up again", reads[0], events, EVENTS_ALL);
    if (irq !== 1'b1)
      fail("irq low after the final link reset");

    @(posedge hclk);
    #(BUS_DRIVE);
    core_rst_n = 1'b0;
    #(RESET_HOLD);
    @(posedge hclk);
    #(BUS_DRIVE);
    core_rst_n = 1'b1;
    bus_access({read_op(REG_STATUS), read_op(REG_IRQ_STATUS)}, reads, 1'b1);
    check_value("STATUS core_up right after the final core reset", reads[0], 32'h0, 32'h1);
    check_value("IRQ_STATUS right after the final core reset", reads[1], events, EVENTS_ALL);
    wait_status(32'h3, 32'h3, 5000.0, "core_up after the final core reset");
    bus_access({read_op(REG_IRQ_STATUS)}, reads);
    check_value("IRQ_STATUS once the core is up again", reads[0], events, EVENTS_ALL);
    if (irq !== 1'b1)
      fail("irq low after the final core reset");

    @(posedge hclk);
    #(BUS_DRIVE);
    hresetn = 1'b0;
    #(RESET_HOLD);
    @(posedge hclk);
    #(BUS_DRIVE);
    hresetn = 1'b1;
    bus_access({read_op(REG_IRQ_STATUS)}, reads, 1'b1);
    check_value("IRQ_STATUS right after the bus reset", reads[0], 32'h0, EVENTS_ALL);
    wait_bus_cycles(4);
    if (irq !== 1'b0)
      fail("irq high after the bus reset");
  endtask

  // With test_mode high the reset pins bypass their synchronizers, so the
  // link must follow lnk_rst_n alone. Scan shift stays off throughout.
  task automatic test_mode_resets();
    logic [31:0] status;

    // enter with all three resets held
    @(posedge hclk);
    #(BUS_DRIVE);
    core_rst_n = 1'b0;
    lnk_rst_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b1;
    #(RESET_HOLD);
    @(posedge hclk);
    #(BUS_DRIVE);
    core_rst_n = 1'b1;
    lnk_rst_n = 1'b1;
    hresetn = 1'b1;
    wait_status(32'h3, 32'h3, 5000.0, "core_up and link_up with test_mode high");

    // link reset alone
    @(posedge lnk_clk);
    #(LINK_DRIVE);
    lnk_rst_n = 1'b0;
    #(RESET_HOLD);
    bus_read(REG_STATUS, status);
    check_value("STATUS link_up with test_mode high and lnk_rst_n low", status, 32'h0, 32'h2);
    @(posedge hclk);
    #(BUS_DRIVE);
    lnk_rst_n = 1'b1;
    wait_status(32'h3, 32'h3, 5000.0, "link_up after a link reset with test_mode high");

    // leave with all three resets held together
    @(posedge hclk);
    #(BUS_DRIVE);
    core_rst_n = 1'b0;
    lnk_rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_HOLD);
    test_mode = 1'b0;
    #(RESET_HOLD);
    @(posedge hclk);
    #(BUS_DRIVE);
    core_rst_n = 1'b1;
    lnk_rst_n = 1'b1;
    hresetn = 1'b1;
    wait_status(32'h3, 32'h3, 5000.0, "core_up and link_up after leaving test mode");
  endtask

  // The bus reset is released on hclk and the first transfer's address phase
  // goes out in the same cycle, as an AMBA master may do.
  task automatic bus_reset_in(int f);
    logic [31:0] reads[$];
    int point;
    point = middle_of(f);
    wait (link_position >= point);
    @(posedge hclk);
    #(BUS_DRIVE);
    hresetn = 1'b0;
    #(RESET_HOLD);
    @(posedge hclk);
    #(BUS_DRIVE);
    hresetn = 1'b1;
    bus_access({write_op(REG_CTRL, 32'h3), read_op(REG_CTRL), read_op(REG_DSI_CFG), write_op(REG_DSI_CFG, dsi_config),
                read_op(REG_DSI_CFG), read_op(REG_SCRATCH), write_op(REG_IRQ_ENABLE, EVENTS_ALL), read_op(REG_DSI_TIMING),
                write_op(REG_DSI_TIMING, dsi_timing), read_op(REG_DSI_TIMING)}, reads, 1'b1);
    check_value("CTRL in the first cycle after the bus reset", reads[0], 32'h3, 32'h3);
    check_value("DSI_CFG reset value", reads[1], 32'h0, 32'h33);
    check_value("DSI_CFG after the bus reset", reads[2], dsi_config, 32'h33);
    check_value("DSI_TIMING reset value", reads[4], 32'h0, 32'h00FF_FFFF);
    check_value("DSI_TIMING after the bus reset", reads[5], dsi_timing, 32'h00FF_FFFF);
  endtask

  // port 0 held not ready from its first line until the frame has left the link
  task automatic overflow_in(int f);
    logic [31:0] reads[$];
    realtime seen[8];
    int point;
    hold_after_first_line = 1'b1;
    point = link_active_end[f];

    // a clear while the FIFO keeps overflowing must not stick
    watch_irq_status(EVENT_FIFO_OVERFLOW, point, seen);
    if (seen[0] == 0.0) begin
      fail("no fifo_overflow while port 0 was held");
    end else begin
      bus_access({write_op(REG_IRQ_STATUS, EVENT_FIFO_OVERFLOW)}, reads);
      wait_bus_cycles(EVENT_SETTLE_CYCLES);
      bus_access({read_op(REG_IRQ_STATUS)}, reads);
      $display("BENCH NOTE fifo_overflow first seen at %0.1f ns, cleared, IRQ_STATUS %08h at link word %0d",
               seen[0], reads[0], link_position);
      if (link_position >= point || hold_low[0] !== 1'b1)
        fail("the overflow ended before IRQ_STATUS was read again after its clear");
      check_value("IRQ_STATUS while the FIFO still overflows after a clear", reads[0], EVENT_FIFO_OVERFLOW,
                  EVENT_FIFO_OVERFLOW);
    end

    wait (link_position >= point);
    hold_low[0] = 1'b0;
    hold_after_first_line = 1'b0;
    wait_bus_cycles(4);
    bus_access({read_op(REG_IRQ_STATUS)}, reads);
    $display("BENCH NOTE IRQ_STATUS %08h irq %b after the overflow", reads[0], irq);
    check_value("IRQ_STATUS fifo_overflow after ready held low", reads[0], EVENT_FIFO_OVERFLOW, EVENT_FIFO_OVERFLOW);
    if (irq !== 1'b1)
      fail("irq low with fifo_overflow set and enabled");
    point = f + 1 < link_active_start.size() ? link_active_start[f + 1] : link_words.size();
    wait (link_position >= point);
    bus_access({write_op(REG_IRQ_STATUS, EVENTS_ALL), read_op(REG_IRQ_STATUS)}, reads);
    check_value("IRQ_STATUS read right after its clear", reads[0], 32'h0, EVENTS_ALL);
    wait_bus_cycles(4);
    if (irq !== 1'b0)
      fail("irq still high after IRQ_STATUS was cleared");
    bus_access({read_op(REG_IRQ_STATUS)}, reads);
    check_value("IRQ_STATUS after the clear has crossed", reads[0], 32'h0, EVENTS_ALL);
  endtask

  // Both ports are held from a frame's end until the next frame has started on
  // the link. The core cannot have sent the held frame's last lines by then, so
  // its frame-end handshake is still open and that start must be dropped. The
  // hold ends long before the 16,384-cycle limit, so the held frame still goes
  // out in full.
  task automatic hold_ready_after(int f);
    wait (link_position >= link_active_end[f]);
    hold_low[0] = 1'b1;
    hold_low[1] = 1'b1;
    wait (link_position >= link_active_start[f + 1] + HOLD_AFTER_START_WORDS);
    hold_low[0] = 1'b0;
    hold_low[1] = 1'b0;
  endtask

  // Clears each timed bit a few cycles before its event is due in link frame
  // f, so that the event follows the clear. The read right after the clear must
  // show the bit clear and a read once the event is due must show it set.
  task automatic timed_clears(int f, logic [31:0] timed, realtime due[8], int lead);
    logic [31:0] reads[$];
    realtime arrival;
    realtime start;
    int order[$];
    for (int b = 0; b < 8; b++)
      if (timed[b])
        order.push_back(b);
    order.sort() with (due[item]);
    foreach (order[i]) begin
      arrival = link_word_time(link_active_start[f]) + due[order[i]];
      start = arrival - (lead + 3) * BUS_PERIOD;
      if ($realtime > start) begin
        fail($sformatf("too late for the clear of IRQ_STATUS bit %0d in link frame %0d", order[i], f));
        continue;
      end
      #(start - $realtime);
      bus_access({write_op(REG_IRQ_STATUS, 32'h1 << order[i]), read_op(REG_IRQ_STATUS)}, reads);
      check_value($sformatf("IRQ_STATUS right after a clear %0d cycles before its event in link frame %0d", lead, f),
                  reads[0], 32'h0, 32'h1 << order[i]);
      #(arrival + EVENT_SETTLE_CYCLES * BUS_PERIOD - $realtime);
      bus_access({read_op(REG_IRQ_STATUS)}, reads);
      $display("BENCH NOTE link frame %0d: IRQ_STATUS %08h after bit %0d was cleared %0d cycles before its event", f,
               reads[0], order[i], lead);
      check_value($sformatf("IRQ_STATUS once the event after the clear in link frame %0d is due", f), reads[0],
                  32'h1 << order[i], 32'h1 << order[i]);
      if (irq !== 1'b1)
        fail($sformatf("irq low after the event that followed a clear in link frame %0d", f));
    end
  endtask

  // Each link frame's own events, read once its blanking's PPS packets and its
  // start have been judged, then a clear of the other bits and of its own. The
  // first frame's timed events (pps_parity_error, pps_refused) are timed by
  // reading IRQ_STATUS in every cycle. A later frame with the same events gets
  // timed clears, for which the frame before leaves those bits set. With
  // +reset_in_frame=F the core is reset in frame F while the frame's events are
  // set, and IRQ_STATUS must keep them.
  task automatic frame_event_checks();
    logic [31:0] reads[$];
    logic [31:0] events;
    logic [31:0] kept;
    logic [31:0] timed;
    realtime seen[8];
    realtime due[8];
    int reset_frame;
    int clear_lead;
    reset_frame = -1;
    clear_lead = 8;
    void'($value$plusargs("reset_in_frame=%d", reset_frame));
    void'($value$plusargs("clear_lead=%d", clear_lead));
    timed = 0;
    foreach (frame_events[f]) begin
      events = frame_events[f];
      if (f == 0 && (events & EVENTS_TIMED) != 0) begin
        watch_irq_status(events & EVENTS_TIMED, link_active_start[f] + EVENT_CHECK_WORDS, seen);
        for (int b = 0; b < 8; b++)
          if (seen[b] > 0.0) begin
            timed[b] = 1'b1;
            due[b] = seen[b] - link_word_time(link_active_start[f]);
            $display("BENCH NOTE IRQ_STATUS bit %0d first read as set %0.1f ns from the first active line", b, due[b]);
          end
        if (timed != (events & EVENTS_TIMED))
          fail($sformatf("IRQ_STATUS showed %08h of the events %08h before link frame 0 was judged", timed, events));
      end else if (f > 0 && timed != 0 && events == frame_events[0]) begin
        timed_clears(f, timed, due, f == 1 ? clear_lead : clear_lead / 2);
      end

      wait (link_position >= link_active_start[f] + EVENT_CHECK_WORDS);
      bus_access({read_op(REG_IRQ_STATUS)}, reads);
      check_value($sformatf("IRQ_STATUS in link frame %0d", f), reads[0], events, EVENTS_ALL);
      wait_bus_cycles(4);
      if (irq !== (events != 0))
        fail($sformatf("irq %b in link frame %0d with IRQ_STATUS %08h", irq, f, events));
      if (events == 0)
        continue;

      if (f == reset_frame) begin
        @(posedge hclk);
        #(BUS_DRIVE);
        core_rst_n = 1'b0;
        #(RESET_HOLD);
        @(posedge hclk);
        #(BUS_DRIVE);
        core_rst_n = 1'b1;
        first_counted = f + 1;
        bus_access({read_op(REG_IRQ_STATUS)}, reads, 1'b1);
        check_value($sformatf("IRQ_STATUS right after a core reset in link frame %0d", f), reads[0], events, EVENTS_ALL);
        wait_status(32'h3, 32'h3, 5000.0, "core_up after the core reset");
        bus_access({read_op(REG_IRQ_STATUS)}, reads);
        check_value($sformatf("IRQ_STATUS once the core is up again in link frame %0d", f), reads[0], events, EVENTS_ALL);
        if (irq !== 1'b1)
          fail($sformatf("irq low after the core reset in link frame %0d", f));
      end

      kept = 0;
      if (f + 1 < frame_events.size() && frame_events[f + 1] == frame_events[0])
        kept = events & timed;
      bus_access({write_op(REG_IRQ_STATUS, ~events & EVENTS_ALL), read_op(REG_IRQ_STATUS),
                  write_op(REG_IRQ_STATUS, events & ~kept), read_op(REG_IRQ_STATUS)}, reads);
      check_value($sformatf("IRQ_STATUS in link frame %0d after a clear of the other bits", f), reads[0], events,
                  EVENTS_ALL);
      check_value($sformatf("IRQ_STATUS in link frame %0d after its clear", f), reads[1], kept, EVENTS_ALL);
      wait_bus_cycles(EVENT_SETTLE_CYCLES);
      bus_access({read_op(REG_IRQ_STATUS)}, reads);
      check_value($sformatf("IRQ_STATUS in link frame %0d some time after its clear", f), reads[0], kept, EVENTS_ALL);
      if (irq !== (kept != 0))
        fail($sformatf("irq %b in link frame %0d after the clear, with %08h left set", irq, f, kept));
    end
  endtask

  // In a stream run every link frame is judged on its own pps_parity_error,
  // which must be set if the case lists it for the frame and clear otherwise.
  // The bit is cleared right after each frame but the last has been judged, so
  // the final register check expects the last frame's bit.
  task automatic parity_checks();
    logic [31:0] reads[$];
    foreach (frame_events[f]) begin
      if (f + 1 < frame_events.size() && link_active_start[f] + EVENT_CHECK_WORDS >= link_active_end[f])
        fail($sformatf("link frame %0d too short to clear pps_parity_error before link frame %0d", f, f + 1));
      wait (link_position >= link_active_start[f] + EVENT_CHECK_WORDS);
      if (f + 1 < frame_events.size())
        bus_access({read_op(REG_IRQ_STATUS), write_op(REG_IRQ_STATUS, EVENT_PPS_PARITY)}, reads);
      else
        bus_access({read_op(REG_IRQ_STATUS)}, reads);
      check_value($sformatf("IRQ_STATUS pps_parity_error in link frame %0d", f), reads[0],
                  frame_events[f] & EVENT_PPS_PARITY, EVENT_PPS_PARITY);
    end
    if (frame_events.size() > 0)
      want_events = (want_events & ~EVENT_PPS_PARITY) | (frame_events[frame_events.size() - 1] & EVENT_PPS_PARITY);
  endtask

  // register map
  task automatic register_map_test();
    logic [11:0] writable[5];
    logic [31:0] masks[5];
    logic [31:0] reads[$];
    logic [31:0] first;
    logic [31:0] second;
    logic [11:0] unmapped[5];

    bus_access({read_op(REG_ID), read_op(REG_CTRL), read_op(REG_DSI_CFG), read_op(REG_IRQ_STATUS),
                read_op(REG_DSI_TIMING)}, reads);
    check_value("ID", reads[0], ID_VALUE);
    check_value("CTRL reset value", reads[1], 32'h0, 32'h3);
    check_value("DSI_CFG reset value", reads[2], 32'h0, 32'h33);
    check_value("IRQ_STATUS after reset", reads[3], 32'h0, EVENTS_ALL);
    check_value("DSI_TIMING reset value", reads[4], 32'h0, 32'h00FF_FFFF);

    writable = '{REG_CTRL, REG_DSI_CFG, REG_IRQ_ENABLE, REG_SCRATCH, REG_DSI_TIMING};
    masks = '{32'h3, 32'h33, 32'hFF, 32'hFFFF_FFFF, 32'h00FF_FFFF};
    for (int pass = 0; pass < 3; pass++) begin
      foreach (writable[r]) begin
        first = next_random();
        second = ~first;
        bus_access({write_op(writable[r], first), read_op(writable[r]), write_op(writable[r], second),
                    write_op(writable[r], first), read_op(writable[r]), read_op(writable[r])}, reads);
        check_value($sformatf("register %03h read right after its write", writable[r]), reads[0], first, masks[r]);
        check_value($sformatf("register %03h read right after two writes", writable[r]), reads[1], first, masks[r]);
        check_value($sformatf("register %03h read again", writable[r]), reads[2], first, masks[r]);
      end
    end

    // a read right after a write elsewhere returns its own register
    bus_access({write_op(REG_SCRATCH, 32'hA5A5_0F0F), write_op(REG_DSI_CFG, 32'h21), read_op(REG_SCRATCH),
                write_op(REG_IRQ_ENABLE, 32'h5A), read_op(REG_DSI_CFG), read_op(REG_IRQ_ENABLE)}, reads);
    check_value("SCRATCH read after a DSI_CFG write", reads[0], 32'hA5A5_0F0F);
    check_value("DSI_CFG read after an IRQ_ENABLE write", reads[1], 32'h21, 32'h33);
    check_value("IRQ_ENABLE", reads[2], 32'h5A, 32'hFF);

    // read-only and unmapped addresses
    unmapped = '{12'h02C, 12'h028, 12'h03C, 12'h400, 12'hFFC};
    bus_access({write_op(REG_ID, 32'h0), read_op(REG_ID), write_op(REG_FRAME_COUNT, 32'h55), read_op(REG_FRAME_COUNT)}, reads);
    check_value("ID after a write", reads[0], ID_VALUE);
    check_value("FRAME_COUNT after a write", reads[1], 32'h0);
    foreach (unmapped[u]) begin
      bus_access({write_op(unmapped[u], 32'hFFFF_FFFF), read_op(unmapped[u]), read_op(REG_SCRATCH)}, reads);
      check_value($sformatf("unmapped %03h", unmapped[u]), reads[0], 32'h0);
      check_value($sformatf("SCRATCH after a write to %03h", unmapped[u]), reads[1], 32'hA5A5_0F0F);
    end

    // idle and unselected transfers write nothing
    @(posedge hclk);
    #(BUS_DRIVE);
    hsel = 1'b1;
    htrans = 2'b00;
    hwrite = 1'b1;
    haddr = REG_SCRATCH;
    @(posedge hclk);
    #(BUS_DRIVE);
    hwdata = 32'h1111_1111;
    hsel = 1'b0;
    htrans = 2'b10;
    @(posedge hclk);
    #(BUS_DRIVE);
    hwdata = 32'h2222_2222;
    htrans = 2'b00;
    hwrite = 1'b0;
    bus_access({read_op(REG_SCRATCH)}, reads);
    check_value("SCRATCH after idle and unselected writes", reads[0], 32'hA5A5_0F0F);
  endtask

  // W1C and irq on the events that the case raises
  task automatic event_test(logic [31:0] events);
    logic [31:0] reads[$];
    logic [31:0] bit_mask;
    if (events == 0) begin
      fail("the case names no event for the interrupt checks");
      return;
    end
    bit_mask = events & -events;
    bus_access({read_op(REG_IRQ_STATUS), write_op(REG_IRQ_ENABLE, 32'h0)}, reads);
    check_value("IRQ_STATUS with the case's events", reads[0], events, EVENTS_ALL);
    wait_bus_cycles(4);
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE clear");
    bus_write(REG_IRQ_ENABLE, bit_mask);
    wait_bus_cycles(4);
    if (irq !== 1'b1)
      fail($sformatf("irq low with IRQ_STATUS %08h and IRQ_ENABLE %08h", events, bit_mask));
    bus_access({write_op(REG_IRQ_STATUS, ~events & EVENTS_ALL), read_op(REG_IRQ_STATUS),
                write_op(REG_IRQ_STATUS, bit_mask), read_op(REG_IRQ_STATUS)}, reads);
    check_value("IRQ_STATUS after a clear of unset bits", reads[0], events, EVENTS_ALL);
    check_value("IRQ_STATUS read right after a clear", reads[1], events & ~bit_mask, EVENTS_ALL);
    wait_bus_cycles(4);
    if (irq !== 1'b0)
      fail("irq still high after its only enabled event was cleared");
    wait_bus_cycles(40);
    bus_access({read_op(REG_IRQ_STATUS), write_op(REG_IRQ_STATUS, EVENTS_ALL), read_op(REG_IRQ_STATUS)}, reads);
    check_value("IRQ_STATUS once the clear has crossed", reads[0], events & ~bit_mask, EVENTS_ALL);
    check_value("IRQ_STATUS after clearing all", reads[1], 32'h0, EVENTS_ALL);
    wait_bus_cycles(40);
    bus_access({read_op(REG_IRQ_STATUS)}, reads);
    check_value("IRQ_STATUS some time after clearing all", reads[0], 32'h0, EVENTS_ALL);
  endtask

  // With +link_enable_late a joined case runs with link_enable clear until the
  // first part's SR has gone by. The receiver must ignore that part, and the
  // second part, which starts with SR, must decode exactly. Before a third
  // part link_enable is cleared, and it is set again after that part's SR, so
  // the third part must be ignored too.
  bit link_enable_late = 1'b0;
  bit gated_parts = 1'b0;
  int part_first_word[$];

  // a link word halfway from a part's first SR to its first PPS packet
  function automatic int gate_point(int part);
    int sr_word;
    int end_word;
    logic [8:0] symbol;
    sr_word = -1;
    end_word = part + 1 < part_first_word.size() ? part_first_word[part + 1] : link_words.size();
    for (int i = part_first_word[part]; i < end_word; i++)
      for (int s = 0; s < 4; s++) begin
        symbol = link_words[i][9 * s +: 9];
        if (symbol == SYMBOL_SR && sr_word < 0)
          sr_word = i;
        else if (symbol == SYMBOL_SS && sr_word >= 0)
          return (sr_word + i) / 2;
      end
    fail($sformatf("part %0d has no SR followed by a PPS packet", part));
    return end_word;
  endfunction

  function automatic int listed_long_packets(int p);
    int count;
    count = 0;
    foreach (expected[p][i])
      if (expected[p][i].last && !is_short(expected[p][i]))
        count++;
    return count;
  endfunction

  task automatic check_gate_registers(string when, int frames);
    logic [31:0] reads[$];
    bus_access({read_op(REG_FRAME_COUNT), read_op(REG_REFUSED_COUNT)}, reads);
    wait_bus_cycles(20);
    bus_access({read_op(REG_FRAME_COUNT), read_op(REG_REFUSED_COUNT), read_op(REG_IRQ_STATUS), read_op(REG_STATUS)},
               reads);
    $display("BENCH NOTE %s: FRAME_COUNT %0d REFUSED_COUNT %0d IRQ_STATUS %08h STATUS %08h, %0d and %0d long packets",
             when, reads[0], reads[1], reads[2], reads[3], line_start_time[0].size(), line_start_time[1].size());
    check_value({"FRAME_COUNT ", when}, reads[0], frames);
    check_value({"REFUSED_COUNT ", when}, reads[1], 32'h0);
    check_value({"IRQ_STATUS ", when}, reads[2], 32'h0, EVENTS_ALL);
    check_value({"STATUS pps_valid ", when}, reads[3], frames > 0 ? 32'h8 : 32'h0, 32'h8);
    for (int p = 0; p < 2; p++)
      if (line_start_time[p].size() != (frames > 0 ? listed_long_packets(p) : 0))
        fail($sformatf("dsi%0d sent %0d long packets %s, expected %0d", p, line_start_time[p].size(), when,
                       frames > 0 ? listed_long_packets(p) : 0));
  endtask

  task automatic link_gate_checks();
    logic [31:0] reads[$];
    int point;

    // set after the first part's SR
    point = gate_point(0);
    wait (link_position >= point);
    bus_access({write_op(REG_CTRL, 32'h3), read_op(REG_CTRL)}, reads);
    check_value("CTRL with link_enable set after the SR", reads[0], 32'h3, 32'h3);
    $display("BENCH NOTE link_enable set at link word %0d, after the first part's SR", point);

    wait (link_position >= part_first_word[1]);
    check_gate_registers("before the second part", 0);
    if (part_first_word.size() < 3)
      return;

    // cleared once the second part's frame has left both ports
    while (link_position < part_first_word[2] &&
           (position[0] < expected[0].size() || position[1] < expected[1].size()))
      wait_bus_cycles(20);
    if (link_position >= part_first_word[2])
      fail("the second part's frame had not left the ports by the third part");
    bus_access({write_op(REG_CTRL, 32'h1), read_op(REG_CTRL)}, reads);
    check_value("CTRL with link_enable cleared", reads[0], 32'h1, 32'h3);

    // set again after the third part's SR
    point = gate_point(2);
    wait (link_position >= point);
    bus_access({write_op(REG_CTRL, 32'h3), read_op(REG_CTRL)}, reads);
    check_value("CTRL with link_enable set again", reads[0], 32'h3, 32'h3);
    $display("BENCH NOTE link_enable cleared and set again at link word %0d, after the third part's SR", point);

    point = part_first_word.size() > 3 ? part_first_word[3] : link_words.size();
    wait (link_position >= point);
    check_gate_registers("after the third part", 1);
  endtask

  // A run's case is one or more case folders joined with ':', whose streams
  // are played back to back with no reset between them.
  task automatic load_case(string item);
    string part;
    string folder;
    int start;
    int parts;
    int part_index;
    int first_frame;
    bit ignored;
    parts = 1;
    for (int i = 0; i < item.len(); i++)
      if (item[i] == ":")
        parts++;
    gated_parts = link_enable_late && parts > 1;
    part_index = 0;
    part_first_word.delete();
    link_words.delete();
    expected[0].delete();
    expected[1].delete();
    link_outcome.delete();
    frame_events.delete();
    hold_frame = -1;
    first_counted = 0;
    want_events = 0;
    allowed_events = 0;
    pps_lines = 0;
    window_cycles = 0;
    dsi_line_period = 0;
    dsi_front_porch = 0;
    line_cycles_max = 0;
    start = 0;
    for (int i = 0; i <= item.len(); i++) begin
      if (i == item.len() || item[i] == ":") begin
        part = item.substr(start, i - 1);
        start = i + 1;
        folder = {case_root, "/", part, "/"};
        ignored = gated_parts && (part_index == 0 || part_index == 2);
        part_first_word.push_back(link_words.size());
        read_case_keys({folder, "case.txt"});
        read_link({folder, "lnk_sym.hex"});
        if (!ignored) begin
          read_expected(0, {folder, "dsi0.hex"});
          read_expected(1, {folder, "dsi1.hex"});
        end
        first_frame = link_outcome.size();
        read_outcomes();
        if (ignored)
          for (int f = first_frame; f < link_outcome.size(); f++)
            link_outcome[f] = DROPPED;
        part_index++;
        dsi_line_period = case_int("dsi_line_period", dsi_line_period);
        dsi_front_porch = case_int("dsi_front_porch", dsi_front_porch);
        line_cycles_max = case_int("port_line_cycles_max", line_cycles_max);
        if (case_keys.exists("ready_low_after_dsi0_words") && window_cycles == 0) begin
          window_port = 0;
          window_after = case_int("ready_low_after_dsi0_words", 0);
          window_cycles = case_int("ready_low_budget", case_int("model_ready_low_no_loss", 0));
        end
      end
    end
    // +dsi_line_period=N gives a case with blanking lines another slot period,
    // which moves the slots against the frames but not the listed packets
    if (dsi_line_period > 0)
      void'($value$plusargs("dsi_line_period=%d", dsi_line_period));
    find_link_frames();
    find_expected_frames();
    if (link_outcome.size() != link_active_start.size())
      fail($sformatf("case %s: %0d frames described, %0d found on the link", item, link_outcome.size(), link_active_start.size()));
    $display("BENCH NOTE case %s: %0d link words, %0d link frames, %0d and %0d expected words", item,
             link_words.size(), link_active_start.size(), expected[0].size(), expected[1].size());
    if (dsi_line_period > 0)
      $display("BENCH NOTE DSI line period %0d cycles, front porch %0d lines", dsi_line_period, dsi_front_porch);
  endtask

  // one case through the bench
  task automatic run_case(string item);
    int disturbed;
    load_case(item);

    disturbed = -1;
    case (test_name)
      "core_reset", "link_reset", "bus_reset": disturbed = link_active_start.size() > 2 ? 1 : 0;
      "overflow": disturbed = 0;
      default: ;
    endcase
    map_frames(disturbed);
    if (test_name != "flat")
      window_cycles = 0;
    else if (window_cycles == 0)
      fail("the case gives no ready-low budget");

    reset_all();
    reset_monitor();
    wait_status(32'h3, 32'h3, 5000.0, "core_up and link_up after reset");
    if (test_name == "regs")
      register_map_test();
    program_registers(test_name == "regs" ? 32'h0 : EVENTS_ALL, gated_parts ? 32'h1 : 32'h3);
    wait_bus_cycles(40);

    // the case before left its last word here, which the waits below would take as already played
    link_position = -1;
    link_done = 1'b0;
    fork
      play_link();
    join_none
    if (hold_frame >= 0)
      fork
        hold_ready_after(hold_frame);
      join_none
    case (test_name)
      "core_reset": core_reset_in(disturbed);
      "link_reset": link_reset_in(disturbed);
      "bus_reset": bus_reset_in(disturbed);
      "overflow": overflow_in(disturbed);
      "events": frame_event_checks();
      // link_gate_checks reads IRQ_STATUS in a gated run and must have the bus to itself
      "stream": if (!gated_parts) parity_checks();
      default: ;
    endcase
    if (gated_parts)
      link_gate_checks();
    finish_stream();
    wait (link_done);
    if (dsi_line_period > 0)
      for (int p = 0; p < 2; p++) begin
        $display("BENCH NOTE dsi%0d blanking: %0d sync packets on their slot, %0d at once, %0d early Vsync Starts, %s", p,
                 slots_on_time[p], slots_at_once[p], vsyncs_early[p],
                 $sformatf("%0d unlisted Hsync Starts, %0d after the last frame", hsyncs_unlisted[p], tail_packets[p]));
        if (slots_on_time[p] == 0)
          fail($sformatf("dsi%0d sent no blanking packet on a slot", p));
      end

    // A frame cut by a reset may end as a mismatch or an abort, never as a refusal.
    case (test_name)
      "core_reset", "link_reset", "bus_reset": allowed_events |= EVENTS_ABANDON;
      "overflow": allowed_events = 32'h0;
      "events": want_events = 32'h0;  // every frame's events are cleared by now
      default: ;
    endcase
    if (line_cycles_max > 0)
      check_line_spacing();
    check_end_registers(want_events, allowed_events, disturbed < 0);
    if (test_name == "workload")
      report_throughput();
    if (test_name == "regs")
      event_test(want_events);
    if (test_name == "link_reset") begin
      resets_keep_events();
      test_mode_resets();
    end
  endtask

  initial begin : main
    string name;
    int seed;
    int start;
    realtime started;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_list));
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("ready_pct=%d", ready_percent));
    void'($value$plusargs("ready_random_port=%d", ready_random_port));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h9E37_79B9 ^ seed;
    ready_random = $test$plusargs("ready_random");
    link_enable_late = $test$plusargs("link_enable_late");
    started = $realtime;

    start = 0;
    for (int i = 0; i <= case_list.len(); i++) begin
      if (i == case_list.len() || case_list[i] == ",") begin
        if (i > start) begin
          name = case_list.substr(start, i - 1);
          run_case(name);
          if (error_count >= error_limit)
            break;
        end
        start = i + 1;
      end
    end

    $display("BENCH NOTE %s done at %0.1f us", test_name, ($realtime - started) / 1000.0);
    if (error_count > 0)
      $display("BENCH FAIL %0d errors", error_count);
    else
      $display("BENCH PASS");
    $finish;
  end

  // absolute watchdog
  initial begin : watchdog
    real limit_us;
    limit_us = 3000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    repeat ($rtoi(limit_us)) #1000.0;
    $display("BENCH ERROR watchdog at %0.1f us", limit_us);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
