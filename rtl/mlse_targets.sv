// Sixteen target levels of the trellis and slicer, computed from alpha.
module mlse_targets
  import mlse_pkg::*;
(
  input  logic                     clk,
  input  logic                     pipe_en,
  input  logic                     scan_en,
  input  logic [ALPHA_BITS-1:0]    alpha,    // T
  output logic [16*EQ_BITS-1:0]    targets   // TL, t(b, p) at index 4b+p
);

  localparam int PRODUCT_BITS = ALPHA_BITS + 4;

  logic                     tl_clk;
  logic [3:0][EQ_BITS-1:0]  offset;
  logic [15:0][EQ_BITS-1:0] target_next;

  // CLOCK GATE
  mlse_clock_gate u_tl_gate (
    .clk        (clk),
    .enable     (pipe_en),
    .test_enable(scan_en),
    .gated_clk  (tl_clk)
  );

  // OFFSET OF EACH PREVIOUS SYMBOL
  for (genvar p = 0; p < 4; p++) begin : g_offset
    localparam logic signed [PRODUCT_BITS-1:0] LEVEL = PRODUCT_BITS'(2 * p - 3);

    logic signed [PRODUCT_BITS-1:0] product;
    logic signed [PRODUCT_BITS-1:0] biased;

    assign product = $signed({4'b0, alpha}) * LEVEL;
    assign biased = product + PRODUCT_BITS'(2);
    assign offset[p] = EQ_BITS'(biased >>> 2);
  end

  // TARGET LEVELS
  for (genvar b = 0; b < 4; b++) begin : g_symbol
    localparam logic [EQ_BITS-1:0] LEVEL = EQ_BITS'(16 * (2 * b - 3));

    for (genvar p = 0; p < 4; p++) begin : g_previous
      assign target_next[4*b+p] = LEVEL + offset[p];
    end
  end

  always_ff @(posedge tl_clk) begin
    targets <= target_next;
  end

endmodule
