// Alpha and error statistics of the decided symbols, precoder decoder and Gray coder.
module mlse_decision
  import mlse_pkg::*;
(
  input  logic                            clk,
  input  logic                            pipe_en,
  input  logic                            scan_en,
  input  logic [2*TILE_POSITIONS+1:0]     decided,         // SEL, positions 3 to 7
  input  logic [2*TILE_POSITIONS-1:0]     alpha_products,  // SEL
  input  logic [2*TILE_POSITIONS-1:0]     slicer_symbols,  // aligned with SEL
  output logic [STAT_BITS-1:0]            stat_alpha,      // SEL2
  output logic [ERR_BITS-1:0]             stat_err,        // SEL2
  output logic [2*TILE_POSITIONS-1:0]     dec_out          // DEC
);

  logic                                sel2_clk;
  logic                                dec_clk;
  logic [TILE_POSITIONS:0][1:0]        path_symbol;
  logic [TILE_POSITIONS-1:0][1:0]      decided_symbol;
  logic [TILE_POSITIONS-1:0][1:0]      product;
  logic [TILE_POSITIONS-1:0][1:0]      slicer_symbol;
  logic [TILE_POSITIONS-1:0]           mismatch;
  logic [STAT_BITS-1:0]                alpha_next;
  logic [ERR_BITS-1:0]                 error_next;
  logic [TILE_POSITIONS:0][1:0]        sel2_symbols;
  logic [TILE_POSITIONS-1:0][1:0]      gray_next;

  // CLOCK GATES
  mlse_clock_gate u_sel2_gate (
    .clk        (clk),
    .enable     (pipe_en),
    .test_enable(scan_en),
    .gated_clk  (sel2_clk)
  );

  mlse_clock_gate u_dec_gate (
    .clk        (clk),
    .enable     (pipe_en),
    .test_enable(scan_en),
    .gated_clk  (dec_clk)
  );

  assign path_symbol = decided;
  assign decided_symbol = path_symbol[TILE_POSITIONS:1];
  assign product = alpha_products;
  assign slicer_symbol = slicer_symbols;

  // SEL2 STATISTICS
  for (genvar m = 0; m < TILE_POSITIONS; m++) begin : g_mismatch
    assign mismatch[m] = slicer_symbol[m] != decided_symbol[m];
  end

  assign alpha_next = {{2{product[0][1]}}, product[0]} + {{2{product[1][1]}}, product[1]} + {{2{product[2][1]}}, product[2]} + {{2{product[3][1]}}, product[3]};
  assign error_next = ERR_BITS'(mismatch[0]) + ERR_BITS'(mismatch[1]) + ERR_BITS'(mismatch[2]) + ERR_BITS'(mismatch[3]);

  always_ff @(posedge sel2_clk) begin
    sel2_symbols <= path_symbol;
    stat_alpha <= alpha_next;
    stat_err <= error_next;
  end

  // DEC PRECODER DECODER AND GRAY CODE
  // Both symbols of a sum come from one survivor path, also at the tile's
  // first position, because near alpha 64 a neighbour's equally good path
  // can differ.
  for (genvar m = 0; m < TILE_POSITIONS; m++) begin : g_decode
    logic [1:0] decoded;

    assign decoded = sel2_symbols[m+1] + sel2_symbols[m];
    assign gray_next[m] = {decoded[1], decoded[1] ^ decoded[0]};
  end

  always_ff @(posedge dec_clk) begin
    dec_out <= gray_next;
  end

endmodule
