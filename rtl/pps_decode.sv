// Picture parameter set fields and the accept decision. The fields leave one cycle after pps_bytes, and the rate
// buffer rule runs through three register stages. pic_height is divided by slice_height one bit a cycle in runs of
// RUN cycles that repeat, so supported is settled within two runs of a stable input (PPS_DECODE_CYCLES).
module pps_decode
  import apure_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1023:0]           pps_bytes,
  output logic [PPS_CFG_BITS-1:0] cfg,
  output logic [15:0]             pic_width,
  output logic [15:0]             pic_height,
  output logic [15:0]             slice_width,
  output logic [15:0]             slice_height,
  output logic [15:0]             chunk_size,
  output logic [9:0]              bits_per_pixel,
  output logic                    supported
);

  localparam int RUN = 20;
  localparam logic [15:0] GROUPS_PER_LINE = 16'd640;

  function automatic logic [7:0] pps_byte(input logic [1023:0] bytes, input int index);
    return bytes[8*index +: 8];
  endfunction

  function automatic logic [15:0] pps_word(input logic [1023:0] bytes, input int index);
    return {bytes[8*index +: 8], bytes[8*(index+1) +: 8]};
  endfunction

  // raw fields
  logic [3:0]  field_bpc;
  logic        field_block_pred_enable;
  logic        field_convert_rgb;
  logic        field_simple_422;
  logic        field_vbr_enable;
  logic [9:0]  field_bits_per_pixel;
  logic [15:0] field_pic_height;
  logic [15:0] field_pic_width;
  logic [15:0] field_slice_height;
  logic [15:0] field_slice_width;
  logic [15:0] field_chunk_size;
  logic [9:0]  field_initial_xmit_delay;
  logic [15:0] field_initial_dec_delay;
  logic [4:0]  field_first_line_bpg_offset;
  logic [15:0] field_nfl_bpg_offset;
  logic [15:0] field_slice_bpg_offset;
  logic [15:0] field_initial_offset;
  logic [4:0]  field_flatness_min_qp;
  logic [4:0]  field_flatness_max_qp;
  logic [15:0] field_rc_model_size;
  logic [4:0]  field_rc_quant_incr_limit0;
  logic [4:0]  field_rc_quant_incr_limit1;
  logic [3:0]  field_rc_tgt_offset_hi;
  logic [3:0]  field_rc_tgt_offset_lo;
  logic [CFG_RC_BUF_THRESH_COUNT*CFG_RC_BUF_THRESH_WIDTH-1:0] field_rc_buf_thresh;
  logic [CFG_RC_RANGE_COUNT*CFG_RC_RANGE_WIDTH-1:0]           field_rc_range;
  logic        field_native_420;
  logic        field_native_422;

  assign field_bpc = pps_bytes[8*3 + 4 +: 4];
  assign field_block_pred_enable = pps_bytes[8*4 + 5];
  assign field_convert_rgb = pps_bytes[8*4 + 4];
  assign field_simple_422 = pps_bytes[8*4 + 3];
  assign field_vbr_enable = pps_bytes[8*4 + 2];
  assign field_bits_per_pixel = {pps_bytes[8*4 +: 2], pps_byte(pps_bytes, 5)};
  assign field_pic_height = pps_word(pps_bytes, 6);
  assign field_pic_width = pps_word(pps_bytes, 8);
  assign field_slice_height = pps_word(pps_bytes, 10);
  assign field_slice_width = pps_word(pps_bytes, 12);
  assign field_chunk_size = pps_word(pps_bytes, 14);
  assign field_initial_xmit_delay = {pps_bytes[8*16 +: 2], pps_byte(pps_bytes, 17)};
  assign field_initial_dec_delay = pps_word(pps_bytes, 18);
  assign field_first_line_bpg_offset = pps_bytes[8*27 +: 5];
  assign field_nfl_bpg_offset = pps_word(pps_bytes, 28);
  assign field_slice_bpg_offset = pps_word(pps_bytes, 30);
  assign field_initial_offset = pps_word(pps_bytes, 32);
  assign field_flatness_min_qp = pps_bytes[8*36 +: 5];
  assign field_flatness_max_qp = pps_bytes[8*37 +: 5];
  assign field_rc_model_size = pps_word(pps_bytes, 38);
  assign field_rc_quant_incr_limit0 = pps_bytes[8*41 +: 5];
  assign field_rc_quant_incr_limit1 = pps_bytes[8*42 +: 5];
  assign field_rc_tgt_offset_hi = pps_bytes[8*43 + 4 +: 4];
  assign field_rc_tgt_offset_lo = pps_bytes[8*43 +: 4];
  assign field_native_420 = pps_bytes[8*88 + 1];
  assign field_native_422 = pps_bytes[8*88 + 0];

  // rc_buf_thresh[0] in the lowest byte of the vector, ranges as 16-bit words
  always_comb begin
    for (int i = 0; i < CFG_RC_BUF_THRESH_COUNT; i++)
      field_rc_buf_thresh[i*CFG_RC_BUF_THRESH_WIDTH +: CFG_RC_BUF_THRESH_WIDTH] = pps_byte(pps_bytes, 44 + i);
    for (int i = 0; i < CFG_RC_RANGE_COUNT; i++)
      field_rc_range[i*CFG_RC_RANGE_WIDTH +: CFG_RC_RANGE_WIDTH] = pps_word(pps_bytes, 58 + 2*i);
  end

  logic [7:0] field_version;
  assign field_version = pps_byte(pps_bytes, 0);

  // largest rc_bits for each accepted rate, 8 * (3392 - 64 - arrival lead of the chunk)
  function automatic logic [15:0] largest_rc_bits(input logic [9:0] rate);
    case (rate)
      10'd96:  return 16'd17232;
      10'd104: return 16'd16640;
      10'd112: return 16'd16080;
      10'd120: return 16'd15552;
      default: return 16'd15056;
    endcase
  endfunction

  // rate control terms for the engines. The model fullness is kept less one, so that a threshold test in the
  // engine looks only at the bits above 2^17.
  logic signed [29:0] model_initial_q;
  logic signed [29:0] model_step_first_q;
  logic signed [29:0] model_step_other_q;
  logic signed [7:0]  target_base_first_q;
  logic signed [7:0]  target_base_other_q;
  logic [3:0]         initial_range_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      model_initial_q <= '0;
      model_step_first_q <= '0;
      model_step_other_q <= '0;
      target_base_first_q <= '0;
      target_base_other_q <= '0;
      initial_range_q <= '0;
    end else begin
      logic signed [29:0] bpg_bits;
      logic signed [29:0] first_term;
      logic signed [29:0] other_term;
      logic signed [29:0] offset;
      logic [3:0]         count;
      bpg_bits = 30'sd384 * $signed({20'd0, field_bits_per_pixel});
      first_term = $signed({14'd0, field_first_line_bpg_offset, 11'd0});
      other_term = -$signed({14'd0, field_nfl_bpg_offset});
      offset = $signed({14'd0, field_slice_bpg_offset});
      model_initial_q <= $signed({3'd0, field_initial_offset, 11'd0}) - 30'sd1;
      model_step_first_q <= offset - bpg_bits - first_term;
      model_step_other_q <= offset - bpg_bits - other_term;
      target_base_first_q <= 8'((bpg_bits + first_term - offset) >>> 11);
      target_base_other_q <= 8'((bpg_bits + other_term - offset) >>> 11);
      count = 0;
      for (int i = 0; i < CFG_RC_BUF_THRESH_COUNT; i++)
        if ({2'd0, field_initial_offset} > {4'd0, field_rc_buf_thresh[i*CFG_RC_BUF_THRESH_WIDTH +: 8], 6'd0})
          count = count + 4'd1;
      initial_range_q <= count;
    end

  // stage 1: products and plain checks
  logic [26:0] delay_bits_q;
  logic [19:0] xmit_bits_q;
  logic [15:0] first_line_bits_q;
  logic signed [17:0] model_less_offset_q;
  logic [15:0] limit_q;
  logic        format_ok_q;
  logic        geometry_ok_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      delay_bits_q <= '0;
      xmit_bits_q <= '0;
      first_line_bits_q <= '0;
      model_less_offset_q <= '0;
      limit_q <= '0;
      format_ok_q <= 1'b0;
      geometry_ok_q <= 1'b0;
    end else begin
      logic ranges_ok;
      ranges_ok = 1'b1;
      for (int i = 0; i < CFG_RC_RANGE_COUNT; i++)
        if (field_rc_range[i*CFG_RC_RANGE_WIDTH + 10 -: 5] > 5'd15)
          ranges_ok = 1'b0;
      delay_bits_q <= (27'(field_initial_xmit_delay) + 27'(field_initial_dec_delay)) * 27'(field_bits_per_pixel);
      xmit_bits_q <= 20'(field_initial_xmit_delay) * 20'(field_bits_per_pixel) + 20'd15;
      first_line_bits_q <= GROUPS_PER_LINE * 16'(field_first_line_bpg_offset);
      model_less_offset_q <= $signed({2'd0, field_rc_model_size}) - $signed({2'd0, field_initial_offset});
      limit_q <= largest_rc_bits(field_bits_per_pixel);
      format_ok_q <= field_version == 8'h12
                     && field_bpc == 4'd8
                     && field_convert_rgb
                     && !field_simple_422
                     && !field_vbr_enable
                     && !field_native_420
                     && !field_native_422
                     && (field_bits_per_pixel == 10'd96 || field_bits_per_pixel == 10'd104
                         || field_bits_per_pixel == 10'd112 || field_bits_per_pixel == 10'd120
                         || field_bits_per_pixel == 10'd128)
                     && ranges_ok;
      geometry_ok_q <= field_pic_width == 16'd7680
                       && field_slice_width == 16'd1920
                       && field_slice_height != 16'd0
                       && field_pic_height != 16'd0
                       && field_chunk_size == 16'(15 * field_bits_per_pixel);
    end

  // stage 2: rate buffer rule
  logic signed [22:0] rbs_min_q;
  logic [22:0]        rc_bits_q;
  logic [15:0]        limit_2q;
  logic               plain_ok_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      rbs_min_q <= '0;
      rc_bits_q <= '0;
      limit_2q <= '0;
      plain_ok_q <= 1'b0;
    end else begin
      rbs_min_q <= 23'(model_less_offset_q) + $signed({7'd0, xmit_bits_q[19:4]}) + $signed({7'd0, first_line_bits_q});
      rc_bits_q <= 23'(delay_bits_q >> 4);
      limit_2q <= limit_q;
      plain_ok_q <= format_ok_q && geometry_ok_q;
    end

  logic rate_ok_q;

  always_ff @(posedge clk)
    if (!rst_n)
      rate_ok_q <= 1'b0;
    else
      rate_ok_q <= plain_ok_q && (rbs_min_q <= $signed(rc_bits_q)) && (rc_bits_q <= 23'(limit_2q));

  // pic_height modulo slice_height, one quotient bit a cycle, repeated every RUN cycles
  logic [4:0]  step;
  logic [16:0] remainder;

  always_ff @(posedge clk)
    if (!rst_n) begin
      step <= '0;
      remainder <= '0;
      supported <= 1'b0;
    end else begin
      logic [16:0] trial;
      step <= (step == 5'(RUN - 1)) ? 5'd0 : step + 5'd1;
      trial = {remainder[15:0], field_pic_height[15 - step[3:0]]};
      if (step == 5'd0)
        remainder <= {16'd0, field_pic_height[15]} >= {1'b0, field_slice_height}
                     ? {16'd0, field_pic_height[15]} - {1'b0, field_slice_height}
                     : {16'd0, field_pic_height[15]};
      else if (step < 5'd16)
        remainder <= (trial >= {1'b0, field_slice_height}) ? trial - {1'b0, field_slice_height} : trial;
      if (step == 5'(RUN - 1))
        supported <= rate_ok_q && (remainder == 17'd0);
    end

  // fields
  always_ff @(posedge clk)
    if (!rst_n) begin
      cfg <= '0;
      pic_width <= '0;
      pic_height <= '0;
      slice_width <= '0;
      slice_height <= '0;
      chunk_size <= '0;
      bits_per_pixel <= '0;
    end else begin
      pic_width <= field_pic_width;
      pic_height <= field_pic_height;
      slice_width <= field_slice_width;
      slice_height <= field_slice_height;
      chunk_size <= field_chunk_size;
      bits_per_pixel <= field_bits_per_pixel;
      cfg[CFG_BITS_PER_PIXEL_LSB +: CFG_BITS_PER_PIXEL_WIDTH] <= field_bits_per_pixel;
      cfg[CFG_BLOCK_PRED_ENABLE_LSB] <= field_block_pred_enable;
      cfg[CFG_SLICE_HEIGHT_LSB +: CFG_SLICE_HEIGHT_WIDTH] <= field_slice_height;
      cfg[CFG_CHUNK_SIZE_LSB +: CFG_CHUNK_SIZE_WIDTH] <= field_chunk_size;
      cfg[CFG_INITIAL_XMIT_DELAY_LSB +: CFG_INITIAL_XMIT_DELAY_WIDTH] <= field_initial_xmit_delay;
      cfg[CFG_INITIAL_DEC_DELAY_LSB +: CFG_INITIAL_DEC_DELAY_WIDTH] <= field_initial_dec_delay;
      cfg[CFG_FLATNESS_MIN_QP_LSB +: CFG_FLATNESS_MIN_QP_WIDTH] <= field_flatness_min_qp;
      cfg[CFG_FLATNESS_MAX_QP_LSB +: CFG_FLATNESS_MAX_QP_WIDTH] <= field_flatness_max_qp;
      cfg[CFG_RC_QUANT_INCR_LIMIT0_LSB +: CFG_RC_QUANT_INCR_LIMIT0_WIDTH] <= field_rc_quant_incr_limit0;
      cfg[CFG_RC_QUANT_INCR_LIMIT1_LSB +: CFG_RC_QUANT_INCR_LIMIT1_WIDTH] <= field_rc_quant_incr_limit1;
      cfg[CFG_RC_TGT_OFFSET_HI_LSB +: CFG_RC_TGT_OFFSET_HI_WIDTH] <= field_rc_tgt_offset_hi;
      cfg[CFG_RC_TGT_OFFSET_LO_LSB +: CFG_RC_TGT_OFFSET_LO_WIDTH] <= field_rc_tgt_offset_lo;
      cfg[CFG_RC_BUF_THRESH_LSB +: CFG_RC_BUF_THRESH_COUNT*CFG_RC_BUF_THRESH_WIDTH] <= field_rc_buf_thresh;
      cfg[CFG_RC_RANGE_LSB +: CFG_RC_RANGE_COUNT*CFG_RC_RANGE_WIDTH] <= field_rc_range;
      cfg[CFG_MODEL_INITIAL_LSB +: CFG_MODEL_INITIAL_WIDTH] <= model_initial_q;
      cfg[CFG_MODEL_STEP_FIRST_LSB +: CFG_MODEL_STEP_FIRST_WIDTH] <= model_step_first_q;
      cfg[CFG_MODEL_STEP_OTHER_LSB +: CFG_MODEL_STEP_OTHER_WIDTH] <= model_step_other_q;
      cfg[CFG_TARGET_BASE_FIRST_LSB +: CFG_TARGET_BASE_FIRST_WIDTH] <= target_base_first_q;
      cfg[CFG_TARGET_BASE_OTHER_LSB +: CFG_TARGET_BASE_OTHER_WIDTH] <= target_base_other_q;
      cfg[CFG_INITIAL_RANGE_LSB +: CFG_INITIAL_RANGE_WIDTH] <= initial_range_q;
    end

endmodule
