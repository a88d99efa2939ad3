// Scan flush of the lane netlist with its tiles: shifts a stimulus through every chain and records scan_out.
`timescale 1ns/1ps

module mlse_lane_flush_tb;
  import mlse_pkg::*;

  localparam real LANE_PERIOD = 10.0;    // 100 MHz scan shift
  localparam real FABRIC_PERIOD = 12.0;  // a second rate, so that a chain that mixes the clocks fails
  localparam real FABRIC_PHASE = 2.5;
  localparam int CHAINS = NUM_TILES + 1;
  localparam int MAX_SHIFTS = 1 << 16;

  // DUT PORTS
  // Both resets stay deasserted. The flops have no asynchronous reset, and
  // scan_en selects SI ahead of every synchronous clear.
  logic                                lane_clk = 1'b0;
  logic                                lane_rst_n = 1'b1;
  logic [SAMPLE_BITS*WORD_SAMPLES-1:0] adc_data = '0;
  logic                                adc_valid = 1'b0;
  wire  [2*WORD_SAMPLES-1:0]           dec_data;
  wire                                 dec_valid;
  logic                                fabric_clk = 1'b0;
  logic                                fabric_rst_n = 1'b1;
  logic                                ahb_hsel = 1'b0;
  logic [11:0]                         ahb_haddr = '0;
  logic [1:0]                          ahb_htrans = '0;
  logic [2:0]                          ahb_hsize = '0;
  logic                                ahb_hwrite = 1'b0;
  logic [31:0]                         ahb_hwdata = '0;
  logic                                ahb_hready = 1'b1;
  wire  [31:0]                         ahb_hrdata;
  wire                                 ahb_hreadyout;
  wire                                 ahb_hresp;
  logic                                scan_en = 1'b1;
  logic [NUM_TILES-1:0]                lane_scan_in = '0;
  logic                                fabric_scan_in = 1'b0;
  wire  [CHAINS-1:0]                   scan_out;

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
    .scan_in      ({fabric_scan_in, lane_scan_in}),
    .scan_out     (scan_out)
  );

  always #(LANE_PERIOD / 2) lane_clk = ~lane_clk;

  initial begin
    #FABRIC_PHASE;
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // STIMULUS AND RECORD
  // Each clock drives and samples its own chains on its falling edge, and
  // every sample holds all scan outputs.
  logic [CHAINS-1:0] stimulus [MAX_SHIFTS];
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

    fork
      begin
        for (int shift = 0; shift < shifts; shift++) begin
          @(negedge lane_clk);
          $fwrite(record, "lane_clk %0d %b\n", shift, scan_out);
          lane_scan_in = stimulus[shift][NUM_TILES-1:0];
        end
      end
      begin
        for (int shift = 0; shift < shifts; shift++) begin
          @(negedge fabric_clk);
          $fwrite(record, "fabric_clk %0d %b\n", shift, scan_out);
          fabric_scan_in = stimulus[shift][NUM_TILES];
        end
      end
    join

    $fclose(record);
    $display("%0d shifts on lane_clk and fabric_clk recorded", shifts);
    $finish;
  end

endmodule
