// Ratio unit

module ratio_unit
  import runoff_pkg::*;
#(
  parameter int OUT_DEPTH = 22
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             in_valid,
  input  logic [BIN_W-1:0] in_bin,
  input  logic [15:0]      in_prompt,
  input  logic [15:0]      in_add,
  input  logic [3:0]       in_k,
  input  logic             in_last,
  output logic             in_ready,
  output logic [31:0]      rat_tdata,
  output logic             rat_tvalid,
  output logic             rat_tlast,
  input  logic             rat_tready,
  output logic             idle
);

  // two quotient bits per division stage, 26 bits in all
  localparam int DIV_STAGES = 13;
  localparam int QUOT_W = 2 * DIV_STAGES;
  localparam int CHAIN = DIV_STAGES + 2;

  function automatic logic [3:0] leading_zeros16(input logic [15:0] value);
    leading_zeros16 = 4'd0;
    for (int i = 0; i < 16; i++)
      if (value[i])
        leading_zeros16 = 4'(15 - i);
  endfunction

  function automatic logic [4:0] leading_zeros32(input logic [31:0] value);
    leading_zeros32 = 5'd0;
    for (int i = 0; i < 32; i++)
      if (value[i])
        leading_zeros32 = 5'(31 - i);
  endfunction

  logic [CHAIN-1:0] valid;
  logic             chain_clk;

  // clock the valid chain while anything is in flight
  clock_gate u_chain_gate (
    .clk        (clk),
    .enable     (in_valid || (|valid) || !rst_n),
    .test_enable(test_enable),
    .gclk       (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[CHAIN-2:0], in_valid};
  end

  // form the denominator and normalize the prompt
  logic        s1_clk;
  logic [31:0] add_scaled;
  logic [3:0]  prompt_shift;
  logic [31:0] s1_den;
  logic [15:0] s1_num;
  logic [3:0]  s1_num_shift;
  logic        s1_num_zero;
  logic        s1_last;

  clock_gate u_s1_gate (
    .clk        (clk),
    .enable     (in_valid || !rst_n),
    .test_enable(test_enable),
    .gclk       (s1_clk)
  );

  assign add_scaled = {16'b0, in_add} << in_k;
  assign prompt_shift = leading_zeros16(in_prompt);

  always_ff @(posedge s1_clk) begin
    s1_den <= {{(32 - BIN_W){1'b0}}, in_bin} + add_scaled;
    s1_num <= in_prompt << prompt_shift;
    s1_num_shift <= prompt_shift;
    s1_num_zero <= in_prompt == 16'd0;
    s1_last <= in_last;
  end

  // normalize the denominator and set the exponent
  logic        s2_clk;
  logic [4:0]  den_shift;
  logic [30:0] s2_den;
  logic [31:0] den_normal;
  logic [15:0] s2_num;
  logic [7:0]  s2_exp;
  logic        s2_zero;
  logic        s2_last;

  clock_gate u_s2_gate (
    .clk        (clk),
    .enable     (valid[0] || !rst_n),
    .test_enable(test_enable),
    .gclk       (s2_clk)
  );

  assign den_shift = leading_zeros32(s1_den);
  assign den_normal = s1_den << den_shift;

  // Bias the exponent for a quotient of at least 1. Rounding lowers it by one
  // when the quotient is below 1.
  always_ff @(posedge s2_clk) begin
    s2_den <= den_normal[30:0];
    s2_num <= s1_num;
    s2_exp <= 8'd111 + 8'(den_shift) - 8'(s1_num_shift);
    s2_zero <= s1_num_zero || s1_den == 32'd0;
    s2_last <= s1_last;
  end

  // divide, two restoring steps a stage
  logic [32:0]       div_rem  [DIV_STAGES+1];
  logic [30:0]       div_den  [DIV_STAGES+1];
  logic [QUOT_W-1:0] div_quot [DIV_STAGES+1];
  logic [7:0]        div_exp  [DIV_STAGES+1];
  logic              div_zero [DIV_STAGES+1];
  logic              div_last [DIV_STAGES+1];

  assign div_rem[0] = {1'b0, s2_num, 16'b0};
  assign div_den[0] = s2_den;
  assign div_quot[0] = '0;
  assign div_exp[0] = s2_exp;
  assign div_zero[0] = s2_zero;
  assign div_last[0] = s2_last;

  for (genvar stage = 0; stage < DIV_STAGES; stage++) begin : g_div
    logic        stage_clk;
    logic [32:0] divisor;
    logic [33:0] first_diff;
    logic        first_bit;
    logic [32:0] first_rem;
    logic [33:0] second_diff;
    logic        second_bit;
    logic [32:0] second_rem;
    logic [32:0]       rem_q;
    logic [30:0]       den_q;
    logic [QUOT_W-1:0] quot_q;
    logic [7:0]        exp_q;
    logic              zero_q;
    logic              last_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (valid[stage+1] || !rst_n),
      .test_enable(test_enable),
      .gclk       (stage_clk)
    );

    assign divisor = {2'b01, div_den[stage]};

    // take the first quotient bit
    assign first_diff = {1'b0, div_rem[stage]} - {1'b0, divisor};
    assign first_bit = !first_diff[33];
    assign first_rem = first_bit ? {first_diff[31:0], 1'b0} : {div_rem[stage][31:0], 1'b0};

    // take the second quotient bit
    assign second_diff = {1'b0, first_rem} - {1'b0, divisor};
    assign second_bit = !second_diff[33];
    assign second_rem = second_bit ? {second_diff[31:0], 1'b0} : {first_rem[31:0], 1'b0};

    always_ff @(posedge stage_clk) begin
      rem_q <= second_rem;
      den_q <= div_den[stage];
      quot_q <= {div_quot[stage][QUOT_W-3:0], first_bit, second_bit};
      exp_q <= div_exp[stage];
      zero_q <= div_zero[stage];
      last_q <= div_last[stage];
    end

    assign div_rem[stage+1] = rem_q;
    assign div_den[stage+1] = den_q;
    assign div_quot[stage+1] = quot_q;
    assign div_exp[stage+1] = exp_q;
    assign div_zero[stage+1] = zero_q;
    assign div_last[stage+1] = last_q;
  end

  // round to nearest and pack
  logic [QUOT_W-1:0] quot;
  logic [23:0]       mant;
  logic              guard;
  logic [7:0]        exp_base;
  logic [24:0]       mant_rounded;
  logic [7:0]        exp_final;
  logic [31:0]       result;

  assign quot = div_quot[DIV_STAGES];

  always_comb begin
    if (quot[QUOT_W-1]) begin
      mant = quot[QUOT_W-1:2];
      guard = quot[1];
      exp_base = div_exp[DIV_STAGES];
    end else begin
      mant = quot[QUOT_W-2:1];
      guard = quot[0];
      exp_base = div_exp[DIV_STAGES] - 8'd1;
    end
  end

  // Round up on the guard bit alone. A tie would need an exact quotient with
  // 25 significant bits, but an exact P / D has at most the 16 bits of P, so a
  // set guard bit always has nonzero bits below it.
  assign mant_rounded = {1'b0, mant} + 25'(guard);
  assign exp_final = exp_base + 8'(mant_rounded[24]);
  assign result = div_zero[DIV_STAGES] ? 32'd0 : {1'b0, exp_final, mant_rounded[22:0]};

  // queue the ratios for the port
  ratio_out #(
    .DEPTH(OUT_DEPTH)
  ) u_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .issue      (in_valid),
    .credit     (in_ready),
    .wr_valid   (valid[CHAIN-1]),
    .wr_data    (result),
    .wr_last    (div_last[DIV_STAGES]),
    .rat_tdata  (rat_tdata),
    .rat_tvalid (rat_tvalid),
    .rat_tlast  (rat_tlast),
    .rat_tready (rat_tready),
    .idle       (idle)
  );

endmodule
