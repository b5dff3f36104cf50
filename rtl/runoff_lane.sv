// Runoff-OSEM lane

module runoff_lane
  import runoff_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  run_wr,
  input  logic                  run_rd,
  input  logic                  pix_valid,
  input  logic                  pix_sov,
  input  logic                  pix_set,
  input  logic [31:0]           pix_data,
  input  logic                  cfg_valid,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [COEF_W-1:0]     cfg_data,
  output logic                  bin_valid,
  output logic [BIN_W-1:0]      bin_data,
  output logic                  room,
  output logic                  busy,
  output logic [1:0]            set_free,
  output logic                  run_wr_req,
  output logic                  run_rd_req,
  input  logic                  mbist_en,
  input  logic [3:0]            mbist_sel,
  input  logic                  mbist_ce,
  input  logic                  mbist_we,
  input  logic [7:0]            mbist_addr,
  input  logic                  mbist_data,
  input  logic                  mbist_check,
  output logic                  mbist_fail,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  localparam int INFO_W = 25 + 2 * FRAC_BITS;

  // clocks, reset and captured ports
  logic core_rst_n;
  logic test_enable;
  logic clk_wr;
  logic clk_rd;
  logic clk_sram;
  logic wr_fire;
  logic rd_fire;
  logic rd_next;
  logic beat_valid;
  logic beat_sov;
  logic beat_set;
  logic [31:0] beat_data;
  logic cfg_write;
  logic [CFG_ADDR_W-1:0] cfg_write_addr;
  logic [COEF_W-1:0] cfg_write_data;
  logic test_en;
  logic [3:0] test_sel;
  logic test_ce;
  logic test_we;
  logic [7:0] test_addr;
  logic test_data;
  logic test_check;
  logic test_fail;
  logic [3:0] view_set;
  logic [1:0] views_started;
  logic [8:0] read_row;
  logic write_work;
  logic staging_busy;
  logic staging_high;
  logic read_work;

  // coefficients
  logic [1:0][COEF_W-1:0] t_int;
  logic [1:0][COEF_W-1:0] s_int;
  logic [1:0][7:0][TOF_TAPS-1:0][WEIGHT_W-1:0] weight;

  // write side
  logic h1_valid;
  logic [6:0] h1_row;
  logic [5:0] h1_group;
  logic [63:0] h1_data;
  logic h1_last;
  logic h1_ready;
  logic h1_busy;
  logic h1_room;

  // walk
  logic step_valid;
  logic step_empty;
  logic step_prime;
  logic step_pair;
  logic step_read;
  logic [6:0] step_ray;
  logic [3:0] step_chunk;
  logic [6:0] step_pos;
  logic step_ray_first;
  logic step_ray_last;
  logic step_set;
  logic step_view_last;
  logic [1:0] step_view;
  logic signed [9:0] step_column;
  logic signed [24:0] step_y;
  logic [8:0] seq_position;
  logic seq_work;
  logic [1:0] views_written;
  logic [6:0] rows_written;

  // rotation buffer requests and operands
  logic req_valid;
  logic req_read;
  logic [1:0] req_view;
  logic [6:0] req_ray;
  logic signed [8:0] req_row;
  logic [5:0] req_group;
  logic req_pixel;
  logic req_second0;
  logic req_second1;
  logic [INFO_W-1:0] req_info;
  logic [8:0] shear_position;
  logic shear_work;
  logic op_valid;
  logic [PIX_W-1:0] op_a0;
  logic [PIX_W-1:0] op_b0;
  logic [PIX_W-1:0] op_a1;
  logic [PIX_W-1:0] op_b1;
  logic [INFO_W-1:0] op_info;
  logic buffer_work;
  logic read_hold;
  logic advance;

  // token stream
  logic tok_valid;
  logic tok_empty;
  logic tok_prime;
  logic tok_pair;
  logic [6:0] tok_ray;
  logic [3:0] tok_chunk;
  logic [6:0] tok_pos;
  logic tok_ray_first;
  logic tok_ray_last;
  logic tok_set;
  logic tok_view_last;
  logic [VPIX_W-1:0] tok_v0;
  logic [VPIX_W-1:0] tok_v1;

  // second shear output
  logic h2_valid;
  logic h2_empty;
  logic h2_pair;
  logic [6:0] h2_ray;
  logic [3:0] h2_chunk;
  logic [6:0] h2_pos;
  logic h2_ray_first;
  logic h2_ray_last;
  logic h2_set;
  logic h2_view_last;
  logic [VPIX_W-1:0] h2_o0;
  logic [VPIX_W-1:0] h2_o1;
  logic h2_busy;

  // bins
  logic tof_valid;
  logic [BIN_W-1:0] tof_bin;
  logic tof_view_last;
  logic tof_busy;

  lane_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .run_wr        (run_wr),
    .run_rd        (run_rd),
    .pix_valid     (pix_valid),
    .pix_sov       (pix_sov),
    .pix_set       (pix_set),
    .pix_data      (pix_data),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .mbist_en      (mbist_en),
    .mbist_sel     (mbist_sel),
    .mbist_ce      (mbist_ce),
    .mbist_we      (mbist_we),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_check   (mbist_check),
    .bin_valid     (bin_valid),
    .bin_data      (bin_data),
    .room          (room),
    .busy          (busy),
    .set_free      (set_free),
    .run_wr_req    (run_wr_req),
    .run_rd_req    (run_rd_req),
    .mbist_fail    (mbist_fail),
    .scan_out      (scan_out),
    .core_rst_n    (core_rst_n),
    .test_enable   (test_enable),
    .clk_wr        (clk_wr),
    .clk_rd        (clk_rd),
    .clk_sram      (clk_sram),
    .wr_fire       (wr_fire),
    .rd_fire       (rd_fire),
    .rd_next       (rd_next),
    .beat_valid    (beat_valid),
    .beat_sov      (beat_sov),
    .beat_set      (beat_set),
    .beat_data     (beat_data),
    .cfg_write     (cfg_write),
    .cfg_write_addr(cfg_write_addr),
    .cfg_write_data(cfg_write_data),
    .test_en       (test_en),
    .test_sel      (test_sel),
    .test_ce       (test_ce),
    .test_we       (test_we),
    .test_addr     (test_addr),
    .test_data     (test_data),
    .test_check    (test_check),
    .view_set      (view_set),
    .views_started (views_started),
    .read_row      (read_row),
    .write_work    (write_work),
    .staging_high  (staging_high),
    .write_room    (h1_room),
    .read_work     (read_work),
    .tof_valid     (tof_valid),
    .tof_bin       (tof_bin),
    .tof_view_last (tof_view_last),
    .sram_fail     (test_fail)
  );

  lane_cfg u_cfg (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_enable(test_enable),
    .cfg_valid  (cfg_write),
    .cfg_addr   (cfg_write_addr),
    .cfg_data   (cfg_write_data),
    .t_int      (t_int),
    .s_int      (s_int),
    .weight     (weight)
  );

  // write side
  shear_h1 u_shear_h1 (
    .clk       (clk_wr),
    .rst_n     (core_rst_n),
    .in_valid  (beat_valid),
    .in_sov    (beat_sov),
    .in_t      (t_int[beat_set]),
    .in_data   (beat_data),
    .out_valid (h1_valid),
    .out_row   (h1_row),
    .out_group (h1_group),
    .out_data  (h1_data),
    .out_last  (h1_last),
    .out_ready (h1_ready),
    .busy      (h1_busy),
    .in_room   (h1_room)
  );

  assign write_work = h1_busy || staging_busy;

  // read side, held while staged writes wait for their memories
  assign advance = rd_next && !read_hold;

  read_seq u_read_seq (
    .clk           (clk_rd),
    .rst_n         (core_rst_n),
    .advance       (advance),
    .t_int         (t_int),
    .s_int         (s_int),
    .view_set      (view_set),
    .views_started (views_started),
    .views_written (views_written),
    .rows_written  (rows_written),
    .step_valid    (step_valid),
    .step_empty    (step_empty),
    .step_prime    (step_prime),
    .step_pair     (step_pair),
    .step_read     (step_read),
    .step_ray      (step_ray),
    .step_chunk    (step_chunk),
    .step_pos      (step_pos),
    .step_ray_first(step_ray_first),
    .step_ray_last (step_ray_last),
    .step_set      (step_set),
    .step_view_last(step_view_last),
    .step_view     (step_view),
    .step_column   (step_column),
    .step_y        (step_y),
    .position      (seq_position),
    .work          (seq_work)
  );

  shear_v u_shear_v (
    .clk           (clk_rd),
    .rst_n         (core_rst_n),
    .advance       (advance),
    .s_int         (s_int),
    .step_valid    (step_valid),
    .step_empty    (step_empty),
    .step_prime    (step_prime),
    .step_pair     (step_pair),
    .step_read     (step_read),
    .step_ray      (step_ray),
    .step_chunk    (step_chunk),
    .step_pos      (step_pos),
    .step_ray_first(step_ray_first),
    .step_ray_last (step_ray_last),
    .step_set      (step_set),
    .step_view_last(step_view_last),
    .step_view     (step_view),
    .step_column   (step_column),
    .step_y        (step_y),
    .step_position (seq_position),
    .req_valid     (req_valid),
    .req_read      (req_read),
    .req_view      (req_view),
    .req_ray       (req_ray),
    .req_row       (req_row),
    .req_group     (req_group),
    .req_pixel     (req_pixel),
    .req_second0   (req_second0),
    .req_second1   (req_second1),
    .req_info      (req_info),
    .op_valid      (op_valid),
    .op_a0         (op_a0),
    .op_b0         (op_b0),
    .op_a1         (op_a1),
    .op_b1         (op_b1),
    .op_info       (op_info),
    .tok_valid     (tok_valid),
    .tok_empty     (tok_empty),
    .tok_prime     (tok_prime),
    .tok_pair      (tok_pair),
    .tok_ray       (tok_ray),
    .tok_chunk     (tok_chunk),
    .tok_pos       (tok_pos),
    .tok_ray_first (tok_ray_first),
    .tok_ray_last  (tok_ray_last),
    .tok_set       (tok_set),
    .tok_view_last (tok_view_last),
    .tok_v0        (tok_v0),
    .tok_v1        (tok_v1),
    .position      (shear_position),
    .work          (shear_work)
  );

  rotbuf #(
    .INFO_W(INFO_W)
  ) u_rotbuf (
    .clk          (clk),
    .clk_wr       (clk_wr),
    .clk_rd       (clk_rd),
    .clk_sram     (clk_sram),
    .rst_n        (core_rst_n),
    .wr_fire      (wr_fire),
    .rd_fire      (rd_fire),
    .rd_next      (rd_next),
    .word_valid   (h1_valid),
    .word_row     (h1_row),
    .word_group   (h1_group),
    .word_data    (h1_data),
    .word_last    (h1_last),
    .word_ready   (h1_ready),
    .req_valid    (req_valid),
    .req_read     (req_read),
    .req_view     (req_view),
    .req_ray      (req_ray),
    .req_row      (req_row),
    .req_group    (req_group),
    .req_pixel    (req_pixel),
    .req_second0  (req_second0),
    .req_second1  (req_second1),
    .req_info     (req_info),
    .req_position (shear_position),
    .op_valid     (op_valid),
    .op_a0        (op_a0),
    .op_b0        (op_b0),
    .op_a1        (op_a1),
    .op_b1        (op_b1),
    .op_info      (op_info),
    .views_written(views_written),
    .rows_written (rows_written),
    .staging_busy (staging_busy),
    .staging_high (staging_high),
    .position     (read_row),
    .work         (buffer_work),
    .read_hold    (read_hold),
    .test_en      (test_en),
    .test_sel     (test_sel),
    .test_ce      (test_ce),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_data    (test_data),
    .test_check   (test_check),
    .test_fail    (test_fail)
  );

  shear_h2 u_shear_h2 (
    .clk          (clk_rd),
    .rst_n        (core_rst_n),
    .t_int        (t_int),
    .tok_valid    (tok_valid),
    .tok_empty    (tok_empty),
    .tok_prime    (tok_prime),
    .tok_pair     (tok_pair),
    .tok_ray      (tok_ray),
    .tok_chunk    (tok_chunk),
    .tok_pos      (tok_pos),
    .tok_ray_first(tok_ray_first),
    .tok_ray_last (tok_ray_last),
    .tok_set      (tok_set),
    .tok_view_last(tok_view_last),
    .tok_v0       (tok_v0),
    .tok_v1       (tok_v1),
    .h2_valid     (h2_valid),
    .h2_empty     (h2_empty),
    .h2_pair      (h2_pair),
    .h2_ray       (h2_ray),
    .h2_chunk     (h2_chunk),
    .h2_pos       (h2_pos),
    .h2_ray_first (h2_ray_first),
    .h2_ray_last  (h2_ray_last),
    .h2_set       (h2_set),
    .h2_view_last (h2_view_last),
    .h2_o0        (h2_o0),
    .h2_o1        (h2_o1),
    .busy         (h2_busy)
  );

  tof_acc u_tof_acc (
    .clk          (clk_rd),
    .rst_n        (core_rst_n),
    .weight       (weight),
    .h2_valid     (h2_valid),
    .h2_empty     (h2_empty),
    .h2_pair      (h2_pair),
    .h2_ray       (h2_ray),
    .h2_chunk     (h2_chunk),
    .h2_pos       (h2_pos),
    .h2_ray_first (h2_ray_first),
    .h2_ray_last  (h2_ray_last),
    .h2_set       (h2_set),
    .h2_view_last (h2_view_last),
    .h2_o0        (h2_o0),
    .h2_o1        (h2_o1),
    .out_valid    (tof_valid),
    .out_bin      (tof_bin),
    .out_view_last(tof_view_last),
    .busy         (tof_busy)
  );

  assign read_work = seq_work || shear_work || buffer_work || h2_busy || tof_busy;

endmodule
