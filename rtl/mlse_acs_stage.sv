// One add-compare-select step of the trellis with the branch metrics of the next.
module mlse_acs_stage #(
  parameter int STEP = 2
) (
  input  logic            clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16*8-1:0] targets,
  input  logic [12*8-1:0] samples_in,           // w[k] at bits 8k+7:8k
  input  logic [4*9-1:0]  path_metrics_in,
  input  logic [16*7-1:0] metrics_in,           // index 4b+p
  input  logic [15:0]     increments_in,
  input  logic [15:0]     negative_in,
  input  logic [4*10-1:0] survivors_in,         // state b at bits 10b+9:10b
  input  logic [4*8-1:0]  products_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [12*8-1:0] samples_out,
  output logic [4*9-1:0]  path_metrics_out,
  output logic [16*7-1:0] metrics_out,
  output logic [15:0]     increments_out,
  output logic [15:0]     negative_out,
  output logic [4*10-1:0] survivors_out,
  output logic [4*8-1:0]  products_out
);

  if (STEP == 1) begin : g_start

    // FIRST STEP
    // All four metrics start equal and no survivor is kept yet, so only the
    // least branch metric of each state matters. It is taken from the exact
    // distances and saturated once.
    for (genvar b = 0; b < 4; b++) begin : g_state
      logic [4*8-1:0] distances;
      logic [1:0]     nearest;
      logic [7:0]     shortest;
      logic [8:0]     path_metric;

      for (genvar p = 0; p < 4; p++) begin : g_branch
        logic [7:0] target;
        logic [8:0] forward;
        logic [7:0] backward;

        assign target = targets[8*(4*b+p) +: 8];
        assign forward = {samples_in[7], samples_in[7:0]} - {target[7], target};
        assign backward = target - samples_in[7:0];
        assign distances[8*p +: 8] = forward[8] ? backward : forward[7:0];
      end

      mlse_min4 #(
        .WIDTH   (8),
        .MODULO  (1'b0),
        .PARALLEL(1'b1)
      ) u_min4 (
        .values(distances),
        .index (nearest)
      );

      assign shortest = distances[8*nearest +: 8];

      always_ff @(posedge clk) begin
        path_metric <= {2'b00, shortest[7] ? 7'd127 : shortest[6:0]};
      end
      assign path_metrics_out[9*b +: 9] = path_metric;
    end

    assign survivors_out = '0;
    assign products_out = '0;

  end else begin : g_step

    // ADD COMPARE SELECT
    logic [1:0] winner [4];

    for (genvar b = 0; b < 4; b++) begin : g_state
      logic [4*9-1:0] candidates;
      logic [8:0]     path_metric;

      for (genvar p = 0; p < 4; p++) begin : g_candidate
        mlse_lookahead_adder #(
          .WIDTH(9)
        ) u_adder (
          .left    (path_metrics_in[9*p +: 9]),
          .right   ({2'b00, metrics_in[7*(4*b+p) +: 7]}),
          .carry_in(increments_in[4*b+p]),
          .sum     (candidates[9*p +: 9])
        );
      end

      mlse_min4 #(
        .WIDTH   (9),
        .MODULO  (1'b1),
        .PARALLEL(1'b1)
      ) u_min4 (
        .values(candidates),
        .index (winner[b])
      );

      always_ff @(posedge clk) begin
        path_metric <= candidates[9*winner[b] +: 9];
      end
      assign path_metrics_out[9*b +: 9] = path_metric;
    end

    // SURVIVOR EXCHANGE
    // The newest symbol of a row is always the state itself, so it is not
    // stored. It appears one step later as that step's winner, and a slot is
    // therefore written one step after the step that owns its position. Slot 0
    // holds position 3, the symbol ahead of the tile's first, which the
    // decoder takes from the same path.
    for (genvar b = 0; b < 4; b++) begin : g_survivor
      for (genvar m = 0; m < 5; m++) begin : g_slot
        if (m == STEP - 5) begin : g_newest
          logic [1:0] symbol;
          always_ff @(posedge clk) begin
            symbol <= winner[b];
          end
          assign survivors_out[10*b+2*m +: 2] = symbol;
        end else if (m < STEP - 5) begin : g_older
          logic [1:0] symbol;
          always_ff @(posedge clk) begin
            symbol <= survivors_in[10*winner[b]+2*m +: 2];
          end
          assign survivors_out[10*b+2*m +: 2] = symbol;
        end else begin : g_empty
          assign survivors_out[10*b+2*m +: 2] = 2'b00;
        end
      end
    end

    // ALPHA PRODUCTS
    for (genvar b = 0; b < 4; b++) begin : g_product
      for (genvar m = 0; m < 4; m++) begin : g_slot
        if (m == STEP - 5) begin : g_newest
          logic [7:0] choices;
          logic [1:0] product;

          // sgn(y - t) times sgn(s(p)), coded 00 = 0, 01 = +1, 11 = -1
          for (genvar p = 0; p < 4; p++) begin : g_choice
            logic nonzero;
            assign nonzero = (metrics_in[7*(4*b+p) +: 7] != 7'd0) | increments_in[4*b+p];
            assign choices[2*p +: 2] = {nonzero & (negative_in[4*b+p] ^ (p < 2)), nonzero};
          end

          always_ff @(posedge clk) begin
            product <= choices[2*winner[b] +: 2];
          end
          assign products_out[8*b+2*m +: 2] = product;
        end else if (m < STEP - 5) begin : g_older
          logic [1:0] product;
          always_ff @(posedge clk) begin
            product <= products_in[8*winner[b]+2*m +: 2];
          end
          assign products_out[8*b+2*m +: 2] = product;
        end else begin : g_empty
          assign products_out[8*b+2*m +: 2] = 2'b00;
        end
      end
    end

  end

  // BRANCH METRICS OF THE NEXT STEP
  if (STEP <= 11) begin : g_next
    logic [16*7-1:0] next_metrics;
    logic [15:0]     next_increments;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0]     next_negative;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [16*7-1:0] metric_register;
    logic [15:0]     increment_register;

    mlse_branch_metrics u_branch_metrics (
      .sample        (samples_in[8*STEP +: 8]),
      .lowest_targets(targets[4*8-1:0]),
      .metrics       (next_metrics),
      .increments    (next_increments),
      .negative      (next_negative)
    );

    always_ff @(posedge clk) begin
      metric_register <= next_metrics;
      increment_register <= next_increments;
    end
    assign metrics_out = metric_register;
    assign increments_out = increment_register;

    // Error signs are kept only for the four owned positions.
    if (STEP >= 4 && STEP <= 7) begin : g_signs
      logic [15:0] negative_register;
      always_ff @(posedge clk) begin
        negative_register <= next_negative;
      end
      assign negative_out = negative_register;
    end else begin : g_no_signs
      assign negative_out = 16'd0;
    end
  end else begin : g_last
    assign metrics_out = '0;
    assign increments_out = 16'd0;
    assign negative_out = 16'd0;
  end

  // REMAINING SAMPLES
  for (genvar k = 0; k < 12; k++) begin : g_sample
    if (k > STEP) begin : g_keep
      logic [7:0] sample;
      always_ff @(posedge clk) begin
        sample <= samples_in[8*k +: 8];
      end
      assign samples_out[8*k +: 8] = sample;
    end else begin : g_drop
      assign samples_out[8*k +: 8] = 8'd0;
    end
  end

endmodule
