// Configuration packet decoder

module cfg_decoder
  import runoff_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  input  logic                          beat_valid,
  input  logic [127:0]                  beat_data,
  input  logic                          beat_last,
  input  logic                          image_taken,
  input  logic                          view_start,
  output logic                          view_set,
  output logic [LANES-1:0]              view_mask,
  output logic                          hold,
  output logic                          idle,

  input  logic [LANES-1:0][1:0]         lane_set_free,
  input  logic [1:0]                    top_set_busy,

  output logic [LANES-1:0]              cfg_valid,
  output logic [LANES-1:0][6:0]         cfg_addr,
  output logic [LANES-1:0][15:0]        cfg_data,

  output logic [1:0][3:0]               set_k,
  output logic [1:0][LANES-1:0]         set_mask
);

  localparam int COUNT_W = $clog2(PKT_BEATS + 1);
  localparam int INDEX_W = $clog2(CFG_REGS);
  localparam int GUARD_CYCLES = 4;

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    WAIT,
    WRITE,
    GUARD
  } state_t;

  state_t                          state;
  logic [COUNT_W-1:0]              count;
  logic [COUNT_W-1:0]              beat_index;
  logic                            bad;
  logic                            range_fail;
  logic                            well_formed;
  logic                            cur_set;
  logic                            pending;
  logic                            target;
  logic [LANES-1:0][1:0]           set_free;
  logic                            target_free;
  logic [INDEX_W-1:0]              register_index;
  logic [1:0]                      guard_count;
  logic                            copy_write;
  logic                            last_write;

  logic                            header_clk;
  logic [15:0]                     field_t;
  logic [15:0]                     field_s;
  logic [3:0]                      field_k;
  logic [LANES-1:0]                field_mask;
  logic [TOF_TAPS-1:0]             weight_clk;
  logic [TOF_TAPS-1:0][127:0]      weight_beat;
  logic [15:0]                     register_value;
  logic                            out_clk;
  logic [1:0]                      set_clk;

  // check the header fields of beat 0
  assign beat_index = (state == IDLE) ? '0 : count;
  assign range_fail = ($signed(beat_data[15:0]) > $signed(16'(T_LIMIT)))
                   || ($signed(beat_data[15:0]) < $signed(-16'(T_LIMIT)))
                   || ($signed(beat_data[31:16]) > $signed(16'(S_LIMIT)))
                   || ($signed(beat_data[31:16]) < $signed(-16'(S_LIMIT)))
                   || (beat_data[39:36] == '0);
  assign well_formed = (beat_index == COUNT_W'(TOF_TAPS)) && !bad;

  // hold the header of the open packet
  clock_gate u_header_gate (
    .clk        (clk),
    .enable     ((beat_valid && beat_index == '0) || !rst_n),
    .test_enable(test_enable),
    .gclk       (header_clk)
  );

  always_ff @(posedge header_clk) begin
    field_t <= beat_data[15:0];
    field_s <= beat_data[31:16];
    field_k <= beat_data[35:32];
    field_mask <= beat_data[39:36];
  end

  // hold one weight beat for each tap
  for (genvar k = 0; k < TOF_TAPS; k++) begin : g_weight
    clock_gate u_gate (
      .clk        (clk),
      .enable     ((beat_valid && beat_index == COUNT_W'(k + 1)) || !rst_n),
      .test_enable(test_enable),
      .gclk       (weight_clk[k])
    );

    logic [127:0] beat;

    always_ff @(posedge weight_clk[k]) begin
      beat <= beat_data;
    end

    assign weight_beat[k] = beat;
  end

  // wait for the target set to leave every lane and the top
  assign target = !cur_set;

  always_comb begin
    target_free = !top_set_busy[target];
    for (int l = 0; l < LANES; l++)
      target_free = target_free && set_free[l][target];
  end

  assign copy_write = (state == WAIT) && target_free;
  assign last_write = (state == WRITE) && (register_index == INDEX_W'(CFG_REGS - 1));

  // step through the packet, the wait and the writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      bad <= 1'b0;
      register_index <= '0;
      guard_count <= '0;
      set_free <= '1;
    end else begin
      set_free <= lane_set_free;
      case (state)
        IDLE, COLLECT: begin
          if (beat_valid) begin
            if (beat_index == '0)
              bad <= range_fail;
            else if (beat_index > COUNT_W'(TOF_TAPS))
              bad <= 1'b1;
            if (beat_last) begin
              count <= '0;
              state <= well_formed ? WAIT : IDLE;
            end else begin
              if (beat_index != COUNT_W'(PKT_BEATS))
                count <= beat_index + 1'b1;
              state <= COLLECT;
            end
          end else if (image_taken) begin
            count <= '0;
            state <= IDLE;
          end
        end
        WAIT: begin
          register_index <= '0;
          if (target_free)
            state <= WRITE;
        end
        WRITE: begin
          register_index <= register_index + 1'b1;
          guard_count <= '0;
          if (last_write)
            state <= GUARD;
        end
        GUARD: begin
          guard_count <= guard_count + 1'b1;
          if (guard_count == 2'(GUARD_CYCLES - 1))
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Keep the image beats back until the lanes hold the new set, with a few
  // cycles of margin for the lane's own configuration registers.
  assign hold = (state == WAIT) || (state == WRITE) || (state == GUARD);
  assign idle = (state == IDLE);

  // switch sets at the first view after a written packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_set <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (view_start) begin
        cur_set <= view_set;
        pending <= 1'b0;
      end else if (last_write) begin
        pending <= 1'b1;
      end
    end
  end

  assign view_set = cur_set ^ pending;
  assign view_mask = set_mask[view_set];

  // keep k and the lane mask of each set in the top
  for (genvar p = 0; p < 2; p++) begin : g_set
    clock_gate u_gate (
      .clk        (clk),
      .enable     ((copy_write && target == p) || !rst_n),
      .test_enable(test_enable),
      .gclk       (set_clk[p])
    );

    logic [3:0]       k;
    logic [LANES-1:0] mask;

    always_ff @(posedge set_clk[p]) begin
      if (!rst_n) begin
        k <= '0;
        mask <= '1;
      end else begin
        k <= field_k;
        mask <= field_mask;
      end
    end

    assign set_k[p] = k;
    assign set_mask[p] = mask;
  end

  // select the register to broadcast
  always_comb begin
    register_value = '0;
    if (register_index == INDEX_W'(CFG_T))
      register_value = field_t;
    if (register_index == INDEX_W'(CFG_S))
      register_value = field_s;
    for (int q = 0; q < 8; q++)
      for (int k = 0; k < TOF_TAPS; k++)
        if (register_index == INDEX_W'(CFG_W0 + q * TOF_TAPS + k))
          register_value = weight_beat[k][16*q +: 16];
  end

  // drive one write a cycle into every lane
  clock_gate u_out_gate (
    .clk        (clk),
    .enable     ((state == WRITE) || !rst_n),
    .test_enable(test_enable),
    .gclk       (out_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_n)
        cfg_valid[l] <= 1'b0;
      else
        cfg_valid[l] <= (state == WRITE);
    end

    always_ff @(posedge out_clk) begin
      if (!rst_n) begin
        cfg_addr[l] <= '0;
        cfg_data[l] <= '0;
      end else begin
        cfg_addr[l] <= {target, (CFG_ADDR_W - 1)'(register_index)};
        cfg_data[l] <= register_value;
      end
    end
  end

endmodule
