// Group syntax: the prefix decode of the three units (first step of the group loop) and the residual extraction
// (second step). The first step gives the unit lengths that the rate control and the shifters need one cycle
// later; the residuals and history indices are cut from the same shifter contents a cycle after that.
module group_parser (
  input  logic        clk,
  input  logic        advance,
  input  logic        decode,
  input  logic        extract,

  input  logic [35:0] bits_y,
  input  logic [35:0] bits_co,
  input  logic [35:0] bits_cg,
  input  logic [6:0]  count_y,
  input  logic [6:0]  count_co,
  input  logic [6:0]  count_cg,
  input  logic        flat_bits,
  input  logic [3:0]  adjusted_y,
  input  logic [3:0]  adjusted_co,
  input  logic [3:0]  adjusted_cg,
  input  logic [3:0]  max_size_y,
  input  logic [3:0]  max_size_co,
  input  logic [3:0]  max_size_cg,

  // first step results
  output logic [5:0]  length_y,
  output logic [5:0]  length_co,
  output logic [5:0]  length_cg,
  output logic [6:0]  group_bits,
  output logic        request_y,
  output logic        request_co,
  output logic        request_cg,
  output logic [1:0]  request_count,
  output logic        flat_seen,
  output logic        flat_type,

  // second step results, one set per group
  output logic [26:0] residual_y,
  output logic [26:0] residual_co,
  output logic [26:0] residual_cg,
  output logic [14:0] history_index,
  output logic        midpoint_y,
  output logic        midpoint_co,
  output logic        midpoint_cg,
  output logic        history_group
);

  localparam logic [6:0] REQUEST_LEVEL = 7'd36;

  function automatic logic [3:0] leading_ones(input logic [9:0] value, input logic [3:0] limit);
    logic [3:0] ones;
    ones = 4'd10;
    for (int i = 0; i < 10; i++)
      if (!value[9 - i] && ones == 4'd10)
        ones = 4'(i);
    return (ones > limit) ? limit : ones;
  endfunction

  // prefix of a chroma unit
  function automatic logic [7:0] chroma_prefix(input logic [9:0] head, input logic [3:0] adjusted,
                                               input logic [3:0] max_size);
    logic [3:0] max_delta;
    logic [3:0] delta;
    logic [3:0] prefix_length;
    max_delta = max_size - adjusted;
    delta = leading_ones(head, max_delta);
    prefix_length = delta + ((delta < max_delta) ? 4'd1 : 4'd0);
    return {prefix_length, adjusted + delta};
  endfunction

  // first step
  logic [1:0]  flat_length;
  logic [9:0]  head_y;
  logic [3:0]  max_delta_y;
  logic [3:0]  delta_y;
  logic        escape;
  logic [3:0]  prefix_y;
  logic [3:0]  unit_size_y;
  logic [7:0]  prefix_co;
  logic [7:0]  prefix_cg;
  logic [5:0]  next_length_y;
  logic [5:0]  next_length_co;
  logic [5:0]  next_length_cg;

  assign flat_length = !flat_bits ? 2'd0 : bits_y[35] ? 2'd2 : 2'd1;
  assign head_y = !flat_bits ? bits_y[35:26] : bits_y[35] ? bits_y[33:24] : bits_y[34:25];
  assign max_delta_y = max_size_y - adjusted_y + 4'd1;
  assign delta_y = leading_ones(head_y, max_delta_y);
  assign escape = delta_y == max_delta_y;
  assign prefix_y = delta_y + (escape ? 4'd0 : 4'd1);
  assign unit_size_y = adjusted_y + delta_y;
  assign prefix_co = chroma_prefix(bits_co[35:26], adjusted_co, max_size_co);
  assign prefix_cg = chroma_prefix(bits_cg[35:26], adjusted_cg, max_size_cg);

  assign next_length_y = 6'(flat_length) + 6'(prefix_y) + (escape ? 6'd5 : 6'(3 * unit_size_y));
  assign next_length_co = escape ? 6'd5 : 6'(prefix_co[7:4]) + 6'(3 * prefix_co[3:0]);
  assign next_length_cg = escape ? 6'd5 : 6'(prefix_cg[7:4]) + 6'(3 * prefix_cg[3:0]);

  // field positions for the second step
  logic [3:0] offset_y;
  logic [3:0] offset_co;
  logic [3:0] offset_cg;
  logic [3:0] field_y;
  logic [3:0] field_co;
  logic [3:0] field_cg;
  logic [2:0] unit_midpoint;
  logic       history;

  always_ff @(posedge clk)
    if (advance && decode) begin
      length_y <= next_length_y;
      length_co <= next_length_co;
      length_cg <= next_length_cg;
      group_bits <= 7'(next_length_y) + 7'(next_length_co) + 7'(next_length_cg);
      request_y <= (count_y - 7'(next_length_y)) < REQUEST_LEVEL;
      request_co <= (count_co - 7'(next_length_co)) < REQUEST_LEVEL;
      request_cg <= (count_cg - 7'(next_length_cg)) < REQUEST_LEVEL;
      request_count <= 2'((count_y - 7'(next_length_y)) < REQUEST_LEVEL)
                       + 2'((count_co - 7'(next_length_co)) < REQUEST_LEVEL)
                       + 2'((count_cg - 7'(next_length_cg)) < REQUEST_LEVEL);
      history <= escape;
      flat_seen <= flat_bits && bits_y[35];
      flat_type <= bits_y[34];
      offset_y <= 4'(flat_length) + prefix_y;
      offset_co <= escape ? 4'd0 : prefix_co[7:4];
      offset_cg <= escape ? 4'd0 : prefix_cg[7:4];
      field_y <= escape ? 4'd5 : unit_size_y;
      field_co <= escape ? 4'd5 : prefix_co[3:0];
      field_cg <= escape ? 4'd5 : prefix_cg[3:0];
      unit_midpoint <= {!escape && (prefix_cg[3:0] == max_size_cg),
                        !escape && (prefix_co[3:0] == max_size_co),
                        !escape && (unit_size_y == max_size_y)};
    end

  // second step: three fields of one unit, each sign-extended from its size. After the unit is aligned to its
  // first field, each size picks fixed slices, so the cut is one shifter and one choice by size.
  function automatic logic [26:0] unit_fields(input logic [35:0] head, input logic [3:0] offset,
                                              input logic [3:0] size);
    logic [35:0] aligned;
    logic [26:0] fields;
    aligned = head << offset;
    fields = '0;
    for (int width = 1; width <= 9; width++)
      if (size == 4'(width))
        for (int i = 0; i < 3; i++)
          for (int b = 0; b < 9; b++)
            fields[9*i + b] = (b < width) ? aligned[35 - i*width - (width - 1) + b] : aligned[35 - i*width];
    return fields;
  endfunction

  logic [26:0] fields_y;
  logic [26:0] fields_co;
  logic [26:0] fields_cg;

  assign fields_y = unit_fields(bits_y, offset_y, field_y);
  assign fields_co = unit_fields(bits_co, offset_co, field_co);
  assign fields_cg = unit_fields(bits_cg, offset_cg, field_cg);

  always_ff @(posedge clk)
    if (advance && extract) begin
      residual_y <= fields_y;
      residual_co <= fields_co;
      residual_cg <= fields_cg;
      history_index <= {fields_cg[4:0], fields_co[4:0], fields_y[4:0]};
      history_group <= history;
      midpoint_y <= unit_midpoint[0];
      midpoint_co <= unit_midpoint[1];
      midpoint_cg <= unit_midpoint[2];
    end

endmodule
