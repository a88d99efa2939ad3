// Lane top: sixteen tiles with the input, exchange, adaptation, output and register units.
module mlse_lane
  import mlse_pkg::*;
(
  input  logic                                lane_clk,
  input  logic                                lane_rst_n,
  input  logic [SAMPLE_BITS*WORD_SAMPLES-1:0] adc_data,
  input  logic                                adc_valid,
  output logic [2*WORD_SAMPLES-1:0]           dec_data,
  output logic                                dec_valid,
  input  logic                                fabric_clk,
  input  logic                                fabric_rst_n,
  input  logic                                ahb_hsel,
  input  logic [11:0]                         ahb_haddr,
  input  logic [1:0]                          ahb_htrans,
  input  logic [2:0]                          ahb_hsize,
  input  logic                                ahb_hwrite,
  input  logic [31:0]                         ahb_hwdata,
  input  logic                                ahb_hready,
  output logic [31:0]                         ahb_hrdata,
  output logic                                ahb_hreadyout,
  output logic                                ahb_hresp,
  input  logic                                scan_en,
  // Chain 16 holds the fabric flops and is stitched by the flow.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [NUM_TILES:0]                  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [NUM_TILES:0]                  scan_out
);

  logic                                            lane_rst;
  logic                                            fabric_rst;

  logic [NUM_TILES-1:0]                            tile_valid;
  logic                                            valid_west;
  logic                                            valid_centre;
  logic [NUM_TILES-1:0][SAMPLE_BITS*WINDOW-1:0]    tile_window;
  logic                                            filled_wrap_eq;
  logic                                            filled_taps;
  logic                                            filled_output;
  logic                                            filled_alpha;
  logic                                            word_live;

  logic [NUM_TILES-1:0][EQ_BITS*TILE_POSITIONS-1:0] eq_now;
  logic [NUM_TILES-1:0][EQ_BITS*TILE_POSITIONS-1:0] eq_prev;
  logic [NUM_TILES-1:0][EQ_BITS*TILE_POSITIONS-1:0] ovl_left;
  logic [NUM_TILES-1:0][EQ_BITS*TILE_POSITIONS-1:0] ovl_right;
  logic [NUM_TILES-1:0][2*TILE_POSITIONS-1:0]       dec_out;
  logic [NUM_TILES-1:0][STAT_BITS*NUM_TAPS-1:0]     stat_tap;
  logic [NUM_TILES-1:0][STAT_BITS-1:0]              stat_alpha;
  logic [NUM_TILES-1:0][ERR_BITS-1:0]               stat_err;

  logic [NUM_TAPS-1:0][TAP_BITS-1:0]               tap_value;
  logic [ALPHA_BITS-1:0]                           alpha_value;
  logic [COUNT_BITS-1:0]                           error_count;

  logic                                            cmd_req;
  logic                                            cmd_ack;
  logic                                            snap_req;
  logic                                            snap_ack;
  logic [2:0]                                      shadow_command;
  logic [NUM_TAPS-1:0][TAP_BITS-1:0]               shadow_tap;
  logic [ALPHA_BITS-1:0]                           shadow_alpha;
  logic                                            shadow_freeze;
  logic [3:0]                                      shadow_mu_tap;
  logic [3:0]                                      shadow_mu_alpha;
  logic                                            command_perform;
  logic                                            command_load;
  logic                                            command_clear;
  logic                                            freeze;
  logic [3:0]                                      mu_tap_next;
  logic [3:0]                                      mu_alpha_next;
  logic [NUM_TAPS-1:0][TAP_BITS-1:0]               snap_tap;
  logic [ALPHA_BITS-1:0]                           snap_alpha;
  logic [COUNT_BITS-1:0]                           snap_count;

  // RESETS
  mlse_reset_sync u_lane_reset (
    .clk  (lane_clk),
    .rst_n(lane_rst_n),
    .rst  (lane_rst)
  );

  mlse_reset_sync u_fabric_reset (
    .clk  (fabric_clk),
    .rst_n(fabric_rst_n),
    .rst  (fabric_rst)
  );

  // INPUT
  mlse_input u_input (
    .lane_clk       (lane_clk),
    .rst            (lane_rst),
    .scan_en        (scan_en),
    .adc_data       (adc_data),
    .adc_valid      (adc_valid),
    .tile_valid     (tile_valid),
    .valid_west     (valid_west),
    .valid_centre   (valid_centre),
    .tile_window    (tile_window),
    .filled_wrap_eq (filled_wrap_eq),
    .filled_taps    (filled_taps),
    .filled_output  (filled_output),
    .filled_alpha   (filled_alpha),
    .word_live      (word_live)
  );

  // TILES
  for (genvar i = 0; i < NUM_TILES; i++) begin : gen_tile
    mlse_tile u_tile (
      .lane_clk  (lane_clk),
      .pipe_en   (tile_valid[i]),
      .x_in      (tile_window[i]),
      .tap_in    (tap_value),
      .alpha_in  (alpha_value),
      .eq_now    (eq_now[i]),
      .eq_prev   (eq_prev[i]),
      .ovl_left  (ovl_left[i]),
      .ovl_right (ovl_right[i]),
      .dec_out   (dec_out[i]),
      .stat_tap  (stat_tap[i]),
      .stat_alpha(stat_alpha[i]),
      .stat_err  (stat_err[i]),
      .scan_en   (scan_en),
      .scan_in   (scan_in[i]),
      .scan_out  (scan_out[i])
    );
  end

  assign scan_out[NUM_TILES] = 1'b0;

  // OVERLAP EXCHANGE
  mlse_overlap u_overlap (
    .lane_clk       (lane_clk),
    .rst            (lane_rst),
    .scan_en        (scan_en),
    .advance        (valid_west),
    .filled_wrap_eq (filled_wrap_eq),
    .eq_now         (eq_now),
    .eq_prev        (eq_prev),
    .ovl_left       (ovl_left),
    .ovl_right      (ovl_right)
  );

  // ADAPTATION
  mlse_lms u_lms (
    .lane_clk       (lane_clk),
    .rst            (lane_rst),
    .scan_en        (scan_en),
    .advance        (valid_centre),
    .filled_taps    (filled_taps),
    .filled_alpha   (filled_alpha),
    .word_live      (word_live),
    .stat_tap       (stat_tap),
    .stat_alpha     (stat_alpha),
    .stat_err       (stat_err),
    .freeze         (freeze),
    .mu_tap_next    (mu_tap_next),
    .mu_alpha_next  (mu_alpha_next),
    .command_perform(command_perform),
    .command_load   (command_load),
    .command_clear  (command_clear),
    .init_tap       (shadow_tap),
    .init_alpha     (shadow_alpha),
    .tap_value      (tap_value),
    .alpha_value    (alpha_value),
    .error_count    (error_count)
  );

  // OUTPUT
  mlse_output u_output (
    .lane_clk     (lane_clk),
    .rst          (lane_rst),
    .scan_en      (scan_en),
    .advance      (valid_centre),
    .filled_output(filled_output),
    .dec_out      (dec_out),
    .dec_data     (dec_data),
    .dec_valid    (dec_valid)
  );

  // LANE CONTROL
  mlse_lane_control u_lane_control (
    .lane_clk       (lane_clk),
    .rst            (lane_rst),
    .scan_en        (scan_en),
    .cmd_req        (cmd_req),
    .cmd_ack        (cmd_ack),
    .shadow_command (shadow_command),
    .shadow_freeze  (shadow_freeze),
    .shadow_mu_tap  (shadow_mu_tap),
    .shadow_mu_alpha(shadow_mu_alpha),
    .command_perform(command_perform),
    .command_load   (command_load),
    .command_clear  (command_clear),
    .freeze         (freeze),
    .mu_tap_next    (mu_tap_next),
    .mu_alpha_next  (mu_alpha_next),
    .snap_req       (snap_req),
    .snap_ack       (snap_ack),
    .tap_value      (tap_value),
    .alpha_value    (alpha_value),
    .error_count    (error_count),
    .snap_tap       (snap_tap),
    .snap_alpha     (snap_alpha),
    .snap_count     (snap_count)
  );

  // FABRIC
  mlse_fabric u_fabric (
    .fabric_clk     (fabric_clk),
    .rst            (fabric_rst),
    .scan_en        (scan_en),
    .lane_rst_n     (lane_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .cmd_req        (cmd_req),
    .cmd_ack        (cmd_ack),
    .shadow_command (shadow_command),
    .shadow_tap     (shadow_tap),
    .shadow_alpha   (shadow_alpha),
    .shadow_freeze  (shadow_freeze),
    .shadow_mu_tap  (shadow_mu_tap),
    .shadow_mu_alpha(shadow_mu_alpha),
    .snap_req       (snap_req),
    .snap_ack       (snap_ack),
    .lane_snap_tap  (snap_tap),
    .lane_snap_alpha(snap_alpha),
    .lane_snap_count(snap_count)
  );

endmodule
