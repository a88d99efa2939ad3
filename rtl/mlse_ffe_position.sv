// Booth products, carry-save tree, rounding and clamp of one FFE position.
module mlse_ffe_position
  import mlse_pkg::*;
#(
  parameter int DIGITS = 4,
  parameter int SUM_BITS = 17,
  parameter int P1_LEVELS = 4
) (
  input  logic                                  clk,
  input  logic                                  pipe_en,
  input  logic                                  scan_en,
  input  logic [NUM_TAPS-1:0][SAMPLE_BITS-1:0]  samples,     // X, samples[k] multiplies tap k
  input  logic [NUM_TAPS-1:0][DIGITS-1:0]       select_one,
  input  logic [NUM_TAPS-1:0][DIGITS-1:0]       select_two,
  input  logic [NUM_TAPS-1:0][DIGITS-1:0]       negate,
  input  logic [SUM_BITS-1:0]                   correction,  // P1
  output logic [EQ_BITS-1:0]                    equalized    // F
);

  localparam int PRODUCT_BITS = SAMPLE_BITS + 1;
  localparam int PRODUCT_ROWS = NUM_TAPS * DIGITS;
  localparam int FRACTION = 5;
  localparam int SCALED_BITS = SUM_BITS - FRACTION;

  // ROWS LEFT AFTER P1
  function automatic int rows_after(int levels);
    int rows;
    rows = PRODUCT_ROWS;
    for (int l = 0; l < levels; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  localparam int P1_ROWS = rows_after(P1_LEVELS);

  logic                                  p1_clk;
  logic                                  p2_clk;
  logic                                  f_clk;
  logic [PRODUCT_ROWS-1:0][SUM_BITS-1:0] product_rows;
  logic [P1_ROWS-1:0][SUM_BITS-1:0]      p1_next;
  logic [P1_ROWS-1:0][SUM_BITS-1:0]      p1_rows;
  logic [P1_ROWS:0][SUM_BITS-1:0]        p2_inputs;
  logic [1:0][SUM_BITS-1:0]              p2_next;
  logic [1:0][SUM_BITS-1:0]              p2_rows;
  // verilator lint_off UNUSEDSIGNAL
  logic [SUM_BITS-1:0]                   sum;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [SCALED_BITS-1:0]         scaled;
  logic [EQ_BITS-1:0]                    clamped;

  // CLOCK GATES
  mlse_clock_gate u_p1_gate (
    .clk        (clk),
    .enable     (pipe_en),
    .test_enable(scan_en),
    .gated_clk  (p1_clk)
  );

  mlse_clock_gate u_p2_gate (
    .clk        (clk),
    .enable     (pipe_en),
    .test_enable(scan_en),
    .gated_clk  (p2_clk)
  );

  mlse_clock_gate u_f_gate (
    .clk        (clk),
    .enable     (pipe_en),
    .test_enable(scan_en),
    .gated_clk  (f_clk)
  );

  // BOOTH PARTIAL PRODUCTS
  // Each row holds the product with its sign bit inverted, so rows never need sign
  // extension. The constant that this leaves, the +1 of every negated row and the
  // rounding bias arrive together in correction.
  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    for (genvar k = 0; k < NUM_TAPS; k++) begin : g_tap
      logic [PRODUCT_BITS-1:0] single;
      logic [PRODUCT_BITS-1:0] double;
      logic [PRODUCT_BITS-1:0] multiple;
      logic [PRODUCT_BITS-1:0] product;

      assign single = {samples[k][SAMPLE_BITS-1], samples[k]};
      assign double = {samples[k], 1'b0};
      assign multiple = ({PRODUCT_BITS{select_one[k][j]}} & single) | ({PRODUCT_BITS{select_two[k][j]}} & double);
      assign product = multiple ^ {PRODUCT_BITS{negate[k][j]}};
      assign product_rows[j*NUM_TAPS+k] = SUM_BITS'({~product[PRODUCT_BITS-1], product[PRODUCT_BITS-2:0]}) << (2 * j);
    end
  end

  // P1 FIRST TREE LEVELS
  mlse_csa_tree #(
    .INPUTS (PRODUCT_ROWS),
    .OUTPUTS(P1_ROWS),
    .WIDTH  (SUM_BITS)
  ) u_p1_tree (
    .rows_in (product_rows),
    .rows_out(p1_next)
  );

  always_ff @(posedge p1_clk) begin
    p1_rows <= p1_next;
  end

  // P2 REMAINING LEVELS
  assign p2_inputs = {correction, p1_rows};

  mlse_csa_tree #(
    .INPUTS (P1_ROWS + 1),
    .OUTPUTS(2),
    .WIDTH  (SUM_BITS)
  ) u_p2_tree (
    .rows_in (p2_inputs),
    .rows_out(p2_next)
  );

  always_ff @(posedge p2_clk) begin
    p2_rows <= p2_next;
  end

  // F ADD, ROUND AND CLAMP
  // The sum wraps at 17 bits, so the carry out of the top bit must be dropped here.
  assign sum = p2_rows[0] + p2_rows[1];
  assign scaled = sum[SUM_BITS-1:FRACTION];

  assign clamped = (scaled > SCALED_BITS'(127)) ? 8'h7f : (scaled < SCALED_BITS'(-128)) ? 8'h80 : scaled[EQ_BITS-1:0];

  always_ff @(posedge f_clk) begin
    equalized <= clamped;
  end

endmodule
