// March C- memory test

module mbist
  import runoff_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  request,
  input  logic                  idle,
  input  logic                  quiet,
  output logic                  close,

  output logic [LANES:0]        test_en,
  output logic [LANES:0][3:0]   test_sel,
  output logic [LANES:0]        test_ce,
  output logic [LANES:0]        test_we,
  output logic [LANES:0][7:0]   test_addr,
  output logic [LANES:0]        test_data,
  output logic [LANES:0]        test_check,
  input  logic [LANES:0]        test_fail,

  output logic                  mbist_done,
  output logic                  mbist_fail
);

  localparam int SRAMS = 12;
  localparam int ELEMENTS = 6;
  localparam int DRAIN_CYCLES = 16;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    DONE
  } state_t;

  state_t      state;
  logic        accept;
  logic        run_clk;
  logic [3:0]  step;
  logic [2:0]  element;
  logic        phase;
  logic [7:0]  counter;
  logic [3:0]  drain_count;
  logic        drain_end;
  logic        last_op;
  logic        element_end;
  logic        read_op;
  logic        expected;
  logic        write_value;
  logic        descending;
  logic [LANES:0] fail_seen;

  // Accept a request only while the block is idle and the streams are quiet.
  // idle reaches back two edges, so quiet covers the last edge and the
  // accepting one, after which both readies are 0.
  assign accept = (state == IDLE) && request && idle && quiet;
  assign close = accept || (state != IDLE);
  assign drain_end = (state == DRAIN) && (drain_count == 4'(DRAIN_CYCLES - 1));

  // Decode the current operation. Element 0 writes, element 5 reads, and the
  // others read then write the complement at every address.
  assign read_op = (element == 3'd5) || ((element != 3'd0) && !phase);
  assign expected = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign element_end = (counter == 8'd255) && (phase || element == 3'd0 || element == 3'd5);
  assign last_op = element_end && (element == 3'(ELEMENTS - 1)) && (step == 4'(SRAMS - 1));

  // sequence the test and hold its result until reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      fail_seen <= '0;
    end else begin
      fail_seen <= test_fail;
      case (state)
        IDLE: begin
          if (accept)
            state <= RUN;
        end
        RUN: begin
          if (last_op)
            state <= DRAIN;
        end
        DRAIN: begin
          if (drain_end) begin
            state <= DONE;
            mbist_done <= 1'b1;
            mbist_fail <= |fail_seen;
          end
        end
        default: state <= DONE;
      endcase
    end
  end

  // run the counters and test ports only during the test
  clock_gate u_run_gate (
    .clk        (clk),
    .enable     ((state == RUN) || (state == DRAIN) || !rst_n),
    .test_enable(test_enable),
    .gclk       (run_clk)
  );

  // step through addresses, elements and SRAMs
  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      step <= '0;
      element <= '0;
      phase <= 1'b0;
      counter <= '0;
      drain_count <= '0;
    end else if (state == RUN) begin
      if (element != 3'd0 && element != 3'd5)
        phase <= !phase;
      if (phase || element == 3'd0 || element == 3'd5)
        counter <= counter + 8'd1;
      if (element_end) begin
        phase <= 1'b0;
        if (element == 3'(ELEMENTS - 1)) begin
          element <= '0;
          step <= step + 4'd1;
        end else begin
          element <= element + 3'd1;
        end
      end
    end else begin
      drain_count <= drain_count + 4'd1;
    end
  end

  // Drive one register copy for each lane and one for the prompt FIFO.
  // The test port stays selected through the drain so the last reads compare.
  for (genvar u = 0; u <= LANES; u++) begin : g_port
    always_ff @(posedge run_clk) begin
      if (!rst_n) begin
        test_en[u] <= 1'b0;
        test_ce[u] <= 1'b0;
        test_we[u] <= 1'b0;
        test_check[u] <= 1'b0;
        test_sel[u] <= '0;
        test_addr[u] <= '0;
        test_data[u] <= 1'b0;
      end else begin
        test_en[u] <= (state == RUN) || ((state == DRAIN) && !drain_end);
        test_ce[u] <= (state == RUN);
        test_we[u] <= (state == RUN) && !read_op;
        test_check[u] <= (state == RUN) && read_op;
        test_sel[u] <= step;
        test_addr[u] <= descending ? ~counter : counter;
        test_data[u] <= read_op ? expected : write_value;
      end
    end
  end

endmodule
