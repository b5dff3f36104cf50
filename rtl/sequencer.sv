// Lane side enables and idle detection

module sequencer
  import runoff_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [LANES-1:0] beat_send,
  input  logic [LANES-1:0] lane_run_wr_req,
  input  logic [LANES-1:0] lane_run_rd_req,
  input  logic [LANES-1:0] lane_busy,
  input  logic [LANES-1:0] merge_room,
  output logic [LANES-1:0] run_wr,
  output logic [LANES-1:0] run_rd,

  input  logic             units_idle,
  output logic             idle
);

  logic [LANES-1:0] run_wr_req;
  logic [LANES-1:0] run_rd_req;
  logic [LANES-1:0] busy;

  // capture the lane requests beside their pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_wr_req <= '0;
      run_rd_req <= '0;
      busy <= '0;
    end else begin
      run_wr_req <= lane_run_wr_req;
      run_rd_req <= lane_run_rd_req;
      busy <= lane_busy;
    end
  end

  // Issue the side enables at the same edge as the beat they carry. A lane
  // fires that side three edges later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_wr <= '0;
      run_rd <= '0;
    end else begin
      run_wr <= beat_send | run_wr_req;
      run_rd <= run_rd_req & merge_room;
    end
  end

  // report idle when no lane, unit or side has work
  always_ff @(posedge clk) begin
    if (!rst_n)
      idle <= 1'b0;
    else
      idle <= units_idle && !(|busy) && !(|run_wr) && !(|run_rd) && !(|run_wr_req) && !(|run_rd_req);
  end

endmodule
