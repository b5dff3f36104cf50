// Runoff-OSEM top-level testbench

`include "tb/runoff_tb_pkg.svh"

module runoff_tb;

  import runoff_pkg::*;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_RATIOS = 65536;
  localparam int MAX_VIEWS = 16;
  localparam int RESET_EDGES = 16;
  localparam int MID_RESET_EDGES = 10;
  // Outputs are judged only after four edges of the first reset, because a
  // netlist starts from a random state. Later resets are judged from their
  // first edge.
  localparam int ARM_EDGES = 4;
  localparam int HOLD_EDGES = 4;
  localparam int PROMPT_ENTRIES = 2048;
  localparam int PROMPT_READY_ENTRIES = 2047;
  localparam int RAY_LEAD_ROWS = 52;
  localparam int BINS = 16;
  localparam int VIEW_BEATS = SIDE * SIDE / 2;
  localparam longint QUIET_LIMIT = 20000;
  localparam longint CYCLE_LIMIT = 200000;
  localparam int DRAIN_EDGES = 500;
  localparam longint MBIST_CYCLES = 30720;
  localparam longint MBIST_SLACK = 280;
  localparam int MBIST_REQUEST_EDGES = 1000;
  localparam int IDLE_EDGES = 60;
  localparam int RACE_OFFSETS = 7;
  localparam int RACE_WINDOW = 40;
  localparam int RACE_FIRST_TEST_OFFSET = 4;
  localparam int FILL_HOLD_EDGES = 300;
  localparam int FILL_LIMIT_EDGES = 5000;

  localparam int READY_ALWAYS = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // clock
  real period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 0.5ns) clk = ~clk;
  end

  // design under test
  logic rst_n = 1'b0;
  logic [127:0] img_tdata = '0;
  logic img_tvalid = 1'b0;
  logic img_tuser = 1'b0;
  logic img_tlast = 1'b0;
  logic img_tready;
  logic [31:0] prm_tdata = '0;
  logic prm_tvalid = 1'b0;
  logic prm_tlast = 1'b0;
  logic prm_tready;
  logic [31:0] rat_tdata;
  logic rat_tvalid;
  logic rat_tlast;
  logic rat_tready = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic mbist_fail;

  runoff dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .img_tdata  (img_tdata),
    .img_tvalid (img_tvalid),
    .img_tuser  (img_tuser),
    .img_tlast  (img_tlast),
    .img_tready (img_tready),
    .prm_tdata  (prm_tdata),
    .prm_tvalid (prm_tvalid),
    .prm_tlast  (prm_tlast),
    .prm_tready (prm_tready),
    .rat_tdata  (rat_tdata),
    .rat_tvalid (rat_tvalid),
    .rat_tlast  (rat_tlast),
    .rat_tready (rat_tready),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_start(mbist_start),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // case data
  string test_name = "";
  string case_root = "tests/cases";
  string case_name = "";
  logic [131:0] image_words [MAX_BEATS];
  logic [35:0] prompt_words [MAX_RATIOS];
  logic [35:0] ratio_words [MAX_RATIOS];
  int image_total = 0;
  int prompt_total = 0;
  int ratio_total = 0;
  int view_total = 0;
  int view_first_beat [MAX_VIEWS];
  int view_last_beat [MAX_VIEWS];
  int view_ratio_start [MAX_VIEWS];
  int view_ratio_end [MAX_VIEWS];
  logic [3:0] view_mask [MAX_VIEWS];
  int view_t [MAX_VIEWS];
  int view_s [MAX_VIEWS];
  longint view_end_cycle [MAX_VIEWS];

  // sources and sink
  bit image_enable = 1'b0;
  bit prompt_enable = 1'b0;
  bit image_restart = 1'b0;
  bit prompt_restart = 1'b0;
  bit image_taken = 1'b0;
  bit prompt_taken = 1'b0;
  int image_index = 0;
  int prompt_index = 0;
  int ratio_index = 0;
  int image_limit = 0;
  int prompt_limit = 0;
  bit gaps = 1'b0;
  int image_gap = 0;
  int prompt_gap = 0;
  int ready_mode = READY_ALWAYS;
  int stall_left = 0;

  // monitor state
  longint cycle = 0;
  longint release_cycle = 0;
  longint last_ratio_cycle = 0;
  longint quiet_cycles = 0;
  longint image_held_cycles = 0;
  longint boundary_held_cycles = 0;
  int reset_low_edges = 0;
  int release_edges = 0;
  bit armed = 1'b0;
  bit rat_pending = 1'b0;
  logic [32:0] rat_pending_word = '0;
  bit ports_closed = 1'b0;
  int race_image [RACE_WINDOW];
  int race_prompt [RACE_WINDOW];
  bit race_open [RACE_WINDOW];
  bit busy_edge = 1'b0;
  int prompts_held_peak = 0;
  int held_previous = 0;
  logic done_previous = 1'b0;
  logic fail_previous = 1'b0;
  bit mbist_allowed = 1'b0;
  bit mbist_seen_done = 1'b0;
  longint mbist_done_cycle = 0;
  bit quiet_allowed = 1'b0;
  bit measure_hold = 1'b0;
  int errors = 0;
  bit finished = 1'b0;
  int seed = 1;
  int error_limit = 10;
  int sram_errors_seen = 0;
  bit sram_models_counted = 1'b0;

  // end the run with its verdict
  task automatic finish_bench();
    longint gap;
    longint widest;
    if (finished)
      return;
    finished = 1'b1;
    if (runoff_tb_pkg::sram_errors > sram_errors_seen) begin
      $display("ERROR cycle %0d: %0d SRAM check failures, the first: %s", cycle,
               runoff_tb_pkg::sram_errors - sram_errors_seen, runoff_tb_pkg::sram_message);
      errors += runoff_tb_pkg::sram_errors - sram_errors_seen;
    end
    if (errors == 0 && test_name == "workload") begin
      widest = 0;
      for (int v = 1; v < view_total; v++) begin
        gap = view_end_cycle[v] - view_end_cycle[v - 1];
        if (gap > widest)
          widest = gap;
      end
      $display("FIGURE view_cycles %0d", widest);
      $display("FIGURE cycles %0d", last_ratio_cycle - release_cycle);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors in test %s)", errors, test_name);
    $finish;
  endtask

  task automatic report_error(input string message);
    if (finished)
      return;
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= error_limit)
      finish_bench();
  endtask

  // convert an IEEE single word for printing
  function automatic real single_value(input logic [31:0] word);
    real magnitude;
    int exponent;
    exponent = int'(word[30:23]);
    magnitude = real'(word[22:0]) / 8388608.0;
    if (exponent == 0)
      exponent = 1;
    else
      magnitude = magnitude + 1.0;
    for (int step = exponent; step < 127; step++)
      magnitude = magnitude * 0.5;
    for (int step = 127; step < exponent; step++)
      magnitude = magnitude * 2.0;
    return word[31] ? -magnitude : magnitude;
  endfunction

  // describe a ratio position
  function automatic string locate(input int index);
    int view;
    int lanes;
    int local_index;
    int ray;
    int bin;
    int slot;
    int lane;
    view = 0;
    while (view < view_total - 1 && index >= view_ratio_end[view])
      view++;
    lanes = 0;
    for (int l = 0; l < 4; l++)
      lanes += int'(view_mask[view][l]);
    if (lanes == 0)
      lanes = 1;
    local_index = index - view_ratio_start[view];
    ray = local_index / (16 * lanes);
    bin = (local_index / lanes) % 16;
    slot = local_index % lanes;
    lane = 0;
    for (int l = 0; l < 4; l++) begin
      if (view_mask[view][l]) begin
        if (slot == 0) begin
          lane = l;
          break;
        end
        slot--;
      end
    end
    return $sformatf("index %0d: view %0d, ray %0d, bin %0d, lane %0d", index, view, ray, bin, lane);
  endfunction

  // split the case into views and find each view's lanes
  task automatic parse_views(input bit first_view_only);
    logic [3:0] mask;
    logic [3:0] pending_mask;
    int t_current;
    int s_current;
    int t_pending;
    int s_pending;
    bit pending;
    bit packet_open;
    bit in_view;
    int packet_beats;
    int view_beats;
    logic [127:0] head;
    logic [131:0] word;
    int t_value;
    int s_value;
    int lanes;

    mask = 4'b1111;
    pending_mask = 4'b0000;
    t_current = 0;
    s_current = 0;
    t_pending = 0;
    s_pending = 0;
    pending = 1'b0;
    packet_open = 1'b0;
    in_view = 1'b0;
    packet_beats = 0;
    view_beats = 0;
    head = '0;
    view_total = 0;
    for (int b = 0; b < image_total; b++) begin
      word = image_words[b];
      if (word[128]) begin
        if (!packet_open) begin
          packet_open = 1'b1;
          packet_beats = 0;
          head = word[127:0];
        end
        packet_beats++;
        if (word[129]) begin
          t_value = int'($signed(head[15:0]));
          s_value = int'($signed(head[31:16]));
          if (packet_beats == PKT_BEATS && head[39:36] != 4'b0000
              && t_value <= T_LIMIT && t_value >= -T_LIMIT
              && s_value <= S_LIMIT && s_value >= -S_LIMIT) begin
            pending = 1'b1;
            pending_mask = head[39:36];
            t_pending = t_value;
            s_pending = s_value;
          end
          packet_open = 1'b0;
        end
      end else begin
        // frame views by count, reading tlast only on packet beats
        packet_open = 1'b0;
        if (!in_view) begin
          if (view_total == MAX_VIEWS) begin
            report_error($sformatf("case %s has more than %0d views", case_name, MAX_VIEWS));
            finish_bench();
            return;
          end
          in_view = 1'b1;
          if (pending) begin
            mask = pending_mask;
            t_current = t_pending;
            s_current = s_pending;
          end
          pending = 1'b0;
          view_first_beat[view_total] = b;
          view_mask[view_total] = mask;
          view_t[view_total] = t_current;
          view_s[view_total] = s_current;
          view_beats = 0;
        end
        view_beats++;
        if (view_beats == VIEW_BEATS) begin
          in_view = 1'b0;
          view_last_beat[view_total] = b;
          view_total++;
        end
      end
    end

    // match the image views with the ratio views
    begin
      int ratio_views;
      ratio_views = 0;
      for (int n = 0; n < ratio_total; n++) begin
        if (ratio_words[n][32]) begin
          if (ratio_views < MAX_VIEWS) begin
            view_ratio_start[ratio_views] = (ratio_views == 0) ? 0 : view_ratio_end[ratio_views - 1];
            view_ratio_end[ratio_views] = n + 1;
          end
          ratio_views++;
        end
      end
      if (in_view || ratio_views != view_total || ratio_total == 0
          || view_ratio_end[view_total - 1] != ratio_total) begin
        report_error($sformatf("case %s: %0d complete image views but %0d ratio views", case_name, view_total, ratio_views));
        finish_bench();
        return;
      end
    end
    for (int v = 0; v < view_total; v++) begin
      lanes = 0;
      for (int l = 0; l < 4; l++)
        lanes += int'(view_mask[v][l]);
      if (view_ratio_end[v] - view_ratio_start[v] != 2048 * lanes)
        report_error($sformatf("case %s view %0d: %0d ratios, but its settings enable lanes %b",
                               case_name, v, view_ratio_end[v] - view_ratio_start[v], view_mask[v]));
    end

    // keep only the first view
    if (first_view_only) begin
      view_total = 1;
      image_total = view_last_beat[0] + 1;
      prompt_total = view_ratio_end[0];
      ratio_total = view_ratio_end[0];
    end
  endtask

  // mark the words that each view may read, and the case view of each lane's views
  task automatic plan_sram_checks();
    int distance;
    int chord;
    int first_chunk;
    int last_chunk;
    int start;
    int y_first;
    int y_second;
    int row_first;
    int row_second;
    int row_low;
    int row_high;
    for (int v = 0; v < view_total; v++) begin
      for (int group = 0; group < GROUPS; group++)
        runoff_tb_pkg::read_range[v][group] = '0;
      for (int ray = 0; ray < SIDE; ray++) begin
        distance = ray >= 64 ? ray - 64 : 63 - ray;
        chord = half_chord(distance);
        first_chunk = (64 - chord) >> 3;
        last_chunk = (63 + chord) >> 3;
        start = (8 + ((view_t[v] * (2 * ray - 127)) >>> 16)) & ~1;
        for (int column = start + 8 * first_chunk; column <= start + 8 * last_chunk + 8; column += 2) begin
          if (column >= 0 && column <= COLUMNS - 2) begin
            y_first = ray * 65536 - view_s[v] * (2 * column - 143);
            y_second = y_first - 2 * view_s[v];
            row_first = y_first >>> 16;
            row_second = y_second >>> 16;
            row_low = row_first < row_second ? row_first : row_second;
            row_high = row_first == row_second ? row_low + 1 : row_low + 2;
            for (int row = row_low; row <= row_high; row++)
              if (row >= 0 && row < SIDE)
                runoff_tb_pkg::read_range[v][column >> 2][row] = 1'b1;
          end
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      runoff_tb_pkg::lane_views[lane] = 0;
      for (int v = 0; v < view_total; v++) begin
        if (view_mask[v][lane]) begin
          runoff_tb_pkg::lane_view[lane][runoff_tb_pkg::lane_views[lane]] = v;
          runoff_tb_pkg::lane_views[lane]++;
        end
      end
    end
  endtask

  // arm the SRAM checks for the traffic after a reset
  task automatic arm_sram_checks();
    if (!sram_models_counted) begin
      sram_models_counted = 1'b1;
      $display("SRAM checks: %0d models, %0d of them in rotation buffers", runoff_tb_pkg::sram_models,
               runoff_tb_pkg::ring_srams);
      if (runoff_tb_pkg::sram_models != 0 && runoff_tb_pkg::ring_srams != 12 * LANES)
        report_error($sformatf("the SRAM models found %0d of the %0d rotation buffer SRAMs by name",
                               runoff_tb_pkg::ring_srams, 12 * LANES));
    end
    runoff_tb_pkg::clear_rows();
    runoff_tb_pkg::sram_check = runoff_tb_pkg::SRAM_CHECK_TRAFFIC;
  endtask

  // read one case's vectors
  task automatic load_case(input string name, input bit first_view_only);
    string folder;
    int file;
    int fields;
    folder = {case_root, "/", name};
    case_name = name;
    file = $fopen({folder, "/count.txt"}, "r");
    if (file == 0) begin
      report_error($sformatf("cannot open %s/count.txt", folder));
      finish_bench();
      return;
    end
    fields = $fscanf(file, "%d %d %d", image_total, prompt_total, ratio_total);
    $fclose(file);
    if (fields != 3 || image_total < 1 || image_total > MAX_BEATS || prompt_total < 1 || prompt_total > MAX_RATIOS
        || ratio_total < 1 || ratio_total > MAX_RATIOS || prompt_total != ratio_total) begin
      report_error($sformatf("%s/count.txt is malformed or out of range", folder));
      finish_bench();
      return;
    end
    $readmemh({folder, "/img.hex"}, image_words, 0, image_total - 1);
    $readmemh({folder, "/prm.hex"}, prompt_words, 0, prompt_total - 1);
    $readmemh({folder, "/rat.hex"}, ratio_words, 0, ratio_total - 1);
    parse_views(first_view_only);
    if (finished)
      return;
    plan_sram_checks();
    $display("case %s: %0d beats, %0d prompts, %0d ratios, %0d views", folder, image_total, prompt_total,
             ratio_total, view_total);
    for (int v = 0; v < view_total; v++) begin
      $display("  view %0d: beats %0d to %0d, ratios %0d to %0d, lanes %b", v, view_first_beat[v], view_last_beat[v],
               view_ratio_start[v], view_ratio_end[v] - 1, view_mask[v]);
      view_end_cycle[v] = 0;
    end
  endtask

  // check one ratio
  task automatic check_ratio();
    logic [32:0] expected;
    int view;
    if (ratio_index >= ratio_total) begin
      report_error($sformatf("extra ratio 0x%08h (rat_tlast %0d) after all %0d ratios", rat_tdata, rat_tlast, ratio_total));
      return;
    end
    expected = ratio_words[ratio_index][32:0];
    if (rat_tdata !== expected[31:0])
      report_error($sformatf("ratio mismatch at %s: expected 0x%08h (%g), got 0x%08h (%g); prompt %0d, additive %0d",
                             locate(ratio_index), expected[31:0], single_value(expected[31:0]), rat_tdata,
                             single_value(rat_tdata), prompt_words[ratio_index][15:0], prompt_words[ratio_index][31:16]));
    if (rat_tlast !== expected[32])
      report_error($sformatf("rat_tlast mismatch at %s: expected %0d, got %0d", locate(ratio_index), expected[32], rat_tlast));
    if (expected[32]) begin
      view = 0;
      while (view < view_total - 1 && ratio_index >= view_ratio_end[view])
        view++;
      view_end_cycle[view] = cycle;
      if (view > 0)
        $display("cycle %0d: view %0d of %s complete, %0d ratios checked, %0d cycles after view %0d", cycle, view,
                 case_name, ratio_index + 1, cycle - view_end_cycle[view - 1], view - 1);
      else
        $display("cycle %0d: view %0d of %s complete, %0d ratios checked", cycle, view, case_name, ratio_index + 1);
    end
    last_ratio_cycle = cycle;
    ratio_index++;
  endtask

  function automatic bit starts_view(input int index);
    for (int v = 0; v < view_total; v++)
      if (view_first_beat[v] == index)
        return 1'b1;
    return 1'b0;
  endfunction

  // Count the prompt entries that the block can have used, from the image
  // beats taken since reset. Ray y of a view needs its input rows up to
  // y + 51, so a ray's entries are usable only once 52 + y rows have arrived.
  // Packet beats inside a view count as image beats, which only raises the
  // bound.
  function automatic int prompts_usable();
    int usable;
    int beats;
    int rays;
    int lanes;
    usable = 0;
    for (int v = 0; v < view_total; v++) begin
      lanes = 0;
      for (int l = 0; l < LANES; l++)
        lanes += int'(view_mask[v][l]);
      beats = image_index - view_first_beat[v];
      if (image_index > view_last_beat[v])
        rays = SIDE;
      else if (beats > 0)
        rays = beats / (SIDE / 2) - (RAY_LEAD_ROWS - 1);
      else
        rays = 0;
      if (rays > SIDE)
        rays = SIDE;
      if (rays > 0)
        usable += rays * BINS * lanes;
    end
    return usable;
  endfunction

  // monitor every edge
  always @(posedge clk) begin
    bit closed;
    int usable;
    bit image_fire;
    bit prompt_fire;
    bit ratio_fire;

    if (!finished) begin
      cycle++;
      if (!rst_n) begin
        reset_low_edges++;
        release_edges = 0;
      end else begin
        reset_low_edges = 0;
        if (release_edges < 1000000)
          release_edges++;
      end
      if (reset_low_edges > ARM_EDGES)
        armed = 1'b1;
      closed = !rst_n || release_edges <= HOLD_EDGES;

      image_fire = img_tvalid && img_tready;
      prompt_fire = prm_tvalid && prm_tready;
      ratio_fire = rat_tvalid && rat_tready;
      busy_edge = image_fire && prompt_fire && ratio_fire;

      if (armed && closed) begin
        // hold every handshake off during reset, from the first low edge on
        if (!rst_n && (image_fire || prompt_fire || ratio_fire))
          report_error($sformatf("transfer at edge %0d of reset: image beat %0d, prompt %0d, ratio %0d",
                                 reset_low_edges, image_fire, prompt_fire, ratio_fire));
        if (img_tready || prm_tready || rat_tvalid) begin
          if (rst_n)
            report_error($sformatf("handshake open %0d edges after rst_n rose: img_tready %0d prm_tready %0d rat_tvalid %0d",
                                   release_edges, img_tready, prm_tready, rat_tvalid));
          else
            report_error($sformatf("handshake open %0d edges into reset: img_tready %0d prm_tready %0d rat_tvalid %0d",
                                   reset_low_edges, img_tready, prm_tready, rat_tvalid));
        end
        rat_pending = 1'b0;
        held_previous = 0;
      end else if (armed) begin
        // keep a stalled ratio stable
        if (rat_pending) begin
          if (!rat_tvalid)
            report_error($sformatf("rat_tvalid fell before the ratio at %s was taken", locate(ratio_index)));
          else if ({rat_tlast, rat_tdata} !== rat_pending_word)
            report_error($sformatf("ratio at %s changed while stalled: was 0x%09h, now 0x%09h", locate(ratio_index),
                                   rat_pending_word, {rat_tlast, rat_tdata}));
        end
        rat_pending = rat_tvalid && !rat_tready;
        rat_pending_word = {rat_tlast, rat_tdata};

        // count transfers
        if (image_fire) begin
          image_index++;
          image_taken = 1'b1;
        end
        if (prompt_fire) begin
          prompt_index++;
          prompt_taken = 1'b1;
        end
        if (ratio_fire)
          check_ratio();

        // Bound the prompt entries held, from below, by those taken less
        // those usable. prm_tready after an edge may be 1 only if at most
        // PROMPT_READY_ENTRIES were held after that edge.
        if (prm_tready && held_previous > PROMPT_READY_ENTRIES)
          report_error($sformatf("prm_tready 1 with at least %0d prompt entries held after the edge before, above %0d",
                                 held_previous, PROMPT_READY_ENTRIES));
        usable = prompts_usable();
        if (prompt_index - usable > PROMPT_ENTRIES && prompt_index - usable > prompts_held_peak)
          report_error($sformatf("the block holds at least %0d prompt entries, above %0d: %0d taken, at most %0d usable after %0d image beats",
                                 prompt_index - usable, PROMPT_ENTRIES, prompt_index, usable, image_index));
        if (prompt_index - usable > prompts_held_peak)
          prompts_held_peak = prompt_index - usable;
        held_previous = prompt_index - usable;
        if (measure_hold && img_tvalid && !img_tready && image_index > 0) begin
          if (image_words[image_index][128] || image_words[image_index - 1][128] || starts_view(image_index))
            boundary_held_cycles++;
          else
            image_held_cycles++;
        end

        // keep the ports shut during the memory test
        if (ports_closed && (img_tready || prm_tready || rat_tvalid))
          report_error($sformatf("port open after the memory test started: img_tready %0d prm_tready %0d rat_tvalid %0d",
                                 img_tready, prm_tready, rat_tvalid));
      end

      // Check the memory test flags. A reset clears them with no edge stated,
      // so on its first edge they may only fall.
      if (armed && !rst_n && reset_low_edges == 1) begin
        if (mbist_done && !done_previous)
          report_error("mbist_done rose during reset");
        if (mbist_fail && !fail_previous)
          report_error("mbist_fail rose during reset");
      end else if (armed) begin
        if (mbist_fail)
          report_error("mbist_fail is set");
        if (mbist_done && !mbist_allowed)
          report_error("mbist_done is set without an accepted memory test");
        if (mbist_allowed && mbist_seen_done && !mbist_done)
          report_error("mbist_done fell before reset");
        if (mbist_allowed && mbist_done && !mbist_seen_done) begin
          mbist_seen_done = 1'b1;
          mbist_done_cycle = cycle;
        end
      end
      done_previous = mbist_done;
      fail_previous = mbist_fail;

      // report SRAM check failures
      if (runoff_tb_pkg::sram_errors > sram_errors_seen) begin
        sram_errors_seen = runoff_tb_pkg::sram_errors;
        report_error($sformatf("SRAM check: %s", runoff_tb_pkg::sram_message));
      end

      // watch for a stall and for a runaway run
      if (image_fire || prompt_fire || ratio_fire || quiet_allowed)
        quiet_cycles = 0;
      else
        quiet_cycles++;
      if (quiet_cycles > QUIET_LIMIT) begin
        report_error($sformatf("time-out: no transfer for %0d cycles (beat %0d of %0d, prompt %0d of %0d, ratio %0d of %0d, img_tready %0d prm_tready %0d rat_tvalid %0d)",
                               QUIET_LIMIT, image_index, image_total, prompt_index, prompt_total, ratio_index, ratio_total,
                               img_tready, prm_tready, rat_tvalid));
        finish_bench();
      end
      if (cycle > CYCLE_LIMIT) begin
        report_error($sformatf("time-out: run passed %0d cycles (ratio %0d of %0d)", CYCLE_LIMIT, ratio_index, ratio_total));
        finish_bench();
      end
    end
  end

  // pick the gap length of a source
  function automatic int next_gap();
    int draw;
    draw = int'($urandom_range(0, 9999));
    if (draw < 800)
      return int'($urandom_range(1, 4));
    if (draw < 806)
      return int'($urandom_range(20, 120));
    return 0;
  endfunction

  // Drive the sources and the sink on the falling edge, so that port
  // registers behind clock gates never race the bench.
  always @(negedge clk) begin
    int draw;

    if (!finished) begin
      // image source
      if (img_tvalid && !image_taken && !image_restart) begin
        img_tvalid = 1'b1;
      end else if (image_enable && image_index < image_limit && !(gaps && image_gap > 0)) begin
        img_tvalid = 1'b1;
        img_tlast = image_words[image_index][129];
        img_tuser = image_words[image_index][128];
        img_tdata = image_words[image_index][127:0];
      end else begin
        img_tvalid = 1'b0;
        if (image_gap > 0)
          image_gap--;
      end
      if (gaps && image_gap == 0 && img_tvalid)
        image_gap = next_gap();
      image_restart = 1'b0;
      image_taken = 1'b0;

      // prompt source
      if (prm_tvalid && !prompt_taken && !prompt_restart) begin
        prm_tvalid = 1'b1;
      end else if (prompt_enable && prompt_index < prompt_limit && !(gaps && prompt_gap > 0)) begin
        prm_tvalid = 1'b1;
        prm_tlast = prompt_words[prompt_index][32];
        prm_tdata = prompt_words[prompt_index][31:0];
      end else begin
        prm_tvalid = 1'b0;
        if (prompt_gap > 0)
          prompt_gap--;
      end
      if (gaps && prompt_gap == 0 && prm_tvalid)
        prompt_gap = next_gap();
      prompt_restart = 1'b0;
      prompt_taken = 1'b0;

      // ratio sink
      if (ready_mode == READY_LOW) begin
        rat_tready = 1'b0;
      end else if (ready_mode == READY_RANDOM) begin
        if (stall_left > 0) begin
          stall_left--;
          rat_tready = 1'b0;
        end else begin
          draw = int'($urandom_range(0, 9999));
          if (draw < 500) begin
            stall_left = int'($urandom_range(1, 3)) - 1;
            rat_tready = 1'b0;
          end else if (draw < 507) begin
            stall_left = int'($urandom_range(50, 300)) - 1;
            rat_tready = 1'b0;
          end else begin
            rat_tready = 1'b1;
          end
        end
      end else begin
        rat_tready = 1'b1;
      end
    end
  end

  // step to a quarter period after the next edge
  task automatic tick(input int edges);
    repeat (edges) begin
      @(posedge clk);
      #(period_ns * 0.25ns);
    end
  endtask

  // start both sources from the first entry
  task automatic restart_sources();
    image_index = 0;
    prompt_index = 0;
    ratio_index = 0;
    image_restart = 1'b1;
    prompt_restart = 1'b1;
    image_gap = 0;
    prompt_gap = 0;
  endtask

  // reset, then release with the sources already presenting
  task automatic reset_block(input int edges);
    rst_n = 1'b0;
    runoff_tb_pkg::sram_check = runoff_tb_pkg::SRAM_CHECK_OFF;
    tick(edges);
    restart_sources();
    rst_n = 1'b1;
    arm_sram_checks();
    release_cycle = cycle;
    $display("cycle %0d: rst_n released after %0d edges", cycle, edges);
  endtask

  task automatic wait_ratios(input int count);
    while (ratio_index < count)
      tick(1);
  endtask

  // let the block finish, then look for leftovers
  task automatic final_drain();
    wait_ratios(ratio_total);
    ready_mode = READY_ALWAYS;
    gaps = 1'b0;
    tick(DRAIN_EDGES);
    if (image_index != image_total)
      report_error($sformatf("only %0d of %0d image beats were taken", image_index, image_total));
    if (prompt_index != prompt_total)
      report_error($sformatf("only %0d of %0d prompts were taken", prompt_index, prompt_total));
    if (measure_hold)
      $display("image source held back for %0d cycles inside views and %0d at packets and view starts",
               image_held_cycles, boundary_held_cycles);
    $display("cycle %0d: all %0d ratios checked, drain quiet for %0d cycles", cycle, ratio_total, DRAIN_EDGES);
    $display("prompt entries held: at least %0d at the peak, against %0d", prompts_held_peak, PROMPT_ENTRIES);
    finish_bench();
  endtask

  // stream one whole case
  task automatic start_case(input string name, input bit first_view_only);
    load_case(name, first_view_only);
    image_limit = image_total;
    prompt_limit = prompt_total;
    image_enable = 1'b1;
    prompt_enable = 1'b1;
    reset_block(RESET_EDGES);
  endtask

  // make sure the case holds both kinds of zero ratio
  task automatic count_zero_ratios();
    int zero_prompts;
    int zero_denominators;
    zero_prompts = 0;
    zero_denominators = 0;
    for (int n = 0; n < ratio_total; n++) begin
      if (prompt_words[n][15:0] == 16'd0)
        zero_prompts++;
      else if (ratio_words[n][31:0] == 32'd0)
        zero_denominators++;
    end
    $display("case %s: %0d ratios with a zero prompt, %0d with a zero denominator", case_name, zero_prompts,
             zero_denominators);
    if (zero_prompts == 0 || zero_denominators == 0)
      report_error($sformatf("case %s lacks a zero prompt or a zero denominator", case_name));
  endtask

  task automatic run_idle();
    longint stop_cycle;
    start_case("idle", 1'b0);
    image_limit = view_first_beat[1] + 3000;
    while (image_index < image_limit)
      tick(1);
    prompt_enable = 1'b0;
    ready_mode = READY_LOW;
    stop_cycle = cycle;
    $display("cycle %0d: sources stopped at beat %0d, prompt %0d, ratio %0d; rat_tready low", cycle, image_index,
             prompt_index, ratio_index);
    tick(1000);
    $display("FIGURE idle_start_ns %0d", longint'($realtime / 1ns));
    tick(5000);
    $display("FIGURE idle_end_ns %0d", longint'($realtime / 1ns));
    image_limit = image_total;
    prompt_enable = 1'b1;
    ready_mode = READY_ALWAYS;
    $display("cycle %0d: sources resumed after %0d cycles", cycle, cycle - stop_cycle);
    final_drain();
  endtask

  task automatic run_drain();
    start_case("drain", 1'b0);
    for (int v = 0; v < view_total; v++) begin
      image_limit = view_last_beat[v] + 1;
      prompt_limit = view_ratio_end[v];
      $display("cycle %0d: sending view %0d alone", cycle, v);
      wait_ratios(view_ratio_end[v]);
    end
    final_drain();
  endtask

  // Drop rst_n a given fraction of the period before an edge, in the period
  // after an edge at which all three streams moved.
  task automatic drop_reset_when_busy(input real lead);
    do begin
      @(posedge clk);
      #(period_ns * 0.05ns);
    end while (!busy_edge);
    #((0.95 - lead) * period_ns * 1ns);
    rst_n = 1'b0;
    runoff_tb_pkg::sram_check = runoff_tb_pkg::SRAM_CHECK_OFF;
    $display("cycle %0d: rst_n falls %0.2f of a period before edge %0d, all streams busy at the edge before (beat %0d, prompt %0d, ratio %0d)",
             cycle, lead, cycle + 1, image_index, prompt_index, ratio_index);
  endtask

  task automatic run_reset();
    real phases [5] = '{0.75, 0.1, 0.25, 0.5, 0.9};
    start_case("reset_pre", 1'b0);
    while (image_index < 10000 || ratio_index == 0)
      tick(1);
    $display("cycle %0d: reset in traffic at beat %0d, prompt %0d, ratio %0d", cycle, image_index, prompt_index,
             ratio_index);

    // reset at each phase, restarting the first case in between
    foreach (phases[n]) begin
      if (n > 0) begin
        restart_sources();
        rst_n = 1'b1;
        arm_sram_checks();
        release_cycle = cycle;
        $display("cycle %0d: rst_n released, %s restarted", cycle, case_name);
      end
      drop_reset_when_busy(phases[n]);
      tick(MID_RESET_EDGES);
      $display("cycle %0d: %0d ratios of %s matched before the reset", cycle, ratio_index, case_name);
    end

    load_case("reset", 1'b0);
    image_limit = image_total;
    prompt_limit = prompt_total;
    restart_sources();
    rst_n = 1'b1;
    arm_sram_checks();
    release_cycle = cycle;
    $display("cycle %0d: rst_n released, first beat and prompt presented at once", cycle);
    final_drain();
  endtask

  // start the memory test with a long request, so that a start taken on the falling edge ends late
  task automatic run_mbist();
    longint start_cycle;
    load_case("drain", 1'b1);
    image_limit = image_total;
    prompt_limit = prompt_total;
    reset_block(RESET_EDGES);
    tick(20);
    mbist_allowed = 1'b1;
    start_cycle = cycle;
    $display("cycle %0d: raising mbist_start for %0d cycles with the block idle", cycle, MBIST_REQUEST_EDGES);
    runoff_tb_pkg::sram_check = runoff_tb_pkg::SRAM_CHECK_MARCH;
    mbist_start = 1'b1;
    tick(20);
    ports_closed = 1'b1;
    quiet_allowed = 1'b1;
    image_enable = 1'b1;
    prompt_enable = 1'b1;
    tick(MBIST_REQUEST_EDGES - 20);
    mbist_start = 1'b0;
    while (!mbist_seen_done && cycle - start_cycle <= MBIST_CYCLES + MBIST_SLACK)
      tick(1);
    if (!mbist_seen_done) begin
      report_error($sformatf("time-out: mbist_done not set %0d cycles after mbist_start rose", MBIST_CYCLES + MBIST_SLACK));
      finish_bench();
    end
    $display("cycle %0d: mbist_done after %0d cycles", cycle, mbist_done_cycle - start_cycle);
    if (mbist_done_cycle - start_cycle < MBIST_CYCLES)
      report_error($sformatf("memory test ended after %0d cycles, short of %0d", mbist_done_cycle - start_cycle, MBIST_CYCLES));
    tick(200);
    $display("cycle %0d: %0d of %0d SRAMs ran March C- whole", cycle, runoff_tb_pkg::march_finished,
             runoff_tb_pkg::sram_models);
    if (runoff_tb_pkg::march_finished != runoff_tb_pkg::sram_models)
      report_error($sformatf("only %0d of %0d SRAMs ran March C- whole", runoff_tb_pkg::march_finished,
                             runoff_tb_pkg::sram_models));
    ports_closed = 1'b0;
    mbist_allowed = 1'b0;
    mbist_seen_done = 1'b0;
    quiet_allowed = 1'b0;
    $display("cycle %0d: ports stayed shut; resetting", cycle);
    reset_block(RESET_EDGES);
    final_drain();
  endtask

  // hold the request from mid-view until the block is idle, then send the next view
  task automatic run_mbist_mid();
    start_case("mbist_mid", 1'b0);
    image_limit = view_last_beat[0] + 1;
    prompt_limit = view_ratio_end[0];
    while (image_index < view_first_beat[0] + 4000)
      tick(1);
    $display("cycle %0d: raising mbist_start in traffic at beat %0d", cycle, image_index);
    mbist_start = 1'b1;
    wait_ratios(view_ratio_end[0]);
    tick(200);
    $display("cycle %0d: lowering mbist_start with the block idle", cycle);
    mbist_start = 1'b0;
    tick(200);

    // Request the test again with the block idle, and start both streams at
    // the last offset that must leave the traffic unchanged.
    $display("cycle %0d: raising mbist_start again, streams from offset %0d", cycle, RACE_FIRST_TEST_OFFSET - 1);
    mbist_start = 1'b1;
    tick(RACE_FIRST_TEST_OFFSET - 1);
    $display("cycle %0d: sending the remaining views", cycle);
    image_limit = image_total;
    prompt_limit = prompt_total;

    // An ignored request is not remembered, so the block must stay open once idle.
    wait_ratios(ratio_total);
    tick(100);
    if (!img_tready || !prm_tready)
      report_error($sformatf("handshakes shut with the block idle after the views: img_tready %0d prm_tready %0d",
                             img_tready, prm_tready));
    final_drain();
  endtask

  // Reset with both sources off and leave the block idle. The offsets of a
  // race count from the last edge of the idle time.
  task automatic reset_idle();
    image_enable = 1'b0;
    prompt_enable = 1'b0;
    mbist_start = 1'b0;
    mbist_allowed = 1'b0;
    runoff_tb_pkg::sram_check = runoff_tb_pkg::SRAM_CHECK_OFF;
    reset_block(RESET_EDGES);
    tick(IDLE_EDGES);
  endtask

  // Send prompts without images, with the source's valid at 1 on every
  // edge, on every other edge or with random gaps. Exactly PROMPT_ENTRIES
  // must be taken, and prm_tready must then stay 0, since no ratio can be
  // made.
  task automatic fill_prompts(input int spacing);
    int edges;
    string pattern;
    reset_idle();
    gaps = spacing < 0;
    edges = 0;
    while (prompt_index < PROMPT_ENTRIES && edges < FILL_LIMIT_EDGES) begin
      prompt_enable = spacing <= 0 || edges % (spacing + 1) == 0;
      tick(1);
      edges++;
    end
    prompt_enable = 1'b1;
    if (spacing < 0)
      pattern = "random gaps";
    else if (spacing > 0)
      pattern = "valid on every other edge";
    else
      pattern = "valid on every edge";
    $display("cycle %0d: prompts without images, %s: %0d taken in %0d edges, prm_tready %0d", cycle, pattern,
             prompt_index, edges, prm_tready);
    repeat (FILL_HOLD_EDGES) begin
      tick(1);
      if (prm_tready)
        report_error($sformatf("prm_tready 1 with %0d prompts held and no image", prompt_index));
    end
    if (prompt_index != PROMPT_ENTRIES)
      report_error($sformatf("prompts without images: %0d taken, expected exactly %0d", prompt_index, PROMPT_ENTRIES));
    else
      $display("cycle %0d: no prompt taken in the %0d edges after the last", cycle, FILL_HOLD_EDGES);
    prompt_enable = 1'b0;
    gaps = 1'b0;
  endtask

  // Run one race. After reset and the idle time, mbist_start rises a quarter
  // period after edge E, so the synchronizer takes it at edge R = E + 1. The
  // chosen streams raise their valids at the falling edge after edge
  // E + offset, so their first edge with valid at 1 is R + offset. A request
  // is taken only if both valids are 0 at edges R + 1 to R + 3, so offsets 0
  // to 3 leave the traffic unchanged, and from offset 4 on the test starts
  // at edge R + 3 and both readies are 0 from edge R + 4 on. The race records
  // the ports for RACE_WINDOW edges from edge R + offset.
  task automatic race(input int ports, input int offset, input bit request, input bit runs);
    reset_idle();
    if (request) begin
      $display("cycle %0d: mbist_start rises, streams from offset %0d", cycle, offset);
      mbist_start = 1'b1;
    end else begin
      $display("cycle %0d: no request, streams from offset %0d", cycle, offset);
    end
    if (runs) begin
      mbist_allowed = 1'b1;
      runoff_tb_pkg::sram_check = runoff_tb_pkg::SRAM_CHECK_MARCH;
    end
    for (int k = 0; k < offset; k++) begin
      if (runs && k >= RACE_FIRST_TEST_OFFSET && (img_tready || prm_tready || rat_tvalid))
        report_error($sformatf("a handshake open at edge R + %0d, after the memory test started", k));
      tick(1);
    end
    image_enable = ports[0];
    prompt_enable = ports[1];
    for (int k = 0; k < RACE_WINDOW; k++) begin
      race_open[k] = img_tready || prm_tready || rat_tvalid;
      tick(1);
      race_image[k] = image_index;
      race_prompt[k] = prompt_index;
    end
    image_enable = 1'b0;
    prompt_enable = 1'b0;
  endtask

  // Race the memory test request against the streams at every offset, at
  // each port alone and at both, after a race without a request at each.
  task automatic run_mbist_race();
    string names [4] = '{"", "image", "prompt", "both"};
    int base_image [4][RACE_WINDOW];
    int base_prompt [4][RACE_WINDOW];
    bit runs;
    bit changed;
    string outcome;
    load_case("reset", 1'b1);
    image_limit = image_total;
    prompt_limit = prompt_total;

    fill_prompts(0);
    fill_prompts(1);
    fill_prompts(-1);

    // record each port set without a request
    for (int ports = 1; ports <= 3; ports++) begin
      race(ports, 0, 1'b0, 1'b0);
      for (int k = 0; k < RACE_WINDOW; k++) begin
        base_image[ports][k] = race_image[k];
        base_prompt[ports][k] = race_prompt[k];
      end
      $display("cycle %0d: %s without a request: %0d beats and %0d prompts taken in %0d edges", cycle, names[ports],
               race_image[RACE_WINDOW - 1], race_prompt[RACE_WINDOW - 1], RACE_WINDOW);
      if ((ports[0] && race_image[RACE_WINDOW - 1] == 0) || (ports[1] && race_prompt[RACE_WINDOW - 1] == 0))
        report_error($sformatf("%s without a request: a stream took nothing", names[ports]));
    end

    // race the request at every offset
    for (int ports = 1; ports <= 3; ports++) begin
      for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
        runs = offset >= RACE_FIRST_TEST_OFFSET;
        race(ports, offset, 1'b1, runs);
        changed = 1'b0;
        for (int k = 0; k < RACE_WINDOW; k++)
          if (race_image[k] != base_image[ports][k] || race_prompt[k] != base_prompt[ports][k])
            changed = 1'b1;
        outcome = runs ? "the test runs" : "traffic unchanged";
        $display("cycle %0d: %s at offset %0d: %0d beats and %0d prompts taken, handshakes %0s at the end, expected: %s",
                 cycle, names[ports], offset, race_image[RACE_WINDOW - 1], race_prompt[RACE_WINDOW - 1],
                 race_open[RACE_WINDOW - 1] ? "open" : "shut", outcome);
        if (runs) begin
          if (race_image[RACE_WINDOW - 1] != 0 || race_prompt[RACE_WINDOW - 1] != 0)
            report_error($sformatf("%s at offset %0d: %0d beats and %0d prompts taken, then lost to the memory test",
                                   names[ports], offset, race_image[RACE_WINDOW - 1], race_prompt[RACE_WINDOW - 1]));
          for (int k = 0; k < RACE_WINDOW; k++)
            if (race_open[k]) begin
              report_error($sformatf("%s at offset %0d: a handshake open at edge R + %0d, after the memory test started",
                                     names[ports], offset, offset + k));
              break;
            end
        end else if (changed) begin
          report_error($sformatf("%s at offset %0d: traffic changed by an ignored request: %0d beats and %0d prompts taken, %0d and %0d without it",
                                 names[ports], offset, race_image[RACE_WINDOW - 1], race_prompt[RACE_WINDOW - 1],
                                 base_image[ports][RACE_WINDOW - 1], base_prompt[ports][RACE_WINDOW - 1]));
        end
      end
    end

    // reopen the ports after the last test with a reset
    reset_idle();
    if (!img_tready || !prm_tready)
      report_error($sformatf("handshakes shut after the reset that ended a memory test: img_tready %0d prm_tready %0d",
                             img_tready, prm_tready));
    $display("cycle %0d: every race done, handshakes open after the last reset", cycle);
    finish_bench();
  endtask

  // choose the run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($urandom(seed));
    $display("runoff_tb: test %s, clock period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": begin
        measure_hold = 1'b1;
        start_case("workload", 1'b0);
        final_drain();
      end
      "zeroden": begin
        measure_hold = 1'b1;
        load_case("zeroden", 1'b0);
        count_zero_ratios();
        image_limit = image_total;
        prompt_limit = prompt_total;
        image_enable = 1'b1;
        prompt_enable = 1'b1;
        reset_block(RESET_EDGES);
        final_drain();
      end
      "partial", "sweep", "config": begin
        measure_hold = 1'b1;
        start_case(test_name, 1'b0);
        final_drain();
      end
      "backpressure": begin
        gaps = 1'b1;
        ready_mode = READY_RANDOM;
        start_case("backpressure", 1'b0);
        final_drain();
      end
      "idle": run_idle();
      "drain": run_drain();
      "reset": run_reset();
      "mbist": run_mbist();
      "mbist_mid": run_mbist_mid();
      "mbist_race": run_mbist_race();
      default: begin
        report_error($sformatf("unknown test '%s'", test_name));
        finish_bench();
      end
    endcase
  end

endmodule
