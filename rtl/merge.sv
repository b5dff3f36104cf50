// Lane output merge

module merge
  import runoff_pkg::*;
#(
  parameter int DEPTH = 24,
  parameter int ROOM_MARGIN = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic [LANES-1:0]            bin_valid,
  input  logic [LANES-1:0][BIN_W-1:0] bin_data,
  output logic [LANES-1:0]            room,
  input  logic                        view_valid,
  input  logic                        view_set,
  output logic                        view_take,
  input  logic [1:0][3:0]             set_k,
  input  logic [1:0][LANES-1:0]       set_mask,
  output logic [1:0]                  set_busy,
  output logic                        view_done,
  input  logic                        prompt_valid,
  input  logic [31:0]                 prompt_data,
  output logic                        prompt_pop,
  input  logic                        ratio_ready,
  output logic                        out_valid,
  output logic [BIN_W-1:0]            out_bin,
  output logic [15:0]                 out_prompt,
  output logic [15:0]                 out_add,
  output logic [3:0]                  out_k,
  output logic                        out_last,
  output logic                        idle
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int LANE_W = $clog2(LANES);
  localparam int ROUNDS = SIDE * BINS;
  localparam int ROUND_W = $clog2(ROUNDS);

  function automatic logic [LANE_W-1:0] lowest_lane(input logic [LANES-1:0] mask);
    lowest_lane = '0;
    for (int i = LANES - 1; i >= 0; i--)
      if (mask[i])
        lowest_lane = LANE_W'(i);
  endfunction

  function automatic logic [LANE_W-1:0] highest_lane(input logic [LANES-1:0] mask);
    highest_lane = '0;
    for (int i = 0; i < LANES; i++)
      if (mask[i])
        highest_lane = LANE_W'(i);
  endfunction

  function automatic logic [LANE_W-1:0] next_lane(input logic [LANE_W-1:0] lane,
                                                   input logic [LANES-1:0] mask);
    next_lane = lane;
    for (int i = LANES - 1; i >= 0; i--)
      if (mask[i] && i > int'(lane))
        next_lane = LANE_W'(i);
  endfunction

  // hold the view being merged
  logic                active;
  logic                current_set;
  logic [LANES-1:0]    current_mask;
  logic [3:0]          current_k;
  logic [LANE_W-1:0]   current_lane;
  logic [LANE_W-1:0]   first_lane;
  logic [LANE_W-1:0]   final_lane;
  logic [ROUND_W-1:0]  round;
  logic                round_final;

  logic [LANES-1:0]    lane_ready;
  logic [BIN_W-1:0]    lane_head [LANES];
  logic                pop;
  logic                round_end;
  logic                view_end;

  assign pop = active && lane_ready[current_lane] && prompt_valid && ratio_ready;
  assign prompt_pop = pop;
  assign round_end = current_lane == final_lane;
  assign view_end = round_end && round_final;
  assign view_take = !active && view_valid;

  // queue the bins of each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [BIN_W-1:0]   entry [DEPTH];
    logic [PTR_W-1:0]   wr_ptr;
    logic [PTR_W-1:0]   rd_ptr;
    logic [COUNT_W-1:0] count;
    logic [COUNT_W-1:0] count_next;
    logic               lane_pop;
    logic               lane_clk;
    logic               room_q;
    logic               ready_q;
    logic               reset_tail;

    assign lane_pop = pop && current_lane == LANE_W'(lane);

    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
      logic             entry_clk;
      logic [BIN_W-1:0] value;

      clock_gate u_gate (
        .clk        (clk),
        .enable     ((bin_valid[lane] && wr_ptr == PTR_W'(index)) || !rst_n),
        .test_enable(test_enable),
        .gclk       (entry_clk)
      );

      always_ff @(posedge entry_clk)
        value <= bin_data[lane];

      assign entry[index] = value;
    end

    // Keep the gate open for one edge after reset, so that room rises.
    clock_gate u_lane_gate (
      .clk        (clk),
      .enable     (bin_valid[lane] || lane_pop || reset_tail || !rst_n),
      .test_enable(test_enable),
      .gclk       (lane_clk)
    );

    assign count_next = count + COUNT_W'(bin_valid[lane]) - COUNT_W'(lane_pop);

    always_ff @(posedge lane_clk) begin
      if (!rst_n) begin
        wr_ptr <= '0;
        rd_ptr <= '0;
        count <= '0;
        room_q <= 1'b0;
        ready_q <= 1'b0;
        reset_tail <= 1'b1;
      end else begin
        reset_tail <= 1'b0;
        if (bin_valid[lane])
          wr_ptr <= (wr_ptr == PTR_W'(DEPTH - 1)) ? '0 : wr_ptr + PTR_W'(1);
        if (lane_pop)
          rd_ptr <= (rd_ptr == PTR_W'(DEPTH - 1)) ? '0 : rd_ptr + PTR_W'(1);
        count <= count_next;
        room_q <= count_next <= COUNT_W'(DEPTH - ROOM_MARGIN);
        ready_q <= count_next != '0;
      end
    end

    assign room[lane] = room_q;
    assign lane_ready[lane] = ready_q;

    // select the head entry
    always_comb begin
      lane_head[lane] = '0;
      for (int index = 0; index < DEPTH; index++)
        if (rd_ptr == PTR_W'(index))
          lane_head[lane] = entry[index];
    end
  end

  // serialize in ratio order
  logic serial_clk;

  clock_gate u_serial_gate (
    .clk        (clk),
    .enable     (pop || view_take || view_done || out_valid || !rst_n),
    .test_enable(test_enable),
    .gclk       (serial_clk)
  );

  always_ff @(posedge serial_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      current_set <= 1'b0;
      current_mask <= '0;
      current_k <= '0;
      current_lane <= '0;
      first_lane <= '0;
      final_lane <= '0;
      round <= '0;
      round_final <= 1'b0;
      view_done <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      view_done <= 1'b0;
      out_valid <= pop;

      // take the next view and its settings
      if (view_take) begin
        active <= set_mask[view_set] != '0;
        view_done <= set_mask[view_set] == '0;
        current_set <= view_set;
        current_mask <= set_mask[view_set];
        current_k <= set_k[view_set];
        current_lane <= lowest_lane(set_mask[view_set]);
        first_lane <= lowest_lane(set_mask[view_set]);
        final_lane <= highest_lane(set_mask[view_set]);
        round <= '0;
        round_final <= 1'b0;
      end

      // step to the next enabled lane, then the next bin
      if (pop) begin
        if (round_end) begin
          current_lane <= first_lane;
          round <= round + ROUND_W'(1);
          round_final <= round == ROUND_W'(ROUNDS - 2);
        end else begin
          current_lane <= next_lane(current_lane, current_mask);
        end
        if (view_end) begin
          active <= 1'b0;
          view_done <= 1'b1;
        end
      end
    end
  end

  // register the issue to the ratio unit
  logic output_clk;

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (pop || !rst_n),
    .test_enable(test_enable),
    .gclk       (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_bin <= lane_head[current_lane];
    out_prompt <= prompt_data[15:0];
    out_add <= prompt_data[31:16];
    out_k <= current_k;
    out_last <= view_end;
  end

  // report sets in use and idle
  for (genvar set = 0; set < 2; set++) begin : g_set_busy
    assign set_busy[set] = active && current_set == 1'(set);
  end

  assign idle = !active && lane_ready == '0 && !out_valid;

endmodule
