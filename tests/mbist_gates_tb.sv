// Memory test bench

module mbist_gates_tb;

  localparam int RESET_EDGES = 16;
  localparam int TEST_CYCLES = 30720;
  localparam int SLACK_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mbist_start = 1'b0;
  logic img_tready;
  logic prm_tready;
  logic rat_tvalid;
  logic mbist_done;
  logic mbist_fail;

  always #0.5 clk = ~clk;

  runoff dut (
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
    .rat_tdata  (),
    .rat_tvalid (rat_tvalid),
    .rat_tlast  (),
    .rat_tready (1'b1),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (20'd0),
    .scan_out   (),
    .mbist_start(mbist_start),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  int errors = 0;
  int cycles = 0;
  bit running = 1'b0;

  // Check that the streams stay closed while the test runs
  always @(negedge clk) begin
    if (running && (img_tready !== 1'b0 || prm_tready !== 1'b0 || rat_tvalid !== 1'b0)) begin
      errors++;
      if (errors <= 5)
        $display("mbist_gates: a stream opened at cycle %0d of the test", cycles);
    end
  end

  initial begin
    $assertoff(0, dut);
    repeat (RESET_EDGES) @(posedge clk);
    #0.2 rst_n = 1'b1;
    $asserton(0, dut);
    repeat (40) @(posedge clk);

    // Pulse the start for a few cycles, as the synchronizer needs
    $display("mbist_gates: starting the memory test");
    #0.2 mbist_start = 1'b1;
    repeat (4) @(posedge clk);
    #0.2 mbist_start = 1'b0;
    running = 1'b1;

    // Wait for done
    while (mbist_done !== 1'b1 && cycles < TEST_CYCLES + SLACK_CYCLES) begin
      @(posedge clk);
      cycles++;
      if (cycles % 5000 == 0)
        $display("mbist_gates: cycle %0d, fail %b", cycles, mbist_fail);
    end
    #0.5;
    $display("mbist_gates: done %b fail %b after %0d cycles", mbist_done, mbist_fail, cycles);

    // Hold the result for a while
    repeat (20) @(posedge clk);
    #0.5;
    if (mbist_done !== 1'b1) begin
      errors++;
      $display("mbist_gates: done never rose or did not hold");
    end
    if (mbist_fail !== 1'b0) begin
      errors++;
      $display("mbist_gates: the test reports a failing SRAM (fail = %b)", mbist_fail);
    end
    if (cycles < TEST_CYCLES) begin
      errors++;
      $display("mbist_gates: done after %0d cycles, expected at least %0d", cycles, TEST_CYCLES);
    end

    if (errors == 0) begin
      $display("MBIST_GATES PASS");
    end else begin
      $error("mbist_gates: %0d errors", errors);
      $display("MBIST_GATES FAIL");
    end
    $finish;
  end

endmodule
