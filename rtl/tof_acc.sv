// TOF bin accumulation

module tof_acc
  import runoff_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic [1:0][7:0][TOF_TAPS-1:0][WEIGHT_W-1:0]   weight,
  input  logic                                          h2_valid,
  input  logic                                          h2_empty,
  input  logic                                          h2_pair,
  input  logic [6:0]                                    h2_ray,
  input  logic [3:0]                                    h2_chunk,
  input  logic [6:0]                                    h2_pos,
  input  logic                                          h2_ray_first,
  input  logic                                          h2_ray_last,
  input  logic                                          h2_set,
  input  logic                                          h2_view_last,
  input  logic [VPIX_W-1:0]                             h2_o0,
  input  logic [VPIX_W-1:0]                             h2_o1,
  output logic                                          out_valid,
  output logic [BIN_W-1:0]                              out_bin,
  output logic                                          out_view_last,
  output logic                                          busy
);

  localparam int TAPS = TOF_TAPS;
  localparam int HALF = TOF_HALF;
  localparam int WINDOW = TOF_WINDOW;
  localparam int SPLIT = WEIGHT_W / 2;
  localparam int PART_W = VPIX_W + WEIGHT_W - SPLIT;
  localparam int PRODUCT_W = VPIX_W + WEIGHT_W;
  localparam int SHIFT = GUARD_BITS + 16;
  localparam int CONTRIBUTION_W = PRODUCT_W - SHIFT + 1;
  localparam int PAIR_W = CONTRIBUTION_W + 1;
  localparam logic [PRODUCT_W:0] ROUND = (PRODUCT_W + 1)'(1) << (SHIFT - 1);

  // select the weights of both positions
  logic                 s1_valid;
  logic                 s1_first;
  logic                 s1_end;
  logic                 s1_ray_last;
  logic                 s1_view_last;
  logic                 s1_upper;
  logic [3:0]           s1_chunk;
  logic [VPIX_W-1:0]    s1_pixel [2];
  logic [WEIGHT_W-1:0]  s1_weight [2][TAPS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= h2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (h2_valid) begin
      s1_first <= h2_ray_first;
      s1_end <= h2_empty || (h2_pos[2:1] == 2'd3);
      s1_ray_last <= h2_ray_last;
      s1_view_last <= h2_view_last;
      s1_upper <= h2_pos[2];
      s1_chunk <= h2_chunk;
      s1_pixel[0] <= h2_pair ? h2_o0 : '0;
      s1_pixel[1] <= h2_pair ? h2_o1 : '0;
      for (int k = 0; k < TAPS; k++) begin
        s1_weight[0][k] <= weight[h2_set][{h2_pos[2:1], 1'b0}][k];
        s1_weight[1][k] <= weight[h2_set][{h2_pos[2:1], 1'b1}][k];
      end
    end
  end

  // form the partial products
  logic                 s2_valid;
  logic                 s2_first;
  logic                 s2_end;
  logic                 s2_ray_last;
  logic                 s2_view_last;
  logic                 s2_upper;
  logic [3:0]           s2_chunk;
  logic [PART_W-1:0]    s2_low [2][TAPS];
  logic [PART_W-1:0]    s2_high [2][TAPS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_first <= s1_first;
      s2_end <= s1_end;
      s2_ray_last <= s1_ray_last;
      s2_view_last <= s1_view_last;
      s2_upper <= s1_upper;
      s2_chunk <= s1_chunk;
      for (int i = 0; i < 2; i++) begin
        for (int k = 0; k < TAPS; k++) begin
          s2_low[i][k] <= s1_pixel[i] * s1_weight[i][k][SPLIT-1:0];
          s2_high[i][k] <= s1_pixel[i] * s1_weight[i][k][WEIGHT_W-1:SPLIT];
        end
      end
    end
  end

  // round the contributions and add the two positions
  logic [PRODUCT_W:0]    product [2][TAPS];
  logic [CONTRIBUTION_W-1:0]  contribution [2][TAPS];
  logic                  s3_valid;
  logic                  s3_first;
  logic                  s3_end;
  logic                  s3_ray_last;
  logic                  s3_view_last;
  logic                  s3_upper;
  logic [3:0]            s3_chunk;
  logic [PAIR_W-1:0]     s3_sum [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : g_sum
    for (genvar i = 0; i < 2; i++) begin : g_round
      assign product[i][k] = (PRODUCT_W + 1)'(s2_low[i][k]) + ((PRODUCT_W + 1)'(s2_high[i][k]) << SPLIT) + ROUND;
      assign contribution[i][k] = product[i][k][PRODUCT_W:SHIFT];
    end

    always_ff @(posedge clk) begin
      if (s2_valid) begin
        s3_sum[k] <= PAIR_W'(contribution[0][k]) + PAIR_W'(contribution[1][k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_first <= s2_first;
      s3_end <= s2_end;
      s3_ray_last <= s2_ray_last;
      s3_view_last <= s2_view_last;
      s3_upper <= s2_upper;
      s3_chunk <= s2_chunk;
    end
  end

  // map the taps onto the window slots of this chunk
  // With an even tap count, the upper half of a chunk reaches one bin further right.
  logic [PAIR_W-1:0]  slot_add [WINDOW + 1];

  for (genvar s = 0; s <= WINDOW; s++) begin : g_slot
    if (s == WINDOW) begin : g_beyond
      assign slot_add[s] = '0;
    end else if (TAPS % 2 == 1) begin : g_odd
      assign slot_add[s] = s3_sum[s];
    end else if (s == 0) begin : g_even_first
      assign slot_add[s] = s3_upper ? '0 : s3_sum[0];
    end else if (s == WINDOW - 1) begin : g_even_last
      assign slot_add[s] = s3_upper ? s3_sum[TAPS-1] : '0;
    end else begin : g_even
      assign slot_add[s] = s3_upper ? s3_sum[s-1] : s3_sum[s];
    end
  end

  // accumulate, shifting the window by one bin after the last step of a chunk
  logic [BIN_W-1:0]   acc [WINDOW];
  logic [BIN_W-1:0]   acc_next [WINDOW];
  logic [BIN_W-1:0]   done_bin;
  logic [BIN_W-1:0]   flush [HALF];
  logic [1:0]         flush_count;
  logic               flush_view_last;
  logic               emit;

  for (genvar s = 0; s < WINDOW; s++) begin : g_acc
    logic [BIN_W-1:0]   base;
    logic [PAIR_W-1:0]  add;

    if (s == WINDOW - 1) begin : g_top
      assign base = (s3_first || s3_end) ? '0 : acc[s];
    end else begin : g_inner
      assign base = s3_first ? '0 : s3_end ? acc[s+1] : acc[s];
    end
    assign add = s3_end ? slot_add[s+1] : slot_add[s];
    assign acc_next[s] = base + BIN_W'(add);

    always_ff @(posedge clk) begin
      if (s3_valid) begin
        acc[s] <= acc_next[s];
      end
    end
  end

  assign done_bin = (s3_first ? '0 : acc[0]) + BIN_W'(slot_add[0]);

  // emit the bin that leaves the window
  // Chunks below HALF close bins left of the ray, which are dropped, and their turns carry the flush.
  assign emit = s3_valid && s3_end && (s3_chunk >= 4'(HALF));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_view_last <= 1'b0;
      flush_count <= '0;
      flush_view_last <= 1'b0;
    end else begin
      if (emit) begin
        out_valid <= 1'b1;
        out_view_last <= 1'b0;
      end else if (flush_count != 2'd0) begin
        out_valid <= 1'b1;
        out_view_last <= (flush_count == 2'd1) && flush_view_last;
        flush_count <= flush_count - 2'd1;
      end else begin
        out_valid <= 1'b0;
        out_view_last <= 1'b0;
      end
      if (emit && s3_ray_last) begin
        flush_count <= 2'(HALF);
        flush_view_last <= s3_view_last;
      end
    end
  end

  // keep the last bins of a ray and send them on the next free edges
  always_ff @(posedge clk) begin
    if (emit) begin
      out_bin <= done_bin;
    end else if (flush_count != 2'd0) begin
      out_bin <= flush[0];
    end
    if (emit && s3_ray_last) begin
      for (int i = 0; i < HALF; i++) begin
        flush[i] <= acc_next[i];
      end
    end else if (!emit && flush_count != 2'd0) begin
      for (int i = 0; i < HALF - 1; i++) begin
        flush[i] <= flush[i+1];
      end
    end
  end

  assign busy = s1_valid || s2_valid || s3_valid || out_valid || (flush_count != 2'd0);

  // arm the checks at the first reset, since a simulation may start from
  // random state with rst_n already high
  logic checks_armed;
  initial checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end


  // check that a ray emits nothing until the previous ray has flushed
  flush_check: assert property (@(posedge clk) rst_n !== 1'b1 || !checks_armed || !emit || (flush_count == 2'd0));

endmodule
