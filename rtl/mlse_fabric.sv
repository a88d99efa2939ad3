// AHB-Lite slave, register file and fabric side of the lane handshakes.
module mlse_fabric
  import mlse_pkg::*;
(
  input  logic                              fabric_clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              lane_rst_n,

  // AHB-Lite
  input  logic                              ahb_hsel,
  input  logic [11:0]                       ahb_haddr,
  // Bit 1 alone tells NONSEQ and SEQ from IDLE and BUSY.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]                        ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [2:0]                        ahb_hsize,
  input  logic                              ahb_hwrite,
  // Only the low bits of a write carry register fields.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                       ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                              ahb_hready,
  output logic [31:0]                       ahb_hrdata,
  output logic                              ahb_hreadyout,
  output logic                              ahb_hresp,

  // command handshake
  output logic                              cmd_req,
  input  logic                              cmd_ack,
  output logic [2:0]                        shadow_command,
  output logic [NUM_TAPS-1:0][TAP_BITS-1:0] shadow_tap,
  output logic [ALPHA_BITS-1:0]             shadow_alpha,
  output logic                              shadow_freeze,
  output logic [3:0]                        shadow_mu_tap,
  output logic [3:0]                        shadow_mu_alpha,

  // snapshot handshake
  output logic                              snap_req,
  input  logic                              snap_ack,
  input  logic [NUM_TAPS-1:0][TAP_BITS-1:0] lane_snap_tap,
  input  logic [ALPHA_BITS-1:0]             lane_snap_alpha,
  input  logic [COUNT_BITS-1:0]             lane_snap_count
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_COMMAND = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_INIT_ALPHA = 10'h004;
  localparam logic [9:0] WORD_SNAP_ALPHA = 10'h005;
  localparam logic [9:0] WORD_SNAP_COUNT = 10'h006;
  localparam logic [9:0] WORD_INIT_TAP = 10'h040;
  localparam logic [9:0] WORD_SNAP_TAP = 10'h080;
  localparam logic [3:0] PAGE_REGISTERS = 4'h0;
  localparam logic [3:0] PAGE_INIT_TAP = 4'h1;
  localparam logic [3:0] PAGE_SNAP_TAP = 4'h2;
  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam logic [31:0] ID_VALUE = {16'h4D4C, 8'd1, 8'(NUM_TAPS)};

  logic [9:0]                        bus_word;
  logic [3:0]                        bus_page;
  logic [5:0]                        bus_index;
  logic                              bus_init_tap;
  logic                              bus_snap_tap;
  logic                              bus_mapped;
  logic                              bus_writable;
  logic                              bus_error;
  logic                              bus_command;

  logic                              phase_valid;
  logic                              phase_write;
  logic [9:0]                        phase_word;
  logic                              phase_error;
  logic                              phase_command;

  logic                              transfer_active;
  logic                              first_error;
  logic                              error_second;
  logic                              command_phase;
  logic                              command_wait;
  logic                              command_ready;
  logic                              command_check;
  logic [3:0]                        command_bits;
  logic                              command_single;
  logic                              command_refused;
  logic                              command_accept;
  logic                              issue_command;
  logic                              issue_snapshot;
  logic                              register_write;

  logic                              ctrl_freeze;
  logic [3:0]                        ctrl_mu_tap;
  logic [3:0]                        ctrl_mu_alpha;
  logic [ALPHA_BITS-1:0]             init_alpha;
  logic [NUM_TAPS-1:0][TAP_BITS-1:0] init_tap;
  logic                              write_ctrl;
  logic                              write_init_alpha;
  logic                              ctrl_enable;
  logic                              init_alpha_enable;
  logic                              ctrl_clk;
  logic                              init_alpha_clk;

  logic                              cmd_ack_synced;
  logic                              snap_ack_synced;
  logic                              lane_reset;
  logic                              command_busy;
  logic                              snapshot_busy;
  logic                              shadow_clk;
  logic                              snapshot_copy;
  logic                              snapshot_enable;
  logic                              snapshot_clk;
  logic [NUM_TAPS-1:0][TAP_BITS-1:0] snap_tap;
  logic [ALPHA_BITS-1:0]             snap_alpha;
  logic [COUNT_BITS-1:0]             snap_count;
  logic                              snap_valid;
  logic [NUM_TAPS-1:0][31:0]         init_tap_word;
  logic [NUM_TAPS-1:0][31:0]         snap_tap_word;
  logic [31:0]                       read_data;

  // ADDRESS DECODE
  assign bus_word = ahb_haddr[11:2];
  assign bus_page = ahb_haddr[11:8];
  assign bus_index = ahb_haddr[7:2];
  assign bus_init_tap = (bus_page == PAGE_INIT_TAP) & (bus_index < 6'(NUM_TAPS));
  assign bus_snap_tap = (bus_page == PAGE_SNAP_TAP) & (bus_index < 6'(NUM_TAPS));
  assign bus_mapped = ((bus_page == PAGE_REGISTERS) & (bus_index <= WORD_SNAP_COUNT[5:0])) | bus_init_tap | bus_snap_tap;
  assign bus_writable = (bus_word == WORD_CTRL) | (bus_word == WORD_COMMAND) | (bus_word == WORD_INIT_ALPHA) | bus_init_tap;
  assign bus_error = (ahb_hsize != SIZE_WORD) | (ahb_haddr[1:0] != 2'b00) | ~bus_mapped | (ahb_hwrite & ~bus_writable);
  assign bus_command = ahb_hwrite & (bus_word == WORD_COMMAND);

  // ADDRESS PHASE
  // No reset. The slave is ready throughout its reset, so the registers load
  // from the bus in every reset cycle and replace their power-up state, and
  // the first address phase after the reset is taken at its last edge.
  always_ff @(posedge fabric_clk) begin
    if (ahb_hready) begin
      phase_valid <= ahb_hsel & ahb_htrans[1];
      phase_write <= ahb_hwrite;
      phase_word <= bus_word;
      phase_error <= bus_error;
      phase_command <= bus_command;
    end
  end

  // RESPONSE
  // A COMMAND write needs its data before it can be refused, and the data
  // arrives too late in the cycle to decide the same cycle's response. It is
  // registered in one wait state and answered from the register.
  // A transfer whose data phase falls in the reset is answered OKAY and has
  // no effect. An ERROR under way completes its second cycle.
  assign transfer_active = phase_valid & ~rst;
  assign command_phase = transfer_active & phase_command & ~phase_error & ~error_second;
  assign command_wait = command_phase & ~command_ready;
  assign command_check = command_phase & command_ready;
  assign first_error = (transfer_active & phase_error & ~error_second) | (command_check & command_refused);
  assign command_accept = command_check & ~command_refused;
  assign register_write = transfer_active & phase_write & ~phase_error & ~phase_command;

  assign ahb_hreadyout = ~(command_wait | first_error);
  assign ahb_hresp = first_error | error_second;

  always_ff @(posedge fabric_clk) begin
    if (rst) begin
      error_second <= 1'b0;
      command_ready <= 1'b0;
    end else begin
      error_second <= first_error;
      command_ready <= command_wait;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (command_wait) begin
      command_bits <= ahb_hwdata[3:0];
    end
  end

  // COMMAND CHECK
  assign command_single = (command_bits != 4'b0000) & ((command_bits & (command_bits - 4'b0001)) == 4'b0000);
  assign command_refused = ~command_single
                         | ((|command_bits[2:0]) & (command_busy | lane_reset))
                         | (command_bits[3] & (snapshot_busy | lane_reset));
  assign issue_command = command_accept & (|command_bits[2:0]);
  assign issue_snapshot = command_accept & command_bits[3];

  // CONTROL REGISTERS
  assign write_ctrl = register_write & (phase_word == WORD_CTRL);
  assign write_init_alpha = register_write & (phase_word == WORD_INIT_ALPHA);
  assign ctrl_enable = write_ctrl | rst;
  assign init_alpha_enable = write_init_alpha | rst;

  mlse_clock_gate u_ctrl_gate (
    .clk        (fabric_clk),
    .enable     (ctrl_enable),
    .test_enable(scan_en),
    .gated_clk  (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      ctrl_freeze <= 1'b0;
      ctrl_mu_tap <= INIT_MU_TAP;
      ctrl_mu_alpha <= INIT_MU_ALPHA;
    end else begin
      ctrl_freeze <= ahb_hwdata[0];
      ctrl_mu_tap <= ahb_hwdata[7:4];
      ctrl_mu_alpha <= ahb_hwdata[11:8];
    end
  end

  mlse_clock_gate u_init_alpha_gate (
    .clk        (fabric_clk),
    .enable     (init_alpha_enable),
    .test_enable(scan_en),
    .gated_clk  (init_alpha_clk)
  );

  always_ff @(posedge init_alpha_clk) begin
    if (rst) begin
      init_alpha <= INIT_ALPHA;
    end else begin
      init_alpha <= ahb_hwdata[ALPHA_BITS-1:0];
    end
  end

  for (genvar k = 0; k < NUM_TAPS; k++) begin : gen_init_tap
    localparam logic [TAP_BITS-1:0] RESET_TAP = (k == INIT_MAIN_TAP) ? INIT_MAIN_VALUE : '0;

    logic write_tap;
    logic tap_enable;
    logic tap_clk;
    logic [TAP_BITS-1:0] tap_q;

    assign write_tap = register_write & (phase_word == WORD_INIT_TAP + 10'(k));
    assign tap_enable = write_tap | rst;

    mlse_clock_gate u_tap_gate (
      .clk        (fabric_clk),
      .enable     (tap_enable),
      .test_enable(scan_en),
      .gated_clk  (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      if (rst) begin
        tap_q <= RESET_TAP;
      end else begin
        tap_q <= ahb_hwdata[TAP_BITS-1:0];
      end
    end

    assign init_tap[k] = tap_q;
  end

  // LANE RESET STATUS
  // Not cleared by the fabric reset, so that STATUS shows the pin from the
  // first transfer after it.
  mlse_reset_sync u_lane_reset_sync (
    .clk  (fabric_clk),
    .rst_n(lane_rst_n),
    .rst  (lane_reset)
  );

  // COMMAND HANDSHAKE
  mlse_sync u_cmd_ack_sync (
    .clk(fabric_clk),
    .rst(rst),
    .d  (cmd_ack),
    .q  (cmd_ack_synced)
  );

  assign command_busy = cmd_req | cmd_ack_synced;

  always_ff @(posedge fabric_clk) begin
    if (rst) begin
      cmd_req <= 1'b0;
    end else if (issue_command) begin
      cmd_req <= 1'b1;
    end else if (cmd_ack_synced) begin
      cmd_req <= 1'b0;
    end
  end

  // The shadow has no reset, so that a fabric reset never changes what the
  // lane may be reading.
  mlse_clock_gate u_shadow_gate (
    .clk        (fabric_clk),
    .enable     (issue_command),
    .test_enable(scan_en),
    .gated_clk  (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_command <= command_bits[2:0];
    shadow_tap <= init_tap;
    shadow_alpha <= init_alpha;
    shadow_freeze <= ctrl_freeze;
    shadow_mu_tap <= ctrl_mu_tap;
    shadow_mu_alpha <= ctrl_mu_alpha;
  end

  // SNAPSHOT HANDSHAKE
  mlse_sync u_snap_ack_sync (
    .clk(fabric_clk),
    .rst(rst),
    .d  (snap_ack),
    .q  (snap_ack_synced)
  );

  assign snapshot_busy = snap_req | snap_ack_synced;
  assign snapshot_copy = snap_req & snap_ack_synced;
  assign snapshot_enable = snapshot_copy | rst;

  always_ff @(posedge fabric_clk) begin
    if (rst) begin
      snap_req <= 1'b0;
    end else if (issue_snapshot) begin
      snap_req <= 1'b1;
    end else if (snap_ack_synced) begin
      snap_req <= 1'b0;
    end
  end

  mlse_clock_gate u_snapshot_gate (
    .clk        (fabric_clk),
    .enable     (snapshot_enable),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (rst) begin
      snap_tap <= '0;
      snap_alpha <= '0;
      snap_count <= '0;
      snap_valid <= 1'b0;
    end else begin
      snap_tap <= lane_snap_tap;
      snap_alpha <= lane_snap_alpha;
      snap_count <= lane_snap_count;
      snap_valid <= 1'b1;
    end
  end

  // READ DATA
  for (genvar k = 0; k < NUM_TAPS; k++) begin : gen_tap_word
    assign init_tap_word[k] = {{(32-TAP_BITS){init_tap[k][TAP_BITS-1]}}, init_tap[k]};
    assign snap_tap_word[k] = {{(32-TAP_BITS){snap_tap[k][TAP_BITS-1]}}, snap_tap[k]};
  end

  always_comb begin
    case (phase_word)
      WORD_ID: read_data = ID_VALUE;
      WORD_CTRL: read_data = {20'h00000, ctrl_mu_alpha, ctrl_mu_tap, 3'b000, ctrl_freeze};
      WORD_STATUS: read_data = {28'h0000000, snap_valid, lane_reset, snapshot_busy, command_busy};
      WORD_INIT_ALPHA: read_data = {26'h0000000, init_alpha};
      WORD_SNAP_ALPHA: read_data = {26'h0000000, snap_alpha};
      WORD_SNAP_COUNT: read_data = snap_count;
      default: read_data = '0;
    endcase
    for (int k = 0; k < NUM_TAPS; k++) begin
      if (phase_word == WORD_INIT_TAP + 10'(k)) begin
        read_data = init_tap_word[k];
      end
      if (phase_word == WORD_SNAP_TAP + 10'(k)) begin
        read_data = snap_tap_word[k];
      end
    end
  end

  assign ahb_hrdata = read_data;

endmodule
