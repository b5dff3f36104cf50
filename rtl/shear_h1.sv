// First horizontal shear

module shear_h1
  import runoff_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic                in_sov,
  input  logic [COEF_W-1:0]   in_t,
  input  logic [2*PIX_W-1:0]  in_data,
  output logic                out_valid,
  output logic [6:0]          out_row,
  output logic [5:0]          out_group,
  output logic [4*PIX_W-1:0]  out_data,
  output logic                out_last,
  input  logic                out_ready,
  output logic                busy,
  output logic                in_room
);

  localparam int FB = FRAC_BITS;
  localparam int FB_LOW = FB / 2;
  localparam int FB_HIGH = FB - FB_LOW;
  localparam int SHEAR_W = COEF_W + 8;
  localparam int DELTA_W = PIX_W + 1;
  localparam int PRODUCT_W = DELTA_W + FB_HIGH + 1;
  localparam int SUM_W = PIX_W + FB + 2;
  localparam int PAIRS = 32;
  localparam int ROOM_BEATS = 12;
  localparam int WORD_W = 4 * PIX_W;
  localparam logic signed [8:0] ROOM_LIMIT = 9'(PAIRS - ROOM_BEATS);

  typedef enum logic [1:0] {
    EMIT_START,
    EMIT_PRIME,
    EMIT_WORD
  } emit_state_t;

  // build the half chord table
  logic [6:0] chord [64];

  for (genvar m = 0; m < 64; m++) begin : g_chord
    localparam int HALF = half_chord(m);
    assign chord[m] = 7'(HALF);
  end

  // follow the input position
  logic [5:0]                 in_col;
  logic [6:0]                 in_row;
  logic [COEF_W-1:0]          in_coef;
  logic signed [SHEAR_W-1:0]  in_shear;
  logic [1:0]                 in_views;
  logic                       beat_start;
  logic [COEF_W-1:0]          beat_coef;
  logic signed [SHEAR_W-1:0]  beat_coef_wide;
  logic signed [SHEAR_W-1:0]  view_shear;
  logic signed [SHEAR_W-1:0]  beat_shear;
  logic [5:0]                 beat_chord_index;
  logic [6:0]                 beat_chord;
  logic [6:0]                 beat_low;
  logic [6:0]                 beat_high;
  logic                       keep0;
  logic                       keep1;

  assign beat_start = in_valid && in_sov;
  assign beat_coef = beat_start ? in_t : in_coef;
  assign beat_coef_wide = {{(SHEAR_W - COEF_W){beat_coef[COEF_W-1]}}, beat_coef};

  // start each view at row 0, where 2j - 127 = -127
  assign view_shear = beat_coef_wide - (beat_coef_wide <<< 7);
  assign beat_shear = beat_start ? view_shear : in_shear;

  // mask the field of view
  assign beat_chord_index = in_row[6] ? in_row[5:0] : ~in_row[5:0];
  assign beat_chord = chord[beat_chord_index];
  assign beat_low = 7'd64 - beat_chord;
  assign beat_high = 7'd63 + beat_chord;
  assign keep0 = ({in_col, 1'b0} >= beat_low) && ({in_col, 1'b0} <= beat_high);
  assign keep1 = ({in_col, 1'b1} >= beat_low) && ({in_col, 1'b1} <= beat_high);

  // count beats, which wrap to zero at the end of a view and so need no reload at its start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_col <= '0;
      in_row <= '0;
      in_coef <= '0;
      in_shear <= '0;
      in_views <= '0;
    end else if (in_valid) begin
      if (beat_start) begin
        in_views <= in_views + 2'd1;
      end
      in_col <= in_col + 6'd1;
      in_coef <= beat_coef;
      if (in_col == 6'd63) begin
        in_row <= in_row + 7'd1;
        in_shear <= beat_shear + (beat_coef_wide <<< 1);
      end else begin
        in_shear <= beat_shear;
      end
    end
  end

  // register the masked pixels
  logic              s1_valid;
  logic [PIX_W-1:0]  s1_previous;
  logic [PIX_W-1:0]  s1_pixel0;
  logic [PIX_W-1:0]  s1_pixel1;
  logic [FB-1:0]     s1_fraction;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s1_previous <= (in_col == 6'd0) ? '0 : s1_pixel1;
      s1_pixel0 <= keep0 ? in_data[PIX_W-1:0] : '0;
      s1_pixel1 <= keep1 ? in_data[2*PIX_W-1:PIX_W] : '0;
      s1_fraction <= beat_shear[15 -: FB];
    end
  end

  // form the partial products of the three interpolations
  // Each beat yields the values between its pixels and the previous pixel, plus the value past the
  // row end for the last beat, so the words later need only realignment.
  logic [PIX_W-1:0]             left [3];
  logic [PIX_W-1:0]             right [3];
  logic signed [DELTA_W-1:0]     delta [3];
  logic                         s2_valid;
  logic [PIX_W-1:0]             s2_base [3];
  logic signed [PRODUCT_W-1:0]  s2_low [3];
  logic signed [PRODUCT_W-1:0]  s2_high [3];
  logic signed [FB_LOW:0]       fraction_low;
  logic signed [FB_HIGH:0]      fraction_high;

  assign left[0] = s1_previous;
  assign right[0] = s1_pixel0;
  assign left[1] = s1_pixel0;
  assign right[1] = s1_pixel1;
  assign left[2] = s1_pixel1;
  assign right[2] = '0;

  assign fraction_low = $signed({1'b0, s1_fraction[FB_LOW-1:0]});
  assign fraction_high = $signed({1'b0, s1_fraction[FB-1:FB_LOW]});

  for (genvar k = 0; k < 3; k++) begin : g_product
    assign delta[k] = $signed({1'b0, right[k]}) - $signed({1'b0, left[k]});

    always_ff @(posedge clk) begin
      if (s1_valid) begin
        s2_base[k] <= left[k];
        s2_low[k] <= delta[k] * fraction_low;
        s2_high[k] <= delta[k] * fraction_high;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // round and write the pair buffer
  logic signed [SUM_W-1:0]  sum [3];
  logic [PIX_W-1:0]         result [3];
  logic [7:0]               write_pair;
  logic [2*PIX_W-1:0]       pair_buffer [PAIRS];
  logic [PIX_W-1:0]         row_end;

  for (genvar k = 0; k < 3; k++) begin : g_round
    assign sum[k] = $signed({2'b00, s2_base[k], {FB{1'b0}}}) + SUM_W'(s2_low[k]) + (SUM_W'(s2_high[k]) <<< FB_LOW) + SUM_W'(1 << (FB - 1));
    assign result[k] = sum[k][FB +: PIX_W];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pair <= '0;
    end else if (s2_valid) begin
      write_pair <= write_pair + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      pair_buffer[write_pair[4:0]] <= {result[1], result[0]};
      if (write_pair[5:0] == 6'd63) begin
        row_end <= result[2];
      end
    end
  end

  // walk the words of each row
  logic [1:0]                 emit_state;
  logic [1:0]                 emit_seq;
  logic [1:0]                 emit_views;
  logic [6:0]                 emit_row;
  logic [5:0]                 emit_group;
  logic [COEF_W-1:0]          emit_coef;
  logic signed [SHEAR_W-1:0]  emit_shear;
  logic signed [6:0]          emit_quad;
  logic [1:0]                 emit_offset;
  logic [WORD_W-1:0]          emit_held;
  logic signed [SHEAR_W-1:0]  next_shear;
  logic signed [SHEAR_W-1:0]  emit_coef_wide;
  logic signed [SHEAR_W-1:0]  emit_view_shear;
  logic signed [SHEAR_W-1:0]  in_coef_wide;
  logic signed [7:0]          row_shift;
  logic signed [7:0]          first_pixel;
  logic signed [6:0]          first_quad;
  logic signed [6:0]          read_quad;
  logic [WORD_W-1:0]          read_word;
  logic signed [7:0]          written;
  logic signed [8:0]          needed;
  logic                       read_ready;
  logic                       start_ok;
  logic                       word_fire;
  logic [2*WORD_W-1:0]        window;
  logic [6:0]                 keep_pairs;
  logic signed [8:0]          occupancy;
  logic signed [8:0]          pending;

  assign in_coef_wide = {{(SHEAR_W - COEF_W){in_coef[COEF_W-1]}}, in_coef};
  assign emit_coef_wide = {{(SHEAR_W - COEF_W){emit_coef[COEF_W-1]}}, emit_coef};
  assign emit_view_shear = in_coef_wide - (in_coef_wide <<< 7);
  assign next_shear = (emit_row == 7'd0) ? emit_view_shear : emit_shear + (emit_coef_wide <<< 1);

  // locate the first quad of the row in the buffer
  assign row_shift = emit_shear[SHEAR_W-1:16];
  assign first_pixel = row_shift - 8'sd7;
  assign first_quad = 7'(first_pixel >>> 2);
  assign read_quad = (emit_state == EMIT_PRIME) ? first_quad : emit_quad;

  always_comb begin
    if (read_quad < 0 || read_quad > 7'sd32) begin
      read_word = '0;
    end else if (read_quad == 7'sd32) begin
      read_word = {{(3 * PIX_W){1'b0}}, row_end};
    end else begin
      read_word = {pair_buffer[{read_quad[3:0], 1'b1}], pair_buffer[{read_quad[3:0], 1'b0}]};
    end
  end

  // check that the quad is written
  // Rows are counted modulo 4 on both sides, so written is negative while the writer is still in the
  // row before the one being walked.
  assign written = $signed(write_pair - {emit_seq, 6'd0});
  assign needed = $signed({read_quad, 1'b0}) + 9'sd2;
  assign read_ready = (read_quad < 0) || (written >= 8'sd64) || (needed <= 9'(written));

  // start a row inside a view at once, and a view once its first beat is in
  assign start_ok = (emit_row != 7'd0) || (emit_views != in_views);
  assign word_fire = (emit_state == EMIT_WORD) && read_ready && (!out_valid || out_ready);
  assign window = {read_word, emit_held};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_state <= EMIT_START;
      emit_seq <= '0;
      emit_views <= '0;
      emit_row <= '0;
      emit_group <= '0;
      emit_quad <= '0;
      emit_offset <= '0;
      emit_coef <= '0;
      emit_shear <= '0;
    end else begin
      case (emit_state)
        EMIT_START: begin
          if (start_ok) begin
            emit_shear <= next_shear;
            if (emit_row == 7'd0) begin
              emit_coef <= in_coef;
              emit_views <= emit_views + 2'd1;
            end
            emit_state <= EMIT_PRIME;
          end
        end
        EMIT_PRIME: begin
          if (read_ready) begin
            emit_quad <= first_quad + 7'sd1;
            emit_offset <= first_pixel[1:0];
            emit_group <= '0;
            emit_state <= EMIT_WORD;
          end
        end
        default: begin
          if (word_fire) begin
            emit_quad <= emit_quad + 7'sd1;
            emit_group <= emit_group + 6'd1;
            if (emit_group == 6'd35) begin
              emit_row <= emit_row + 7'd1;
              emit_seq <= emit_seq + 2'd1;
              emit_state <= EMIT_START;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((emit_state == EMIT_PRIME && read_ready) || word_fire) begin
      emit_held <= read_word;
    end
  end

  // hold the word until the staging takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else if (word_fire) begin
      out_valid <= 1'b1;
      out_last <= (emit_row == 7'd127) && (emit_group == 6'd35);
    end else if (out_ready) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_fire) begin
      out_row <= emit_row;
      out_group <= emit_group;
      out_data <= window[16 * emit_offset +: WORD_W];
    end
  end

  // count the pairs held from the oldest one still to be read
  // While in_room is high, ROOM_BEATS more beats fit even if out_ready stays low.
  assign keep_pairs = (emit_state == EMIT_START || read_quad < 0) ? 7'd0 : (read_quad > 7'sd32) ? 7'd64 : {read_quad[5:0], 1'b0};
  assign occupancy = 9'(written) - $signed({2'b00, keep_pairs});
  assign pending = occupancy + $signed({8'd0, s1_valid}) + $signed({8'd0, s2_valid});
  assign in_room = pending <= ROOM_LIMIT;

  assign busy = s1_valid || s2_valid || out_valid || (emit_state == EMIT_START ? start_ok : read_ready);

  // arm the checks at the first reset, since a simulation may start from
  // random state with rst_n already high
  logic checks_armed;
  initial checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end


  // check that a view starts on a row boundary
  view_start_check: assert property (@(posedge clk) rst_n !== 1'b1 || !checks_armed || !beat_start || (in_col == 6'd0 && in_row == 7'd0));

  // check that no write overtakes a pair still to be read
  overflow_check: assert property (@(posedge clk) rst_n !== 1'b1 || !checks_armed || !s2_valid || (occupancy < 9'sd32));

endmodule
