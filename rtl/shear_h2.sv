// Second horizontal shear and output mask

module shear_h2
  import runoff_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0][COEF_W-1:0]  t_int,
  input  logic                    tok_valid,
  input  logic                    tok_empty,
  input  logic                    tok_prime,
  input  logic                    tok_pair,
  input  logic [6:0]              tok_ray,
  input  logic [3:0]              tok_chunk,
  input  logic [6:0]              tok_pos,
  input  logic                    tok_ray_first,
  input  logic                    tok_ray_last,
  input  logic                    tok_set,
  input  logic                    tok_view_last,
  input  logic [VPIX_W-1:0]       tok_v0,
  input  logic [VPIX_W-1:0]       tok_v1,
  output logic                    h2_valid,
  output logic                    h2_empty,
  output logic                    h2_pair,
  output logic [6:0]              h2_ray,
  output logic [3:0]              h2_chunk,
  output logic [6:0]              h2_pos,
  output logic                    h2_ray_first,
  output logic                    h2_ray_last,
  output logic                    h2_set,
  output logic                    h2_view_last,
  output logic [VPIX_W-1:0]       h2_o0,
  output logic [VPIX_W-1:0]       h2_o1,
  output logic                    busy
);

  localparam int FB = FRAC_BITS;
  localparam int FB_LOW = FB / 2;
  localparam int FB_HIGH = FB - FB_LOW;
  localparam int SHEAR_W = COEF_W + 8;
  localparam int DELTA_W = VPIX_W + 1;
  localparam int PRODUCT_W = DELTA_W + FB_HIGH + 1;
  localparam int SUM_W = VPIX_W + FB + 2;

  // build the half chord table
  logic [6:0] chord [64];

  for (genvar m = 0; m < 64; m++) begin : g_chord
    localparam int HALF = half_chord(m);
    assign chord[m] = 7'(HALF);
  end

  // register the token and the shear coefficient of its set
  logic               s1_valid;
  logic               s1_empty;
  logic               s1_prime;
  logic               s1_pair;
  logic [6:0]         s1_ray;
  logic [3:0]         s1_chunk;
  logic [6:0]         s1_pos;
  logic               s1_ray_first;
  logic               s1_ray_last;
  logic               s1_set;
  logic               s1_view_last;
  logic [VPIX_W-1:0]  s1_v0;
  logic [VPIX_W-1:0]  s1_v1;
  logic [COEF_W-1:0]  s1_coef;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= tok_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tok_valid) begin
      s1_empty <= tok_empty;
      s1_prime <= tok_prime;
      s1_pair <= tok_pair;
      s1_ray <= tok_ray;
      s1_chunk <= tok_chunk;
      s1_pos <= tok_pos;
      s1_ray_first <= tok_ray_first;
      s1_ray_last <= tok_ray_last;
      s1_set <= tok_set;
      s1_view_last <= tok_view_last;
      s1_v0 <= tok_v0;
      s1_v1 <= tok_v1;
      s1_coef <= t_int[tok_set];
    end
  end

  // find the shift of the ray, the window of two pairs and the mask bounds
  logic                       s1_forward;
  logic                       first_pending;
  logic signed [COEF_W-1:0]   coef;
  logic signed [7:0]          ray_factor;
  logic signed [SHEAR_W-1:0]  ray_shear;
  logic [5:0]                 chord_index;
  logic [6:0]                 low;
  logic [6:0]                 high;
  logic [6:0]                 second_pos;
  logic [VPIX_W-1:0]          last_v0;
  logic [VPIX_W-1:0]          last_v1;
  logic                       s2_valid;
  logic                       s2_forward;
  logic                       s2_empty;
  logic                       s2_pair;
  logic [6:0]                 s2_ray;
  logic [3:0]                 s2_chunk;
  logic [6:0]                 s2_pos;
  logic                       s2_ray_first;
  logic                       s2_ray_last;
  logic                       s2_set;
  logic                       s2_view_last;
  logic                       s2_odd;
  logic [FB-1:0]              s2_fraction;
  logic                       s2_keep0;
  logic                       s2_keep1;
  logic [VPIX_W-1:0]          s2_window [4];

  assign s1_forward = s1_empty || s1_pair;
  assign coef = s1_coef;

  // form 2 * ray - 127 as a signed byte
  assign ray_factor = {~s1_ray[6], s1_ray[5:0], 1'b1};
  assign ray_shear = coef * ray_factor;

  assign chord_index = s1_ray[6] ? s1_ray[5:0] : ~s1_ray[5:0];
  assign low = 7'd64 - chord[chord_index];
  assign high = 7'd63 + chord[chord_index];
  assign second_pos = s1_pos + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_forward <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_forward <= s1_valid && s1_forward;
      // move the start of a ray from a lone priming step to the next step that goes on
      if (s1_valid && s1_forward) begin
        first_pending <= 1'b0;
      end else if (s1_valid && s1_ray_first) begin
        first_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_empty <= s1_empty;
      s2_pair <= s1_pair;
      s2_ray <= s1_ray;
      s2_chunk <= s1_chunk;
      s2_pos <= s1_pos;
      s2_ray_first <= s1_ray_first || first_pending;
      s2_ray_last <= s1_ray_last;
      s2_set <= s1_set;
      s2_view_last <= s1_view_last;
      s2_odd <= ray_shear[16];
      s2_fraction <= ray_shear[15 -: FB];
      s2_keep0 <= s1_pair && (s1_pos >= low) && (s1_pos <= high);
      s2_keep1 <= s1_pair && (second_pos >= low) && (second_pos <= high);
      s2_window[0] <= last_v0;
      s2_window[1] <= last_v1;
      s2_window[2] <= s1_v0;
      s2_window[3] <= s1_v1;
    end
    if (s1_valid && (s1_prime || s1_pair)) begin
      last_v0 <= s1_v0;
      last_v1 <= s1_v1;
    end
  end

  // pick the interpolation inputs from the window by the parity of the shift
  logic [VPIX_W-1:0]         left [2];
  logic [VPIX_W-1:0]         right [2];
  logic                      s3_valid;
  logic                      s3_forward;
  logic                      s3_empty;
  logic                      s3_pair;
  logic [6:0]                s3_ray;
  logic [3:0]                s3_chunk;
  logic [6:0]                s3_pos;
  logic                      s3_ray_first;
  logic                      s3_ray_last;
  logic                      s3_set;
  logic                      s3_view_last;
  logic                      s3_keep0;
  logic                      s3_keep1;
  logic [FB-1:0]             s3_fraction;
  logic [VPIX_W-1:0]         s3_base [2];
  logic signed [DELTA_W-1:0]  s3_delta [2];

  assign left[0] = s2_odd ? s2_window[1] : s2_window[0];
  assign right[0] = s2_odd ? s2_window[2] : s2_window[1];
  assign left[1] = right[0];
  assign right[1] = s2_odd ? s2_window[3] : s2_window[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_forward <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_forward <= s2_forward;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_empty <= s2_empty;
      s3_pair <= s2_pair;
      s3_ray <= s2_ray;
      s3_chunk <= s2_chunk;
      s3_pos <= s2_pos;
      s3_ray_first <= s2_ray_first;
      s3_ray_last <= s2_ray_last;
      s3_set <= s2_set;
      s3_view_last <= s2_view_last;
      s3_keep0 <= s2_keep0;
      s3_keep1 <= s2_keep1;
      s3_fraction <= s2_fraction;
      for (int k = 0; k < 2; k++) begin
        s3_base[k] <= left[k];
        s3_delta[k] <= $signed({1'b0, right[k]}) - $signed({1'b0, left[k]});
      end
    end
  end

  // form the partial products
  logic signed [FB_LOW:0]       fraction_low;
  logic signed [FB_HIGH:0]      fraction_high;
  logic                         s4_valid;
  logic                         s4_forward;
  logic                         s4_empty;
  logic                         s4_pair;
  logic [6:0]                   s4_ray;
  logic [3:0]                   s4_chunk;
  logic [6:0]                   s4_pos;
  logic                         s4_ray_first;
  logic                         s4_ray_last;
  logic                         s4_set;
  logic                         s4_view_last;
  logic                         s4_keep0;
  logic                         s4_keep1;
  logic [VPIX_W-1:0]            s4_base [2];
  logic signed [PRODUCT_W-1:0]  s4_low [2];
  logic signed [PRODUCT_W-1:0]  s4_high [2];

  assign fraction_low = $signed({1'b0, s3_fraction[FB_LOW-1:0]});
  assign fraction_high = $signed({1'b0, s3_fraction[FB-1:FB_LOW]});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_forward <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_forward <= s3_forward;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_empty <= s3_empty;
      s4_pair <= s3_pair;
      s4_ray <= s3_ray;
      s4_chunk <= s3_chunk;
      s4_pos <= s3_pos;
      s4_ray_first <= s3_ray_first;
      s4_ray_last <= s3_ray_last;
      s4_set <= s3_set;
      s4_view_last <= s3_view_last;
      s4_keep0 <= s3_keep0;
      s4_keep1 <= s3_keep1;
      for (int k = 0; k < 2; k++) begin
        s4_base[k] <= s3_base[k];
        s4_low[k] <= s3_delta[k] * fraction_low;
        s4_high[k] <= s3_delta[k] * fraction_high;
      end
    end
  end

  // round and mask
  logic signed [SUM_W-1:0]  sum [2];
  logic [VPIX_W-1:0]        result [2];

  for (genvar k = 0; k < 2; k++) begin : g_round
    assign sum[k] = $signed({2'b00, s4_base[k], {FB{1'b0}}}) + SUM_W'(s4_low[k]) + (SUM_W'(s4_high[k]) <<< FB_LOW) + SUM_W'(1 << (FB - 1));
    assign result[k] = sum[k][FB +: VPIX_W];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h2_valid <= 1'b0;
    end else begin
      h2_valid <= s4_forward;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_forward) begin
      h2_empty <= s4_empty;
      h2_pair <= s4_pair;
      h2_ray <= s4_ray;
      h2_chunk <= s4_chunk;
      h2_pos <= s4_pos;
      h2_ray_first <= s4_ray_first;
      h2_ray_last <= s4_ray_last;
      h2_set <= s4_set;
      h2_view_last <= s4_view_last;
      h2_o0 <= s4_keep0 ? result[0] : '0;
      h2_o1 <= s4_keep1 ? result[1] : '0;
    end
  end

  assign busy = s1_valid || s2_valid || s3_valid || s4_valid || h2_valid;

endmodule
