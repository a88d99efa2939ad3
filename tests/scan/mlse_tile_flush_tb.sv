// Scan flush of the tile netlist: shifts a stimulus through its chain and records scan_out.
`timescale 1ns/1ps

module mlse_tile_flush_tb;
  import mlse_pkg::*;

  localparam real SHIFT_PERIOD = 10.0;  // 100 MHz scan shift
  localparam int MAX_SHIFTS = 1 << 16;

  // DUT PORTS
  logic                              lane_clk = 1'b0;
  logic                              pipe_en = 1'b0;
  logic [SAMPLE_BITS*WINDOW-1:0]     x_in = '0;
  logic [TAP_BITS*NUM_TAPS-1:0]      tap_in = '0;
  logic [ALPHA_BITS-1:0]             alpha_in = '0;
  logic [EQ_BITS*TILE_POSITIONS-1:0] eq_now;
  logic [EQ_BITS*TILE_POSITIONS-1:0] eq_prev;
  logic [EQ_BITS*TILE_POSITIONS-1:0] ovl_left = '0;
  logic [EQ_BITS*TILE_POSITIONS-1:0] ovl_right = '0;
  logic [2*TILE_POSITIONS-1:0]       dec_out;
  logic [STAT_BITS*NUM_TAPS-1:0]     stat_tap;
  logic [STAT_BITS-1:0]              stat_alpha;
  logic [ERR_BITS-1:0]               stat_err;
  logic                              scan_en = 1'b1;
  logic                              scan_in = 1'b0;
  wire                               scan_out;

  mlse_tile dut (
    .lane_clk  (lane_clk),
    .pipe_en   (pipe_en),
    .x_in      (x_in),
    .tap_in    (tap_in),
    .alpha_in  (alpha_in),
    .eq_now    (eq_now),
    .eq_prev   (eq_prev),
    .ovl_left  (ovl_left),
    .ovl_right (ovl_right),
    .dec_out   (dec_out),
    .stat_tap  (stat_tap),
    .stat_alpha(stat_alpha),
    .stat_err  (stat_err),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(SHIFT_PERIOD / 2) lane_clk = ~lane_clk;

  // STIMULUS AND RECORD
  // scan_out is sampled on the falling edge before scan_in changes, so the
  // value recorded at shift n is the chain's output ahead of rising edge n.
  logic [0:0] stimulus [MAX_SHIFTS];
  string stimulus_file;
  string record_file;
  int shifts;
  int record;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("record=%s", record_file)
        || !$value$plusargs("shifts=%d", shifts)) begin
      $display("ERROR: +stimulus, +record and +shifts are required");
      $fatal(1);
    end
    if (shifts < 1 || shifts > MAX_SHIFTS) begin
      $display("ERROR: %0d shifts, 1 to %0d allowed", shifts, MAX_SHIFTS);
      $fatal(1);
    end
    $readmemb(stimulus_file, stimulus, 0, shifts - 1);
    record = $fopen(record_file, "w");
    if (record == 0) begin
      $display("ERROR: cannot write %s", record_file);
      $fatal(1);
    end

    for (int shift = 0; shift < shifts; shift++) begin
      @(negedge lane_clk);
      $fwrite(record, "lane_clk %0d %b\n", shift, scan_out);
      scan_in = stimulus[shift][0];
    end

    $fclose(record);
    $display("%0d shifts on lane_clk recorded", shifts);
    $finish;
  end

endmodule
