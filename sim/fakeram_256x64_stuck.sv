// SRAM model with a stuck bit

// Bit 37 of the SRAM in lane 2, bank 1, position 2 reads as 1 whatever was
// written, so that the memory test must report a failure.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:255];
  logic [63:0] stuck;

  function automatic bit has(input string text, input string key);
    for (int i = 0; i + key.len() <= text.len(); i++)
      if (text.substr(i, i + key.len() - 1) == key)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string name;
    name = $sformatf("%m");
    stuck = '0;
    if (has(name, "u_lane2") && has(name, "g_bank[1].g_sram[2]")) begin
      stuck[37] = 1'b1;
      $display("fakeram_256x64: %s reads bit 37 stuck at 1", name);
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    else if (ce_in)
      rd_out <= mem[addr_in] | stuck;
  end

endmodule
