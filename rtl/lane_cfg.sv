// Lane coefficient sets

module lane_cfg
  import runoff_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            test_enable,
  input  logic                                            cfg_valid,
  input  logic [CFG_ADDR_W-1:0]                           cfg_addr,
  input  logic [COEF_W-1:0]                               cfg_data,
  output logic [1:0][COEF_W-1:0]                          t_int,
  output logic [1:0][COEF_W-1:0]                          s_int,
  output logic [1:0][7:0][TOF_TAPS-1:0][WEIGHT_W-1:0]     weight
);

  logic [1:0][CFG_REGS-1:0][COEF_W-1:0] registers;

  // one gated register per set and address
  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar index = 0; index < CFG_REGS; index++) begin : g_register
      logic write;
      logic gclk;

      assign write = cfg_valid && cfg_addr[6] == set[0] && cfg_addr[5:0] == 6'(index);

      clock_gate u_gate (
        .clk        (clk),
        .enable     (write || !rst_n),
        .test_enable(test_enable),
        .gclk       (gclk)
      );

      // load the written value, or zero in reset
      always_ff @(posedge gclk) begin
        if (!rst_n)
          registers[set][index] <= '0;
        else if (write)
          registers[set][index] <= cfg_data;
      end
    end

    // split the set into its fields
    assign t_int[set] = registers[set][CFG_T];
    assign s_int[set] = registers[set][CFG_S];
    for (genvar q = 0; q < 8; q++) begin : g_position
      for (genvar k = 0; k < TOF_TAPS; k++) begin : g_tap
        assign weight[set][q][k] = registers[set][CFG_W0 + q * TOF_TAPS + k];
      end
    end
  end

endmodule
