// Prompt FIFO

module prompt_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        in_ready,
  output logic        in_room_two,
  output logic        in_room_one,
  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        out_pop,
  output logic        empty,
  input  logic        mbist_en,
  input  logic [3:0]  mbist_sel,
  input  logic        mbist_ce,
  input  logic        mbist_we,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_data,
  input  logic        mbist_check,
  output logic        mbist_fail
);

  // Word w of the queue sits in bank w mod 4 and holds two entries.
  localparam int BANKS = 4;
  localparam int ENTRIES = 2048;

  logic [11:0] stored;
  logic [11:0] stored_next;
  logic        reset_tail;

  logic        pair_valid;
  logic [31:0] pair_data;

  logic [63:0] hold_data [2];
  logic        hold_wr;
  logic        hold_rd;
  logic [1:0]  hold_count;

  logic [9:0]  wr_word;
  logic [9:0]  rd_word;
  logic [10:0] sram_words;
  logic        rd_inflight;
  logic [1:0]  rd_bank_q;

  logic [31:0] buffer [4];
  logic [1:0]  buffer_wr;
  logic [1:0]  buffer_rd;
  logic [2:0]  buffer_count;

  logic        push_word;
  logic        rd_issue;
  logic        wr_issue;
  logic        bypass;
  logic        head_load;
  logic [63:0] rd_word_data;

  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [7:0]       bank_addr [BANKS];
  logic [63:0]      bank_rdata [BANKS];
  logic [BANKS-1:0] bank_fail;

  // pair entries into words
  assign push_word = in_valid && pair_valid;

  // read ahead while the buffer has room for the word in flight
  assign rd_issue = sram_words != '0 && ({1'b0, buffer_count} + {rd_inflight, 2'b00}) <= 4'd2;

  // A write waits in the holding buffer when a read takes its bank.
  assign wr_issue = hold_count != '0 && !(rd_issue && rd_word[1:0] == wr_word[1:0]);

  // Move a lone entry past the SRAMs when nothing older is stored behind it,
  // so an odd entry never waits for its partner.
  assign bypass = pair_valid && !in_valid && sram_words == '0 && hold_count == '0
                  && !rd_inflight && buffer_count != 3'd4;

  assign head_load = buffer_count != '0 && (!out_valid || out_pop);

  // access the banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic bank_clk;
    logic bist_select;
    logic bist_tail;
    logic rd_here;
    logic wr_here;

    assign rd_here = rd_issue && rd_word[1:0] == 2'(bank);
    assign wr_here = wr_issue && wr_word[1:0] == 2'(bank);
    assign bank_ce[bank] = rst_n && (rd_here || wr_here);
    assign bank_we[bank] = rst_n && wr_here;
    assign bank_addr[bank] = rd_here ? rd_word[9:2] : wr_word[9:2];
    assign bist_select = mbist_en && mbist_sel == 4'(bank);

    // Keep the clock one edge past the test so that its last compare is taken.
    clock_gate u_gate (
      .clk        (clk),
      .enable     (bank_ce[bank] || bist_select || bist_tail || !rst_n),
      .test_enable(test_enable),
      .gclk       (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (!rst_n)
        bist_tail <= 1'b0;
      else
        bist_tail <= bist_select;
    end

    sram_256x64 u_sram (
      .clk       (bank_clk),
      .rst_n     (rst_n),
      .ce        (bank_ce[bank]),
      .we        (bank_we[bank]),
      .addr      (bank_addr[bank]),
      .wdata     (hold_data[hold_rd]),
      .rdata     (bank_rdata[bank]),
      .bist_en   (mbist_en),
      .bist_ce   (mbist_ce && bist_select),
      .bist_we   (mbist_we),
      .bist_addr (mbist_addr),
      .bist_data (mbist_data),
      .bist_check(mbist_check),
      .fail      (bank_fail[bank])
    );
  end

  assign mbist_fail = |bank_fail;

  // capture read data on the edge after the read
  assign rd_word_data = bank_rdata[rd_bank_q];

  // keep the first entry of a word
  logic pair_clk;

  clock_gate u_pair_gate (
    .clk        (clk),
    .enable     ((in_valid && !pair_valid) || !rst_n),
    .test_enable(test_enable),
    .gclk       (pair_clk)
  );

  always_ff @(posedge pair_clk)
    pair_data <= in_data;

  // hold words until their bank is free
  for (genvar slot = 0; slot < 2; slot++) begin : g_hold
    logic        hold_clk;
    logic [63:0] value;

    clock_gate u_gate (
      .clk        (clk),
      .enable     ((push_word && hold_wr == 1'(slot)) || !rst_n),
      .test_enable(test_enable),
      .gclk       (hold_clk)
    );

    always_ff @(posedge hold_clk)
      value <= {in_data, pair_data};

    assign hold_data[slot] = value;
  end

  // prefetch a word or a bypassed entry per edge
  for (genvar slot = 0; slot < 4; slot++) begin : g_buffer
    logic        buffer_clk;
    logic        low_here;
    logic        high_here;
    logic [31:0] value;

    assign low_here = (rd_inflight || bypass) && buffer_wr == 2'(slot);
    assign high_here = rd_inflight && buffer_wr + 2'd1 == 2'(slot);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (low_here || high_here || !rst_n),
      .test_enable(test_enable),
      .gclk       (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      if (high_here)
        value <= rd_word_data[63:32];
      else if (rd_inflight)
        value <= rd_word_data[31:0];
      else
        value <= pair_data;
    end

    assign buffer[slot] = value;
  end

  // load the head register
  logic head_clk;

  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load || !rst_n),
    .test_enable(test_enable),
    .gclk       (head_clk)
  );

  always_ff @(posedge head_clk)
    out_data <= buffer[buffer_rd];

  // count entries and move the pointers
  logic control_clk;

  // Keep the gate open for one edge after reset, so that in_ready rises.
  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (in_valid || out_pop || hold_count != '0 || rd_issue || rd_inflight || bypass
                 || head_load || reset_tail || !rst_n),
    .test_enable(test_enable),
    .gclk       (control_clk)
  );

  // Flag room for three, two and one more entries. The count sees a port
  // transfer one edge late, so the port takes the flag that matches the
  // transfers the count has not seen yet.
  assign stored_next = stored + 12'(in_valid) - 12'(out_pop);

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      stored <= '0;
      in_ready <= 1'b0;
      in_room_two <= 1'b0;
      in_room_one <= 1'b0;
      empty <= 1'b1;
      pair_valid <= 1'b0;
      hold_wr <= 1'b0;
      hold_rd <= 1'b0;
      hold_count <= '0;
      wr_word <= '0;
      rd_word <= '0;
      sram_words <= '0;
      rd_inflight <= 1'b0;
      rd_bank_q <= '0;
      buffer_wr <= '0;
      buffer_rd <= '0;
      buffer_count <= '0;
      out_valid <= 1'b0;
      reset_tail <= 1'b1;
    end else begin
      reset_tail <= 1'b0;
      stored <= stored_next;
      in_ready <= stored_next <= 12'(ENTRIES - 3);
      in_room_two <= stored_next <= 12'(ENTRIES - 2);
      in_room_one <= stored_next <= 12'(ENTRIES - 1);
      empty <= stored_next == '0;

      // pair and hold entries
      if (in_valid)
        pair_valid <= !pair_valid;
      else if (bypass)
        pair_valid <= 1'b0;
      if (push_word)
        hold_wr <= !hold_wr;
      if (wr_issue)
        hold_rd <= !hold_rd;
      hold_count <= hold_count + 2'(push_word) - 2'(wr_issue);

      // write and read words
      if (wr_issue)
        wr_word <= wr_word + 10'd1;
      if (rd_issue)
        rd_word <= rd_word + 10'd1;
      sram_words <= sram_words + 11'(wr_issue) - 11'(rd_issue);
      rd_inflight <= rd_issue;
      if (rd_issue)
        rd_bank_q <= rd_word[1:0];

      // fill and drain the buffer
      if (rd_inflight)
        buffer_wr <= buffer_wr + 2'd2;
      else if (bypass)
        buffer_wr <= buffer_wr + 2'd1;
      if (head_load)
        buffer_rd <= buffer_rd + 2'd1;
      buffer_count <= buffer_count + {rd_inflight, bypass} - 3'(head_load);

      // track the head
      if (head_load)
        out_valid <= 1'b1;
      else if (out_pop)
        out_valid <= 1'b0;
    end
  end

endmodule
