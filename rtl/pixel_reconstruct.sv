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
  logic        prepare_valid;
  logic        prepare_line_start;
  logic        prepare_first_line;
  logic        prepare_history;
  logic [4:0]  prepare_index;
  logic [3:0]  prepare_distance;
  logic [2:0]  prepare_midpoint;
  logic [26:0] prepare_residual;
  logic [3:0]  prepare_qlevel [3];
  logic [25:0] prepare_above_center;
  logic [25:0] prepare_above_left;
  logic [25:0] prepare_filter_center;
  logic [25:0] prepare_filter_left;
  logic [25:0] prepare_history_above;

  always_ff @(posedge clk)
    if (!rst_n || clear)
      prepare_valid <= 1'b0;
    else if (advance)
      prepare_valid <= in_valid;

  always_ff @(posedge clk)
    if (advance) begin
      prepare_line_start <= in_line_start;
      prepare_first_line <= in_first_line;
      prepare_history <= in_history;
      prepare_index <= in_index;
      prepare_distance <= in_distance;
      prepare_midpoint <= in_midpoint;
      prepare_residual <= in_residual;
      prepare_qlevel[0] <= in_qlevel_y;
      prepare_qlevel[1] <= in_qlevel_chroma;
      prepare_qlevel[2] <= in_qlevel_chroma;
      prepare_above_center <= in_above_center;
      prepare_above_left <= in_above_left;
      prepare_filter_center <= in_filter_center;
      prepare_filter_left <= in_filter_left;
      prepare_history_above <= in_history_above;
    end

  // recent reconstructed pixels: reconstructed is R[x-1] in the loop, earlier ones feed block prediction
  logic        loop_valid;
  logic [25:0] reconstructed;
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
  logic signed [11:0] next_dequantized [3];
  logic signed [11:0] next_slope_dequantized [3];
  logic [8:0]         next_blend [3];
  logic [8:0]         next_blend_left [3];
  logic [8:0]         next_blend_sum [3];
  logic [1:0]         next_slope_sign [3];
  logic               next_error;

  always_comb begin
    logic [25:0] source;
    source = recent[0];
    for (int v = 0; v < 8; v++)
      if (prepare_distance == 4'(v + 3))
        source = recent[v];

    next_error = 1'b0;
    if (prepare_history) begin
      if (prepare_index == 5'd0) begin
        next_select = SELECT_LEFT;
        next_error = prepare_line_start;
      end else if (!prepare_first_line && prepare_index >= 5'd25) begin
        next_select = SELECT_PREPARED;
      end else begin
        next_select = SELECT_LIST;
      end
    end else if (prepare_first_line) begin
      next_select = prepare_line_start ? SELECT_PREPARED : SELECT_LEFT_ADD;
    end else if (prepare_distance != 4'd0 || prepare_line_start) begin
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
      residual = 12'($signed(prepare_residual[9*c +: 9]));
      next_dequantized[c] = residual <<< prepare_qlevel[c];
      half = 12'sd1 <<< prepare_qlevel[c] >>> 1;
      above = $signed({3'd0, component(prepare_above_center, c)});
      above_left = $signed({3'd0, component(prepare_above_left, c)});
      blend = $signed({3'd0, component(prepare_filter_center, c)}) - above;
      if (blend < -half)
        blend = -half;
      if (blend > half)
        blend = half;
      blend = above + blend;
      blend_left = $signed({3'd0, component(prepare_filter_left, c)}) - above_left;
      if (blend_left < -half)
        blend_left = -half;
      if (blend_left > half)
        blend_left = half;
      blend_left = above_left + blend_left;
      next_blend[c] = blend[8:0];
      next_blend_left[c] = blend_left[8:0];
      next_blend_sum[c] = clamp_sample(blend + next_dequantized[c], c);
      next_slope_dequantized[c] = blend - blend_left + next_dequantized[c];
      next_slope_sign[c] = {blend < blend_left, blend > blend_left};
      midpoint = (c == 0) ? 12'sd128 : 12'sd256;

      if (prepare_midpoint[c] || (prepare_first_line && prepare_line_start))
        base = midpoint;
      else if (prepare_distance != 4'd0)
        base = $signed({3'd0, component(source, c)});
      else
        base = blend;
      next_prepared[c] = clamp_sample(base + next_dequantized[c], c);
      if (prepare_history)
        next_prepared[c] = component(prepare_history_above, c);
    end
  end

  // loop stage registers
  select_t            loop_select;
  logic [2:0]         loop_midpoint;
  logic [8:0]         loop_prepared [3];
  logic signed [11:0] loop_dequantized [3];
  logic signed [11:0] loop_slope_dequantized [3];
  logic [8:0]         loop_blend [3];
  logic [8:0]         loop_blend_left [3];
  logic [8:0]         loop_blend_sum [3];
  logic [1:0]         loop_slope_sign [3];
  logic               loop_error;
  logic               loop_line_start;
  logic [4:0]         loop_index;

  logic               loop_busy;

  always_ff @(posedge clk)
    if (!rst_n || clear)
      loop_busy <= 1'b0;
    else if (advance)
      loop_busy <= prepare_valid;

  always_ff @(posedge clk)
    if (advance) begin
      loop_select <= next_select;
      loop_midpoint <= prepare_midpoint;
      loop_prepared <= next_prepared;
      loop_dequantized <= next_dequantized;
      loop_slope_dequantized <= next_slope_dequantized;
      loop_blend <= next_blend;
      loop_blend_left <= next_blend_left;
      loop_blend_sum <= next_blend_sum;
      loop_slope_sign <= next_slope_sign;
      loop_error <= prepare_valid && next_error;
      loop_line_start <= prepare_line_start;
      loop_index <= prepare_index;
    end

  // history list beside the loop
  logic [25:0] list_entry;
  logic        list_valid;

  color_history u_history (
    .clk         (clk),
    .advance     (advance),
    .clear       (!rst_n || clear),
    .step        (loop_busy),
    .line_start  (loop_line_start),
    .left_pixel  (reconstructed),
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
      left = component(reconstructed, c);
      left_below = left < loop_blend[c];
      median_low = loop_slope_sign[c][1] && (left < loop_blend_left[c]);
      median_high = loop_slope_sign[c][0] && (left > loop_blend_left[c]);
      left_sum = clamp_sample($signed({3'd0, left}) + loop_dequantized[c], c);
      gradient_sum = clamp_sample($signed({3'd0, left}) + loop_slope_dequantized[c], c);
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
      loop_valid <= loop_busy;
      decode_error <= loop_busy && (loop_error
                                     || (loop_select == SELECT_LIST && (!list_valid || loop_line_start)));
    end else begin
      decode_error <= 1'b0;
    end

  always_ff @(posedge clk)
    if (advance && loop_busy) begin
      reconstructed <= pack(loop_result[0], loop_result[1], loop_result[2]);
      recent[0] <= reconstructed;
      for (int v = 1; v < 8; v++)
        recent[v] <= recent[v-1];
    end

  assign out_valid = loop_valid;
  assign out_pixel = reconstructed;

endmodule
