// SRAM simulation model

// Writes replace the word. The output is defined only after a read edge; after
// a write or an edge without chip enable it is scrambled, so that no design can
// rely on the output holding.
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
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {rd_out[62:0], ~rd_out[63]} ^ 64'h9e37_79b9_7f4a_7c15;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {rd_out[62:0], ~rd_out[63]} ^ 64'h9e37_79b9_7f4a_7c15;
    end
  end

endmodule
