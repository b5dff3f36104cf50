// Reset and memory test start synchronizers

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic mbist_start,
  output logic rst_sync_n,
  output logic mbist_request
);

  localparam int STAGES = 6;

  logic [STAGES-1:0] release_chain;
  logic              start_sync;
  logic              start_previous;

  // Assert at once, release after two synchronizing stages and four more
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      release_chain <= '0;
    else
      release_chain <= {release_chain[STAGES-2:0], 1'b1};
  end

  assign rst_sync_n = release_chain[STAGES-1];

  // synchronize the test start
  sync_2ff u_start_sync (
    .clk(clk),
    .d  (mbist_start),
    .q  (start_sync)
  );

  // Detect the rising edge. The previous value resets high, so a start
  // input held high through reset is not taken as a request.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      start_previous <= 1'b1;
      mbist_request <= 1'b0;
    end else begin
      start_previous <= start_sync;
      mbist_request <= start_sync && !start_previous;
    end
  end

endmodule
