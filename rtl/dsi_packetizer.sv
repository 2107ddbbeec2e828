// DSI packetizer: raster order from two slice engines, sent as DSI packets
//
// Slot 0 is the left slice of the port and slot 1 the right one. Each slot packs
// ten pixels into a 240-bit word and writes it into its own list of 8-word blocks
// in the reorder SRAM, so either slot can take almost the whole memory while the
// other one is being sent. The reader walks slot 0's list for 192 words, then
// slot 1's, and a byte gearbox turns the 30-byte words, the packet headers and the
// checksum into 64-bit output words behind a skid buffer. Between frames, with
// a nonzero line period, one sync packet goes out in each line slot, and a new
// frame's first line waits for its slot no longer than FIRST_LINE_WAIT cycles.
module dsi_packetizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // frame control
  input  logic        frame_start,
  input  logic        frame_end,
  input  logic [15:0] pic_height,
  input  logic [1:0]  vc,
  input  logic [15:0] line_period,
  input  logic [7:0]  front_porch,
  output logic        frame_idle,
  output logic        dsi_abort,

  // pixels, slot s in [24*s +: 24]
  input  logic [1:0]  px_valid,
  input  logic [47:0] px_data,
  output logic [1:0]  px_ready,

  // DSI port
  output logic [63:0] dsi_data,
  output logic [7:0]  dsi_keep,
  output logic        dsi_last,
  output logic        dsi_valid,
  input  logic        dsi_ready
);

  localparam int SLICE_WORDS = 192;
  localparam int BLOCKS = 32;
  localparam int BLOCK_WORDS = 8;
  localparam logic [5:0] DT_VSYNC_START = 6'h01;
  localparam logic [5:0] DT_HSYNC_START = 6'h21;
  localparam logic [5:0] DT_RGB888 = 6'h3E;
  localparam logic [15:0] LINE_BYTES = 16'd11520;

  // cycles from a slot's decision to its transfer at the port, with ready high
  localparam logic [15:0] LINE_SLOT_LEAD = 16'd6;

  // The link has no back-pressure, so a first line held for a long line period
  // would fill the reorder buffer and then the rate buffers and the FIFO. Two
  // engines make at most 2248 pixels in this wait plus the ready-low budget,
  // short of the 2560 that the reorder buffer holds.
  localparam logic [10:0] FIRST_LINE_WAIT = 11'd1024;

  // frame settings

  logic        writing;
  logic [1:0]  frame_vc;
  logic [15:0] height_last;
  logic [15:0] frame_line_period;
  logic        blank_enable;

  always_ff @(posedge clk)
    if (!rst_n) begin
      writing <= 1'b0;
      frame_vc <= '0;
      height_last <= '0;
      frame_line_period <= '0;
      blank_enable <= 1'b0;
    end else if (frame_end) begin
      writing <= 1'b0;
    end else if (frame_start) begin
      writing <= 1'b1;
      frame_vc <= vc;
      height_last <= pic_height - 16'd1;
      frame_line_period <= line_period;
      blank_enable <= line_period != '0;
    end

  // block lists

  logic [BLOCKS-1:0] free_map;
  logic [5:0]        free_count;
  logic [4:0]        first_free;
  logic              first_free_valid;
  logic              alloc_recent;
  logic [4:0]        next_block [BLOCKS];

  logic [1:0] has_block;
  logic [4:0] head_block [2];
  logic [2:0] head_offset [2];
  logic [4:0] tail_block [2];
  logic [3:0] tail_fill [2];
  logic [8:0] list_words [2];

  // port arbitration
  logic [1:0]  hold_valid;
  logic [1:0]  can_write;
  logic [1:0]  write_grant;
  logic        write_slot;
  logic        write_alloc;
  logic        read_slot;
  logic        read_request;
  logic        read_grant;

  for (genvar s = 0; s < 2; s++) begin : g_can_write
    logic room;
    logic alloc_ok;

    // The slot that the reader does not wait for may take the last free block
    // only while the other slot holds one, or it could fill the memory while
    // the reader waits on a slot that has nowhere to write.
    assign room = has_block[s] && tail_fill[s] != 4'd8;
    assign alloc_ok = first_free_valid && !alloc_recent
                      && (free_count > 6'd1
                          || (free_count == 6'd1 && (read_slot == s || has_block[read_slot])));
    assign can_write[s] = room || alloc_ok;
  end

  assign write_grant[0] = hold_valid[0] && can_write[0];
  assign write_grant[1] = hold_valid[1] && can_write[1] && !write_grant[0];
  assign write_slot = !write_grant[0];
  assign write_alloc = !has_block[write_slot] || tail_fill[write_slot] == 4'd8;
  assign read_grant = read_request && write_grant == 2'b00;

  // reorder SRAM
  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [255:0] sram_wdata;
  logic [255:0] sram_rdata;
  logic [239:0] hold_word [2];

  assign sram_ce = write_grant != 2'b00 || read_grant;
  assign sram_we = write_grant != 2'b00;
  assign sram_wdata = {16'd0, write_grant[0] ? hold_word[0] : hold_word[1]};

  always_comb begin
    if (write_grant != 2'b00) begin
      if (write_alloc)
        sram_addr = {first_free, 3'd0};
      else
        sram_addr = {tail_block[write_slot], tail_fill[write_slot][2:0]};
    end else begin
      sram_addr = {head_block[read_slot], head_offset[read_slot]};
    end
  end

  sram_256x256 u_reorder_buffer (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // lowest free block, one cycle behind the map
  always_ff @(posedge clk)
    if (!rst_n || frame_end) begin
      first_free <= '0;
      first_free_valid <= 1'b1;
    end else begin
      first_free_valid <= free_map != '0;
      first_free <= '0;
      for (int b = BLOCKS - 1; b >= 0; b--)
        if (free_map[b])
          first_free <= 5'(b);
    end

  always_ff @(posedge clk)
    if (!rst_n || frame_end || frame_start) begin
      free_map <= '1;
      free_count <= 6'(BLOCKS);
      alloc_recent <= 1'b0;
      has_block <= '0;
      for (int s = 0; s < 2; s++) begin
        head_block[s] <= '0;
        head_offset[s] <= '0;
        tail_block[s] <= '0;
        tail_fill[s] <= '0;
        list_words[s] <= '0;
      end
    end else begin
      alloc_recent <= 1'b0;

      // append a word
      if (write_grant != 2'b00) begin
        list_words[write_slot] <= list_words[write_slot] + 9'd1;
        if (write_alloc) begin
          free_map[first_free] <= 1'b0;
          free_count <= free_count - 6'd1;
          alloc_recent <= 1'b1;
          has_block[write_slot] <= 1'b1;
          tail_block[write_slot] <= first_free;
          tail_fill[write_slot] <= 4'd1;
          if (!has_block[write_slot]) begin
            head_block[write_slot] <= first_free;
            head_offset[write_slot] <= '0;
          end
        end else begin
          tail_fill[write_slot] <= tail_fill[write_slot] + 4'd1;
        end
      end

      // take a word, free its block after the last one
      if (read_grant) begin
        list_words[read_slot] <= list_words[read_slot] - 9'd1;
        head_offset[read_slot] <= head_offset[read_slot] + 3'd1;
        if (head_offset[read_slot] == 3'(BLOCK_WORDS - 1)) begin
          free_map[head_block[read_slot]] <= 1'b1;
          free_count <= free_count + 6'd1;
          if (list_words[read_slot] == 9'd1)
            has_block[read_slot] <= 1'b0;
          else
            head_block[read_slot] <= next_block[head_block[read_slot]];
        end
      end
    end

  always_ff @(posedge clk)
    if (write_grant != 2'b00 && write_alloc && has_block[write_slot])
      next_block[tail_block[write_slot]] <= first_free;

  // pixel staging, one pack and one hold register per slot

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic         accept;
    logic         keep;
    logic         pack_load;
    logic         hold_load;
    logic         pack_clk;
    logic         hold_clk;
    logic [3:0]   pack_count;
    logic [3:0]   pack_count_next;
    logic         hold_valid_next;
    logic [215:0] pack_word;
    logic [239:0] hold_data;
    logic         word_packed;
    logic [7:0]   slice_word;
    logic [15:0]  slice_line;
    logic         done;
    logic         drop_next;
    logic [23:0]  pixel_bytes;

    assign accept = px_valid[s] && px_ready[s];
    assign keep = writing && !done;
    assign pack_load = accept && keep;
    assign hold_load = pack_load && pack_count == 4'd9;

    clock_gate u_pack_gate (
      .clk     (clk),
      .enable  (pack_load),
      .scan_en (scan_en),
      .gclk    (pack_clk)
    );

    clock_gate u_hold_gate (
      .clk     (clk),
      .enable  (hold_load),
      .scan_en (scan_en),
      .gclk    (hold_clk)
    );

    // R goes out first, so it takes the low byte of the pixel's 24 bits
    assign pixel_bytes = {px_data[24*s +: 8], px_data[24*s + 8 +: 8], px_data[24*s + 16 +: 8]};

    always_ff @(posedge pack_clk)
      pack_word <= {pixel_bytes, pack_word[215:24]};

    always_ff @(posedge hold_clk)
      hold_data <= {pixel_bytes, pack_word};

    assign hold_word[s] = hold_data;

    always_comb begin
      pack_count_next = pack_count;
      if (hold_load)
        pack_count_next = '0;
      else if (pack_load)
        pack_count_next = pack_count + 4'd1;

      hold_valid_next = hold_load || (hold_valid[s] && !write_grant[s]);
    end

    assign drop_next = frame_end || !(writing || frame_start) || done;

    always_ff @(posedge clk)
      if (!rst_n) begin
        pack_count <= '0;
        hold_valid[s] <= 1'b0;
        px_ready[s] <= 1'b1;
      end else if (frame_end || frame_start) begin
        pack_count <= '0;
        hold_valid[s] <= 1'b0;
        px_ready[s] <= 1'b1;
      end else begin
        pack_count <= pack_count_next;
        hold_valid[s] <= hold_valid_next;
        // Ready falls only when the next pixel would complete a word while
        // the previous word still waits for a block.
        px_ready[s] <= drop_next || !(pack_count_next == 4'd9 && hold_valid_next);
      end

    // Slice lines are counted a cycle after each word, which is safe because
    // words are at least ten cycles apart.
    always_ff @(posedge clk)
      if (!rst_n || frame_start) begin
        word_packed <= 1'b0;
        slice_word <= '0;
        slice_line <= '0;
        done <= 1'b0;
      end else begin
        word_packed <= hold_load;
        if (word_packed) begin
          if (slice_word == 8'(SLICE_WORDS - 1)) begin
            slice_word <= '0;
            slice_line <= slice_line + 16'd1;
            if (slice_line == height_last)
              done <= 1'b1;
          end else begin
            slice_word <= slice_word + 8'd1;
          end
        end
      end
  end

  // packet sequencer

  typedef enum logic [2:0] {
    IDLE,
    VSYNC,
    HSYNC,
    HEADER,
    DATA,
    CHECKSUM
  } sequence_t;

  sequence_t    state;
  logic         start_pending;
  logic         aborting;
  logic [15:0]  line;
  logic [7:0]   read_word;
  logic         read_inflight;
  logic         item_valid;
  logic [239:0] item_data;
  logic [4:0]   item_length;
  logic         item_payload;
  logic         item_last;
  logic         item_push;
  logic         word_step;
  logic         zero_step;
  logic [15:0]  checksum;
  logic [15:0]  checksum_next;
  logic [7:0]   vsync_ecc;
  logic [7:0]   hsync_ecc;
  logic [7:0]   header_ecc;
  logic         blanking;
  logic         vsync_sent;
  logic [7:0]   porch_left;
  logic         start_waiting;
  logic         line_slot_open;
  logic         line_slot_vsync;
  logic         sync_push;
  logic         sync_sent;
  logic [1:0]   syncs_queued;
  logic [15:0]  line_slot_reload;
  logic [15:0]  line_slot_wait;
  logic         line_slot_due;
  logic [10:0]  first_line_wait;
  logic         first_line_due;
  logic         slot_due;

  dsi_ecc u_vsync_ecc (
    .header ({16'd0, frame_vc, DT_VSYNC_START}),
    .ecc    (vsync_ecc)
  );

  dsi_ecc u_hsync_ecc (
    .header ({16'd0, frame_vc, DT_HSYNC_START}),
    .ecc    (hsync_ecc)
  );

  dsi_ecc u_header_ecc (
    .header ({LINE_BYTES, frame_vc, DT_RGB888}),
    .ecc    (header_ecc)
  );

  dsi_crc16 #(.BYTES(30)) u_checksum (
    .crc_in  (checksum),
    .data    (item_data),
    .crc_out (checksum_next)
  );

  assign read_request = state == DATA && !aborting && list_words[read_slot] != 9'd0
                        && !item_valid && !read_inflight;
  assign zero_step = state == DATA && aborting && !item_valid && !read_inflight;
  assign word_step = read_grant || zero_step;
  assign frame_idle = state == IDLE && !start_pending;

  // line slot timer
  //
  // Every short packet at the port is a sync packet. We see its transfer one
  // cycle late, so that dsi_ready feeds only one flop here. A line slot opens
  // LINE_SLOT_LEAD cycles before its packet is due at the port, so a line
  // period below LINE_SLOT_LEAD gives slots LINE_SLOT_LEAD cycles apart.
  assign sync_push = item_push && item_last && item_length == 5'd4;

  always_ff @(posedge clk)
    if (!rst_n) begin
      sync_sent <= 1'b0;
      syncs_queued <= '0;
      line_slot_reload <= '0;
      line_slot_wait <= '0;
      line_slot_due <= 1'b0;
    end else begin
      sync_sent <= dsi_valid && dsi_ready && dsi_last && !dsi_keep[4];
      syncs_queued <= syncs_queued + 2'(sync_push) - 2'(sync_sent);

      // The blanking keeps the period of the frame before it.
      if (!blanking)
        line_slot_reload <= frame_line_period > LINE_SLOT_LEAD ? frame_line_period - LINE_SLOT_LEAD : '0;

      if (sync_sent) begin
        line_slot_wait <= line_slot_reload;
        line_slot_due <= 1'b0;
      end else begin
        line_slot_due <= line_slot_wait == '0;
        if (line_slot_wait != '0)
          line_slot_wait <= line_slot_wait - 16'd1;
      end
    end

  // first line timer
  //
  // The slot timer starts from sync_sent, a cycle after the transfer, and this
  // one from the frame start itself, so its load is one more. With the port
  // idle and ready high, the first line's Hsync Start is then transferred
  // exactly FIRST_LINE_WAIT cycles after the frame start.
  always_ff @(posedge clk)
    if (!rst_n) begin
      first_line_wait <= '0;
      first_line_due <= 1'b0;
    end else if (frame_start) begin
      first_line_wait <= FIRST_LINE_WAIT - 11'(LINE_SLOT_LEAD) + 11'd1;
      first_line_due <= 1'b0;
    end else begin
      first_line_due <= first_line_wait == '0;
      if (first_line_wait != '0)
        first_line_wait <= first_line_wait - 11'd1;
    end

  // A frame that starts before its Vsync Start has gone takes the VSYNC state
  // at once, as without blanking.
  assign start_waiting = start_pending && !frame_end;
  assign slot_due = line_slot_due || (first_line_due && start_waiting);
  assign line_slot_open = state == IDLE && blanking && slot_due && !item_valid && syncs_queued == '0
                          && !(start_waiting && !vsync_sent);
  assign line_slot_vsync = !vsync_sent && porch_left == '0;

  always_ff @(posedge clk)
    if (!rst_n) begin
      state <= IDLE;
      start_pending <= 1'b0;
      aborting <= 1'b0;
      blanking <= 1'b0;
      vsync_sent <= 1'b0;
      porch_left <= '0;
      dsi_abort <= 1'b0;
      line <= '0;
      read_word <= '0;
      read_slot <= 1'b0;
      read_inflight <= 1'b0;
      item_valid <= 1'b0;
      item_data <= '0;
      item_length <= '0;
      item_payload <= 1'b0;
      item_last <= 1'b0;
      checksum <= '1;
    end else begin
      dsi_abort <= 1'b0;
      read_inflight <= read_grant;

      if (item_push) begin
        item_valid <= 1'b0;
        if (item_payload)
          checksum <= checksum_next;
      end

      // SRAM word lands one cycle after its read
      if (read_inflight) begin
        item_valid <= 1'b1;
        item_data <= sram_rdata[239:0];
        item_length <= 5'd30;
        item_payload <= 1'b1;
        item_last <= 1'b0;
      end

      if (word_step) begin
        if (read_word == 8'(SLICE_WORDS - 1)) begin
          read_word <= '0;
          read_slot <= !read_slot;
          if (read_slot)
            state <= CHECKSUM;
        end else begin
          read_word <= read_word + 8'd1;
        end
      end

      // zero pixels for the rest of an abandoned line
      if (zero_step) begin
        item_valid <= 1'b1;
        item_data <= '0;
        item_length <= 5'd30;
        item_payload <= 1'b1;
        item_last <= 1'b0;
      end

      // A frame end finishes a started long packet and drops the rest.
      if (frame_end) begin
        start_pending <= 1'b0;
        case (state)
          VSYNC, HSYNC, HEADER: begin
            state <= IDLE;
            blanking <= blank_enable;
            vsync_sent <= 1'b0;
          end
          DATA: begin
            aborting <= 1'b1;
            dsi_abort <= 1'b1;
          end
          CHECKSUM: aborting <= 1'b1;
          default: ;
        endcase
      end else begin
        case (state)
          IDLE: begin
            if (start_pending && !(blanking && vsync_sent)) begin
              state <= VSYNC;
              start_pending <= 1'b0;
              blanking <= 1'b0;
              line <= '0;
            end
          end

          VSYNC: begin
            if (!item_valid) begin
              item_valid <= 1'b1;
              item_data <= {208'd0, vsync_ecc, 16'd0, frame_vc, DT_VSYNC_START};
              item_length <= 5'd4;
              item_payload <= 1'b0;
              item_last <= 1'b1;
              state <= HSYNC;
            end
          end

          HSYNC: begin
            if (!item_valid) begin
              item_valid <= 1'b1;
              item_data <= {208'd0, hsync_ecc, 16'd0, frame_vc, DT_HSYNC_START};
              item_length <= 5'd4;
              item_payload <= 1'b0;
              item_last <= 1'b1;
              state <= HEADER;
            end
          end

          HEADER: begin
            if (!item_valid) begin
              item_valid <= 1'b1;
              item_data <= {208'd0, header_ecc, LINE_BYTES, frame_vc, DT_RGB888};
              item_length <= 5'd4;
              item_payload <= 1'b0;
              item_last <= 1'b0;
              checksum <= '1;
              read_word <= '0;
              read_slot <= 1'b0;
              state <= DATA;
            end
          end

          CHECKSUM: begin
            if (!item_valid && !read_inflight) begin
              item_valid <= 1'b1;
              item_data <= {224'd0, checksum};
              item_length <= 5'd2;
              item_payload <= 1'b0;
              item_last <= 1'b1;
              if (aborting || line == height_last) begin
                state <= IDLE;
                aborting <= 1'b0;
                blanking <= blank_enable;
                vsync_sent <= 1'b0;
              end else begin
                line <= line + 16'd1;
                state <= HSYNC;
              end
            end
          end

          default: ;
        endcase
      end

      // blanking line slots
      if (line_slot_open) begin
        item_valid <= 1'b1;
        item_length <= 5'd4;
        item_payload <= 1'b0;
        item_last <= 1'b1;
        if (line_slot_vsync)
          item_data <= {208'd0, vsync_ecc, 16'd0, frame_vc, DT_VSYNC_START};
        else
          item_data <= {208'd0, hsync_ecc, 16'd0, frame_vc, DT_HSYNC_START};

        // the next frame's first line, or blanking
        if (start_waiting) begin
          state <= HEADER;
          start_pending <= 1'b0;
          blanking <= 1'b0;
          line <= '0;
        end else if (porch_left != '0) begin
          porch_left <= porch_left - 8'd1;
        end else if (line_slot_vsync) begin
          vsync_sent <= 1'b1;
        end
      end

      if (frame_start) begin
        start_pending <= 1'b1;
        porch_left <= front_porch;
      end
    end

  // byte gearbox

  logic [295:0] gear_data;
  logic [5:0]   gear_fill;
  logic         gear_closing;
  logic         gear_pop;
  logic         gear_pop_last;
  logic [63:0]  pop_data;
  logic [7:0]   pop_keep;
  logic [295:0] gear_shifted;
  logic [295:0] gear_low_mask;
  logic [2:0]   push_offset;
  logic         skid_valid;
  logic [63:0]  skid_data;
  logic [7:0]   skid_keep;
  logic         skid_last;

  assign gear_pop = !skid_valid && (gear_fill >= 6'd8 || (gear_closing && gear_fill != 6'd0));
  assign gear_pop_last = gear_closing && gear_fill <= 6'd8;
  assign item_push = item_valid && !gear_closing
                     && (gear_fill < 6'd8 || (gear_pop && gear_fill < 6'd16));
  assign push_offset = gear_fill[2:0];

  always_comb begin
    pop_keep = 8'hFF;
    if (gear_pop_last)
      pop_keep = 8'hFF >> (4'd8 - gear_fill[3:0]);
    for (int i = 0; i < 8; i++)
      pop_data[8*i +: 8] = pop_keep[i] ? gear_data[8*i +: 8] : 8'd0;
  end

  assign gear_shifted = gear_pop ? {64'd0, gear_data[295:64]} : gear_data;
  assign gear_low_mask = ~({296{1'b1}} << (8 * push_offset));

  always_ff @(posedge clk)
    if (!rst_n) begin
      gear_fill <= '0;
      gear_closing <= 1'b0;
    end else begin
      if (gear_pop && gear_pop_last) begin
        gear_fill <= '0;
        gear_closing <= 1'b0;
      end else if (item_push) begin
        gear_fill <= (gear_pop ? gear_fill - 6'd8 : gear_fill) + 6'(item_length);
        gear_closing <= item_last;
      end else if (gear_pop) begin
        gear_fill <= gear_fill - 6'd8;
      end
    end

  always_ff @(posedge clk)
    if (item_push)
      gear_data <= (gear_shifted & gear_low_mask) | (296'(item_data) << (8 * push_offset));
    else if (gear_pop)
      gear_data <= gear_shifted;

  // skid buffer and output flops

  always_ff @(posedge clk)
    if (!rst_n) begin
      dsi_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (dsi_ready || !dsi_valid) begin
      dsi_valid <= skid_valid || gear_pop;
      skid_valid <= 1'b0;
    end else if (gear_pop) begin
      skid_valid <= 1'b1;
    end

  // The skid register loads on every pop, so that dsi_ready only reaches the
  // output register enables.
  always_ff @(posedge clk) begin
    if (dsi_ready || !dsi_valid) begin
      if (skid_valid) begin
        dsi_data <= skid_data;
        dsi_keep <= skid_keep;
        dsi_last <= skid_last;
      end else begin
        dsi_data <= pop_data;
        dsi_keep <= pop_keep;
        dsi_last <= gear_pop_last;
      end
    end

    if (gear_pop) begin
      skid_data <= pop_data;
      skid_keep <= pop_keep;
      skid_last <= gear_pop_last;
    end
  end

endmodule
