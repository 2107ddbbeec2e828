// Above-line context of the pixel being handed to reconstruction. The line buffer streams the above pixels eight
// positions ahead, and this window shifts with every pixel handed over. From it we take the above neighbours for
// the median predictor and the history's above entries, and we run the block-prediction search, which finishes
// before the first pixel of its group is handed over. Pixels hold Y in bits 7:0, Co in 16:8 and Cg in 25:17.
module above_context (
  input  logic        clk,
  input  logic        emit,
  input  logic [10:0] emit_x,
  input  logic [1:0]  emit_phase,
  input  logic [4:0]  emit_index,

  input  logic [25:0] above_pixel,

  output logic [25:0] above_center,
  output logic [25:0] above_left,
  output logic [25:0] filter_center,
  output logic [25:0] filter_left,
  output logic [25:0] history_above,
  output logic [3:0]  block_distance
);

  localparam int WINDOW = 12;
  localparam int LAST_X = 1919;

  // w[j] is A[x + 7 - j] while x is handed over, and above_pixel is A[x + 8]
  logic [25:0] window [WINDOW];

  always_ff @(posedge clk)
    if (emit) begin
      window[0] <= above_pixel;
      for (int j = 1; j < WINDOW; j++)
        window[j] <= window[j-1];
    end

  function automatic logic [8:0] component(input logic [25:0] pixel, input int c);
    case (c)
      0: return {1'b0, pixel[7:0]};
      1: return pixel[16:8];
      default: return pixel[25:17];
    endcase
  endfunction

  function automatic logic [25:0] filter(input logic [25:0] left, input logic [25:0] center,
                                         input logic [25:0] right);
    logic [25:0] result;
    logic [10:0] sum;
    for (int c = 0; c < 3; c++) begin
      sum = 11'(component(left, c)) + 11'(2 * component(center, c)) + 11'(component(right, c)) + 11'd2;
      case (c)
        0: result[7:0] = sum[9:2];
        1: result[16:8] = sum[10:2];
        default: result[25:17] = sum[10:2];
      endcase
    end
    return result;
  endfunction

  // neighbours of x, with the line ends repeated
  logic [25:0] pixel_minus2;
  logic [25:0] pixel_minus1;
  logic [25:0] pixel_center;
  logic [25:0] pixel_plus1;

  assign pixel_center = window[7];
  assign pixel_minus1 = (emit_x == 11'd0) ? window[7] : window[8];
  assign pixel_minus2 = (emit_x == 11'd1) ? window[8] : window[9];
  assign pixel_plus1 = (emit_x == 11'(LAST_X)) ? window[7] : window[6];

  assign above_center = pixel_center;
  assign above_left = pixel_minus1;
  assign filter_center = filter(pixel_minus1, pixel_center, pixel_plus1);
  assign filter_left = filter(pixel_minus2, pixel_minus1, pixel_center);

  // history above entry: column clamp(x0 - 2 + index - 25, 0, 1919), within four of x
  logic signed [12:0] column;
  logic signed [12:0] offset;

  always_comb begin
    column = $signed({2'd0, emit_x}) - $signed({11'd0, emit_phase}) - 13'sd2
             + $signed({8'd0, emit_index}) - 13'sd25;
    if (column < 0)
      column = 0;
    if (column > 13'sd1919)
      column = 13'sd1919;
    offset = column - $signed({2'd0, emit_x});
    history_above = window[7];
    for (int m = -4; m <= 4; m++)
      if (offset == 13'(m))
        history_above = window[7 - m];
  end

  // block search, per pixel: D[d] of the newest pixel q = x + 8 against q - d
  localparam int DISTANCES = 9;

  function automatic int distance_of(input int i);
    return (i == 0) ? 1 : i + 2;
  endfunction

  function automatic logic [10:0] pixel_difference(input logic [25:0] first, input logic [25:0] second);
    logic [10:0] sum;
    sum = '0;
    for (int c = 0; c < 3; c++) begin
      logic [8:0] a;
      logic [8:0] b;
      a = component(first, c);
      b = component(second, c);
      sum = sum + ((a > b) ? 11'(a - b) : 11'(b - a));
    end
    return sum;
  endfunction

  logic [10:0] difference [3][DISTANCES];

  always_ff @(posedge clk)
    if (emit)
      for (int i = 0; i < DISTANCES; i++) begin
        difference[0][i] <= pixel_difference(above_pixel, window[distance_of(i) - 1]);
        difference[1][i] <= difference[0][i];
        difference[2][i] <= difference[1][i];
      end

  // group sums when the group x0 = x + 5 is complete in the difference registers
  logic [10:0] group_x;
  logic        group_sum_now;
  logic [11:0] group_sad [DISTANCES];
  logic [DISTANCES-1:0] group_valid;

  assign group_x = (emit_x + 11'd5 > 11'(LAST_X)) ? emit_x + 11'd5 - 11'(LAST_X + 1) : emit_x + 11'd5;
  assign group_sum_now = emit && (emit_phase == 2'd1);

  always_ff @(posedge clk)
    if (group_sum_now)
      for (int i = 0; i < DISTANCES; i++) begin
        group_sad[i] <= 12'(difference[0][i]) + 12'(difference[1][i]) + 12'(difference[2][i]);
        group_valid[i] <= group_x >= 11'(distance_of(i));
      end

  // smallest SAD over the vectors -3 to -10, the first on a tie, in two steps
  logic [11:0] pair_sad [4];
  logic [3:0]  pair_distance [4];
  logic [3:0]  pair_valid;
  logic [11:0] left_sad;
  logic        left_valid;

  always_ff @(posedge clk)
    if (emit) begin
      for (int p = 0; p < 4; p++) begin
        int first;
        first = 1 + 2 * p;
        if (group_valid[first] && (!group_valid[first + 1] || group_sad[first] <= group_sad[first + 1])) begin
          pair_sad[p] <= group_sad[first];
          pair_distance[p] <= 4'(distance_of(first));
          pair_valid[p] <= 1'b1;
        end else begin
          pair_sad[p] <= group_sad[first + 1];
          pair_distance[p] <= 4'(distance_of(first + 1));
          pair_valid[p] <= group_valid[first + 1];
        end
      end
      left_sad <= group_sad[0];
      left_valid <= group_valid[0];
    end

  always_ff @(posedge clk)
    if (emit) begin
      logic [11:0] best_sad;
      logic [3:0]  best_distance;
      logic        best_valid;
      best_valid = 1'b0;
      best_sad = '0;
      best_distance = '0;
      for (int p = 0; p < 4; p++)
        if (pair_valid[p] && (!best_valid || pair_sad[p] < best_sad)) begin
          best_valid = 1'b1;
          best_sad = pair_sad[p];
          best_distance = pair_distance[p];
        end
      block_distance <= (best_valid && left_valid && best_sad < left_sad) ? best_distance : 4'd0;
    end

endmodule
