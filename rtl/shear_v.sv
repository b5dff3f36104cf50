// Vertical shear

module shear_v
  import runoff_pkg::*;
#(
  localparam int FIELD_W = 25,
  localparam int INFO_W = FIELD_W + 2 * FRAC_BITS
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     advance,
  input  logic [1:0][COEF_W-1:0]   s_int,

  // step from the walk
  input  logic                     step_valid,
  input  logic                     step_empty,
  input  logic                     step_prime,
  input  logic                     step_pair,
  input  logic                     step_read,
  input  logic [6:0]               step_ray,
  input  logic [3:0]               step_chunk,
  input  logic [6:0]               step_pos,
  input  logic                     step_ray_first,
  input  logic                     step_ray_last,
  input  logic                     step_set,
  input  logic                     step_view_last,
  input  logic [1:0]               step_view,
  input  logic signed [9:0]        step_column,
  input  logic signed [24:0]       step_y,
  input  logic [8:0]               step_position,

  // rows and column group to the rotation buffer
  output logic                     req_valid,
  output logic                     req_read,
  output logic [1:0]               req_view,
  output logic [6:0]               req_ray,
  output logic signed [8:0]        req_row,
  output logic [5:0]               req_group,
  output logic                     req_pixel,
  output logic                     req_second0,
  output logic                     req_second1,
  output logic [INFO_W-1:0]        req_info,

  // operands from the rotation buffer
  input  logic                     op_valid,
  input  logic [PIX_W-1:0]         op_a0,
  input  logic [PIX_W-1:0]         op_b0,
  input  logic [PIX_W-1:0]         op_a1,
  input  logic [PIX_W-1:0]         op_b1,
  input  logic [INFO_W-1:0]        op_info,

  // token stream to the second horizontal shear
  output logic                     tok_valid,
  output logic                     tok_empty,
  output logic                     tok_prime,
  output logic                     tok_pair,
  output logic [6:0]               tok_ray,
  output logic [3:0]               tok_chunk,
  output logic [6:0]               tok_pos,
  output logic                     tok_ray_first,
  output logic                     tok_ray_last,
  output logic                     tok_set,
  output logic                     tok_view_last,
  output logic [VPIX_W-1:0]        tok_v0,
  output logic [VPIX_W-1:0]        tok_v1,

  output logic [8:0]               position,
  output logic                     work
);

  localparam int LOW_W = FRAC_BITS / 2;
  localparam int HIGH_W = FRAC_BITS - LOW_W;
  localparam int SHIFT = FRAC_BITS - GUARD_BITS;
  localparam int SUM_W = PIX_W + FRAC_BITS + 2;

  // find the rows and fractions of both columns
  logic signed [COEF_W-1:0] s_value;
  logic signed [24:0] y_second;
  logic signed [8:0] row_first;
  logic signed [8:0] row_second;
  logic signed [8:0] row_low;
  logic column_inside;

  assign s_value = $signed(s_int[step_set]);
  assign y_second = step_y - 25'(2 * s_value);
  assign row_first = step_y[24:16];
  assign row_second = y_second[24:16];
  assign row_low = row_second < row_first ? row_second : row_first;
  assign column_inside = step_column >= 10'sd0 && step_column <= 10'sd142;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_read <= 1'b0;
    end else if (advance) begin
      req_valid <= step_valid;
      req_read <= step_valid && step_read && column_inside;
      req_view <= step_view;
      req_ray <= step_ray;
      req_row <= row_low;
      req_group <= step_column[7:2];
      req_pixel <= step_column[1];
      req_second0 <= row_first != row_low;
      req_second1 <= row_second != row_low;
      req_info <= {step_empty, step_prime, step_pair, step_ray, step_chunk, step_pos,
                   step_ray_first, step_ray_last, step_set, step_view_last,
                   step_y[15:16-FRAC_BITS], y_second[15:16-FRAC_BITS]};
    end
  end

  // form the differences
  logic diff_valid;
  logic [FIELD_W-1:0] diff_fields;
  logic [FRAC_BITS-1:0] diff_f0;
  logic [FRAC_BITS-1:0] diff_f1;
  logic [PIX_W-1:0] diff_a0;
  logic [PIX_W-1:0] diff_a1;
  logic signed [PIX_W:0] difference0;
  logic signed [PIX_W:0] difference1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
    end else begin
      diff_valid <= op_valid;
      diff_fields <= op_info[INFO_W-1:2*FRAC_BITS];
      diff_f0 <= op_info[2*FRAC_BITS-1:FRAC_BITS];
      diff_f1 <= op_info[FRAC_BITS-1:0];
      diff_a0 <= op_a0;
      diff_a1 <= op_a1;
      difference0 <= $signed({1'b0, op_b0}) - $signed({1'b0, op_a0});
      difference1 <= $signed({1'b0, op_b1}) - $signed({1'b0, op_a1});
    end
  end

  // multiply by both halves of the fraction
  logic product_valid;
  logic [FIELD_W-1:0] product_fields;
  logic signed [SUM_W-1:0] product_base0;
  logic signed [SUM_W-1:0] product_base1;
  logic signed [PIX_W+HIGH_W+1:0] product_high0;
  logic signed [PIX_W+HIGH_W+1:0] product_high1;
  logic signed [PIX_W+LOW_W+1:0] product_low0;
  logic signed [PIX_W+LOW_W+1:0] product_low1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= diff_valid;
      product_fields <= diff_fields;
      product_base0 <= $signed({2'b0, diff_a0, {FRAC_BITS{1'b0}}}) + $signed(SUM_W'(1 << (SHIFT - 1)));
      product_base1 <= $signed({2'b0, diff_a1, {FRAC_BITS{1'b0}}}) + $signed(SUM_W'(1 << (SHIFT - 1)));
      product_high0 <= difference0 * $signed({1'b0, diff_f0[FRAC_BITS-1:LOW_W]});
      product_high1 <= difference1 * $signed({1'b0, diff_f1[FRAC_BITS-1:LOW_W]});
      product_low0 <= difference0 * $signed({1'b0, diff_f0[LOW_W-1:0]});
      product_low1 <= difference1 * $signed({1'b0, diff_f1[LOW_W-1:0]});
    end
  end

  // sum, round and emit the token
  logic signed [SUM_W-1:0] sum0;
  logic signed [SUM_W-1:0] sum1;

  assign sum0 = product_base0 + (SUM_W'(product_high0) <<< LOW_W) + SUM_W'(product_low0);
  assign sum1 = product_base1 + (SUM_W'(product_high1) <<< LOW_W) + SUM_W'(product_low1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tok_valid <= 1'b0;
    end else begin
      tok_valid <= product_valid;
      {tok_empty, tok_prime, tok_pair, tok_ray, tok_chunk, tok_pos,
       tok_ray_first, tok_ray_last, tok_set, tok_view_last} <= product_fields;
      tok_v0 <= VPIX_W'(sum0 >>> SHIFT);
      tok_v1 <= VPIX_W'(sum1 >>> SHIFT);
    end
  end

  assign position = req_valid ? {req_view, req_ray} : step_position;
  assign work = req_valid || diff_valid || product_valid || tok_valid;

endmodule
