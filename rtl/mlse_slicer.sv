// Slicer against the target levels, sign-sign tap statistics and the slicer symbol delay.
module mlse_slicer
  import mlse_pkg::*;
(
  input  logic                                clk,
  input  logic                                pipe_en,
  input  logic                                scan_en,
  input  logic [EQ_BITS*TILE_POSITIONS-1:0]   equalized,       // F
  input  logic [4*EQ_BITS-1:0]                lowest_targets,  // TL, t(0, p)
  input  logic [WINDOW-1:0]                   sample_signs,    // X
  output logic [STAT_BITS*NUM_TAPS-1:0]       stat_tap,        // C
  output logic [2*TILE_POSITIONS-1:0]         slicer_symbols   // aligned with SEL
);

  localparam int ERROR_BITS = EQ_BITS + 1;
  localparam int MAGNITUDE_BITS = 5;
  localparam int SIGN_STAGES = 4;     // X to S1
  localparam int SYMBOL_STAGES = 13;  // C to SEL

  typedef struct packed {
    logic [1:0]                symbol;
    logic                      negative;
    logic [MAGNITUDE_BITS-1:0] magnitude;
  } candidate_t;

  logic                                             s1_clk;
  logic                                             c_clk;
  logic                                             sign_clk;
  logic                                             symbol_clk;
  logic [TILE_POSITIONS-1:0][EQ_BITS-1:0]           sample;
  logic [3:0][EQ_BITS-1:0]                          lowest;
  candidate_t [TILE_POSITIONS-1:0][3:0]             s1_next;
  candidate_t [TILE_POSITIONS-1:0][3:0]             s1;
  logic [TILE_POSITIONS-1:0][1:0]                   symbol_next;
  logic [TILE_POSITIONS-1:0]                        error_nonzero;
  logic [TILE_POSITIONS-1:0]                        outer_nonzero;
  logic                                             s1_spread;
  logic [TILE_POSITIONS-1:0]                        error_negative;
  logic [NUM_TAPS-1:0][STAT_BITS-1:0]               stat_next;
  logic [SIGN_STAGES-1:0][WINDOW-1:0]               sign_delay;
  logic [SYMBOL_STAGES-1:0][2*TILE_POSITIONS-1:0]   symbol_delay;
  logic [2*TILE_POSITIONS-1:0]                      c_symbols;

  // CLOCK GATES
  mlse_clock_gate u_s1_gate (
    .clk        (clk),
    .enable     (pipe_en),
    .test_enable(scan_en),
    .gated_clk  (s1_clk)
  );

  mlse_clock_gate u_c_gate (
    .clk        (clk),
    .enable     (pipe_en),
    .test_enable(scan_en),
    .gated_clk  (c_clk)
  );

  mlse_clock_gate u_sign_gate (
    .clk        (clk),
    .enable     (pipe_en),
    .test_enable(scan_en),
    .gated_clk  (sign_clk)
  );

  mlse_clock_gate u_symbol_gate (
    .clk        (clk),
    .enable     (pipe_en),
    .test_enable(scan_en),
    .gated_clk  (symbol_clk)
  );

  assign sample = equalized;
  assign lowest = lowest_targets;

  // S1 NEAREST SYMBOL PER PREVIOUS SYMBOL
  // The four targets of one previous symbol are 32 apart, so the nearest one follows from
  // the distance to the lowest target in steps of 32, rounded with ties to the lower symbol.
  // A candidate whose symbol is clamped to 0 or 3 keeps the largest magnitude instead of
  // its error. That changes no choice in C: an unclamped error is at most 16, a clamped one
  // is at least 16 and equal only for a higher previous symbol, and candidates that are all
  // clamped share one symbol and sign.
  for (genvar m = 0; m < TILE_POSITIONS; m++) begin : g_s1_position
    for (genvar p = 0; p < 4; p++) begin : g_previous
      logic signed [ERROR_BITS-1:0] difference;
      logic [4:0]                   fraction;
      logic                         round_up;
      logic signed [3:0]            quotient;
      logic                         below;
      logic                         above;
      logic [MAGNITUDE_BITS-1:0]    middle;

      assign difference = ERROR_BITS'($signed(sample[m])) - ERROR_BITS'($signed(lowest[p]));
      assign fraction = difference[4:0];
      assign round_up = fraction > 5'd16;
      assign quotient = difference[ERROR_BITS-1:5] + 4'(round_up);
      assign below = quotient < 0;
      assign above = quotient > 3;
      assign middle = round_up ? 5'd0 - fraction : fraction;
      assign s1_next[m][p].symbol = below ? 2'd0 : above ? 2'd3 : quotient[1:0];
      assign s1_next[m][p].negative = below || (!above && round_up);
      assign s1_next[m][p].magnitude = (below || above) ? '1 : middle;
    end
  end

  // Whether a is above 0, so that t(3, 3) is the highest target alone (the targets of the four previous
  // symbols are equal only at a = 0), with the a of the same S1.
  always_ff @(posedge s1_clk) begin
    s1 <= s1_next;
    s1_spread <= lowest[3] != lowest[0];
  end

  // C LEAST ERROR OVER THE PREVIOUS SYMBOL
  for (genvar m = 0; m < TILE_POSITIONS; m++) begin : g_c_position
    logic [3:0][MAGNITUDE_BITS-1:0] magnitude;
    logic [3:0]                     nonzero;
    logic [3:0]                     clamped_above;
    logic [1:0]                     best;

    for (genvar p = 0; p < 4; p++) begin : g_candidate
      assign magnitude[p] = s1[m][p].magnitude;
      assign nonzero[p] = |s1[m][p].magnitude;
    end

    // Slicer pairs (0, 0) and (3, 3): the outermost targets, whose error alone feeds the main tap's
    // statistic. Where all four candidates are clamped above, their magnitudes tie here, while the
    // least error is t(3, 3)'s for every a above 0 and t(3, 0)'s at a = 0; below, the least is
    // t(0, 0)'s, which the tie picks too. Above on some candidates and below on the others cannot
    // occur, since t(0, p+1) - t(3, p) < 33.
    for (genvar p = 0; p < 4; p++) begin : g_clamped
      assign clamped_above[p] = &s1[m][p].magnitude && !s1[m][p].negative;
    end

    mlse_min4 #(
      .WIDTH   (MAGNITUDE_BITS),
      .MODULO  (1'b0),
      .PARALLEL(1'b1)
    ) u_min4 (
      .values(magnitude),
      .index (best)
    );

    assign symbol_next[m] = s1[m][best].symbol;
    assign error_nonzero[m] = nonzero[best];
    assign outer_nonzero[m] = (error_nonzero[m] && (best == 2'd0) && (symbol_next[m] == 2'd0))
                           || (error_nonzero[m] && (best == 2'd3) && (symbol_next[m] == 2'd3))
                           || (&clamped_above && s1_spread);
    assign error_negative[m] = s1[m][best].negative;
  end

  // C SIGN-SIGN TAP STATISTICS
  for (genvar k = 0; k < NUM_TAPS; k++) begin : g_stat
    logic [TILE_POSITIONS-1:0][STAT_BITS-1:0] term;

    for (genvar m = 0; m < TILE_POSITIONS; m++) begin : g_term
      logic sample_negative;
      logic counted;

      assign sample_negative = sign_delay[SIGN_STAGES-1][m-k+NUM_TAPS-1];
      assign counted = (k == INIT_MAIN_TAP) ? outer_nonzero[m] : error_nonzero[m];
      assign term[m] = !counted ? STAT_BITS'(0) : (error_negative[m] ^ sample_negative) ? STAT_BITS'(-1) : STAT_BITS'(1);
    end

    assign stat_next[k] = term[0] + term[1] + term[2] + term[3];
  end

  always_ff @(posedge c_clk) begin
    stat_tap <= stat_next;
    c_symbols <= symbol_next;
  end

  // SAMPLE SIGNS X TO S1
  always_ff @(posedge sign_clk) begin
    sign_delay[0] <= sample_signs;
    for (int s = 1; s < SIGN_STAGES; s++) begin
      sign_delay[s] <= sign_delay[s-1];
    end
  end

  // SLICER SYMBOLS C TO SEL
  always_ff @(posedge symbol_clk) begin
    symbol_delay[0] <= c_symbols;
    for (int s = 1; s < SYMBOL_STAGES; s++) begin
      symbol_delay[s] <= symbol_delay[s-1];
    end
  end

  assign slicer_symbols = symbol_delay[SYMBOL_STAGES-1];

endmodule
