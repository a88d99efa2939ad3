// Windowed four-state trellis that decides the tile's four symbols.
module mlse_trellis (
  input  logic            clk,
  input  logic            pipe_en,
  input  logic            scan_en,
  input  logic [31:0]     eq_left,
  input  logic [31:0]     eq_own,
  input  logic [31:0]     eq_right,
  input  logic [16*8-1:0] targets,           // t(b, p) at index 4b+p
  output logic [9:0]      decided,           // positions 3 to 7
  output logic [7:0]      alpha_products
);

  localparam int STEPS = 12;

  logic [STEPS+1:0] stage_clk;               // W, A1 to A12, SEL

  logic [12*8-1:0] samples [STEPS+1];
  logic [4*9-1:0]  path_metrics [STEPS+1];
  logic [16*7-1:0] metrics [STEPS+1];
  logic [15:0]     increments [STEPS+1];
  logic [15:0]     negative [STEPS+1];
  logic [4*10-1:0] survivors [STEPS+1];
  logic [4*8-1:0]  products [STEPS+1];

  // CLOCK GATES
  for (genvar s = 0; s <= STEPS + 1; s++) begin : g_gate
    mlse_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (pipe_en),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[s])
    );
  end

  // WINDOW
  logic [12*8-1:0] window;

  always_ff @(posedge stage_clk[0]) begin
    window <= {eq_right, eq_own, eq_left};
  end

  assign samples[0] = window;
  assign path_metrics[0] = '0;
  assign metrics[0] = '0;
  assign increments[0] = '0;
  assign negative[0] = '0;
  assign survivors[0] = '0;
  assign products[0] = '0;

  // STEPS
  for (genvar j = 1; j <= STEPS; j++) begin : g_step
    mlse_acs_stage #(
      .STEP(j)
    ) u_acs_stage (
      .clk               (stage_clk[j]),
      .targets           (targets),
      .samples_in        (samples[j-1]),
      .path_metrics_in   (path_metrics[j-1]),
      .metrics_in        (metrics[j-1]),
      .increments_in     (increments[j-1]),
      .negative_in       (negative[j-1]),
      .survivors_in      (survivors[j-1]),
      .products_in       (products[j-1]),
      .samples_out       (samples[j]),
      .path_metrics_out  (path_metrics[j]),
      .metrics_out       (metrics[j]),
      .increments_out    (increments[j]),
      .negative_out      (negative[j]),
      .survivors_out     (survivors[j]),
      .products_out      (products[j])
    );
  end

  // BEST END STATE
  logic [1:0] best_state;
  logic [9:0] decided_register;
  logic [7:0] product_register;

  mlse_min4 #(
    .WIDTH   (9),
    .MODULO  (1'b1),
    .PARALLEL(1'b0)
  ) u_min4 (
    .values(path_metrics[STEPS]),
    .index (best_state)
  );

  always_ff @(posedge stage_clk[STEPS+1]) begin
    decided_register <= survivors[STEPS][10*best_state +: 10];
    product_register <= products[STEPS][8*best_state +: 8];
  end

  assign decided = decided_register;
  assign alpha_products = product_register;

endmodule
