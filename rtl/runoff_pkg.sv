// Runoff-OSEM package

package runoff_pkg;

  // sizing
  localparam int TOF_TAPS = 3;

  // word lengths, set by the fixed-point error analysis in model/wordlength.py
  localparam int FRAC_BITS = 13;
  localparam int GUARD_BITS = 1;

  // formats
  localparam int PIX_W = 16;
  localparam int VPIX_W = PIX_W + GUARD_BITS;
  localparam int COEF_W = 16;
  localparam int WEIGHT_W = 16;
  localparam int BIN_W = 24;
  localparam int LANES = 4;
  localparam int SIDE = 128;
  localparam int BINS = 16;

  // TOF window: bins touched by one chunk of 8 positions
  localparam int TOF_HALF = TOF_TAPS / 2;
  localparam int TOF_WINDOW = 2 * TOF_HALF + 1;

  // intermediate image after the first shear: columns 0 to 143, x1 = column - 71.5
  localparam int COLUMNS = 144;
  localparam int GROUPS = COLUMNS / 4;

  // coefficient registers of one set
  localparam int CFG_T = 0;
  localparam int CFG_S = 1;
  localparam int CFG_W0 = 2;
  localparam int CFG_REGS = CFG_W0 + 8 * TOF_TAPS;
  localparam int CFG_ADDR_W = 7;

  // configuration packet
  localparam int PKT_BEATS = 1 + TOF_TAPS;
  localparam int T_LIMIT = 13574;
  localparam int S_LIMIT = 23171;

  // half chord in pixels for row distance index m = 0 to 63, where |2j - 127| = 2m + 1
  function automatic int half_chord(input int m);
    int n;
    n = 0;
    while ((2 * (n + 1) - 1) * (2 * (n + 1) - 1) + (2 * m + 1) * (2 * m + 1) < 16384)
      n = n + 1;
    return n;
  endfunction

  // ring words per bank for column group g (ring depth in rows divided by 4)
  function automatic int ring_words(input int g);
    int dist2;
    int rows;
    dist2 = (8 * g + 7 > 287 - 8 * g) ? 8 * g + 7 : 287 - 8 * g;
    rows = (7072 * dist2 + 19999) / 20000 + 4;
    return (rows + 3) / 4;
  endfunction

  // first word of group g's ring in SRAM (g mod 3) of each bank
  function automatic int ring_base(input int g);
    int base;
    base = 0;
    for (int other = g % 3; other < g; other += 3)
      base = base + ring_words(other);
    return base;
  endfunction

endpackage
