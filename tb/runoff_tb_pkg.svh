// Runoff-OSEM testbench package

// The SRAM model and the testbench both include this file, because a flow
// may compile either without the other.
`ifndef RUNOFF_TB_PKG_SVH
`define RUNOFF_TB_PKG_SVH

package runoff_tb_pkg;

  localparam int LANES = 4;
  localparam int GROUPS = 36;
  localparam int ROWS = 128;
  localparam int CASE_VIEWS = 16;
  localparam int SRAMS = 52;
  localparam int MARCH_OPS = 2560;

  // what the SRAM models check
  typedef enum int {
    SRAM_CHECK_OFF,
    SRAM_CHECK_TRAFFIC,
    SRAM_CHECK_MARCH
  } sram_check_t;

  sram_check_t sram_check = SRAM_CHECK_OFF;

  // results of the SRAM models
  int sram_errors = 0;
  string sram_message = "";
  int sram_models = 0;
  int ring_srams = 0;
  int march_finished = 0;

  // words each view of the case may read, by column group and row
  bit [ROWS-1:0] read_range [CASE_VIEWS][GROUPS];

  // case view of every view that a lane takes after reset
  int lane_view [LANES][CASE_VIEWS];
  int lane_views [LANES];

  // newest input row written for each lane and group, counted across views from reset
  int newest_row [LANES][GROUPS];

  // record an SRAM check failure for the testbench to report
  function automatic void sram_error(input string message);
    sram_errors++;
    sram_message = message;
    $display("SRAM CHECK: %s", message);
  endfunction

  // forget the rows written before a reset
  function automatic void clear_rows();
    for (int lane = 0; lane < LANES; lane++)
      for (int group = 0; group < GROUPS; group++)
        newest_row[lane][group] = -1;
  endfunction

endpackage

`endif
