// Pixel reconstruction, one pixel per cycle. The preparation stage dequantizes the residuals, blends the above
// neighbours with the group's quantization level and forms every prediction that does not need the left pixel
// (midpoint, block prediction, first pixel of a line, history above entries). The loop stage then only runs the
// left pixel through the median predictor, the residual add, the clamp and the mode select.
module pixel_reconstruct (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        advance,

  // pixel handed over
  input  logic        in_valid,
  input  logic        in_line_start,
  input  logic        in_first_line,
  input  logic        in_history,
  input  logic [4:0]  in_index,
  input  logic [3:0]  in_distance,
  input  logic [2:0]  in_midpoint,
  input  logic [26:0] in_residual,
  input  logic [3:0]  in_qlevel_y,
  input  logic [3:0]  in_qlevel_chroma,
  input  logic [25:0] in_above_center,
  input  logic [25:0] in_above_left,
  input  logic [25:0] in_filter_center,
  input  logic [25:0] in_filter_left,
  input  logic [25:0] in_history_above,

  // reconstructed pixel
  output logic        out_valid,
  output logic [25:0] out_pixel,
  output logic        decode_error
);

  function automatic logic [8:0] component(input logic [25:0] pixel, input int c);
    case (c)
      0: return {1'b0, pixel[7:0]};
      1: return pixel[16:8];
      default: return pixel[25:17];
    endcase
  endfunction

  function automatic logic [25:0] pack(input logic [8:0] y, input logic [8:0] co, input logic [8:0] cg);
    return {cg, co, y[7:0]};
  endfunction

  function automatic logic [8:0] clamp_sample(input logic signed [11:0] value, input int c);
    logic signed [11:0] maximum;
    maximum = (c == 0) ? 12'sd255 : 12'sd511;
    if (value < 0)
      return 9'd0;
    if (value > maximum)
      return 9'(maximum);
    return value[8:0];
  endfunction

  // preparation stage inputs
  logic        prep_valid;
  logic        prep_line_start;
  logic        prep_first_line;
  logic        prep_history;
  logic [4:0]  prep_index;
  logic [3:0]  prep_distance;
  logic [2:0]  prep_midpoint;
  logic [26:0] prep_residual;
  logic [3:0]  prep_qlevel [3];
  logic [25:0] prep_above_center;
  logic [25:0] prep_above_left;
  logic [25:0] prep_filter_center;
  logic [25:0] prep_filter_left;
  logic [25:0] prep_history_above;

  always_ff @(posedge clk)
    if (!rst_n || clear)
      prep_valid <= 1'b0;
    else if (advance)
      prep_valid <= in_valid;

  always_ff @(posedge clk)
    if (advance) begin
      prep_line_start <= in_line_start;
      prep_first_line <= in_first_line;
      prep_history <= in_history;
      prep_index <= in_index;
      prep_distance <= in_distance;
      prep_midpoint <= in_midpoint;
      prep_residual <= in_residual;
      prep_qlevel[0] <= in_qlevel_y;
      prep_qlevel[1] <= in_qlevel_chroma;
      prep_qlevel[2] <= in_qlevel_chroma;
      prep_above_center <= in_above_center;
      prep_above_left <= in_above_left;
      prep_filter_center <= in_filter_center;
      prep_filter_left <= in_filter_left;
      prep_history_above <= in_history_above;
    end

  // recent reconstructed pixels: recon is R[x-1] in the loop, earlier ones feed block prediction
  logic        loop_valid;
  logic [25:0] recon;
  logic [25:0] recent [8];

  // preparation
  typedef enum logic [2:0] {
    SELECT_MEDIAN,
    SELECT_LEFT_ADD,
    SELECT_LEFT,
    SELECT_LIST,
    SELECT_PREPARED
  } select_t;

  select_t            next_select;
  logic [8:0]         next_prepared [3];
  logic signed [11:0] next_dequant [3];
  logic signed [11:0] next_slope_dequant [3];
  logic [8:0]         next_blend [3];
  logic [8:0]         next_blend_left [3];
  logic [8:0]         next_blend_sum [3];
  logic [1:0]         next_slope_sign [3];
  logic               next_error;

  always_comb begin
    logic [25:0] source;
    source = recent[0];
    for (int v = 0; v < 8; v++)
      if (prep_distance == 4'(v + 3))
        source = recent[v];

    next_error = 1'b0;
    if (prep_history) begin
      if (prep_index == 5'd0) begin
        next_select = SELECT_LEFT;
        next_error = prep_line_start;
      end else if (!prep_first_line && prep_index >= 5'd25) begin
        next_select = SELECT_PREPARED;
      end else begin
        next_select = SELECT_LIST;
      end
    end else if (prep_first_line) begin
      next_select = prep_line_start ? SELECT_PREPARED : SELECT_LEFT_ADD;
    end else if (prep_distance != 4'd0 || prep_line_start) begin
      next_select = SELECT_PREPARED;
    end else begin
      next_select = SELECT_MEDIAN;
    end

    for (int c = 0; c < 3; c++) begin
      logic signed [11:0] residual;
      logic signed [11:0] half;
      logic signed [11:0] above;
      logic signed [11:0] above_left;
      logic signed [11:0] blend;
      logic signed [11:0] blend_left;
      logic signed [11:0] midpoint;
      logic signed [11:0] base;
      residual = 12'($signed(prep_residual[9*c +: 9]));
      next_dequant[c] = residual <<< prep_qlevel[c];
      half = 12'sd1 <<< prep_qlevel[c] >>> 1;
      above = $signed({3'd0, component(prep_above_center, c)});
      above_left = $signed({3'd0, component(prep_above_left, c)});
      blend = $signed({3'd0, component(prep_filter_center, c)}) - above;
      if (blend < -half)
        blend = -half;
      if (blend > half)
        blend = half;
      blend = above + blend;
      blend_left = $signed({3'd0, component(prep_filter_left, c)}) - above_left;
      if (blend_left < -half)
        blend_left = -half;
      if (blend_left > half)
        blend_left = half;
      blend_left = above_left + blend_left;
      next_blend[c] = blend[8:0];
      next_blend_left[c] = blend_left[8:0];
      next_blend_sum[c] = clamp_sample(blend + next_dequant[c], c);
      next_slope_dequant[c] = blend - blend_left + next_dequant[c];
      next_slope_sign[c] = {blend < blend_left, blend > blend_left};
      midpoint = (c == 0) ? 12'sd128 : 12'sd256;

      if (prep_midpoint[c] || (prep_first_line && prep_line_start))
        base = midpoint;
      else if (prep_distance != 4'd0)
        base = $signed({3'd0, component(source, c)});
      else
        base = blend;
      next_prepared[c] = clamp_sample(base + next_dequant[c], c);
      if (prep_history)
        next_prepared[c] = component(prep_history_above, c);
    end
  end

  // loop stage registers
  select_t            loop_select;
  logic [2:0]         loop_midpoint;
  logic [8:0]         loop_prepared [3];
  logic signed [11:0] loop_dequant [3];
  logic signed [11:0] loop_slope_dequant [3];
  logic [8:0]         loop_blend [3];
  logic [8:0]         loop_blend_left [3];
  logic [8:0]         loop_blend_sum [3];
  logic [1:0]         loop_slope_sign [3];
  logic               loop_error;
  logic               loop_line_start;
  logic [4:0]         loop_index;

  logic               work_valid;

  always_ff @(posedge clk)
    if (!rst_n || clear)
      work_valid <= 1'b0;
    else if (advance)
      work_valid <= prep_valid;

  always_ff @(posedge clk)
    if (advance) begin
      loop_select <= next_select;
      loop_midpoint <= prep_midpoint;
      loop_prepared <= next_prepared;
      loop_dequant <= next_dequant;
      loop_slope_dequant <= next_slope_dequant;
      loop_blend <= next_blend;
      loop_blend_left <= next_blend_left;
      loop_blend_sum <= next_blend_sum;
      loop_slope_sign <= next_slope_sign;
      loop_error <= prep_valid && next_error;
      loop_line_start <= prep_line_start;
      loop_index <= prep_index;
    end

  // history list beside the loop
  logic [25:0] list_entry;
  logic        list_valid;

  color_history u_history (
    .clk         (clk),
    .advance     (advance),
    .clear       (!rst_n || clear),
    .step        (work_valid),
    .line_start  (loop_line_start),
    .left_pixel  (recon),
    .index       (loop_index),
    .entry       (list_entry),
    .entry_valid (list_valid)
  );

  // the loop: left pixel, median, residual add, clamp, select. The median of left, blend and
  // left + blend - blend_left is picked by comparing the left pixel with the two blends, while the left pixel plus
  // the residual and plus the slope and residual are summed beside it, so no add waits for a compare.
  logic [8:0] loop_result [3];

  always_comb
    for (int c = 0; c < 3; c++) begin
      logic [8:0] left;
      logic       left_below;
      logic       median_low;
      logic       median_high;
      logic [8:0] left_sum;
      logic [8:0] gradient_sum;
      logic [8:0] median_sum;
      left = component(recon, c);
      left_below = left < loop_blend[c];
      median_low = loop_slope_sign[c][1] && (left < loop_blend_left[c]);
      median_high = loop_slope_sign[c][0] && (left > loop_blend_left[c]);
      left_sum = clamp_sample($signed({3'd0, left}) + loop_dequant[c], c);
      gradient_sum = clamp_sample($signed({3'd0, left}) + loop_slope_dequant[c], c);
      if (median_low)
        median_sum = left_below ? left_sum : loop_blend_sum[c];
      else if (median_high)
        median_sum = left_below ? loop_blend_sum[c] : left_sum;
      else
        median_sum = gradient_sum;
      case (loop_select)
        SELECT_MEDIAN: loop_result[c] = loop_midpoint[c] ? loop_prepared[c] : median_sum;
        SELECT_LEFT_ADD: loop_result[c] = loop_midpoint[c] ? loop_prepared[c] : left_sum;
        SELECT_LEFT: loop_result[c] = loop_error ? 9'd0 : left;
        SELECT_LIST: loop_result[c] = list_valid && !loop_line_start ? component(list_entry, c) : 9'd0;
        default: loop_result[c] = loop_prepared[c];
      endcase
    end

  always_ff @(posedge clk)
    if (!rst_n || clear) begin
      loop_valid <= 1'b0;
      decode_error <= 1'b0;
    end else if (advance) begin
      loop_valid <= work_valid;
      decode_error <= work_valid && (loop_error
                                     || (loop_select == SELECT_LIST && (!list_valid || loop_line_start)));
    end else begin
      decode_error <= 1'b0;
    end

  always_ff @(posedge clk)
    if (advance && work_valid) begin
      recon <= pack(loop_result[0], loop_result[1], loop_result[2]);
      recent[0] <= recon;
      for (int v = 1; v < 8; v++)
        recent[v] <= recent[v-1];
    end

  assign out_valid = loop_valid;
  assign out_pixel = recon;

endmodule
