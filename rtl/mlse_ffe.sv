// Feed-forward equalizer for the four positions of a tile.
module mlse_ffe
  import mlse_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 pipe_en,
  input  logic                                 scan_en,
  input  logic [SAMPLE_BITS*WINDOW-1:0]        x_in,
  input  logic [TAP_BITS*NUM_TAPS-1:0]         taps,          // T
  output logic [WINDOW-1:0]                    sample_signs,  // X
  output logic [EQ_BITS*TILE_POSITIONS-1:0]    equalized      // F
);

  localparam int DIGITS = (TAP_BITS + 1) / 2;
  localparam int SUM_BITS = 17;
  localparam int PRODUCT_BITS = SAMPLE_BITS + 1;
  localparam int ROUNDING = 16;

  // Every Booth row has its sign bit inverted, which adds 2^(PRODUCT_BITS-1) at the row's
  // weight. The correction takes that back and adds the rounding bias.
  function automatic logic [SUM_BITS-1:0] correction_base();
    logic [SUM_BITS-1:0] base;
    base = SUM_BITS'(ROUNDING);
    for (int j = 0; j < DIGITS; j++) begin
      base = base - SUM_BITS'(NUM_TAPS << (PRODUCT_BITS - 1 + 2 * j));
    end
    return base;
  endfunction

  localparam logic [SUM_BITS-1:0] CORRECTION_BASE = correction_base();

  logic                                   x_clk;
  logic                                   correction_clk;
  logic [WINDOW-1:0][SAMPLE_BITS-1:0]     window;
  logic [NUM_TAPS-1:0][TAP_BITS-1:0]      tap;
  logic [NUM_TAPS-1:0][DIGITS-1:0]        select_one;
  logic [NUM_TAPS-1:0][DIGITS-1:0]        select_two;
  logic [NUM_TAPS-1:0][DIGITS-1:0]        negate;
  logic [SUM_BITS-1:0]                    negate_weight [NUM_TAPS];
  logic [SUM_BITS-1:0]                    correction_next;
  logic [SUM_BITS-1:0]                    correction;

  // CLOCK GATES
  mlse_clock_gate u_x_gate (
    .clk        (clk),
    .enable     (pipe_en),
    .test_enable(scan_en),
    .gated_clk  (x_clk)
  );

  mlse_clock_gate u_correction_gate (
    .clk        (clk),
    .enable     (pipe_en),
    .test_enable(scan_en),
    .gated_clk  (correction_clk)
  );

  // X SAMPLE WINDOW
  always_ff @(posedge x_clk) begin
    window <= x_in;
  end

  for (genvar n = 0; n < WINDOW; n++) begin : g_sign
    assign sample_signs[n] = window[n][SAMPLE_BITS-1];
  end

  // BOOTH RECODING OF THE TAPS
  assign tap = taps;

  for (genvar k = 0; k < NUM_TAPS; k++) begin : g_tap
    logic [2*DIGITS:0] extended;

    assign extended = {{(2 * DIGITS - TAP_BITS){tap[k][TAP_BITS-1]}}, tap[k], 1'b0};

    for (genvar j = 0; j < DIGITS; j++) begin : g_digit
      logic [2:0] triplet;

      assign triplet = extended[2*j+2-:3];
      assign select_one[k][j] = triplet[1] ^ triplet[0];
      assign select_two[k][j] = (triplet == 3'b100) || (triplet == 3'b011);
      assign negate[k][j] = triplet[2];
    end

    always_comb begin
      negate_weight[k] = '0;
      for (int j = 0; j < DIGITS; j++) begin
        negate_weight[k][2*j] = negate[k][j];
      end
    end
  end

  // P1 SHARED CORRECTION
  always_comb begin
    correction_next = CORRECTION_BASE;
    for (int k = 0; k < NUM_TAPS; k++) begin
      correction_next = correction_next + negate_weight[k];
    end
  end

  always_ff @(posedge correction_clk) begin
    correction <= correction_next;
  end

  // POSITIONS
  for (genvar m = 0; m < TILE_POSITIONS; m++) begin : g_position
    logic [NUM_TAPS-1:0][SAMPLE_BITS-1:0] samples;

    for (genvar k = 0; k < NUM_TAPS; k++) begin : g_sample
      assign samples[k] = window[m-k+NUM_TAPS-1];
    end

    mlse_ffe_position #(
      .DIGITS  (DIGITS),
      .SUM_BITS(SUM_BITS)
    ) u_position (
      .clk       (clk),
      .pipe_en   (pipe_en),
      .scan_en   (scan_en),
      .samples   (samples),
      .select_one(select_one),
      .select_two(select_two),
      .negate    (negate),
      .correction(correction),
      .equalized (equalized[EQ_BITS*m+:EQ_BITS])
    );
  end

endmodule
