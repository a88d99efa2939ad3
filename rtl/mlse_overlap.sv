// Exchange of equalized samples between neighbouring tiles.
module mlse_overlap
  import mlse_pkg::*;
(
  input  logic                                            lane_clk,
  input  logic                                            rst,
  input  logic                                            scan_en,
  input  logic                                            advance,
  input  logic                                            filled_wrap_eq,
  // Only tile 0's stage F is used.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [NUM_TILES-1:0][EQ_BITS*TILE_POSITIONS-1:0] eq_now,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [NUM_TILES-1:0][EQ_BITS*TILE_POSITIONS-1:0] eq_prev,
  output logic [NUM_TILES-1:0][EQ_BITS*TILE_POSITIONS-1:0] ovl_left,
  output logic [NUM_TILES-1:0][EQ_BITS*TILE_POSITIONS-1:0] ovl_right
);

  localparam int LAST = NUM_TILES - 1;

  logic [EQ_BITS*TILE_POSITIONS-1:0] wrap_eq;
  logic                              wrap_eq_enable;
  logic                              wrap_eq_clk;

  // WRAP REGISTER
  assign wrap_eq_enable = (advance & filled_wrap_eq) | rst;

  mlse_clock_gate u_wrap_eq_gate (
    .clk        (lane_clk),
    .enable     (wrap_eq_enable),
    .test_enable(scan_en),
    .gated_clk  (wrap_eq_clk)
  );

  always_ff @(posedge wrap_eq_clk) begin
    if (rst) begin
      wrap_eq <= '0;
    end else begin
      wrap_eq <= eq_prev[LAST];
    end
  end

  // NEIGHBOUR WIRING
  // The last tile's right overlap is the next word's first samples, so it
  // comes from stage F of tile 0 and not from D1.
  for (genvar i = 0; i < NUM_TILES; i++) begin : gen_neighbour
    if (i == 0) begin : gen_first
      assign ovl_left[i] = wrap_eq;
    end else begin : gen_inner
      assign ovl_left[i] = eq_prev[i-1];
    end

    if (i == LAST) begin : gen_last
      assign ovl_right[i] = eq_now[0];
    end else begin : gen_inner_right
      assign ovl_right[i] = eq_prev[i+1];
    end
  end

endmodule
