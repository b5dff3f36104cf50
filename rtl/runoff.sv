// Runoff-OSEM top level

module runoff
  import runoff_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] img_tdata,
  input  logic         img_tvalid,
  input  logic         img_tuser,
  input  logic         img_tlast,
  output logic         img_tready,

  input  logic [31:0]  prm_tdata,
  input  logic         prm_tvalid,
  input  logic         prm_tlast,
  output logic         prm_tready,

  output logic [31:0]  rat_tdata,
  output logic         rat_tvalid,
  output logic         rat_tlast,
  input  logic         rat_tready,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail
);

  logic                        test_enable;
  logic                        rst_sync_n;
  logic                        mbist_request;
  logic [LANES-1:0]            lane_rst_n;

  logic                        close;
  logic                        image_seen;
  logic                        streams_quiet;
  logic                        hold;
  logic                        cfg_beat_valid;
  logic [127:0]                cfg_beat_data;
  logic                        cfg_beat_last;
  logic                        image_taken;
  logic                        view_start;
  logic                        view_set;
  logic [LANES-1:0]            view_mask;
  logic                        decoder_idle;
  logic                        ingress_empty;
  logic [1:0]                  queue_set_busy;
  logic [1:0]                  merge_set_busy;
  logic                        queue_valid;
  logic                        queue_set;
  logic                        queue_pop;
  logic [1:0][3:0]             set_k;
  logic [1:0][LANES-1:0]       set_mask;

  logic [LANES-1:0]            beat_send;
  logic [LANES-1:0]            pix_valid;
  logic [LANES-1:0]            pix_sov;
  logic [LANES-1:0]            pix_set;
  logic [LANES-1:0][31:0]      pix_data;
  logic [LANES-1:0]            cfg_valid;
  logic [LANES-1:0][6:0]       cfg_addr;
  logic [LANES-1:0][15:0]      cfg_data;
  logic [LANES-1:0]            run_wr;
  logic [LANES-1:0]            run_rd;
  logic [LANES-1:0]            bin_valid;
  logic [LANES-1:0][BIN_W-1:0] bin_data;
  logic [LANES-1:0]            lane_room;
  logic [LANES-1:0]            lane_busy;
  logic [LANES-1:0][1:0]       lane_set_free;
  logic [LANES-1:0]            lane_run_wr_req;
  logic [LANES-1:0]            lane_run_rd_req;
  logic [LANES-1:0]            merge_room;

  logic [LANES:0]              test_en;
  logic [LANES:0][3:0]         test_sel;
  logic [LANES:0]              test_ce;
  logic [LANES:0]              test_we;
  logic [LANES:0][7:0]         test_addr;
  logic [LANES:0]              test_data;
  logic [LANES:0]              test_check;
  logic [LANES:0]              test_fail;

  logic                        prompt_clk;
  logic                        prompt_valid;
  logic [31:0]                 prompt_data;
  logic                        prompt_seen;
  logic                        fifo_in_ready;
  logic                        fifo_room_two;
  logic                        fifo_room_one;
  logic                        prompt_taken;
  logic                        prompt_room;
  logic                        fifo_out_valid;
  logic [31:0]                 fifo_out_data;
  logic                        fifo_pop;
  logic                        fifo_empty;

  logic                        merge_idle;
  logic                        merge_view_done;
  logic                        ratio_ready;
  logic                        merge_out_valid;
  logic [BIN_W-1:0]            merge_out_bin;
  logic [15:0]                 merge_out_prompt;
  logic [15:0]                 merge_out_add;
  logic [3:0]                  merge_out_k;
  logic                        merge_out_last;
  logic                        ratio_idle;
  logic                        units_idle;
  logic                        idle;

  // open every clock gate in scan
  assign test_enable = test_mode || scan_en;

  // synchronize reset and the test start
  reset_sync u_reset_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_start  (mbist_start),
    .rst_sync_n   (rst_sync_n),
    .mbist_request(mbist_request)
  );

  // drive each lane reset from its own register
  always_ff @(posedge clk) begin
    lane_rst_n <= {LANES{rst_sync_n}};
  end

  // take the image port and split beats over the lanes
  ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .test_enable   (test_enable),
    .img_tdata     (img_tdata),
    .img_tvalid    (img_tvalid),
    .img_tuser     (img_tuser),
    .img_tlast     (img_tlast),
    .img_tready    (img_tready),
    .closed        (close),
    .valid_seen    (image_seen),
    .hold          (hold),
    .cfg_beat_valid(cfg_beat_valid),
    .cfg_beat_data (cfg_beat_data),
    .cfg_beat_last (cfg_beat_last),
    .image_taken   (image_taken),
    .view_start    (view_start),
    .view_set      (view_set),
    .view_mask     (view_mask),
    .lane_room     (lane_room),
    .beat_send     (beat_send),
    .pix_valid     (pix_valid),
    .pix_sov       (pix_sov),
    .pix_set       (pix_set),
    .pix_data      (pix_data),
    .queue_valid   (queue_valid),
    .queue_set     (queue_set),
    .queue_pop     (queue_pop),
    .set_busy      (queue_set_busy),
    .empty         (ingress_empty)
  );

  // decode packets into coefficient sets
  cfg_decoder u_cfg_decoder (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .test_enable  (test_enable),
    .beat_valid   (cfg_beat_valid),
    .beat_data    (cfg_beat_data),
    .beat_last    (cfg_beat_last),
    .image_taken  (image_taken),
    .view_start   (view_start),
    .view_set     (view_set),
    .view_mask    (view_mask),
    .hold         (hold),
    .idle         (decoder_idle),
    .lane_set_free(lane_set_free),
    .top_set_busy (queue_set_busy | merge_set_busy),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .set_k        (set_k),
    .set_mask     (set_mask)
  );

  // enable the lane sides and detect idle
  sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .beat_send      (beat_send),
    .lane_run_wr_req(lane_run_wr_req),
    .lane_run_rd_req(lane_run_rd_req),
    .lane_busy      (lane_busy),
    .merge_room     (merge_room),
    .run_wr         (run_wr),
    .run_rd         (run_rd),
    .units_idle     (units_idle),
    .idle           (idle)
  );

  // gather the idle flags of the top's units
  assign units_idle = ingress_empty && decoder_idle && fifo_empty && merge_idle && ratio_idle
                   && !prompt_valid && !prompt_seen;

  // keep the memory test off while a stream valid is 1 or was 1 an edge ago
  assign streams_quiet = !img_tvalid && !prm_tvalid && !image_seen && !prompt_seen;

  // test every SRAM
  mbist u_mbist (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .test_enable(test_enable),
    .request    (mbist_request),
    .idle       (idle),
    .quiet      (streams_quiet),
    .close      (close),
    .test_en    (test_en),
    .test_sel   (test_sel),
    .test_ce    (test_ce),
    .test_we    (test_we),
    .test_addr  (test_addr),
    .test_data  (test_data),
    .test_check (test_check),
    .test_fail  (test_fail),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // register the prompt port
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      prompt_valid <= 1'b0;
      prompt_seen <= 1'b0;
    end else begin
      prompt_valid <= prompt_taken;
      prompt_seen <= prm_tvalid;
    end
  end

  // Keep room for the prompts that the FIFO's count has not seen: the one
  // in prompt_valid and the one taken at this edge. The count then fills to
  // exactly 2,048 entries whatever the gaps between prompts.
  assign prompt_taken = prm_tvalid && prm_tready;
  assign prompt_room = (prompt_valid && prompt_taken) ? fifo_in_ready
                     : (prompt_valid || prompt_taken) ? fifo_room_two
                     : fifo_room_one;

  // Clear the ready at once with the synchronized reset, so that no prompt
  // is taken at an edge while rst_n is low
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n)
      prm_tready <= 1'b0;
    else
      prm_tready <= prompt_room && !close;
  end

  clock_gate u_prompt_gate (
    .clk        (clk),
    .enable     (prompt_taken || !rst_sync_n),
    .test_enable(test_enable),
    .gclk       (prompt_clk)
  );

  always_ff @(posedge prompt_clk) begin
    prompt_data <= prm_tdata;
  end

  // queue the prompts
  prompt_fifo u_prompt_fifo (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .test_enable(test_enable),
    .in_valid   (prompt_valid),
    .in_data    (prompt_data),
    .in_ready   (fifo_in_ready),
    .in_room_two(fifo_room_two),
    .in_room_one(fifo_room_one),
    .out_valid  (fifo_out_valid),
    .out_data   (fifo_out_data),
    .out_pop    (fifo_pop),
    .empty      (fifo_empty),
    .mbist_en   (test_en[LANES]),
    .mbist_sel  (test_sel[LANES]),
    .mbist_ce   (test_ce[LANES]),
    .mbist_we   (test_we[LANES]),
    .mbist_addr (test_addr[LANES]),
    .mbist_data (test_data[LANES]),
    .mbist_check(test_check[LANES]),
    .mbist_fail (test_fail[LANES])
  );

  // merge the lane bins in ratio order
  merge u_merge (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_enable (test_enable),
    .bin_valid   (bin_valid),
    .bin_data    (bin_data),
    .room        (merge_room),
    .view_valid  (queue_valid),
    .view_set    (queue_set),
    .view_take   (queue_pop),
    .set_k       (set_k),
    .set_mask    (set_mask),
    .set_busy    (merge_set_busy),
    .view_done   (merge_view_done),
    .prompt_valid(fifo_out_valid),
    .prompt_data (fifo_out_data),
    .prompt_pop  (fifo_pop),
    .ratio_ready (ratio_ready),
    .out_valid   (merge_out_valid),
    .out_bin     (merge_out_bin),
    .out_prompt  (merge_out_prompt),
    .out_add     (merge_out_add),
    .out_k       (merge_out_k),
    .out_last    (merge_out_last),
    .idle        (merge_idle)
  );

  // divide and drive the ratio port
  ratio_unit u_ratio_unit (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .test_enable(test_enable),
    .in_valid   (merge_out_valid),
    .in_bin     (merge_out_bin),
    .in_prompt  (merge_out_prompt),
    .in_add     (merge_out_add),
    .in_k       (merge_out_k),
    .in_last    (merge_out_last),
    .in_ready   (ratio_ready),
    .rat_tdata  (rat_tdata),
    .rat_tvalid (rat_tvalid),
    .rat_tlast  (rat_tlast),
    .rat_tready (rat_tready),
    .idle       (ratio_idle)
  );

  // instantiate one lane for each slice
  runoff_lane u_lane0 (
    .clk       (clk),
    .rst_n     (lane_rst_n[0]),
    .run_wr    (run_wr[0]),
    .run_rd    (run_rd[0]),
    .pix_valid (pix_valid[0]),
    .pix_sov   (pix_sov[0]),
    .pix_set   (pix_set[0]),
    .pix_data  (pix_data[0]),
    .cfg_valid (cfg_valid[0]),
    .cfg_addr  (cfg_addr[0]),
    .cfg_data  (cfg_data[0]),
    .bin_valid (bin_valid[0]),
    .bin_data  (bin_data[0]),
    .room      (lane_room[0]),
    .busy      (lane_busy[0]),
    .set_free  (lane_set_free[0]),
    .run_wr_req(lane_run_wr_req[0]),
    .run_rd_req(lane_run_rd_req[0]),
    .mbist_en  (test_en[0]),
    .mbist_sel (test_sel[0]),
    .mbist_ce  (test_ce[0]),
    .mbist_we  (test_we[0]),
    .mbist_addr(test_addr[0]),
    .mbist_data(test_data[0]),
    .mbist_check(test_check[0]),
    .mbist_fail(test_fail[0]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  runoff_lane u_lane1 (
    .clk       (clk),
    .rst_n     (lane_rst_n[1]),
    .run_wr    (run_wr[1]),
    .run_rd    (run_rd[1]),
    .pix_valid (pix_valid[1]),
    .pix_sov   (pix_sov[1]),
    .pix_set   (pix_set[1]),
    .pix_data  (pix_data[1]),
    .cfg_valid (cfg_valid[1]),
    .cfg_addr  (cfg_addr[1]),
    .cfg_data  (cfg_data[1]),
    .bin_valid (bin_valid[1]),
    .bin_data  (bin_data[1]),
    .room      (lane_room[1]),
    .busy      (lane_busy[1]),
    .set_free  (lane_set_free[1]),
    .run_wr_req(lane_run_wr_req[1]),
    .run_rd_req(lane_run_rd_req[1]),
    .mbist_en  (test_en[1]),
    .mbist_sel (test_sel[1]),
    .mbist_ce  (test_ce[1]),
    .mbist_we  (test_we[1]),
    .mbist_addr(test_addr[1]),
    .mbist_data(test_data[1]),
    .mbist_check(test_check[1]),
    .mbist_fail(test_fail[1]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  runoff_lane u_lane2 (
    .clk       (clk),
    .rst_n     (lane_rst_n[2]),
    .run_wr    (run_wr[2]),
    .run_rd    (run_rd[2]),
    .pix_valid (pix_valid[2]),
    .pix_sov   (pix_sov[2]),
    .pix_set   (pix_set[2]),
    .pix_data  (pix_data[2]),
    .cfg_valid (cfg_valid[2]),
    .cfg_addr  (cfg_addr[2]),
    .cfg_data  (cfg_data[2]),
    .bin_valid (bin_valid[2]),
    .bin_data  (bin_data[2]),
    .room      (lane_room[2]),
    .busy      (lane_busy[2]),
    .set_free  (lane_set_free[2]),
    .run_wr_req(lane_run_wr_req[2]),
    .run_rd_req(lane_run_rd_req[2]),
    .mbist_en  (test_en[2]),
    .mbist_sel (test_sel[2]),
    .mbist_ce  (test_ce[2]),
    .mbist_we  (test_we[2]),
    .mbist_addr(test_addr[2]),
    .mbist_data(test_data[2]),
    .mbist_check(test_check[2]),
    .mbist_fail(test_fail[2]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  runoff_lane u_lane3 (
    .clk       (clk),
    .rst_n     (lane_rst_n[3]),
    .run_wr    (run_wr[3]),
    .run_rd    (run_rd[3]),
    .pix_valid (pix_valid[3]),
    .pix_sov   (pix_sov[3]),
    .pix_set   (pix_set[3]),
    .pix_data  (pix_data[3]),
    .cfg_valid (cfg_valid[3]),
    .cfg_addr  (cfg_addr[3]),
    .cfg_data  (cfg_data[3]),
    .bin_valid (bin_valid[3]),
    .bin_data  (bin_data[3]),
    .room      (lane_room[3]),
    .busy      (lane_busy[3]),
    .set_free  (lane_set_free[3]),
    .run_wr_req(lane_run_wr_req[3]),
    .run_rd_req(lane_run_rd_req[3]),
    .mbist_en  (test_en[3]),
    .mbist_sel (test_sel[3]),
    .mbist_ce  (test_ce[3]),
    .mbist_we  (test_we[3]),
    .mbist_addr(test_addr[3]),
    .mbist_data(test_data[3]),
    .mbist_check(test_check[3]),
    .mbist_fail(test_fail[3]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  // Tie the top's own scan outputs low. Its chains are stitched after placement.
  assign scan_out[19:16] = '0;

endmodule
