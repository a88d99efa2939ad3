// One tile of the lane: FFE, slicer, trellis and decoder for four symbol positions.
module mlse_tile
  import mlse_pkg::*;
(
  input  logic                                lane_clk,
  input  logic                                pipe_en,
  input  logic [SAMPLE_BITS*WINDOW-1:0]       x_in,
  input  logic [TAP_BITS*NUM_TAPS-1:0]        tap_in,
  input  logic [ALPHA_BITS-1:0]               alpha_in,
  output logic [EQ_BITS*TILE_POSITIONS-1:0]   eq_now,
  output logic [EQ_BITS*TILE_POSITIONS-1:0]   eq_prev,
  input  logic [EQ_BITS*TILE_POSITIONS-1:0]   ovl_left,
  input  logic [EQ_BITS*TILE_POSITIONS-1:0]   ovl_right,
  output logic [2*TILE_POSITIONS-1:0]         dec_out,
  output logic [STAT_BITS*NUM_TAPS-1:0]       stat_tap,
  output logic [STAT_BITS-1:0]                stat_alpha,
  output logic [ERR_BITS-1:0]                 stat_err,
  input  logic                                scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                                scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic                                scan_out
);

  logic                                t_clk;
  logic                                d1_clk;
  logic [TAP_BITS*NUM_TAPS-1:0]        taps;
  logic [ALPHA_BITS-1:0]               alpha;
  logic [16*EQ_BITS-1:0]               targets;
  logic [WINDOW-1:0]                   sample_signs;
  logic [EQ_BITS*TILE_POSITIONS-1:0]   equalized;
  logic [EQ_BITS*TILE_POSITIONS-1:0]   delayed;
  logic [2*TILE_POSITIONS-1:0]         slicer_symbols;
  logic [2*TILE_POSITIONS+1:0]         decided;
  logic [2*TILE_POSITIONS-1:0]         alpha_products;

  // Chains are stitched after placement.
  assign scan_out = 1'b0;

  // CLOCK GATES
  mlse_clock_gate u_t_gate (
    .clk        (lane_clk),
    .enable     (pipe_en),
    .test_enable(scan_en),
    .gated_clk  (t_clk)
  );

  mlse_clock_gate u_d1_gate (
    .clk        (lane_clk),
    .enable     (pipe_en),
    .test_enable(scan_en),
    .gated_clk  (d1_clk)
  );

  // T TAPS AND ALPHA
  always_ff @(posedge t_clk) begin
    taps <= tap_in;
    alpha <= alpha_in;
  end

  // TL TARGET LEVELS
  mlse_targets u_targets (
    .clk    (lane_clk),
    .pipe_en(pipe_en),
    .scan_en(scan_en),
    .alpha  (alpha),
    .targets(targets)
  );

  // X, P1, P2, F EQUALIZER
  mlse_ffe u_ffe (
    .clk         (lane_clk),
    .pipe_en     (pipe_en),
    .scan_en     (scan_en),
    .x_in        (x_in),
    .taps        (taps),
    .sample_signs(sample_signs),
    .equalized   (equalized)
  );

  assign eq_now = equalized;

  // D1 EQUALIZED DELAY
  always_ff @(posedge d1_clk) begin
    delayed <= equalized;
  end

  assign eq_prev = delayed;

  // S1, C SLICER AND TAP STATISTICS
  mlse_slicer u_slicer (
    .clk           (lane_clk),
    .pipe_en       (pipe_en),
    .scan_en       (scan_en),
    .equalized     (equalized),
    .lowest_targets(targets[4*EQ_BITS-1:0]),
    .sample_signs  (sample_signs),
    .stat_tap      (stat_tap),
    .slicer_symbols(slicer_symbols)
  );

  // W TO SEL TRELLIS
  mlse_trellis u_trellis (
    .clk           (lane_clk),
    .pipe_en       (pipe_en),
    .scan_en       (scan_en),
    .eq_left       (ovl_left),
    .eq_own        (delayed),
    .eq_right      (ovl_right),
    .targets       (targets),
    .decided       (decided),
    .alpha_products(alpha_products)
  );

  // SEL2, DEC STATISTICS AND DECODER
  mlse_decision u_decision (
    .clk           (lane_clk),
    .pipe_en       (pipe_en),
    .scan_en       (scan_en),
    .decided       (decided),
    .alpha_products(alpha_products),
    .slicer_symbols(slicer_symbols),
    .stat_alpha    (stat_alpha),
    .stat_err      (stat_err),
    .dec_out       (dec_out)
  );

endmodule
