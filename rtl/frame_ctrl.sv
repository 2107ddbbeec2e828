// Frame control: core ends of the frame handshakes, PPS capture and decision
//
// Once the synchronized fs_req is seen we capture the held PPS, wait for
// pps_decode and then accept the frame (frame_start, with the fields held for the
// frame) or refuse it, and answer on fs_ack. A frame end waits until both
// packetizers have sent the frame, or a fixed time at most, pulses frame_end and
// answers on fe_ack once the FIFO has drained. Configuration, events and
// counters cross to the bus domain by request and acknowledge.
module frame_ctrl
  import apure_pkg::*;
#(
  parameter int END_TIMEOUT_LOG2 = 14
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    link_cross_rst_n,
  input  logic                    bus_cross_rst_n,
  input  logic                    scan_en,

  // frame handshakes with link_rx
  input  logic                    fe_req,
  output logic                    fe_ack,
  input  logic                    fs_req,
  output logic                    fs_ack,
  output logic                    fs_refused,
  input  logic [1023:0]           pps_bytes,

  // frame control to the datapath
  output logic                    frame_start,
  output logic                    frame_end,
  output logic                    stream_hold,
  output logic [PPS_CFG_BITS-1:0] pps_cfg,
  output logic [15:0]             pic_height,
  output logic [15:0]             chunk_size,
  output logic [1:0]              vc0,
  output logic [1:0]              vc1,
  output logic [15:0]             line_period,
  output logic [7:0]              front_porch,

  // status from the datapath
  input  logic                    byte_count_error,
  input  logic                    stream_drained,
  input  logic [1:0]              packetizer_idle,
  input  logic [1:0]              dsi_abort,
  input  logic [NUM_ENGINES-1:0]  engine_error,

  // configuration {front_porch, line_period, vc1, vc0, core_enable} from the bus domain
  input  logic                    cfg_req,
  input  logic [28:0]             cfg_data,
  output logic                    cfg_ack,

  // events, bit positions as in IRQ_STATUS
  output logic                    event_req,
  output logic [7:0]              event_held,
  input  logic                    event_ack,

  // counter and readback snapshot
  input  logic                    count_req,
  output logic                    count_ack,
  output logic [31:0]             frame_count,
  output logic [31:0]             refused_count,
  output logic [95:0]             pps_readback,
  output logic [1:0]              core_status
);

  localparam int EVENT_PPS_REFUSED = 2;
  localparam int EVENT_FRAME_START_DROPPED = 3;
  localparam int EVENT_FRAME_MISMATCH = 4;
  localparam int EVENT_RATE_BUFFER_ERROR = 5;
  localparam int EVENT_DSI_ABORT = 7;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ACTIVE,
    ENDING,
    DRAIN,
    REFUSED
  } frame_state_t;

  frame_state_t state;

  // handshake requests

  logic fe_sync;
  logic fs_sync;
  logic fe_new;
  logic fs_new;

  sync_bits #(.WIDTH(2)) u_request_sync (
    .clk   (clk),
    .rst_n (link_cross_rst_n),
    .d     ({fe_req, fs_req}),
    .q     ({fe_sync, fs_sync})
  );

  assign fe_new = fe_sync && !fe_ack;
  assign fs_new = fs_sync && !fs_ack && state != DECODE && state != DRAIN;

  // configuration, applied between frames

  logic [28:0] cfg_received;
  logic        core_enable;

  config_receiver #(.WIDTH(29)) u_config (
    .clk   (clk),
    .rst_n (bus_cross_rst_n),
    .req   (cfg_req),
    .data  (cfg_data),
    .ack   (cfg_ack),
    .value (cfg_received)
  );

  always_ff @(posedge clk)
    if (!rst_n || !bus_cross_rst_n) begin
      core_enable <= 1'b0;
      vc0 <= '0;
      vc1 <= '0;
      line_period <= '0;
      front_porch <= '0;
    end else if (state == IDLE) begin
      core_enable <= cfg_received[0];
      vc0 <= cfg_received[2:1];
      vc1 <= cfg_received[4:3];
      line_period <= cfg_received[20:5];
      front_porch <= cfg_received[28:21];
    end

  // PPS capture and decode

  logic                    capture;
  logic                    capture_clk;
  logic [1023:0]           pps_held;
  logic [PPS_CFG_BITS-1:0] decoded_cfg;
  logic [15:0]             decoded_pic_width;
  logic [15:0]             decoded_pic_height;
  logic [15:0]             decoded_slice_width;
  logic [15:0]             decoded_slice_height;
  logic [15:0]             decoded_chunk_size;
  logic [9:0]              decoded_bits_per_pixel;
  logic                    decoded_supported;

  // The link holds pps_bytes while fs_req is up, so the bank loads them
  // directly once the synchronized request is seen.
  assign capture = fs_new && state == IDLE && link_cross_rst_n;

  clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk)
    pps_held <= pps_bytes;

  pps_decode u_pps_decode (
    .clk            (clk),
    .rst_n          (rst_n),
    .pps_bytes      (pps_held),
    .cfg            (decoded_cfg),
    .pic_width      (decoded_pic_width),
    .pic_height     (decoded_pic_height),
    .slice_width    (decoded_slice_width),
    .slice_height   (decoded_slice_height),
    .chunk_size     (decoded_chunk_size),
    .bits_per_pixel (decoded_bits_per_pixel),
    .supported      (decoded_supported)
  );

  // frame sequence

  localparam int DECODE_WAIT_BITS = $clog2(PPS_DECODE_CYCLES + 1);

  logic [DECODE_WAIT_BITS-1:0] decode_wait;
  logic                        decide;
  logic                        accept;
  logic                        fields_load;
  logic [END_TIMEOUT_LOG2-1:0] end_timer;
  logic                        end_now;
  logic                        pps_refused_set;
  logic                        dropped_set;
  logic                        mismatch_set;
  logic                        frame_done;
  logic                        frame_refused;

  assign decide = state == DECODE && decode_wait == '0;
  assign accept = decide && decoded_supported && core_enable;
  assign fields_load = accept && link_cross_rst_n;
  assign end_now = state == ENDING && (packetizer_idle == 2'b11 || end_timer == '1);
  assign stream_hold = state == DECODE;

  always_ff @(posedge clk)
    if (!rst_n) begin
      state <= IDLE;
      decode_wait <= '0;
      end_timer <= '0;
      frame_start <= 1'b0;
      frame_end <= 1'b0;
      fe_ack <= 1'b0;
      fs_ack <= 1'b0;
      fs_refused <= 1'b0;
      pps_refused_set <= 1'b0;
      dropped_set <= 1'b0;
      mismatch_set <= 1'b0;
      frame_done <= 1'b0;
      frame_refused <= 1'b0;
    end else begin
      frame_start <= 1'b0;
      frame_end <= 1'b0;
      pps_refused_set <= 1'b0;
      dropped_set <= 1'b0;
      mismatch_set <= 1'b0;
      frame_done <= 1'b0;
      frame_refused <= 1'b0;

      // release the acknowledges after their requests fall
      if (!fe_sync)
        fe_ack <= 1'b0;
      if (!fs_sync) begin
        fs_ack <= 1'b0;
        fs_refused <= 1'b0;
      end

      if (decode_wait != '0)
        decode_wait <= decode_wait - 1'b1;

      if (state == ENDING)
        end_timer <= end_timer + 1'b1;
      else
        end_timer <= '0;

      if (!link_cross_rst_n) begin
        // link down: abandon the frame, the handshake ends are in reset
        if (state != IDLE)
          frame_end <= 1'b1;
        state <= IDLE;
        fe_ack <= 1'b0;
        fs_ack <= 1'b0;
        fs_refused <= 1'b0;
      end else if (fs_new) begin
        // A start while a frame is still open ends that frame and is refused.
        if (state == ACTIVE || state == ENDING || state == REFUSED) begin
          frame_end <= state != REFUSED;
          frame_done <= state != REFUSED;
          dropped_set <= 1'b1;
          frame_refused <= 1'b1;
          fs_ack <= 1'b1;
          fs_refused <= 1'b1;
          state <= REFUSED;
        end else begin
          decode_wait <= DECODE_WAIT_BITS'(PPS_DECODE_CYCLES);
          state <= DECODE;
        end
      end else begin
        case (state)
          IDLE: begin
            if (fe_new) begin
              frame_end <= 1'b1;
              state <= DRAIN;
            end
          end

          DECODE: begin
            if (decide) begin
              fs_ack <= 1'b1;
              fs_refused <= !accept;
              if (accept) begin
                frame_start <= 1'b1;
                state <= ACTIVE;
              end else begin
                pps_refused_set <= !decoded_supported;
                frame_refused <= 1'b1;
                state <= REFUSED;
              end
            end
          end

          ACTIVE: begin
            if (fe_new)
              state <= ENDING;
          end

          ENDING: begin
            if (end_now) begin
              frame_end <= 1'b1;
              frame_done <= 1'b1;
              mismatch_set <= packetizer_idle != 2'b11;
              state <= DRAIN;
            end
          end

          // Acknowledge once the frame's last words have left the FIFO, so that
          // they cannot be taken for the next frame's.
          DRAIN: begin
            if (stream_drained && !frame_end) begin
              fe_ack <= 1'b1;
              state <= IDLE;
            end
          end

          REFUSED: begin
            if (fe_new) begin
              frame_end <= 1'b1;
              state <= DRAIN;
            end
          end

          default: state <= IDLE;
        endcase
      end
    end

  // fields of the accepted PPS, held for the frame

  logic        fields_clk;
  logic [15:0] pic_width;
  logic [15:0] slice_width;
  logic [15:0] slice_height;
  logic [9:0]  bits_per_pixel;
  logic        pps_valid;

  clock_gate u_fields_gate (
    .clk     (clk),
    .enable  (fields_load),
    .scan_en (scan_en),
    .gclk    (fields_clk)
  );

  // The decoder's own registers hold the engines' fields, because the PPS behind
  // them changes only at a frame start that finds the core idle.
  assign pps_cfg = decoded_cfg;

  always_ff @(posedge fields_clk) begin
    pic_width <= decoded_pic_width;
    pic_height <= decoded_pic_height;
    slice_width <= decoded_slice_width;
    slice_height <= decoded_slice_height;
    chunk_size <= decoded_chunk_size;
    bits_per_pixel <= decoded_bits_per_pixel;
  end

  always_ff @(posedge clk)
    if (!rst_n)
      pps_valid <= 1'b0;
    else if (fields_load)
      pps_valid <= 1'b1;

  // events

  logic [7:0] event_set;

  always_comb begin
    event_set = '0;
    event_set[EVENT_PPS_REFUSED] = pps_refused_set;
    event_set[EVENT_FRAME_START_DROPPED] = dropped_set;
    event_set[EVENT_FRAME_MISMATCH] = mismatch_set || byte_count_error;
    event_set[EVENT_RATE_BUFFER_ERROR] = |engine_error;
    event_set[EVENT_DSI_ABORT] = |dsi_abort;
  end

  event_send #(.WIDTH(8)) u_events (
    .clk   (clk),
    .rst_n (bus_cross_rst_n),
    .set   (event_set),
    .req   (event_req),
    .held  (event_held),
    .ack   (event_ack)
  );

  // counters and their snapshot

  logic        count_sync;
  logic [31:0] frame_count_live;
  logic [31:0] refused_count_live;

  always_ff @(posedge clk)
    if (!rst_n) begin
      frame_count_live <= '0;
      refused_count_live <= '0;
    end else begin
      if (frame_done)
        frame_count_live <= frame_count_live + 32'd1;
      if (frame_refused)
        refused_count_live <= refused_count_live + 32'd1;
    end

  sync_bits #(.WIDTH(1)) u_count_sync (
    .clk   (clk),
    .rst_n (bus_cross_rst_n),
    .d     (count_req),
    .q     (count_sync)
  );

  // The held values change only while count_ack is low.
  always_ff @(posedge clk)
    if (!bus_cross_rst_n) begin
      count_ack <= 1'b0;
      frame_count <= '0;
      refused_count <= '0;
      pps_readback <= '0;
      core_status <= '0;
    end else if (count_sync && !count_ack) begin
      count_ack <= 1'b1;
      frame_count <= frame_count_live;
      refused_count <= refused_count_live;
      if (pps_valid)
        pps_readback <= {chunk_size, 6'd0, bits_per_pixel, slice_height, slice_width, pic_height, pic_width};
      core_status <= {pps_valid, state == ACTIVE || state == ENDING};
    end else if (!count_sync) begin
      count_ack <= 1'b0;
    end

endmodule
