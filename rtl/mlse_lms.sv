// Reduction of the tile statistics, the tap and alpha accumulators and the slicer error counter.
module mlse_lms
  import mlse_pkg::*;
(
  input  logic                                       lane_clk,
  input  logic                                       rst,
  input  logic                                       scan_en,
  input  logic                                       advance,
  input  logic                                       filled_taps,
  input  logic                                       filled_alpha,
  input  logic                                       word_live,
  input  logic [NUM_TILES-1:0][STAT_BITS*NUM_TAPS-1:0] stat_tap,
  input  logic [NUM_TILES-1:0][STAT_BITS-1:0]          stat_alpha,
  input  logic [NUM_TILES-1:0][ERR_BITS-1:0]           stat_err,
  input  logic                                       freeze,
  input  logic [3:0]                                 mu_tap_next,
  input  logic [3:0]                                 mu_alpha_next,
  input  logic                                       command_perform,
  input  logic                                       command_load,
  input  logic                                       command_clear,
  input  logic [NUM_TAPS-1:0][TAP_BITS-1:0]          init_tap,
  input  logic [ALPHA_BITS-1:0]                      init_alpha,
  output logic [NUM_TAPS-1:0][TAP_BITS-1:0]          tap_value,
  output logic [ALPHA_BITS-1:0]                      alpha_value,
  output logic [COUNT_BITS-1:0]                      error_count
);

  localparam int GROUPS = 4;
  localparam int GROUP_TILES = NUM_TILES / GROUPS;
  localparam int GROUP_BITS = STAT_BITS + 2;
  localparam int TOTAL_BITS = STAT_BITS + 4;
  localparam int GROUP_ERR_BITS = ERR_BITS + 2;
  localparam int TOTAL_ERR_BITS = ERR_BITS + 4;
  localparam int STEP_BITS = TOTAL_BITS + ACC_FRACTION;
  localparam int WIDE_BITS = TAP_ACC_BITS + 2;

  logic [GROUPS-1:0][NUM_TAPS-1:0][GROUP_BITS-1:0] r1_tap;
  logic [GROUPS-1:0][GROUP_BITS-1:0]               r1_alpha;
  logic [GROUPS-1:0][GROUP_ERR_BITS-1:0]           r1_err;
  logic [NUM_TAPS-1:0][TOTAL_BITS-1:0]             total_tap;
  logic [TOTAL_BITS-1:0]                           total_alpha;
  logic [TOTAL_ERR_BITS-1:0]                       total_err;
  logic [NUM_TAPS-1:0][TOTAL_BITS-1:0]             r2_tap;
  logic [TOTAL_BITS-1:0]                           r2_alpha;
  logic [TOTAL_ERR_BITS-1:0]                       r2_err;
  logic [NUM_TAPS-1:0][STEP_BITS-1:0]              r2_tap_step;
  logic [STEP_BITS-1:0]                            r2_alpha_step;
  logic [NUM_TAPS-1:0]                             r2_tap_round;
  logic                                            r2_alpha_round;
  logic [NUM_TAPS-1:0]                             tap_round_next;
  logic                                            alpha_round_next;
  logic [STEP_BITS-1:0]                            tap_drop_mask;
  logic [STEP_BITS-1:0]                            alpha_drop_mask;
  logic [NUM_TAPS-1:0][TOTAL_BITS-1:0]             step_tap_source;
  logic [TOTAL_BITS-1:0]                           step_alpha_source;
  logic [ALPHA_ACC_BITS-1:0]                       alpha_acc;
  logic [COUNT_BITS-1:0]                           err_count;
  logic                                            r2_clk;
  logic                                            step_clk;
  logic                                            step_enable;
  logic                                            tap_clk;
  logic                                            alpha_clk;
  logic                                            count_clk;
  logic                                            update_taps;
  logic                                            update_alpha;
  logic                                            update_count;
  logic [FILL_ALPHA-1:0]                           live_pipe;
  logic                                            tap_enable;
  logic                                            alpha_enable;
  logic                                            count_enable;

  function automatic logic [GROUP_BITS-1:0] widen_stat(input logic [STAT_BITS-1:0] value);
    return {{(GROUP_BITS-STAT_BITS){value[STAT_BITS-1]}}, value};
  endfunction

  function automatic logic [TOTAL_BITS-1:0] widen_group(input logic [GROUP_BITS-1:0] value);
    return {{(TOTAL_BITS-GROUP_BITS){value[GROUP_BITS-1]}}, value};
  endfunction

  // R1 GROUP SUMS
  // Each group of four neighbouring tiles has its own registers and gate,
  // placed on the spine next to the group.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    localparam int BASE = GROUP_TILES * g;

    logic                                  group_clk;
    logic [NUM_TAPS-1:0][GROUP_BITS-1:0]   group_tap;
    logic [GROUP_BITS-1:0]                 group_alpha;
    logic [GROUP_ERR_BITS-1:0]             group_err;
    logic [NUM_TAPS-1:0][GROUP_BITS-1:0]   tap_q;
    logic [GROUP_BITS-1:0]                 alpha_q;
    logic [GROUP_ERR_BITS-1:0]             err_q;

    for (genvar k = 0; k < NUM_TAPS; k++) begin : gen_tap
      assign group_tap[k] = widen_stat(stat_tap[BASE][STAT_BITS*k +: STAT_BITS])
                          + widen_stat(stat_tap[BASE+1][STAT_BITS*k +: STAT_BITS])
                          + widen_stat(stat_tap[BASE+2][STAT_BITS*k +: STAT_BITS])
                          + widen_stat(stat_tap[BASE+3][STAT_BITS*k +: STAT_BITS]);
    end

    assign group_alpha = widen_stat(stat_alpha[BASE])
                       + widen_stat(stat_alpha[BASE+1])
                       + widen_stat(stat_alpha[BASE+2])
                       + widen_stat(stat_alpha[BASE+3]);

    assign group_err = GROUP_ERR_BITS'(stat_err[BASE])
                     + GROUP_ERR_BITS'(stat_err[BASE+1])
                     + GROUP_ERR_BITS'(stat_err[BASE+2])
                     + GROUP_ERR_BITS'(stat_err[BASE+3]);

    mlse_clock_gate u_r1_gate (
      .clk        (lane_clk),
      .enable     (advance),
      .test_enable(scan_en),
      .gated_clk  (group_clk)
    );

    always_ff @(posedge group_clk) begin
      tap_q <= group_tap;
      alpha_q <= group_alpha;
      err_q <= group_err;
    end

    assign r1_tap[g] = tap_q;
    assign r1_alpha[g] = alpha_q;
    assign r1_err[g] = err_q;
  end

  // R2 LANE SUMS
  for (genvar k = 0; k < NUM_TAPS; k++) begin : gen_total
    assign total_tap[k] = widen_group(r1_tap[0][k]) + widen_group(r1_tap[1][k])
                        + widen_group(r1_tap[2][k]) + widen_group(r1_tap[3][k]);
  end

  assign total_alpha = widen_group(r1_alpha[0]) + widen_group(r1_alpha[1])
                     + widen_group(r1_alpha[2]) + widen_group(r1_alpha[3]);
  assign total_err = TOTAL_ERR_BITS'(r1_err[0]) + TOTAL_ERR_BITS'(r1_err[1])
                   + TOTAL_ERR_BITS'(r1_err[2]) + TOTAL_ERR_BITS'(r1_err[3]);

  mlse_clock_gate u_r2_gate (
    .clk        (lane_clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_tap <= total_tap;
    r2_alpha <= total_alpha;
    r2_err <= total_err;
  end

  // SIGNAL PRESENCE
  // Bit s-1 holds the live flag of the word in stage s, so the flag of the
  // word whose sums R2 holds is read at stage 8 for the taps and 22 for alpha.
  always_ff @(posedge r2_clk) begin
    live_pipe <= {live_pipe[FILL_ALPHA-2:0], word_live};
  end

  // R2 STEPS
  // The shift by the step size is done here and not in the accumulator loop,
  // which it would not fit. A command that changes a step size re-shifts the
  // held sum in its own cycle, so the next update sees the new size exactly as
  // if the shift were done in A. The arithmetic shift rounds toward minus
  // infinity, which for step sizes above 10 would bias a statistic that
  // averages zero. The round bit turns a negative inexact step toward zero
  // and enters the accumulator adder as its carry.
  assign step_enable = advance | command_perform;
  assign step_tap_source = advance ? total_tap : r2_tap;
  assign step_alpha_source = advance ? total_alpha : r2_alpha;

  mlse_clock_gate u_step_gate (
    .clk        (lane_clk),
    .enable     (step_enable),
    .test_enable(scan_en),
    .gated_clk  (step_clk)
  );

  for (genvar k = 0; k < NUM_TAPS; k++) begin : gen_tap_round
    logic [TOTAL_BITS-1:0] source;

    assign source = step_tap_source[k];
    assign tap_round_next[k] = source[TOTAL_BITS-1]
                             & (({source, {ACC_FRACTION{1'b0}}} & tap_drop_mask) != '0);
  end

  assign tap_drop_mask = (STEP_BITS'(1) << mu_tap_next) - STEP_BITS'(1);
  assign alpha_drop_mask = (STEP_BITS'(1) << mu_alpha_next) - STEP_BITS'(1);
  assign alpha_round_next = step_alpha_source[TOTAL_BITS-1]
                          & (({step_alpha_source, {ACC_FRACTION{1'b0}}} & alpha_drop_mask) != '0);

  always_ff @(posedge step_clk) begin
    for (int k = 0; k < NUM_TAPS; k++) begin
      r2_tap_step[k] <= $signed({step_tap_source[k], {ACC_FRACTION{1'b0}}}) >>> mu_tap_next;
    end
    r2_tap_round <= tap_round_next;
    r2_alpha_step <= $signed({step_alpha_source, {ACC_FRACTION{1'b0}}}) >>> mu_alpha_next;
    r2_alpha_round <= alpha_round_next;
  end

  // UPDATE ENABLES
  // A command opens the accumulator gates even when it does not change them,
  // so that no bit from the fabric's shadow reaches a clock gate enable.
  assign update_taps = advance & filled_taps & ~freeze & live_pipe[FILL_TAPS-1];
  assign update_alpha = advance & filled_alpha & ~freeze & live_pipe[FILL_ALPHA-1];
  assign update_count = advance & filled_alpha;
  assign tap_enable = update_taps | rst | command_perform;
  assign alpha_enable = update_alpha | rst | command_perform;
  assign count_enable = update_count | rst | command_perform;

  // TAP ACCUMULATORS
  mlse_clock_gate u_tap_gate (
    .clk        (lane_clk),
    .enable     (tap_enable),
    .test_enable(scan_en),
    .gated_clk  (tap_clk)
  );

  for (genvar k = 0; k < NUM_TAPS; k++) begin : gen_tap_acc
    localparam logic [TAP_BITS-1:0] RESET_TAP = (k == INIT_MAIN_TAP) ? INIT_MAIN_VALUE : '0;

    logic [TAP_ACC_BITS-1:0] tap_acc;
    logic [WIDE_BITS-1:0]    difference;
    logic                    overflow;
    logic [TAP_ACC_BITS-1:0] updated;

    assign difference = {{2{tap_acc[TAP_ACC_BITS-1]}}, tap_acc} - {r2_tap_step[k][STEP_BITS-1], r2_tap_step[k]}
                      - WIDE_BITS'(r2_tap_round[k]);
    assign overflow = (difference[WIDE_BITS-1:TAP_ACC_BITS-1] != '0) & (difference[WIDE_BITS-1:TAP_ACC_BITS-1] != '1);
    assign updated = overflow ? {difference[WIDE_BITS-1], {(TAP_ACC_BITS-1){~difference[WIDE_BITS-1]}}} : difference[TAP_ACC_BITS-1:0];

    always_ff @(posedge tap_clk) begin
      if (rst) begin
        tap_acc <= {RESET_TAP, {ACC_FRACTION{1'b0}}};
      end else if (command_load) begin
        tap_acc <= {init_tap[k], {ACC_FRACTION{1'b0}}};
      end else if (update_taps) begin
        tap_acc <= updated;
      end
    end

    assign tap_value[k] = tap_acc[TAP_ACC_BITS-1 -: TAP_BITS];
  end

  // ALPHA ACCUMULATOR
  logic [WIDE_BITS-1:0] alpha_sum;
  logic alpha_low;
  logic alpha_high;
  logic [ALPHA_ACC_BITS-1:0] alpha_updated;

  assign alpha_sum = {{(WIDE_BITS-ALPHA_ACC_BITS){1'b0}}, alpha_acc} + {r2_alpha_step[STEP_BITS-1], r2_alpha_step}
                   + WIDE_BITS'(r2_alpha_round);

  assign alpha_low = alpha_sum[WIDE_BITS-1];
  assign alpha_high = alpha_sum[WIDE_BITS-2:ALPHA_ACC_BITS] != '0;
  assign alpha_updated = alpha_low ? '0 : alpha_high ? '1 : alpha_sum[ALPHA_ACC_BITS-1:0];

  mlse_clock_gate u_alpha_gate (
    .clk        (lane_clk),
    .enable     (alpha_enable),
    .test_enable(scan_en),
    .gated_clk  (alpha_clk)
  );

  always_ff @(posedge alpha_clk) begin
    if (rst) begin
      alpha_acc <= {INIT_ALPHA, {ACC_FRACTION{1'b0}}};
    end else if (command_load) begin
      alpha_acc <= {init_alpha, {ACC_FRACTION{1'b0}}};
    end else if (update_alpha) begin
      alpha_acc <= alpha_updated;
    end
  end

  assign alpha_value = alpha_acc[ALPHA_ACC_BITS-1 -: ALPHA_BITS];

  // ERROR COUNTER
  logic [COUNT_BITS:0] count_sum;

  assign count_sum = {1'b0, err_count} + (COUNT_BITS+1)'(r2_err);

  mlse_clock_gate u_count_gate (
    .clk        (lane_clk),
    .enable     (count_enable),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      err_count <= '0;
    end else if (command_clear) begin
      err_count <= '0;
    end else if (update_count) begin
      err_count <= count_sum[COUNT_BITS] ? '1 : count_sum[COUNT_BITS-1:0];
    end
  end

  assign error_count = err_count;

endmodule
