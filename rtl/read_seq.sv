// Read-side walk over rays and pixel pairs

module read_seq
  import runoff_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     advance,
  input  logic [1:0][COEF_W-1:0]   t_int,
  input  logic [1:0][COEF_W-1:0]   s_int,
  input  logic [3:0]               view_set,
  input  logic [1:0]               views_started,
  input  logic [1:0]               views_written,
  input  logic [6:0]               rows_written,

  output logic                     step_valid,
  output logic                     step_empty,
  output logic                     step_prime,
  output logic                     step_pair,
  output logic                     step_read,
  output logic [6:0]               step_ray,
  output logic [3:0]               step_chunk,
  output logic [6:0]               step_pos,
  output logic                     step_ray_first,
  output logic                     step_ray_last,
  output logic                     step_set,
  output logic                     step_view_last,
  output logic [1:0]               step_view,
  output logic signed [9:0]        step_column,
  output logic signed [24:0]       step_y,

  output logic [8:0]               position,
  output logic                     work
);

  // rows the read side trails the write side by
  localparam int LATENCY_ROWS = 52;

  localparam logic [1:0] PREP_WAIT = 2'd0;
  localparam logic [1:0] PREP_LOOK = 2'd1;
  localparam logic [1:0] PREP_ALIGN = 2'd2;
  localparam logic [1:0] PREP_READY = 2'd3;

  function automatic logic [63:0][6:0] chord_table();
    for (int m = 0; m < 64; m++)
      chord_table[m] = 7'(half_chord(m));
  endfunction

  localparam logic [63:0][6:0] HALF_CHORD = chord_table();

  // next ray, prepared while the current one is walked
  logic [1:0] prep_state;
  logic [1:0] next_view;
  logic [6:0] next_ray;
  logic signed [23:0] next_t3;
  logic signed [9:0] next_column;
  logic signed [24:0] next_y;
  logic signed [9:0] next_first;
  logic [3:0] next_qa;
  logic [3:0] next_qb;
  logic next_set;
  logic signed [COEF_W-1:0] next_t;
  logic signed [COEF_W-1:0] next_s;
  logic [5:0] distance;
  logic [6:0] chord;
  logic rows_ready;
  logic start;
  logic take;

  // walk of the current ray
  logic walk_active;
  logic [1:0] walk_view;
  logic [6:0] walk_ray;
  logic walk_set;
  logic [3:0] walk_chunk;
  logic [1:0] walk_pair;
  logic walk_prime;
  logic [3:0] walk_qa;
  logic [3:0] walk_qb;
  logic signed [9:0] walk_column;
  logic signed [24:0] walk_y;
  logic signed [COEF_W-1:0] walk_s;

  // step built from the walk state
  logic this_empty;
  logic this_prime;
  logic this_pair;
  logic this_read;
  logic this_first;
  logic this_last;
  logic signed [9:0] this_column;
  logic signed [24:0] this_y;

  assign next_set = view_set[next_view];
  assign next_t = $signed(t_int[next_set]);
  assign next_s = $signed(s_int[next_set]);
  assign walk_s = $signed(s_int[walk_set]);

  // rows of the ray's view must be written up to the fixed latency, or the whole view
  assign rows_ready = views_written != next_view || {1'b0, rows_written} >= {1'b0, next_ray} + 8'(LATENCY_ROWS);
  assign start = prep_state == PREP_READY && rows_ready;
  assign take = advance && start && (!walk_active || this_last);

  // look up the chord of the next ray
  assign distance = next_ray[6] ? next_ray[5:0] : ~next_ray[5:0];
  assign chord = HALF_CHORD[distance];

  // prepare the next ray
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_state <= PREP_WAIT;
      next_view <= '0;
      next_ray <= '0;
      next_t3 <= '0;
      next_column <= '0;
      next_y <= '0;
      next_first <= '0;
      next_qa <= '0;
      next_qb <= '0;
    end else if (take) begin
      if (next_ray == 7'd127) begin
        next_view <= next_view + 2'd1;
        next_ray <= '0;
        prep_state <= PREP_WAIT;
      end else begin
        next_ray <= next_ray + 7'd1;
        next_t3 <= next_t3 + 24'(2 * next_t);
        next_y <= next_y + 25'sd65536;
        prep_state <= PREP_LOOK;
      end
    end else begin
      case (prep_state)
        PREP_WAIT: begin
          // start a view once its first beat has arrived
          if (views_started != next_view) begin
            next_t3 <= 24'(next_t) - 24'(128 * next_t);
            next_y <= 25'(128 * next_s) - 25'(next_s);
            next_column <= 10'sd8;
            prep_state <= PREP_LOOK;
          end
        end
        PREP_LOOK: begin
          next_qa <= 4'((7'd64 - chord) >> 3);
          next_qb <= 4'((7'd63 + chord) >> 3);
          next_first <= (10'sd8 + 10'($signed(next_t3[23:16]))) & ~10'sd1;
          prep_state <= PREP_ALIGN;
        end
        PREP_ALIGN: begin
          // move the reference column two at a time to the ray's first pair
          if (next_column == next_first) begin
            prep_state <= PREP_READY;
          end else if (next_column < next_first) begin
            next_column <= next_column + 10'sd2;
            next_y <= next_y - 25'(4 * next_s);
          end else begin
            next_column <= next_column - 10'sd2;
            next_y <= next_y + 25'(4 * next_s);
          end
        end
        default: begin
        end
      endcase
    end
  end

  // classify the step at the walk position
  always_comb begin
    this_empty = 1'b0;
    this_prime = 1'b0;
    this_pair = 1'b0;
    this_read = 1'b0;
    this_first = 1'b0;
    this_column = walk_column;
    this_y = walk_y;
    if (walk_prime) begin
      this_prime = 1'b1;
      this_read = 1'b1;
      this_first = 1'b1;
    end else if (walk_chunk < walk_qa) begin
      this_empty = 1'b1;
      this_first = walk_chunk == 4'd0;
      this_prime = walk_chunk == walk_qa - 4'd1;
      this_read = this_prime;
      this_column = walk_column + 10'sd8;
      this_y = walk_y - 25'(16 * walk_s);
    end else if (walk_chunk <= walk_qb) begin
      this_pair = 1'b1;
      this_read = 1'b1;
      this_column = walk_column + 10'sd2;
      this_y = walk_y - 25'(4 * walk_s);
    end else begin
      this_empty = 1'b1;
    end
    this_last = walk_chunk == 4'd15 && !walk_prime && (this_empty || walk_pair == 2'd3);
  end

  // emit one step per advancing edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      walk_active <= 1'b0;
      walk_view <= '0;
      walk_ray <= '0;
      walk_set <= 1'b0;
      walk_chunk <= '0;
      walk_pair <= '0;
      walk_prime <= 1'b0;
      walk_qa <= '0;
      walk_qb <= '0;
      walk_column <= '0;
      walk_y <= '0;
    end else if (advance) begin
      step_valid <= walk_active;
      step_empty <= this_empty;
      step_prime <= this_prime;
      step_pair <= this_pair;
      step_read <= this_read && walk_active;
      step_ray <= walk_ray;
      step_chunk <= walk_chunk;
      step_pos <= {walk_chunk, walk_pair, 1'b0};
      step_ray_first <= this_first;
      step_ray_last <= this_last;
      step_set <= walk_set;
      step_view_last <= this_last && walk_ray == 7'd127;
      step_view <= walk_view;
      step_column <= this_column;
      step_y <= this_y;

      // advance within the ray
      if (walk_active) begin
        walk_column <= this_column;
        walk_y <= this_y;
        if (walk_prime) begin
          walk_prime <= 1'b0;
        end else if (this_pair) begin
          walk_pair <= walk_pair + 2'd1;
          if (walk_pair == 2'd3)
            walk_chunk <= walk_chunk + 4'd1;
        end else begin
          walk_chunk <= walk_chunk + 4'd1;
        end
      end

      // load the next ray straight after the last step of this one
      if (!walk_active || this_last) begin
        walk_active <= start;
        if (start) begin
          walk_view <= next_view;
          walk_ray <= next_ray;
          walk_set <= next_set;
          walk_chunk <= '0;
          walk_pair <= '0;
          walk_prime <= next_qa == 4'd0;
          walk_qa <= next_qa;
          walk_qb <= next_qb;
          walk_column <= next_column;
          walk_y <= next_y;
        end
      end
    end
  end

  // oldest ray not yet passed on, for the ring lead
  always_comb begin
    if (step_valid)
      position = {step_view, step_ray};
    else if (walk_active)
      position = {walk_view, walk_ray};
    else
      position = {next_view, next_ray};
  end

  // preparing the next ray also needs read-side edges
  assign work = walk_active || start || step_valid || prep_state == PREP_LOOK || prep_state == PREP_ALIGN
                || (prep_state == PREP_WAIT && views_started != next_view);

endmodule
