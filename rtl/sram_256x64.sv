// SRAM wrapper with memory test compare

module sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  output logic        fail
);

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic        check_pending;
  logic        check_value;

  // select the test port while the memory test runs
  assign ram_ce = bist_en ? bist_ce : ce;
  assign ram_we = bist_en ? bist_we : we;
  assign ram_addr = bist_en ? bist_addr : addr;
  assign ram_wdata = bist_en ? {64{bist_data}} : wdata;

  fakeram_256x64 u_ram (
    .clk    (clk),
    .ce_in  (ram_ce),
    .we_in  (ram_we),
    .addr_in(ram_addr),
    .wd_in  (ram_wdata),
    .rd_out (rdata)
  );

  // compare a test read on the edge after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pending <= 1'b0;
      check_value <= 1'b0;
      fail <= 1'b0;
    end else begin
      check_pending <= bist_en && bist_ce && !bist_we && bist_check;
      check_value <= bist_data;
      if (check_pending && rdata != {64{check_value}})
        fail <= 1'b1;
    end
  end

endmodule
