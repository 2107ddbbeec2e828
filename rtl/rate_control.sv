// Rate control of a slice: model fullness, buffer fullness and padding, QP, quantization levels and the
// adjusted predicted sizes. It runs as the second and third registered steps of the group loop. The second step
// takes the group's bit count into the fullness and finds the range, the third turns the range into the next
// group's QP and everything the prefix decode needs.
module rate_control
  import apure_pkg::*;
(
  input  logic                    clk,
  input  logic                    advance,
  input  logic [PPS_CFG_BITS-1:0] pps_cfg,

  input  logic                    start,
  input  logic                    update,
  input  logic                    select,

  input  logic [6:0]              group_bits,
  input  logic                    first_line,
  input  logic                    flat_seen,
  input  logic                    flat_type,
  input  logic                    next_line_start,
  input  logic                    next_supergroup,
  input  logic                    next_flat_allowed,

  input  logic                    history_group,
  input  logic [26:0]             residual_y,
  input  logic [26:0]             residual_co,
  input  logic [26:0]             residual_cg,

  output logic                    pad,
  output logic [3:0]              qlevel_y,
  output logic [3:0]              qlevel_chroma,
  output logic [3:0]              max_size_y,
  output logic [3:0]              max_size_chroma,
  output logic [3:0]              adjusted_y,
  output logic [3:0]              adjusted_co,
  output logic [3:0]              adjusted_cg,
  output logic                    flat_bits
);

  // PPS fields and the terms worked out from them
  logic [9:0]  bits_per_pixel;
  logic [9:0]  initial_xmit_delay;
  logic [4:0]  flatness_min_qp;
  logic [4:0]  flatness_max_qp;
  logic [4:0]  limit0;
  logic [4:0]  limit1;
  logic [3:0]  target_offset_hi;
  logic [3:0]  target_offset_lo;
  logic [7:0]  threshold [14];
  logic [4:0]  range_min_qp [15];
  logic [4:0]  range_max_qp [15];
  logic signed [5:0]  range_bpg_offset [15];
  logic signed [29:0] model_step_first;
  logic signed [29:0] model_step_other;
  logic signed [29:0] model_initial;
  logic signed [7:0]  target_base_first;
  logic signed [7:0]  target_base_other;
  logic [3:0]         initial_range;
  logic [11:0]        drain_bits [4];

  assign bits_per_pixel = pps_cfg[CFG_BITS_PER_PIXEL_LSB +: CFG_BITS_PER_PIXEL_WIDTH];
  assign initial_xmit_delay = pps_cfg[CFG_INITIAL_XMIT_DELAY_LSB +: CFG_INITIAL_XMIT_DELAY_WIDTH];
  assign flatness_min_qp = pps_cfg[CFG_FLATNESS_MIN_QP_LSB +: CFG_FLATNESS_MIN_QP_WIDTH];
  assign flatness_max_qp = pps_cfg[CFG_FLATNESS_MAX_QP_LSB +: CFG_FLATNESS_MAX_QP_WIDTH];
  assign limit0 = pps_cfg[CFG_RC_QUANT_INCR_LIMIT0_LSB +: CFG_RC_QUANT_INCR_LIMIT0_WIDTH];
  assign limit1 = pps_cfg[CFG_RC_QUANT_INCR_LIMIT1_LSB +: CFG_RC_QUANT_INCR_LIMIT1_WIDTH];
  assign target_offset_hi = pps_cfg[CFG_RC_TGT_OFFSET_HI_LSB +: CFG_RC_TGT_OFFSET_HI_WIDTH];
  assign target_offset_lo = pps_cfg[CFG_RC_TGT_OFFSET_LO_LSB +: CFG_RC_TGT_OFFSET_LO_WIDTH];
  assign model_initial = pps_cfg[CFG_MODEL_INITIAL_LSB +: CFG_MODEL_INITIAL_WIDTH];
  assign model_step_first = pps_cfg[CFG_MODEL_STEP_FIRST_LSB +: CFG_MODEL_STEP_FIRST_WIDTH];
  assign model_step_other = pps_cfg[CFG_MODEL_STEP_OTHER_LSB +: CFG_MODEL_STEP_OTHER_WIDTH];
  assign target_base_first = pps_cfg[CFG_TARGET_BASE_FIRST_LSB +: CFG_TARGET_BASE_FIRST_WIDTH];
  assign target_base_other = pps_cfg[CFG_TARGET_BASE_OTHER_LSB +: CFG_TARGET_BASE_OTHER_WIDTH];
  assign initial_range = pps_cfg[CFG_INITIAL_RANGE_LSB +: CFG_INITIAL_RANGE_WIDTH];
  assign drain_bits[0] = 12'd0;
  assign drain_bits[1] = 12'(bits_per_pixel);
  assign drain_bits[2] = 12'(2 * bits_per_pixel);
  assign drain_bits[3] = 12'(3 * bits_per_pixel);

  always_comb
    for (int i = 0; i < 15; i++) begin
      logic [15:0] word;
      word = pps_cfg[CFG_RC_RANGE_LSB + CFG_RC_RANGE_WIDTH*i +: CFG_RC_RANGE_WIDTH];
      range_min_qp[i] = word[15:11];
      range_max_qp[i] = word[10:6];
      range_bpg_offset[i] = $signed(word[5:0]);
      if (i < 14)
        threshold[i] = pps_cfg[CFG_RC_BUF_THRESH_LSB + CFG_RC_BUF_THRESH_WIDTH*i +: CFG_RC_BUF_THRESH_WIDTH];
    end

  // second step: fullness and range
  logic signed [29:0] model;
  logic signed [21:0] fullness;
  logic signed [11:0] drain_lead;
  logic [11:0]        drain_amount;
  logic signed [8:0]  bits_over_base;
  logic [3:0]         range;
  logic               last_first_line;
  logic               flat_pending;
  logic               flat_very;

  logic signed [21:0] fullness_step;
  logic signed [29:0] model_step;
  logic signed [29:0] model_plain;
  logic signed [29:0] model_padded;
  logic [3:0]         range_plain;
  logic [3:0]         range_padded;
  logic               pad_now;

  function automatic logic [1:0] drain_of(input logic signed [11:0] lead);
    return (lead <= 0) ? 2'd0 : (lead >= 3) ? 2'd3 : 2'(lead);
  endfunction

  assign fullness_step = fullness + $signed({11'd0, group_bits, 4'd0}) - $signed({10'd0, drain_amount});
  assign pad_now = fullness_step < 0;
  assign model_step = first_line ? model_step_first : model_step_other;
  assign model_plain = model + $signed({12'd0, group_bits, 11'd0}) + model_step;
  assign model_padded = model_plain + 30'sd98304;

  // the model register holds fullness less one, so a threshold test needs only the bits above 2^17
  always_comb begin
    logic signed [12:0] plain_high;
    logic signed [12:0] padded_high;
    plain_high = 13'(model_plain >>> 17);
    padded_high = 13'(model_padded >>> 17);
    range_plain = '0;
    range_padded = '0;
    for (int i = 0; i < 14; i++) begin
      if (plain_high >= $signed({5'd0, threshold[i]}))
        range_plain = range_plain + 4'd1;
      if (padded_high >= $signed({5'd0, threshold[i]}))
        range_padded = range_padded + 4'd1;
    end
  end

  always_ff @(posedge clk)
    if (advance) begin
      if (start) begin
        model <= model_initial;
        fullness <= '0;
        drain_lead <= 12'sd3 - $signed({2'd0, initial_xmit_delay});
        drain_amount <= drain_bits[drain_of(12'sd3 - $signed({2'd0, initial_xmit_delay}))];
        range <= initial_range;
        flat_pending <= 1'b0;
        pad <= 1'b0;
      end else if (update) begin
        fullness <= fullness_step + (pad_now ? 22'sd768 : 22'sd0);
        model <= pad_now ? model_padded : model_plain;
        range <= pad_now ? range_padded : range_plain;
        pad <= pad_now;
        drain_lead <= (drain_lead >= 3) ? drain_lead : drain_lead + 12'sd3;
        drain_amount <= drain_bits[drain_of((drain_lead >= 3) ? drain_lead : drain_lead + 12'sd3)];
        bits_over_base <= $signed({2'd0, group_bits})
                          - (first_line ? 9'(target_base_first) : 9'(target_base_other));
        last_first_line <= first_line;
        if (flat_seen) begin
          flat_pending <= 1'b1;
          flat_very <= flat_type;
        end
      end else if (select) begin
        pad <= 1'b0;
        if (next_line_start || next_supergroup)
          flat_pending <= 1'b0;
      end
    end

  // third step: QP of the next group
  localparam logic [3:0] LUMA_QLEVEL [16] = '{4'd0, 4'd0, 4'd1, 4'd1, 4'd2, 4'd2, 4'd3, 4'd3,
                                               4'd4, 4'd4, 4'd5, 4'd5, 4'd6, 4'd6, 4'd7, 4'd7};
  localparam logic [3:0] CHROMA_QLEVEL [16] = '{4'd0, 4'd1, 4'd1, 4'd2, 4'd2, 4'd3, 4'd3, 4'd4,
                                                 4'd4, 4'd5, 4'd5, 4'd6, 4'd6, 4'd7, 4'd7, 4'd8};

  logic [3:0] previous_qp;
  logic [3:0] next_qp;

  // bits_over_base less the range's bpg_offset is the bit count against the target
  always_comb begin
    logic signed [8:0] excess;
    logic signed [8:0] increase;
    logic signed [7:0] qp;
    logic [4:0]        limit;
    excess = bits_over_base - 9'(range_bpg_offset[range]);
    limit = last_first_line ? limit0 : limit1;
    increase = excess >>> 1;
    if (increase > $signed({4'd0, limit}))
      increase = $signed({4'd0, limit});
    qp = $signed({4'd0, previous_qp});
    if (excess < -$signed({5'd0, target_offset_lo}))
      qp = qp - 8'sd1;
    else if (excess > $signed({5'd0, target_offset_hi}))
      qp = qp + 8'(increase);
    if (qp < $signed({3'd0, range_min_qp[range]}))
      qp = $signed({3'd0, range_min_qp[range]});
    if (qp > $signed({3'd0, range_max_qp[range]}))
      qp = $signed({3'd0, range_max_qp[range]});
    if (next_supergroup && flat_pending && !next_line_start)
      qp = flat_very ? 8'sd1 : (qp > 8'sd4) ? qp - 8'sd4 : 8'sd0;
    if (range == 4'd14)
      qp = $signed({3'd0, range_max_qp[14]});
    if (start)
      qp = $signed({3'd0, range_max_qp[initial_range]});
    next_qp = 4'(qp);
  end

  // predicted sizes from the group just decoded
  function automatic logic [3:0] needed_size(input logic [8:0] value);
    logic [8:0] magnitude;
    logic [3:0] length;
    magnitude = value[8] ? ~value : value;
    length = 4'd0;
    for (int b = 0; b < 9; b++)
      if (magnitude[b])
        length = 4'(b + 1);
    return (value == 9'd0) ? 4'd0 : length + 4'd1;
  endfunction

  function automatic logic [3:0] predicted(input logic [26:0] residuals);
    logic [5:0] sum;
    sum = 6'(needed_size(residuals[8:0])) + 6'(needed_size(residuals[17:9]))
          + 6'(2 * needed_size(residuals[26:18])) + 6'd2;
    return 4'(sum >> 2);
  endfunction

  function automatic logic [3:0] adjust(input logic [3:0] prediction, input logic [3:0] previous_level,
                                        input logic [3:0] level, input logic [3:0] max_size);
    logic signed [5:0] value;
    value = $signed({2'd0, prediction}) + $signed({2'd0, previous_level}) - $signed({2'd0, level});
    if (value < 0)
      value = 0;
    if (value > $signed({2'd0, max_size}) - 6'sd1)
      value = $signed({2'd0, max_size}) - 6'sd1;
    return 4'(value);
  endfunction

  logic [3:0] prediction_y;
  logic [3:0] prediction_co;
  logic [3:0] prediction_cg;

  assign prediction_y = start ? 4'd0 : history_group ? adjusted_y : predicted(residual_y);
  assign prediction_co = start ? 4'd0 : history_group ? adjusted_co : predicted(residual_co);
  assign prediction_cg = start ? 4'd0 : history_group ? adjusted_cg : predicted(residual_cg);

  // adjusted sizes for every quantization level, worked out beside the QP and picked by it
  logic [3:0] adjusted_for_y [8];
  logic [3:0] adjusted_for_co [9];
  logic [3:0] adjusted_for_cg [9];

  always_comb begin
    for (int level = 0; level < 8; level++)
      adjusted_for_y[level] = adjust(prediction_y, start ? 4'(level) : qlevel_y, 4'(level), 4'(8 - level));
    for (int level = 0; level < 9; level++) begin
      adjusted_for_co[level] = adjust(prediction_co, start ? 4'(level) : qlevel_chroma, 4'(level), 4'(9 - level));
      adjusted_for_cg[level] = adjust(prediction_cg, start ? 4'(level) : qlevel_chroma, 4'(level), 4'(9 - level));
    end
  end

  always_ff @(posedge clk)
    if (advance && (start || select)) begin
      previous_qp <= next_qp;
      qlevel_y <= LUMA_QLEVEL[next_qp];
      qlevel_chroma <= CHROMA_QLEVEL[next_qp];
      max_size_y <= 4'd8 - LUMA_QLEVEL[next_qp];
      max_size_chroma <= 4'd9 - CHROMA_QLEVEL[next_qp];
      adjusted_y <= adjusted_for_y[LUMA_QLEVEL[next_qp][2:0]];
      adjusted_co <= adjusted_for_co[CHROMA_QLEVEL[next_qp]];
      adjusted_cg <= adjusted_for_cg[CHROMA_QLEVEL[next_qp]];
      flat_bits <= next_supergroup && next_flat_allowed
                   && ({1'b0, next_qp} >= flatness_min_qp) && ({1'b0, next_qp} <= flatness_max_qp);
    end

endmodule
