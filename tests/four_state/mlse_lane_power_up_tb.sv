// Power-up with a transfer left in the AHB address-phase registers, on a bus where HREADY is the lane's HREADYOUT.
`timescale 1ns/1ps

module mlse_lane_power_up_tb;

  localparam real LANE_PERIOD = 1.0;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real FABRIC_PHASE = 0.37;      // keeps fabric edges off lane edges
  localparam real RESET_TIME = 20.0;        // both pins, from time zero
  localparam real DRIVE_DELAY = 0.6;        // after fabric_clk rises
  localparam real SAMPLE_DELAY = 2.0;       // after fabric_clk rises
  localparam int RUN_EDGES = 24;
  localparam int BUS_TIMEOUT = 8;           // fabric cycles of one data phase

  // REGISTER MAP
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] INIT_ALPHA_ADDRESS = 12'h010;
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0890;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  // DUT PORTS
  logic lane_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic lane_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic [447:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic [127:0] dec_data;
  logic dec_valid;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic [2:0] ahb_hsize = SIZE_WORD;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  mlse_lane dut (
    .lane_clk     (lane_clk),
    .lane_rst_n   (lane_rst_n),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .dec_data     (dec_data),
    .dec_valid    (dec_valid),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // A bus with this slave alone
  assign ahb_hready = ahb_hreadyout;

  // CLOCKS
  always #(LANE_PERIOD / 2) lane_clk = ~lane_clk;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // START STATE
  // A write to CTRL in the address-phase registers, plain, refused or taken as a COMMAND write. The
  // registers keep the forced values after the release until the RTL loads them again.
  string start = "write";
  logic start_error;
  logic start_command;

  initial begin
    if (!$value$plusargs("start=%s", start)) start = "write";
    start_error = (start == "error");
    start_command = (start == "command");
    if (start != "write" && start != "error" && start != "command") begin
      $display("FAIL unknown start state %s", start);
      $fatal(1, "bad +start");
    end
    force dut.u_fabric.phase_valid = 1'b1;
    force dut.u_fabric.phase_write = 1'b1;
    force dut.u_fabric.phase_word = CTRL_WORD;
    force dut.u_fabric.phase_error = start_error;
    force dut.u_fabric.phase_command = start_command;
    #0;
    release dut.u_fabric.phase_valid;
    release dut.u_fabric.phase_write;
    release dut.u_fabric.phase_word;
    release dut.u_fabric.phase_error;
    release dut.u_fabric.phase_command;
  end

  // RESETS
  initial begin
    #(RESET_TIME);
    lane_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
  end

  // EDGE COUNT
  // Edge k is the k-th rising fabric_clk edge. The pin is sampled low at edges 1 to RISE_EDGE-1, so the
  // internal reset is asserted after edge 2 and released after edge RISE_EDGE+1.
  localparam int RISE_EDGE = int'($ceil((RESET_TIME - FABRIC_PHASE - FABRIC_PERIOD / 2) / FABRIC_PERIOD)) + 1;

  int edge_count = 0;
  int passed = 0;
  int failed = 0;
  int ready_misses = 0;
  int error_cycles = 0;

  task automatic judge(input logic ok, input string what);
    if (ok) begin
      $display("PASS %s: %s", start, what);
      passed++;
    end else begin
      $display("FAIL %s: %s", start, what);
      failed++;
    end
  endtask

  // AHB MASTER
  // Idle through the reset, then a read of CTRL whose address phase is offered at edge 2 after
  // fabric_rst_n rises, and three more transfers back to back.
  localparam int REQUESTS = 4;
  logic request_write [REQUESTS];
  logic [11:0] request_address [REQUESTS];
  logic [31:0] request_data [REQUESTS];
  logic [31:0] request_expected [REQUESTS];
  int taken_edge [REQUESTS];
  int next_request = 0;
  int address_index = -1;
  int data_index = -1;
  int data_cycles = 0;
  logic [REQUESTS-1:0] completed = '0;
  logic [REQUESTS-1:0] response_error = '0;
  logic [31:0] read_data [REQUESTS];

  initial begin
    request_write = '{1'b0, 1'b1, 1'b0, 1'b0};
    request_address = '{CTRL_ADDRESS, INIT_ALPHA_ADDRESS, INIT_ALPHA_ADDRESS, STATUS_ADDRESS};
    request_data = '{32'h0, 32'd33, 32'h0, 32'h0};
    request_expected = '{CTRL_RESET, 32'h0, 32'd33, 32'h0};
    for (int r = 0; r < REQUESTS; r++) taken_edge[r] = -1;
  end

  always @(posedge fabric_clk) begin
    logic ready;
    ready = ahb_hready;
    edge_count++;

    // transfers move on where HREADY was high
    if (ready === 1'b1) begin
      if (data_index >= 0) completed[data_index] = 1'b1;
      data_index = address_index;
      data_cycles = 0;
      if (address_index >= 0) taken_edge[address_index] = edge_count;
      address_index = -1;
    end else if (data_index >= 0) begin
      data_cycles++;
      if (data_cycles > BUS_TIMEOUT) begin
        $display("%0.3f ns: data phase of transfer %0d held for %0d cycles, abandoned", $realtime, data_index,
                 data_cycles);
        data_index = -1;
      end
    end

    #(DRIVE_DELAY);
    ahb_hwdata = (data_index >= 0 && request_write[data_index]) ? request_data[data_index] : '0;
    if (address_index < 0 && next_request < REQUESTS && edge_count >= RISE_EDGE) begin
      address_index = next_request;
      next_request++;
    end
    ahb_hsel = (address_index >= 0);
    ahb_htrans = (address_index >= 0) ? NONSEQ : IDLE;
    ahb_hwrite = (address_index >= 0) && request_write[address_index];
    ahb_haddr = (address_index >= 0) ? request_address[address_index] : '0;
    ahb_hsize = SIZE_WORD;

    #(SAMPLE_DELAY - DRIVE_DELAY);
    if (data_index >= 0) begin
      if (ahb_hresp !== 1'b0) response_error[data_index] = 1'b1;
      read_data[data_index] = ahb_hrdata;
    end

    // HREADYOUT from the cycle after edge 2, where the internal reset is first asserted
    if (edge_count >= 2 && ahb_hreadyout !== 1'b1) begin
      $display("%0.3f ns: ahb_hreadyout is %b in the cycle after edge %0d", $realtime, ahb_hreadyout, edge_count);
      ready_misses++;
    end

    // no ERROR from the first cycle in which the AHB response state has been reset
    if (edge_count >= 3 && ahb_hresp !== 1'b0) begin
      $display("%0.3f ns: ahb_hresp is %b in the cycle after edge %0d", $realtime, ahb_hresp, edge_count);
      error_cycles++;
    end
  end

  // RESULTS
  initial begin
    wait (edge_count == RUN_EDGES);
    #(FABRIC_PERIOD / 2);
    judge(ready_misses == 0, $sformatf("ahb_hreadyout high from the cycle after edge 2 on (%0d cycles low or unknown)",
                                       ready_misses));
    judge(error_cycles == 0, $sformatf("no ERROR cycle from edge 3 on (%0d seen)", error_cycles));
    judge(taken_edge[0] == RISE_EDGE + 1, $sformatf("first address phase taken at edge 2 after fabric_rst_n rose (edge %0d, expected %0d)",
                                                    taken_edge[0], RISE_EDGE + 1));
    for (int r = 0; r < REQUESTS; r++) begin
      string name;
      if (request_write[r]) name = $sformatf("write 0x%03h", request_address[r]);
      else name = $sformatf("read 0x%03h", request_address[r]);
      if (!completed[r]) begin
        judge(1'b0, $sformatf("%s completes", name));
      end else if (request_write[r]) begin
        judge(!response_error[r], $sformatf("%s OKAY", name));
      end else begin
        judge(!response_error[r] && read_data[r] === request_expected[r],
              $sformatf("%s OKAY with %08h (read %08h)", name, request_expected[r], read_data[r]));
      end
    end
    if (failed > 0) $fatal(1, "power-up from a held address phase");
    $finish;
  end

  final begin
    $display("%0d passed, %0d failed", passed, failed);
  end

endmodule
