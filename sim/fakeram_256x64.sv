// SRAM simulation model

`include "tb/runoff_tb_pkg.svh"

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

  // Checks of the access sequence, armed by the testbench through
  // runoff_tb_pkg. A rotation buffer macro finds its lane, bank and SRAM in
  // its instance name, which the RTL, the mutated copy and the flattened
  // netlists all keep as u_laneL ... g_bank[B].g_sram[K]. Other macros get
  // the memory test check alone.
  string name;
  int lane = -1;
  int bank = -1;
  int sram = -1;
  int group_of [256];
  int slot_of [256];
  int ring_start [runoff_tb_pkg::GROUPS];
  int ring_size [runoff_tb_pkg::GROUPS];
  int march_step = 0;

  function automatic int digit_after(input string text, input string key);
    byte character;
    for (int i = 0; i + key.len() < text.len(); i++) begin
      character = text[i + key.len()];
      if (text.substr(i, i + key.len() - 1) == key && character >= 8'h30 && character <= 8'h39)
        return int'(character) - 'h30;
    end
    return -1;
  endfunction

  initial begin
    name = $sformatf("%m");
    runoff_tb_pkg::sram_models++;
    lane = digit_after(name, "u_lane");
    bank = digit_after(name, "g_bank[");
    sram = digit_after(name, "g_sram[");
    for (int address = 0; address < 256; address++) begin
      group_of[address] = -1;
      slot_of[address] = 0;
    end
    if (lane >= 0 && lane < runoff_tb_pkg::LANES && bank >= 0 && bank < 4 && sram >= 0 && sram < 3) begin
      runoff_tb_pkg::ring_srams++;
      for (int group = sram; group < runoff_tb_pkg::GROUPS; group += 3) begin
        ring_start[group] = runoff_pkg::ring_base(group);
        ring_size[group] = runoff_pkg::ring_words(group);
        for (int slot = 0; slot < ring_size[group]; slot++) begin
          group_of[ring_start[group] + slot] = group;
          slot_of[ring_start[group] + slot] = slot;
        end
      end
    end else begin
      lane = -1;
    end
  end

  // check a write against the ring order and a read against the view's read range
  task automatic check_ring_access();
    int group;
    int row;
    int newest;
    int quad;
    int expected;
    int view;
    group = group_of[addr_in];
    if (group < 0) begin
      runoff_tb_pkg::sram_error($sformatf("%s: %s at address %0d, outside every ring of SRAM %0d",
                                          name, we_in ? "write" : "read", addr_in, sram));
      return;
    end

    // a write takes the next row of its column group
    if (we_in) begin
      row = runoff_tb_pkg::newest_row[lane][group] + 1;
      expected = ring_start[group] + (row >> 2) % ring_size[group];
      if (row % 4 != bank || int'(addr_in) != expected)
        runoff_tb_pkg::sram_error($sformatf("%s: write of column group %0d at address %0d, but its row %0d is due in bank %0d at address %0d",
                                            name, group, addr_in, row, row % 4, expected));
      runoff_tb_pkg::newest_row[lane][group] = row;
      return;
    end

    // a read takes the newest row written in this bank and slot
    newest = runoff_tb_pkg::newest_row[lane][group];
    quad = newest >= bank ? (newest - bank) / 4 : -1;
    if (quad >= 0)
      quad = quad - ((quad - slot_of[addr_in]) % ring_size[group] + ring_size[group]) % ring_size[group];
    if (quad < 0) begin
      runoff_tb_pkg::sram_error($sformatf("%s: read of column group %0d at address %0d, which holds no row written since reset",
                                          name, group, addr_in));
      return;
    end
    row = 4 * quad + bank;
    view = row / runoff_tb_pkg::ROWS;
    if (view >= runoff_tb_pkg::lane_views[lane])
      runoff_tb_pkg::sram_error($sformatf("%s: read of row %0d of column group %0d in view %0d of lane %0d, which the case does not send",
                                          name, row % runoff_tb_pkg::ROWS, group, view, lane));
    else if (!runoff_tb_pkg::read_range[runoff_tb_pkg::lane_view[lane][view]][group][row % runoff_tb_pkg::ROWS])
      runoff_tb_pkg::sram_error($sformatf("%s: read of row %0d of column group %0d outside the read range of view %0d",
                                          name, row % runoff_tb_pkg::ROWS, group, runoff_tb_pkg::lane_view[lane][view]));
  endtask

  // check one operation of March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  task automatic check_march_access();
    int element;
    int index;
    int address;
    bit read;
    bit value;
    if (march_step >= runoff_tb_pkg::MARCH_OPS) begin
      runoff_tb_pkg::sram_error($sformatf("%s: access at address %0d after the memory test of this SRAM", name, addr_in));
      return;
    end
    if (march_step < 256) begin
      element = 0;
      index = march_step;
      read = 1'b0;
    end else if (march_step < 2304) begin
      element = 1 + (march_step - 256) / 512;
      index = (march_step - 256) % 512 / 2;
      read = march_step % 2 == 0;
    end else begin
      element = 5;
      index = march_step - 2304;
      read = 1'b1;
    end
    address = (element == 3 || element == 4) ? 255 - index : index;
    value = read ? (element == 2 || element == 4) : (element == 1 || element == 3);
    if (we_in == read || int'(addr_in) != address)
      runoff_tb_pkg::sram_error($sformatf("%s: memory test operation %0d is %s at address %0d, March C- element %0d expects %s at %0d",
                                          name, march_step, we_in ? "a write" : "a read", addr_in, element,
                                          read ? "a read" : "a write", address));
    else if (!read && wd_in != {64{value}})
      runoff_tb_pkg::sram_error($sformatf("%s: memory test writes %h at address %0d, March C- element %0d writes all %0d",
                                          name, wd_in, addr_in, element, value));
    else if (read && mem[addr_in] != {64{value}})
      runoff_tb_pkg::sram_error($sformatf("%s: memory test reads %h at address %0d, March C- element %0d expects all %0d",
                                          name, mem[addr_in], addr_in, element, value));
    march_step++;
    if (march_step == runoff_tb_pkg::MARCH_OPS)
      runoff_tb_pkg::march_finished++;
  endtask

  always @(posedge clk) begin
    if (runoff_tb_pkg::sram_check != runoff_tb_pkg::SRAM_CHECK_MARCH)
      march_step = 0;
    if (ce_in) begin
      if (runoff_tb_pkg::sram_check == runoff_tb_pkg::SRAM_CHECK_TRAFFIC && lane >= 0)
        check_ring_access();
      else if (runoff_tb_pkg::sram_check == runoff_tb_pkg::SRAM_CHECK_MARCH)
        check_march_access();
    end
  end

endmodule
