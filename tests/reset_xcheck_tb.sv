// Reset unknown-value bench

module reset_xcheck_tb;

  localparam int RESET_EDGES = 8;
  localparam int CHECK_EDGES = 200;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // Drive the top with every input idle
  logic img_tready;
  logic prm_tready;
  logic [31:0] rat_tdata;
  logic rat_tvalid;
  logic rat_tlast;
  logic [19:0] top_scan_out;
  logic mbist_done;
  logic top_mbist_fail;

  runoff top (
    .clk        (clk),
    .rst_n      (rst_n),
    .img_tdata  (128'd0),
    .img_tvalid (1'b0),
    .img_tuser  (1'b0),
    .img_tlast  (1'b0),
    .img_tready (img_tready),
    .prm_tdata  (32'd0),
    .prm_tvalid (1'b0),
    .prm_tlast  (1'b0),
    .prm_tready (prm_tready),
    .rat_tdata  (rat_tdata),
    .rat_tvalid (rat_tvalid),
    .rat_tlast  (rat_tlast),
    .rat_tready (1'b1),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (20'd0),
    .scan_out   (top_scan_out),
    .mbist_start(1'b0),
    .mbist_done (mbist_done),
    .mbist_fail (top_mbist_fail)
  );

  // Drive a lane alone with every input idle
  logic [23:0] bin_data;
  logic bin_valid;
  logic room;
  logic busy;
  logic [1:0] set_free;
  logic run_wr_req;
  logic run_rd_req;
  logic lane_mbist_fail;
  logic [3:0] lane_scan_out;

  runoff_lane lane (
    .clk        (clk),
    .rst_n      (rst_n),
    .run_wr     (1'b0),
    .run_rd     (1'b0),
    .pix_valid  (1'b0),
    .pix_sov    (1'b0),
    .pix_set    (1'b0),
    .pix_data   (32'd0),
    .cfg_valid  (1'b0),
    .cfg_addr   (7'd0),
    .cfg_data   (16'd0),
    .bin_valid  (bin_valid),
    .bin_data   (bin_data),
    .room       (room),
    .busy       (busy),
    .set_free   (set_free),
    .run_wr_req (run_wr_req),
    .run_rd_req (run_rd_req),
    .mbist_en   (1'b0),
    .mbist_sel  (4'd0),
    .mbist_ce   (1'b0),
    .mbist_we   (1'b0),
    .mbist_addr (8'd0),
    .mbist_data (1'b0),
    .mbist_check(1'b0),
    .mbist_fail (lane_mbist_fail),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (lane_scan_out)
  );

  // Count and print unknown outputs
  int failures = 0;

  task automatic watch(string name, logic [31:0] value, int width, int edge_count);
    string bits;
    if ($isunknown(value)) begin
      failures++;
      bits = $sformatf("%b", value);
      if (failures <= REPORT_LIMIT)
        $display("reset_xcheck: %s = %s at edge %0d after release", name, bits.substr(32 - width, 31), edge_count);
    end
  endtask

  // Hold the design's assertions off until reset has acted, because they
  // see unknown state in the first cycles of a four-state run
  initial begin
    $assertoff(0, top, lane);
    $display("reset_xcheck: reset low for %0d edges", RESET_EDGES);
    repeat (RESET_EDGES) @(posedge clk);
    #0.2 rst_n = 1'b1;
    $asserton(0, top, lane);
    $display("reset_xcheck: reset released, watching %0d edges", CHECK_EDGES);

    // Sample in the middle of each cycle, away from the edges
    for (int edge_count = 1; edge_count <= CHECK_EDGES; edge_count++) begin
      @(posedge clk);
      #0.5;
      watch("runoff.img_tready", img_tready, 1, edge_count);
      watch("runoff.prm_tready", prm_tready, 1, edge_count);
      watch("runoff.rat_tvalid", rat_tvalid, 1, edge_count);
      watch("runoff.rat_tlast", rat_tlast, 1, edge_count);
      watch("runoff.mbist_done", mbist_done, 1, edge_count);
      watch("runoff.mbist_fail", top_mbist_fail, 1, edge_count);
      watch("runoff.scan_out", top_scan_out, 20, edge_count);
      watch("runoff_lane.room", room, 1, edge_count);
      watch("runoff_lane.busy", busy, 1, edge_count);
      watch("runoff_lane.set_free", set_free, 2, edge_count);
      watch("runoff_lane.run_wr_req", run_wr_req, 1, edge_count);
      watch("runoff_lane.run_rd_req", run_rd_req, 1, edge_count);
      watch("runoff_lane.bin_valid", bin_valid, 1, edge_count);
      watch("runoff_lane.mbist_fail", lane_mbist_fail, 1, edge_count);
      if (edge_count % 50 == 0)
        $display("reset_xcheck: edge %0d, %0d unknown samples so far", edge_count, failures);
    end

    $display("reset_xcheck: after %0d edges img_tready %b prm_tready %b rat_tvalid %b mbist_done %b room %b busy %b set_free %b",
             CHECK_EDGES, img_tready, prm_tready, rat_tvalid, mbist_done, room, busy, set_free);
    $display("reset_xcheck: scan_out %b at the top, %b at the lane", top_scan_out, lane_scan_out);
    if (failures == 0) begin
      $display("RESET_XCHECK PASS");
    end else begin
      $error("reset_xcheck: %0d unknown samples", failures);
      $display("RESET_XCHECK FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #10000;
    $error("reset_xcheck: watchdog expired");
    $display("RESET_XCHECK FAIL");
    $finish;
  end

endmodule
