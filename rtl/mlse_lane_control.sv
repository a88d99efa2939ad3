// Lane side of the command and snapshot handshakes, with the lane's control fields and snapshot registers.
module mlse_lane_control
  import mlse_pkg::*;
(
  input  logic                              lane_clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // command handshake
  input  logic                              cmd_req,
  output logic                              cmd_ack,
  input  logic [2:0]                        shadow_command,
  input  logic                              shadow_freeze,
  input  logic [3:0]                        shadow_mu_tap,
  input  logic [3:0]                        shadow_mu_alpha,
  output logic                              command_perform,
  output logic                              command_load,
  output logic                              command_clear,
  output logic                              freeze,
  output logic [3:0]                        mu_tap_next,
  output logic [3:0]                        mu_alpha_next,

  // snapshot handshake
  input  logic                              snap_req,
  output logic                              snap_ack,
  input  logic [NUM_TAPS-1:0][TAP_BITS-1:0] tap_value,
  input  logic [ALPHA_BITS-1:0]             alpha_value,
  input  logic [COUNT_BITS-1:0]             error_count,
  output logic [NUM_TAPS-1:0][TAP_BITS-1:0] snap_tap,
  output logic [ALPHA_BITS-1:0]             snap_alpha,
  output logic [COUNT_BITS-1:0]             snap_count
);

  localparam int LOAD = 0;
  localparam int APPLY = 1;
  localparam int CLEAR = 2;

  logic [3:0] mu_tap;
  logic [3:0] mu_alpha;
  logic cmd_req_synced;
  logic snap_req_synced;
  logic take_control;
  logic snapshot_capture;
  logic snapshot_clk;

  // COMMAND HANDSHAKE
  mlse_sync u_cmd_req_sync (
    .clk(lane_clk),
    .rst(rst),
    .d  (cmd_req),
    .q  (cmd_req_synced)
  );

  // The shadow is stable from the request to the end of the acknowledge, so
  // its bits are used here only while command_perform is high.
  assign command_perform = cmd_req_synced & ~cmd_ack;
  assign command_load = command_perform & shadow_command[LOAD];
  assign command_clear = command_perform & shadow_command[CLEAR];
  assign take_control = command_perform & (shadow_command[LOAD] | shadow_command[APPLY]);

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      cmd_ack <= 1'b0;
    end else begin
      cmd_ack <= cmd_req_synced;
    end
  end

  // CONTROL FIELDS
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      freeze <= 1'b0;
      mu_tap <= INIT_MU_TAP;
      mu_alpha <= INIT_MU_ALPHA;
    end else if (take_control) begin
      freeze <= shadow_freeze;
      mu_tap <= shadow_mu_tap;
      mu_alpha <= shadow_mu_alpha;
    end
  end

  // The step registers in R2 are shifted in the cycle that takes new fields.
  assign mu_tap_next = take_control ? shadow_mu_tap : mu_tap;
  assign mu_alpha_next = take_control ? shadow_mu_alpha : mu_alpha;

  // SNAPSHOT HANDSHAKE
  mlse_sync u_snap_req_sync (
    .clk(lane_clk),
    .rst(rst),
    .d  (snap_req),
    .q  (snap_req_synced)
  );

  assign snapshot_capture = snap_req_synced & ~snap_ack;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_req_synced;
    end
  end

  // SNAPSHOT REGISTERS
  mlse_clock_gate u_snapshot_gate (
    .clk        (lane_clk),
    .enable     (snapshot_capture),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snap_tap <= tap_value;
    snap_alpha <= alpha_value;
    snap_count <= error_count;
  end

endmodule
