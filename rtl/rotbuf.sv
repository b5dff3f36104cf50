// Rotation buffer

module rotbuf
  import runoff_pkg::*;
#(
  parameter int STAGING_DEPTH = 4,
  parameter int STAGING_HOLD = 2,
  parameter int LEAD_ROWS = 54,
  parameter int INFO_W = 51
) (
  input  logic                     clk,
  input  logic                     clk_wr,
  input  logic                     clk_rd,
  input  logic                     clk_sram,
  input  logic                     rst_n,
  input  logic                     wr_fire,
  input  logic                     rd_fire,
  input  logic                     rd_next,

  // intermediate rows from the first shear
  input  logic                     word_valid,
  input  logic [6:0]               word_row,
  input  logic [5:0]               word_group,
  input  logic [63:0]              word_data,
  input  logic                     word_last,
  output logic                     word_ready,

  // rows and column group of a read step
  input  logic                     req_valid,
  input  logic                     req_read,
  input  logic [1:0]               req_view,
  input  logic [6:0]               req_ray,
  input  logic signed [8:0]        req_row,
  input  logic [5:0]               req_group,
  input  logic                     req_pixel,
  input  logic                     req_second0,
  input  logic                     req_second1,
  input  logic [INFO_W-1:0]        req_info,
  input  logic [8:0]               req_position,

  // operands of the interpolation
  output logic                     op_valid,
  output logic [PIX_W-1:0]         op_a0,
  output logic [PIX_W-1:0]         op_b0,
  output logic [PIX_W-1:0]         op_a1,
  output logic [PIX_W-1:0]         op_b1,
  output logic [INFO_W-1:0]        op_info,

  // progress
  output logic [1:0]               views_written,
  output logic [6:0]               rows_written,
  output logic                     staging_busy,
  output logic                     staging_high,
  output logic [8:0]               position,
  output logic                     work,
  output logic                     read_hold,

  // memory test
  input  logic                     test_en,
  input  logic [3:0]               test_sel,
  input  logic                     test_ce,
  input  logic                     test_we,
  input  logic [7:0]               test_addr,
  input  logic                     test_data,
  input  logic                     test_check,
  output logic                     test_fail
);

  localparam int POINTER_W = $clog2(STAGING_DEPTH);

  logic advance;
  logic [POINTER_W:0] staging_count;

  // read step at the issue stage
  logic issue_valid;
  logic [3:0] issue_read;
  logic [3:0][7:0] issue_addr;
  logic [1:0] issue_sram;
  logic [3:0][1:0] issue_bank;
  logic [3:0] issue_zero;
  logic issue_pixel;
  logic [INFO_W-1:0] issue_info;
  logic [1:0] issue_view;
  logic [6:0] issue_ray;

  logic read_would_block;
  logic [8:0] write_limit;
  logic write_allowed;

  function automatic logic [GROUPS-1:0][7:0] base_table();
    for (int g = 0; g < GROUPS; g++)
      base_table[g] = 8'(ring_base(g));
  endfunction

  function automatic logic [GROUPS-1:0][4:0] words_table();
    for (int g = 0; g < GROUPS; g++)
      words_table[g] = 5'(ring_words(g));
  endfunction

  localparam logic [GROUPS-1:0][7:0] RING_BASE = base_table();
  localparam logic [GROUPS-1:0][4:0] RING_WORDS = words_table();

  // write side
  logic [GROUPS-1:0][4:0] write_slot;
  logic [1:0][GROUPS-1:0][4:0] view_slot;
  logic push_view;
  logic push;
  logic pop;
  logic [STAGING_DEPTH-1:0][7:0] staging_addr;
  logic [STAGING_DEPTH-1:0][63:0] staging_data;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [1:0] pop_view;
  logic [6:0] pop_row;
  logic [5:0] pop_group;
  logic [1:0] pop_sram;
  logic [3:0] read_ce;
  logic write_blocked;

  assign word_ready = staging_count != (POINTER_W + 1)'(STAGING_DEPTH);
  assign push = word_valid && word_ready;
  assign staging_busy = staging_count != '0;
  assign staging_high = staging_count >= (POINTER_W + 1)'(STAGING_DEPTH - 1);

  // place words in their ring slots; slots advance every fourth row
  always_ff @(posedge clk_wr) begin
    if (!rst_n) begin
      write_slot <= '0;
      view_slot <= '0;
      push_view <= 1'b0;
    end else if (push) begin
      if (word_row[1:0] == 2'd3)
        write_slot[word_group] <= write_slot[word_group] == RING_WORDS[word_group] - 5'd1 ? 5'd0 : write_slot[word_group] + 5'd1;
      if (word_row == 7'd0)
        view_slot[push_view][word_group] <= write_slot[word_group];
      if (word_last)
        push_view <= !push_view;
    end
  end

  // staging buffer in write order
  always_ff @(posedge clk_wr) begin
    if (push) begin
      staging_addr[write_pointer] <= RING_BASE[word_group] + {3'd0, write_slot[word_group]};
      staging_data[write_pointer] <= word_data;
    end
  end

  // keep writes within the ring depth of the oldest ray still to be read
  always_ff @(posedge clk_wr) begin
    if (!rst_n)
      write_limit <= 9'(LEAD_ROWS);
    else
      write_limit <= position + 9'(LEAD_ROWS);
  end

  assign write_allowed = !(write_limit - {pop_view, pop_row} >= 9'd256);

  // a staged word waits while a read holds its memory
  assign read_would_block = issue_valid && issue_read[pop_row[1:0]] && issue_sram == pop_sram && rd_next && rd_fire;
  assign write_blocked = read_ce[pop_row[1:0]] && issue_sram == pop_sram;
  assign pop = staging_busy && wr_fire && !write_blocked && write_allowed;

  // At 0 degrees the write and read sides can walk the same memory in step for whole rows, which no
  // finite staging absorbs. Once writes pile up, the read side takes a bubble and the oldest write goes.
  assign read_hold = staging_count >= (POINTER_W + 1)'(STAGING_HOLD) && read_would_block && wr_fire && write_allowed;
  assign advance = rd_next && !read_hold;

  always_ff @(posedge clk_wr) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      staging_count <= '0;
      pop_view <= '0;
      pop_row <= '0;
      pop_group <= '0;
      pop_sram <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer == POINTER_W'(STAGING_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer == POINTER_W'(STAGING_DEPTH - 1) ? '0 : read_pointer + 1'b1;
      staging_count <= staging_count + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);

      // count written words; a row is complete with its last word
      if (pop) begin
        if (pop_group == 6'(GROUPS - 1)) begin
          pop_group <= '0;
          pop_sram <= '0;
          pop_row <= pop_row + 7'd1;
          if (pop_row == 7'd127)
            pop_view <= pop_view + 2'd1;
        end else begin
          pop_group <= pop_group + 6'd1;
          pop_sram <= pop_sram == 2'd2 ? 2'd0 : pop_sram + 2'd1;
        end
      end
    end
  end

  assign views_written = pop_view;
  assign rows_written = pop_row;

  // read addresses
  logic [2:0] row_inside;
  logic [2:0][6:0] row_index;
  logic [2:0][7:0] row_addr;
  logic [4:0] ring_offset;
  logic [4:0] group_words;
  logic [3:0] need;
  logic [3:0] reuse;
  logic [3:0][1:0] bank_row;
  logic [3:0][1:0] operand_row;
  logic [1:0] group_sram;

  logic [3:0] tag_valid;
  logic [3:0][1:0] tag_view;
  logic [3:0][6:0] tag_row;
  logic [3:0][5:0] tag_group;

  assign ring_offset = view_slot[req_view[0]][req_group];
  assign group_words = RING_WORDS[req_group];
  assign group_sram = 2'(req_group % 6'd3);

  // ring address of the three rows a step can touch
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic signed [8:0] row;
      logic [6:0] sum;
      logic [4:0] slot;
      row = req_row + 9'(i);
      row_inside[i] = req_read && row >= 9'sd0 && row <= 9'sd127 && (i < 2 || req_second0 || req_second1);
      row_index[i] = row[6:0];
      sum = 7'(ring_offset) + 7'(row[6:2]);
      if (sum >= 7'(3 * group_words))
        slot = 5'(sum - 7'(3 * group_words));
      else if (sum >= 7'(2 * group_words))
        slot = 5'(sum - 7'(2 * group_words));
      else if (sum >= 7'(group_words))
        slot = 5'(sum - 7'(group_words));
      else
        slot = 5'(sum);
      row_addr[i] = RING_BASE[req_group] + {3'd0, slot};
    end
  end

  // each bank holds at most one of the three rows; reuse a word already captured
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_row[b] = 2'(b) - req_row[1:0];
      need[b] = bank_row[b] != 2'd3 && row_inside[bank_row[b]];
      reuse[b] = tag_valid[b] && tag_view[b] == req_view && tag_row[b] == row_index[bank_row[b]]
                 && tag_group[b] == req_group;
    end
    operand_row[0] = {1'b0, req_second0};
    operand_row[1] = {1'b0, req_second0} + 2'd1;
    operand_row[2] = {1'b0, req_second1};
    operand_row[3] = {1'b0, req_second1} + 2'd1;
  end

  // read issue

  always_ff @(posedge clk_rd) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_read <= '0;
      tag_valid <= '0;
    end else if (advance) begin
      issue_valid <= req_valid;
      issue_sram <= group_sram;
      issue_pixel <= req_pixel;
      issue_info <= req_info;
      issue_view <= req_view;
      issue_ray <= req_ray;
      for (int b = 0; b < 4; b++) begin
        issue_read[b] <= req_valid && need[b] && !reuse[b];
        issue_addr[b] <= row_addr[bank_row[b]];
        if (req_valid && need[b]) begin
          tag_valid[b] <= 1'b1;
          tag_view[b] <= req_view;
          tag_row[b] <= row_index[bank_row[b]];
          tag_group[b] <= req_group;
        end
      end
      for (int n = 0; n < 4; n++) begin
        issue_bank[n] <= req_row[1:0] + operand_row[n];
        issue_zero[n] <= !row_inside[operand_row[n]];
      end
    end
  end

  // read only when the edge after this one fires, so the data is captured there
  always_comb begin
    for (int b = 0; b < 4; b++)
      read_ce[b] = issue_valid && issue_read[b] && advance && rd_fire;
  end

  logic access_valid;
  logic [3:0] access_issued;
  logic [1:0] access_sram;
  logic [3:0][1:0] access_bank;
  logic [3:0] access_zero;
  logic access_pixel;
  logic [INFO_W-1:0] access_info;

  always_ff @(posedge clk_rd) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_issued <= '0;
    end else begin
      access_valid <= issue_valid && advance;
      access_issued <= read_ce;
      access_sram <= issue_sram;
      access_bank <= issue_bank;
      access_zero <= issue_zero;
      access_pixel <= issue_pixel;
      access_info <= issue_info;
    end
  end

  // memories
  logic [3:0][2:0][63:0] read_data;
  logic [3:0][2:0] fail;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar k = 0; k < 3; k++) begin : g_sram
      logic read_here;
      logic write_here;

      assign read_here = read_ce[b] && issue_sram == 2'(k);
      assign write_here = pop && pop_row[1:0] == 2'(b) && pop_sram == 2'(k);

      sram_256x64 u_sram (
        .clk       (clk_sram),
        .rst_n     (rst_n),
        .ce        (read_here || write_here),
        .we        (write_here),
        .addr      (read_here ? issue_addr[b] : staging_addr[read_pointer]),
        .wdata     (staging_data[read_pointer]),
        .rdata     (read_data[b][k]),
        .bist_en   (test_en),
        .bist_ce   (test_ce && test_sel == 4'(3 * b + k)),
        .bist_we   (test_we),
        .bist_addr (test_addr),
        .bist_data (test_data),
        .bist_check(test_check && test_sel == 4'(3 * b + k)),
        .fail      (fail[b][k])
      );
    end
  end

  assign test_fail = |fail;

  // capture and operand select
  logic [3:0][63:0] capture;
  logic [3:0][63:0] word;
  logic [3:0][PIX_W-1:0] operand;

  always_comb begin
    for (int b = 0; b < 4; b++)
      word[b] = access_issued[b] ? read_data[b][access_sram] : capture[b];
    for (int n = 0; n < 4; n++) begin
      logic [63:0] chosen;
      chosen = word[access_bank[n]];
      operand[n] = access_zero[n] ? '0 : chosen[{access_pixel, n[1], 4'd0} +: PIX_W];
    end
  end

  always_ff @(posedge clk_rd) begin
    for (int b = 0; b < 4; b++) begin
      if (access_issued[b])
        capture[b] <= read_data[b][access_sram];
    end
  end

  always_ff @(posedge clk_rd) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= access_valid;
      op_a0 <= operand[0];
      op_b0 <= operand[1];
      op_a1 <= operand[2];
      op_b1 <= operand[3];
      op_info <= access_info;
    end
  end

  assign position = issue_valid ? {issue_view, issue_ray} : req_position;
  assign work = issue_valid || access_valid || op_valid;

  // checks
  // a ring word must be written before it is read and not overwritten until then
  function automatic logic ring_word_live(input logic [1:0] view, input logic [6:0] row, input logic [5:0] group,
                                          input logic [1:0] written_view, input logic [6:0] written_row,
                                          input logic [5:0] written_group);
    logic [8:0] last_written;
    logic [8:0] age;
    last_written = {written_view, written_row} - (group >= written_group ? 9'd1 : 9'd0);
    age = last_written - {view, row};
    return age < 9'(4 * ring_words(int'(group)));
  endfunction

  // arm the checks at the first reset, since a simulation may start from
  // random state with rst_n already high
  logic checks_armed;
  initial checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  for (genvar b = 0; b < 4; b++) begin : g_check
    ring_word_live_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      !read_ce[b] || ring_word_live(tag_view[b], tag_row[b], tag_group[b], pop_view, pop_row, pop_group));
  end

  // data read at one edge is still waiting for its capture unless the read side fires at the next
  read_capture_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(|access_issued) || rd_fire);

  staging_overflow_check: assert property (@(posedge clk_wr) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(push && !pop && staging_count == (POINTER_W + 1)'(STAGING_DEPTH)));

endmodule
