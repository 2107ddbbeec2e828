// Slice engine: decodes one 1920-pixel slice column at one pixel per clock. A group of three pixels takes three
// cycles in the group loop (prefix decode, fullness and range, QP), and its pixels are handed one per cycle to the
// reconstruction, which trails the loop by two cycles. One enable stalls the whole engine when the next group's
// mux words have not arrived or the output queue is full. A frame start or end empties everything in one cycle.
module slice_engine
  import apure_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    frame_start,
  input  logic                    frame_end,
  input  logic [PPS_CFG_BITS-1:0] pps_cfg,

  input  logic                    rb_wr_valid,
  input  logic [63:0]             rb_wr_data,
  output logic                    rb_wr_ready,

  output logic                    px_valid,
  output logic [23:0]             px_data,
  input  logic                    px_ready,

  output logic                    error
);

  localparam int LEAD = 8;
  localparam logic [9:0] LAST_GROUP = 10'd639;
  localparam logic [10:0] LAST_X = 11'd1919;

  // clock gate
  logic gclk;
  logic clock_enable;
  logic busy;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  assign clock_enable = !rst_n || frame_start || frame_end || rb_wr_valid || busy;

  // PPS fields used here
  logic [15:0] slice_height;
  logic [15:0] chunk_size;
  logic [15:0] initial_dec_delay;
  logic        block_pred_enable;

  assign slice_height = pps_cfg[CFG_SLICE_HEIGHT_LSB +: CFG_SLICE_HEIGHT_WIDTH];
  assign chunk_size = pps_cfg[CFG_CHUNK_SIZE_LSB +: CFG_CHUNK_SIZE_WIDTH];
  assign initial_dec_delay = pps_cfg[CFG_INITIAL_DEC_DELAY_LSB +: CFG_INITIAL_DEC_DELAY_WIDTH];
  assign block_pred_enable = pps_cfg[CFG_BLOCK_PRED_ENABLE_LSB];

  logic clear;
  assign clear = frame_start || frame_end;

  // macros
  logic         small_ce;
  logic         small_we;
  logic [7:0]   small_addr;
  logic [63:0]  small_wdata;
  logic [63:0]  small_rdata;
  logic         line_ce;
  logic         line_we;
  logic [7:0]   line_addr;
  logic [255:0] line_wdata;
  logic [255:0] line_rdata;

  sram_256x64 u_rate_buffer (
    .clk   (gclk),
    .ce    (small_ce),
    .we    (small_we),
    .addr  (small_addr),
    .wdata (small_wdata),
    .rdata (small_rdata)
  );

  sram_256x256 u_line_buffer (
    .clk   (gclk),
    .ce    (line_ce),
    .we    (line_we),
    .addr  (line_addr),
    .wdata (line_wdata),
    .rdata (line_rdata)
  );

  // rate buffer
  logic         extension_request;
  logic         extension_write;
  logic [7:0]   extension_addr;
  logic [255:0] extension_wdata;
  logic         extension_grant;
  logic [255:0] extension_rdata;
  logic         slice_due;
  logic [143:0] slice_head;
  logic         slice_begin;
  logic         slice_finish;
  logic [2:0]   word_count;
  logic [47:0]  word [3];
  logic [1:0]   word_pop;
  logic         buffer_busy;
  logic         overflow;

  rate_buffer u_rate_store (
    .clk               (gclk),
    .rst_n             (rst_n),
    .clear             (clear),
    .chunk_units       (chunk_size[15:3]),
    .slice_height      (slice_height),
    .initial_dec_delay (initial_dec_delay),
    .wr_valid          (rb_wr_valid),
    .wr_data           (rb_wr_data),
    .wr_ready          (rb_wr_ready),
    .small_ce          (small_ce),
    .small_we          (small_we),
    .small_addr        (small_addr),
    .small_wdata       (small_wdata),
    .small_rdata       (small_rdata),
    .extension_request (extension_request),
    .extension_write   (extension_write),
    .extension_addr    (extension_addr),
    .extension_wdata   (extension_wdata),
    .extension_grant   (extension_grant),
    .extension_rdata   (extension_rdata),
    .slice_due         (slice_due),
    .slice_head        (slice_head),
    .slice_begin       (slice_begin),
    .slice_finish      (slice_finish),
    .word_count        (word_count),
    .word0             (word[0]),
    .word1             (word[1]),
    .word2             (word[2]),
    .word_pop          (word_pop),
    .busy              (buffer_busy),
    .overflow          (overflow)
  );

  // group loop sequencer
  typedef enum logic [1:0] {PHASE_DECODE, PHASE_UPDATE, PHASE_SELECT} phase_t;

  logic        running;
  phase_t      phase;
  logic [9:0]  group;
  logic [15:0] line;
  logic        last_line;
  logic        last_group;
  logic        second_last_group;
  logic        advance;
  logic        room;

  logic decode_step;
  logic update_step;
  logic select_step;
  logic start_step;

  assign decode_step = running && (phase == PHASE_DECODE);
  assign update_step = running && (phase == PHASE_UPDATE);
  assign select_step = running && (phase == PHASE_SELECT);
  assign start_step = slice_due && (!running || (select_step && last_group));

  // stall: words for the shifters, then the padding word
  logic       request_y;
  logic       request_co;
  logic       request_cg;
  logic [1:0] requests;
  logic       pad;
  logic       words_short;

  assign words_short = (update_step && !last_group && ({1'b0, requests} > word_count))
                       || (select_step && pad && (word_count == 3'd0));
  assign advance = room && !words_short;

  assign word_pop = !advance ? 2'd0
                    : (update_step && !last_group) ? requests
                    : (select_step && pad) ? 2'd1
                    : 2'd0;
  assign slice_begin = advance && start_step;
  assign slice_finish = advance && select_step && second_last_group;

  // the end of the slice is kept in flags, since the stall depends on it
  always_ff @(posedge gclk)
    if (!rst_n || clear) begin
      running <= 1'b0;
      phase <= PHASE_DECODE;
      group <= '0;
      line <= '0;
      last_line <= 1'b0;
      last_group <= 1'b0;
      second_last_group <= 1'b0;
    end else if (advance) begin
      if (start_step) begin
        running <= 1'b1;
        phase <= PHASE_DECODE;
        group <= '0;
        line <= '0;
        last_line <= slice_height == 16'd1;
        last_group <= 1'b0;
        second_last_group <= 1'b0;
      end else if (running) begin
        case (phase)
          PHASE_DECODE: phase <= PHASE_UPDATE;
          PHASE_UPDATE: phase <= PHASE_SELECT;
          default: begin
            phase <= PHASE_DECODE;
            if (last_group) begin
              running <= 1'b0;
            end else if (group == LAST_GROUP) begin
              group <= '0;
              line <= line + 16'd1;
              last_line <= line + 16'd2 == slice_height;
            end else begin
              group <= group + 10'd1;
            end
            last_group <= last_line && (group == LAST_GROUP - 10'd1);
            second_last_group <= last_line && (group == LAST_GROUP - 10'd2);
          end
        endcase
      end
    end

  // substream shifters
  logic [83:0] bits_y;
  logic [83:0] bits_co;
  logic [83:0] bits_cg;
  logic [6:0]  count_y;
  logic [6:0]  count_co;
  logic [6:0]  count_cg;
  logic [5:0]  length_y;
  logic [5:0]  length_co;
  logic [5:0]  length_cg;
  logic        shift_update;

  assign shift_update = update_step && !last_group;

  substream_shifter u_shifter_y (
    .clk     (gclk),
    .advance (advance),
    .load    (start_step),
    .update  (shift_update),
    .consume (length_y),
    .append  (request_y),
    .word    (start_step ? slice_head[143:96] : word[0]),
    .bits    (bits_y),
    .count   (count_y)
  );

  substream_shifter u_shifter_co (
    .clk     (gclk),
    .advance (advance),
    .load    (start_step),
    .update  (shift_update),
    .consume (length_co),
    .append  (request_co),
    .word    (start_step ? slice_head[95:48] : request_y ? word[1] : word[0]),
    .bits    (bits_co),
    .count   (count_co)
  );

  substream_shifter u_shifter_cg (
    .clk     (gclk),
    .advance (advance),
    .load    (start_step),
    .update  (shift_update),
    .consume (length_cg),
    .append  (request_cg),
    .word    (start_step ? slice_head[47:0] : word[2'(request_y) + 2'(request_co)]),
    .bits    (bits_cg),
    .count   (count_cg)
  );

  // group syntax and rate control
  logic [3:0]  adjusted_y;
  logic [3:0]  adjusted_co;
  logic [3:0]  adjusted_cg;
  logic [3:0]  max_size_y;
  logic [3:0]  max_size_chroma;
  logic [3:0]  qlevel_y;
  logic [3:0]  qlevel_chroma;
  logic        flat_bits;
  logic [6:0]  group_bits;
  logic        flat_seen;
  logic        flat_type;
  logic [26:0] residual_y;
  logic [26:0] residual_co;
  logic [26:0] residual_cg;
  logic [14:0] history_index;
  logic        midpoint_y;
  logic        midpoint_co;
  logic        midpoint_cg;
  logic        history_group;

  group_parser u_group_parser (
    .clk           (gclk),
    .advance       (advance),
    .decode        (decode_step),
    .extract       (update_step),
    .bits_y        (bits_y[83:48]),
    .bits_co       (bits_co[83:48]),
    .bits_cg       (bits_cg[83:48]),
    .count_y       (count_y),
    .count_co      (count_co),
    .count_cg      (count_cg),
    .flat_bits     (flat_bits),
    .adjusted_y    (adjusted_y),
    .adjusted_co   (adjusted_co),
    .adjusted_cg   (adjusted_cg),
    .max_size_y    (max_size_y),
    .max_size_co   (max_size_chroma),
    .max_size_cg   (max_size_chroma),
    .length_y      (length_y),
    .length_co     (length_co),
    .length_cg     (length_cg),
    .group_bits    (group_bits),
    .request_y     (request_y),
    .request_co    (request_co),
    .request_cg    (request_cg),
    .request_count (requests),
    .flat_seen     (flat_seen),
    .flat_type     (flat_type),
    .residual_y    (residual_y),
    .residual_co   (residual_co),
    .residual_cg   (residual_cg),
    .history_index (history_index),
    .midpoint_y    (midpoint_y),
    .midpoint_co   (midpoint_co),
    .midpoint_cg   (midpoint_cg),
    .history_group (history_group)
  );

  logic [9:0] next_group;
  assign next_group = (group == LAST_GROUP) ? 10'd0 : group + 10'd1;

  rate_control u_rate_control (
    .clk               (gclk),
    .advance           (advance),
    .pps_cfg           (pps_cfg),
    .start             (start_step),
    .update            (update_step && !last_group),
    .select            (select_step && !last_group),
    .group_bits        (group_bits),
    .first_line        (line == 16'd0),
    .flat_seen         (flat_seen),
    .flat_type         (flat_type),
    .next_line_start   (start_step || next_group == 10'd0),
    .next_supergroup   (start_step || next_group[1:0] == 2'd0),
    .next_flat_allowed (start_step || next_group < LAST_GROUP - 10'd3),
    .history_group     (history_group),
    .residual_y        (residual_y),
    .residual_co       (residual_co),
    .residual_cg       (residual_cg),
    .pad               (pad),
    .qlevel_y          (qlevel_y),
    .qlevel_chroma     (qlevel_chroma),
    .max_size_y        (max_size_y),
    .max_size_chroma   (max_size_chroma),
    .adjusted_y        (adjusted_y),
    .adjusted_co       (adjusted_co),
    .adjusted_cg       (adjusted_cg),
    .flat_bits         (flat_bits)
  );

  // quantization levels of the group whose pixels are handed over
  logic [3:0] group_qlevel_y;
  logic [3:0] group_qlevel_chroma;

  always_ff @(posedge gclk)
    if (advance && update_step) begin
      group_qlevel_y <= qlevel_y;
      group_qlevel_chroma <= qlevel_chroma;
    end

  // hand-over of pixels, three per group after its residuals are cut
  logic [1:0]  emit_left;
  logic        emit;
  logic [1:0]  emit_phase;
  logic [10:0] emit_x;
  logic [15:0] emit_line;
  logic [4:0]  emit_index;
  logic [3:0]  block_distance;
  logic [3:0]  group_distance;
  logic [19:0] history_lanes;
  logic [35:0] residual_y_lanes;
  logic [35:0] residual_co_lanes;
  logic [35:0] residual_cg_lanes;

  assign emit = advance && (emit_left != 2'd0);
  assign emit_phase = 2'd3 - emit_left;

  // Between groups the phase is 3, one past the last lane, and the reconstruction still samples these fields.
  // A zero lane 3 keeps that read inside the vectors, so that no reader fills in a value of its own.
  assign history_lanes = {5'd0, history_index};
  assign residual_y_lanes = {9'd0, residual_y};
  assign residual_co_lanes = {9'd0, residual_co};
  assign residual_cg_lanes = {9'd0, residual_cg};
  assign emit_index = history_lanes[5*emit_phase +: 5];

  always_ff @(posedge gclk)
    if (!rst_n || clear) begin
      emit_left <= '0;
      emit_x <= '0;
      emit_line <= '0;
    end else if (advance) begin
      if (update_step)
        emit_left <= 2'd3;
      else if (emit_left != 2'd0)
        emit_left <= emit_left - 2'd1;
      if (emit) begin
        if (emit_x == LAST_X) begin
          emit_x <= '0;
          emit_line <= (emit_line == slice_height - 16'd1) ? 16'd0 : emit_line + 16'd1;
        end else begin
          emit_x <= emit_x + 11'd1;
        end
      end
    end

  always_ff @(posedge gclk)
    if (emit && emit_phase == 2'd0)
      group_distance <= block_distance;

  // above line
  logic [25:0] above_pixel;
  logic [25:0] above_center;
  logic [25:0] above_left;
  logic [25:0] filter_center;
  logic [25:0] filter_left;
  logic [25:0] history_above;
  logic        reconstructed_valid;
  logic [25:0] reconstructed_pixel;
  logic        decode_error;

  line_buffer #(.LEAD(LEAD)) u_line_store (
    .clk               (gclk),
    .rst_n             (rst_n),
    .restart           (clear),
    .advance           (emit),
    .write_valid       (advance && reconstructed_valid),
    .write_pixel       (reconstructed_pixel),
    .above_pixel       (above_pixel),
    .extension_request (extension_request),
    .extension_write   (extension_write),
    .extension_addr    (extension_addr),
    .extension_wdata   (extension_wdata),
    .extension_grant   (extension_grant),
    .extension_rdata   (extension_rdata),
    .ram_ce            (line_ce),
    .ram_we            (line_we),
    .ram_addr          (line_addr),
    .ram_wdata         (line_wdata),
    .ram_rdata         (line_rdata)
  );

  above_context u_above_context (
    .clk            (gclk),
    .emit           (emit),
    .emit_x         (emit_x),
    .emit_phase     (emit_phase),
    .emit_index     (emit_index),
    .above_pixel    (above_pixel),
    .above_center   (above_center),
    .above_left     (above_left),
    .filter_center  (filter_center),
    .filter_left    (filter_left),
    .history_above  (history_above),
    .block_distance (block_distance)
  );

  // reconstruction
  logic       first_line;
  logic [3:0] distance;

  assign first_line = emit_line == 16'd0;
  assign distance = (first_line || !block_pred_enable || history_group) ? 4'd0
                    : (emit_phase == 2'd0) ? block_distance : group_distance;

  pixel_reconstruct u_reconstruct (
    .clk              (gclk),
    .rst_n            (rst_n),
    .clear            (clear),
    .advance          (advance),
    .in_valid         (emit_left != 2'd0),
    .in_line_start    (emit_x == 11'd0),
    .in_first_line    (first_line),
    .in_history       (history_group),
    .in_index         (emit_index),
    .in_distance      (distance),
    .in_midpoint      ({midpoint_cg, midpoint_co, midpoint_y}),
    .in_residual      ({residual_cg_lanes[9*emit_phase +: 9], residual_co_lanes[9*emit_phase +: 9],
                        residual_y_lanes[9*emit_phase +: 9]}),
    .in_qlevel_y      (group_qlevel_y),
    .in_qlevel_chroma (group_qlevel_chroma),
    .in_above_center  (above_center),
    .in_above_left    (above_left),
    .in_filter_center (filter_center),
    .in_filter_left   (filter_left),
    .in_history_above (history_above),
    .out_valid        (reconstructed_valid),
    .out_pixel        (reconstructed_pixel),
    .decode_error     (decode_error)
  );

  // output
  pixel_output u_output (
    .clk      (gclk),
    .rst_n    (rst_n),
    .clear    (clear),
    .in_valid (advance && reconstructed_valid),
    .in_y     (reconstructed_pixel[7:0]),
    .in_co    (reconstructed_pixel[16:8]),
    .in_cg    (reconstructed_pixel[25:17]),
    .room     (room),
    .px_valid (px_valid),
    .px_data  (px_data),
    .px_ready (px_ready)
  );

  // events and activity
  logic underflow;
  logic pipeline_busy;

  always_ff @(posedge gclk)
    if (!rst_n || clear) begin
      underflow <= 1'b0;
      error <= 1'b0;
    end else begin
      underflow <= room && words_short;
      error <= overflow || underflow || decode_error;
    end

  assign pipeline_busy = running || (emit_left != 2'd0) || reconstructed_valid || px_valid || !rb_wr_ready;
  assign busy = buffer_busy || pipeline_busy || error;

endmodule
