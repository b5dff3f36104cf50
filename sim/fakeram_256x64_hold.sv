// SRAM power model

// The same macro with an output that holds after an edge without a read, as
// a macro's output latch does. Power runs use it, so that the workload's
// activity is not inflated by the functional model's scrambled outputs.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    else if (ce_in)
      rd_out <= mem[addr_in];
  end

endmodule
