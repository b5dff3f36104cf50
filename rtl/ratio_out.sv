// Ratio output queue and port registers

module ratio_out #(
  parameter int DEPTH = 22,
  parameter int SLACK = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        issue,
  output logic        credit,
  input  logic        wr_valid,
  input  logic [31:0] wr_data,
  input  logic        wr_last,
  output logic [31:0] rat_tdata,
  output logic        rat_tvalid,
  output logic        rat_tlast,
  input  logic        rat_tready,
  output logic        idle
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [PTR_W-1:0]   wr_ptr;
  logic [PTR_W-1:0]   rd_ptr;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] pending;
  logic [COUNT_W-1:0] pending_next;
  logic [32:0]        entry [DEPTH];

  logic               taken;
  logic               reset_tail;
  logic [PTR_W-1:0]   head_ptr;
  logic               head_valid;
  logic [32:0]        head_entry;

  function automatic logic [PTR_W-1:0] wrap_next(input logic [PTR_W-1:0] ptr);
    wrap_next = (ptr == PTR_W'(DEPTH - 1)) ? '0 : ptr + PTR_W'(1);
  endfunction

  // The queue learns of a port transfer one edge late, from the taken
  // register, so that the port input stays off the queue logic.
  assign head_ptr = taken ? wrap_next(rd_ptr) : rd_ptr;
  assign head_valid = count > COUNT_W'(taken);

  // select the head entry
  always_comb begin
    head_entry = '0;
    for (int index = 0; index < DEPTH; index++)
      if (head_ptr == PTR_W'(index))
        head_entry = entry[index];
  end

  // write the queue entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [32:0] value;

    clock_gate u_gate (
      .clk        (clk),
      .enable     ((wr_valid && wr_ptr == PTR_W'(index)) || !rst_n),
      .test_enable(test_enable),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= {wr_last, wr_data};

    assign entry[index] = value;
  end

  // count entries and grant credit
  logic control_clk;

  // Keep the gate open for one edge after reset, so that the credit rises.
  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (issue || wr_valid || taken || reset_tail || !rst_n),
    .test_enable(test_enable),
    .gclk       (control_clk)
  );

  assign pending_next = pending + COUNT_W'(issue) - COUNT_W'(taken);

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
      pending <= '0;
      credit <= 1'b0;
      reset_tail <= 1'b1;
    end else begin
      if (wr_valid)
        wr_ptr <= wrap_next(wr_ptr);
      rd_ptr <= head_ptr;
      count <= count + COUNT_W'(wr_valid) - COUNT_W'(taken);
      pending <= pending_next;
      credit <= pending_next <= COUNT_W'(DEPTH - SLACK);
      reset_tail <= 1'b0;
    end
  end

  // drive the port registers
  logic port_load;
  logic port_clk;
  logic track_clk;

  // Load the port registers through their clock gate, so that rat_tready
  // reaches only two gate enables and the taken register.
  assign port_load = (!rat_tvalid || rat_tready) && (rat_tvalid || head_valid);

  clock_gate u_port_gate (
    .clk        (clk),
    .enable     (port_load || !rst_n),
    .test_enable(test_enable),
    .gclk       (port_clk)
  );

  // Clear the valid at once with the synchronized reset, so that no ratio is
  // given at an edge while rst_n is low
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n)
      rat_tvalid <= 1'b0;
    else
      rat_tvalid <= head_valid;
  end

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      rat_tdata <= '0;
      rat_tlast <= 1'b0;
    end else begin
      if (head_valid) begin
        rat_tdata <= head_entry[31:0];
        rat_tlast <= head_entry[32];
      end
    end
  end

  // note a transfer into the port registers
  clock_gate u_track_gate (
    .clk        (clk),
    .enable     (port_load || taken || !rst_n),
    .test_enable(test_enable),
    .gclk       (track_clk)
  );

  always_ff @(posedge track_clk) begin
    if (!rst_n)
      taken <= 1'b0;
    else
      taken <= port_load && head_valid;
  end

  assign idle = pending == '0 && !rat_tvalid;

endmodule
