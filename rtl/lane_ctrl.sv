// Lane port registers, clock gates and view bookkeeping

module lane_ctrl
  import runoff_pkg::*;
#(
  parameter int LEAD_ROWS = 54,
  parameter int ROOM_MARGIN = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,

  // pins from the top
  input  logic                  run_wr,
  input  logic                  run_rd,
  input  logic                  pix_valid,
  input  logic                  pix_sov,
  input  logic                  pix_set,
  input  logic [31:0]           pix_data,
  input  logic                  cfg_valid,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [COEF_W-1:0]     cfg_data,
  input  logic                  mbist_en,
  input  logic [3:0]            mbist_sel,
  input  logic                  mbist_ce,
  input  logic                  mbist_we,
  input  logic [7:0]            mbist_addr,
  input  logic                  mbist_data,
  input  logic                  mbist_check,

  // pins to the top
  output logic                  bin_valid,
  output logic [BIN_W-1:0]      bin_data,
  output logic                  room,
  output logic                  busy,
  output logic [1:0]            set_free,
  output logic                  run_wr_req,
  output logic                  run_rd_req,
  output logic                  mbist_fail,
  output logic [3:0]            scan_out,

  // clocks and reset of the lane core
  output logic                  core_rst_n,
  output logic                  test_enable,
  output logic                  clk_wr,
  output logic                  clk_rd,
  output logic                  clk_sram,
  output logic                  wr_fire,
  output logic                  rd_fire,
  output logic                  rd_next,

  // captured inputs
  output logic                  beat_valid,
  output logic                  beat_sov,
  output logic                  beat_set,
  output logic [31:0]           beat_data,
  output logic                  cfg_write,
  output logic [CFG_ADDR_W-1:0] cfg_write_addr,
  output logic [COEF_W-1:0]     cfg_write_data,
  output logic                  test_en,
  output logic [3:0]            test_sel,
  output logic                  test_ce,
  output logic                  test_we,
  output logic [7:0]            test_addr,
  output logic                  test_data,
  output logic                  test_check,

  // view bookkeeping
  output logic [3:0]            view_set,
  output logic [1:0]            views_started,

  // core status
  input  logic [8:0]            read_row,
  input  logic                  write_work,
  input  logic                  staging_high,
  input  logic                  write_room,
  input  logic                  read_work,
  input  logic                  tof_valid,
  input  logic [BIN_W-1:0]      tof_bin,
  input  logic                  tof_view_last,
  input  logic                  sram_fail
);

  logic rst_q;
  logic run_wr_q1;
  logic run_wr_q2;
  logic run_rd_q1;
  logic run_rd_q2;
  logic pix_valid_q1;
  logic pix_sov_q1;
  logic pix_set_q1;
  logic [31:0] pix_data_q1;
  logic rd_fired;
  logic bin_take;
  logic [1:0] views_done;
  logic [8:0] input_row;
  logic [5:0] input_beat;
  logic [1:0] in_flight;
  logic [8:0] lead_rows;
  logic signed [16:0] beats_left;
  logic gclk_pix1;
  logic gclk_pix2;
  logic gclk_cfg;
  logic gclk_test;
  logic gclk_bin;

  assign test_enable = test_mode || scan_en;
  assign core_rst_n = rst_q;
  assign scan_out = '0;

  // capture reset and the side enables beside their pins
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    if (!rst_q) begin
      run_wr_q1 <= 1'b0;
      run_wr_q2 <= 1'b0;
      run_rd_q1 <= 1'b0;
      run_rd_q2 <= 1'b0;
      pix_valid_q1 <= 1'b0;
      beat_valid <= 1'b0;
      cfg_write <= 1'b0;
      test_en <= 1'b0;
      rd_fired <= 1'b0;
    end else begin
      run_wr_q1 <= run_wr;
      run_wr_q2 <= run_wr_q1;
      run_rd_q1 <= run_rd;
      run_rd_q2 <= run_rd_q1;
      pix_valid_q1 <= pix_valid;
      beat_valid <= pix_valid_q1;
      cfg_write <= cfg_valid;
      test_en <= mbist_en;
      rd_fired <= run_rd_q2;
    end
  end

  assign wr_fire = run_wr_q2;
  assign rd_fire = run_rd_q2;
  assign rd_next = run_rd_q1;

  // side and memory clock gates, open in reset
  clock_gate u_gate_wr (
    .clk        (clk),
    .enable     (run_wr_q2 || !rst_q),
    .test_enable(test_enable),
    .gclk       (clk_wr)
  );

  clock_gate u_gate_rd (
    .clk        (clk),
    .enable     (run_rd_q2 || !rst_q),
    .test_enable(test_enable),
    .gclk       (clk_rd)
  );

  clock_gate u_gate_sram (
    .clk        (clk),
    .enable     (run_wr_q2 || run_rd_q2 || test_en || !rst_q),
    .test_enable(test_enable),
    .gclk       (clk_sram)
  );

  // capture beat data in two gated stages
  clock_gate u_gate_pix1 (
    .clk        (clk),
    .enable     (pix_valid || !rst_q),
    .test_enable(test_enable),
    .gclk       (gclk_pix1)
  );

  always_ff @(posedge gclk_pix1) begin
    pix_sov_q1 <= pix_sov;
    pix_set_q1 <= pix_set;
    pix_data_q1 <= pix_data;
  end

  clock_gate u_gate_pix2 (
    .clk        (clk),
    .enable     (pix_valid_q1 || !rst_q),
    .test_enable(test_enable),
    .gclk       (gclk_pix2)
  );

  always_ff @(posedge gclk_pix2) begin
    beat_sov <= pix_sov_q1;
    beat_set <= pix_set_q1;
    beat_data <= pix_data_q1;
  end

  // capture coefficient writes
  clock_gate u_gate_cfg (
    .clk        (clk),
    .enable     (cfg_valid || !rst_q),
    .test_enable(test_enable),
    .gclk       (gclk_cfg)
  );

  always_ff @(posedge gclk_cfg) begin
    cfg_write_addr <= cfg_addr;
    cfg_write_data <= cfg_data;
  end

  // capture memory test commands while the test runs
  clock_gate u_gate_test (
    .clk        (clk),
    .enable     (mbist_en || test_en || !rst_q),
    .test_enable(test_enable),
    .gclk       (gclk_test)
  );

  always_ff @(posedge gclk_test) begin
    if (!rst_q) begin
      test_sel <= '0;
      test_ce <= 1'b0;
      test_we <= 1'b0;
      test_addr <= '0;
      test_data <= 1'b0;
      test_check <= 1'b0;
    end else begin
      test_sel <= mbist_sel;
      test_ce <= mbist_ce;
      test_we <= mbist_we;
      test_addr <= mbist_addr;
      test_data <= mbist_data;
      test_check <= mbist_check;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q)
      mbist_fail <= 1'b0;
    else
      mbist_fail <= sram_fail;
  end

  // count accepted beats and started views on the write side
  always_ff @(posedge clk_wr) begin
    if (!rst_q) begin
      input_row <= '0;
      input_beat <= '0;
      views_started <= '0;
      view_set <= '0;
    end else if (beat_valid) begin
      input_beat <= input_beat + 6'd1;
      if (input_beat == 6'd63)
        input_row <= input_row + 9'd1;
      if (beat_sov) begin
        view_set[views_started] <= beat_set;
        views_started <= views_started + 2'd1;
      end
    end
  end

  // pass finished bins out, one per read-side edge
  assign bin_take = rd_fired && tof_valid;

  clock_gate u_gate_bin (
    .clk        (clk),
    .enable     (bin_take || !rst_q),
    .test_enable(test_enable),
    .gclk       (gclk_bin)
  );

  always_ff @(posedge gclk_bin) begin
    if (!rst_q)
      bin_data <= '0;
    else if (bin_take)
      bin_data <= tof_bin;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      bin_valid <= 1'b0;
      views_done <= '0;
    end else begin
      bin_valid <= bin_take;
      if (bin_take && tof_view_last)
        views_done <= views_done + 2'd1;
    end
  end

  // keep the input a row inside the ring lead, because the first shear may emit zero words of its next row early
  assign lead_rows = read_row + 9'(LEAD_ROWS + 1) - input_row;
  assign beats_left = $signed({{2{lead_rows[8]}}, lead_rows, 6'd0}) - $signed({11'd0, input_beat});
  assign in_flight = views_started - views_done;

  // register the status outputs beside their pins
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      room <= 1'b0;
      busy <= 1'b0;
      set_free <= 2'b11;
      run_wr_req <= 1'b0;
      run_rd_req <= 1'b0;
    end else begin
      room <= beats_left > $signed(17'(ROOM_MARGIN)) && !staging_high && write_room;
      busy <= in_flight != 2'd0;
      for (int set = 0; set < 2; set++) begin
        set_free[set] <= 1'b1;
        for (int entry = 0; entry < 4; entry++) begin
          if (2'(entry - int'(views_done)) < in_flight && view_set[entry] == set[0])
            set_free[set] <= 1'b0;
        end
      end
      run_wr_req <= write_work;
      run_rd_req <= read_work;
    end
  end

endmodule
