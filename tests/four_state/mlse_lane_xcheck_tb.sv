// Four-state check that the lane's control outputs are known from the end of every reset on.
`timescale 1ns/1ps

module mlse_lane_xcheck_tb;

  localparam real LANE_PERIOD = 1.0;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real FABRIC_PHASE = 0.37;      // keeps fabric edges off lane edges
  localparam real LANE_RESET_TIME = 10.0;   // minimum, 10 lane_clk cycles
  localparam real FABRIC_RESET_TIME = 10.0; // minimum, 4 fabric_clk cycles
  localparam real TRAFFIC_DELAY = 0.2;      // after lane_clk rises
  localparam real DRIVE_DELAY = 0.6;        // after fabric_clk rises
  localparam real SAMPLE_DELAY = 2.0;       // after fabric_clk rises
  localparam real SETTLE_DELAY = 0.001;
  localparam real WINDOW_TIME = 60.0;       // about 30 lane cycles after the first output
  localparam int WINDOWS = 4;
  localparam int MINIMUM_ACCESSES = 6;
  localparam int BUS_TIMEOUT = 32;          // fabric cycles of one data phase

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] COMMAND_ADDRESS = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] INIT_ALPHA_ADDRESS = 12'h010;
  localparam logic [11:0] SNAP_COUNT_ADDRESS = 12'h018;
  localparam logic [11:0] INIT_TAP_ADDRESS = 12'h100;
  localparam logic [11:0] SNAP_TAP_ADDRESS = 12'h200;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam logic [2:0] SIZE_BYTE = 3'b000;

  typedef struct packed {
    logic [1:0] transfer;
    logic write;
    logic [2:0] size;
    logic [11:0] address;
    logic [31:0] data;
  } request_t;

  // DUT PORTS
  logic lane_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic lane_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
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

  // CLOCKS
  always #(LANE_PERIOD / 2) lane_clk = ~lane_clk;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // LANE TRAFFIC
  // Random words with about one gap in ten, through every reset.
  always @(posedge lane_clk) begin
    #(TRAFFIC_DELAY);
    adc_valid = ($urandom_range(9) != 0);
    for (int k = 0; k < 14; k++) begin
      adc_data[32*k +: 32] = $urandom;
    end
  end

  // RUN STATE
  int window = 0;                           // 0 until the first reset ends
  logic fabric_checked = 1'b0;              // AHB outputs are judged once the fabric has been reset
  logic bus_enable = 1'b0;
  int passed = 0;
  int failed = 0;
  logic [2:0] unknown_seen [1:WINDOWS];
  realtime unknown_time [1:WINDOWS][0:2];
  logic [2:0] unknown_value [1:WINDOWS];
  logic decision_seen [1:WINDOWS];
  int accesses [1:WINDOWS];
  int errors [1:WINDOWS];
  int stuck [1:WINDOWS];

  initial begin
    for (int w = 1; w <= WINDOWS; w++) begin
      unknown_seen[w] = '0;
      unknown_value[w] = '0;
      decision_seen[w] = 1'b0;
      accesses[w] = 0;
      errors[w] = 0;
      stuck[w] = 0;
    end
  end

  function automatic string window_name(input int w);
    case (w)
      1: return "lane reset alone from power-up";
      2: return "fabric reset alone";
      3: return "lane reset alone";
      default: return "both resets";
    endcase
  endfunction

  function automatic string output_name(input int o);
    case (o)
      0: return "dec_valid";
      1: return "ahb_hreadyout";
      default: return "ahb_hresp";
    endcase
  endfunction

  // CONTROL OUTPUT MONITOR
  // Each change is judged once its time step has settled, so that the zero
  // delay updates inside one step are not mistaken for the result.
  logic [2:0] controls;
  assign controls = {ahb_hresp, ahb_hreadyout, dec_valid};

  always @(controls or window or fabric_checked) begin
    #(SETTLE_DELAY);
    if (window > 0) begin
      for (int o = 0; o < 3; o++) begin
        if ((o == 0 || fabric_checked) && $isunknown(controls[o]) && !unknown_seen[window][o]) begin
          unknown_seen[window][o] = 1'b1;
          unknown_value[window][o] = controls[o];
          unknown_time[window][o] = $realtime;
          $display("%0.3f ns: %s is %b after the %s", $realtime, output_name(o), controls[o], window_name(window));
        end
      end
      if (dec_valid === 1'b1) begin
        decision_seen[window] = 1'b1;
      end
    end
  end

  // AHB MASTER
  // The bench is the only master and the lane the only slave, so the bus's
  // HREADY is the lane's HREADYOUT during a data phase and high otherwise.
  logic [$bits(request_t)-1:0] requests[$];  // Icarus keeps no queue of structs
  request_t address_request;
  request_t data_request;
  logic address_valid = 1'b0;
  logic data_valid = 1'b0;
  logic ready_sampled = 1'b1;
  logic response_sampled = 1'b0;
  int wait_cycles = 0;

  assign ahb_hready = data_valid ? ahb_hreadyout : 1'b1;

  initial begin
    forever begin
      @(posedge fabric_clk);
      #(DRIVE_DELAY);

      if (ready_sampled === 1'b1) begin
        if (data_valid && window > 0) begin
          accesses[window]++;
          if (response_sampled === 1'b1) begin
            errors[window]++;
          end
        end
        data_valid = address_valid;
        data_request = address_request;
        address_valid = 1'b0;
        wait_cycles = 0;
        ahb_hwdata = data_request.data;
      end else if (data_valid) begin
        wait_cycles++;
        if (wait_cycles > BUS_TIMEOUT) begin
          $display("%0.3f ns: AHB data phase at 0x%03h held for %0d cycles, abandoned", $realtime,
                   data_request.address, wait_cycles);
          if (window > 0) begin
            stuck[window]++;
          end
          data_valid = 1'b0;
          wait_cycles = 0;
        end
      end

      if (!address_valid && requests.size() > 0) begin
        address_request = requests.pop_front();
        address_valid = 1'b1;
      end
      ahb_hsel = address_valid;
      ahb_htrans = address_valid ? address_request.transfer : IDLE;
      ahb_hwrite = address_valid & address_request.write;
      ahb_hsize = address_valid ? address_request.size : SIZE_WORD;
      ahb_haddr = address_valid ? address_request.address : '0;

      #(SAMPLE_DELAY - DRIVE_DELAY);
      ready_sampled = ahb_hready;
      response_sampled = ahb_hresp;
    end
  end

  function automatic request_t make_request(input logic [1:0] transfer, input logic write, input logic [2:0] size,
                                            input logic [11:0] address, input logic [31:0] data);
    request_t request;
    request.transfer = transfer;
    request.write = write;
    request.size = size;
    request.address = address;
    request.data = data;
    return request;
  endfunction

  function automatic request_t read_request(input logic [11:0] address);
    return make_request(NONSEQ, 1'b0, SIZE_WORD, address, 32'h0);
  endfunction

  function automatic request_t write_request(input logic [11:0] address, input logic [31:0] data);
    return make_request(NONSEQ, 1'b1, SIZE_WORD, address, data);
  endfunction

  // Legal and refused accesses of every kind, commands included.
  function automatic request_t random_request();
    logic [11:0] tap_offset;
    tap_offset = 12'(4 * $urandom_range(7));
    case ($urandom_range(13))
      0: return read_request(ID_ADDRESS);
      1: return read_request(STATUS_ADDRESS);
      2: return read_request(SNAP_COUNT_ADDRESS);
      3: return read_request(SNAP_TAP_ADDRESS + tap_offset);
      4: return write_request(CTRL_ADDRESS, {20'h0, 4'($urandom_range(3, 9)), 4'($urandom_range(3, 9)), 3'b000, 1'($urandom)});
      5: return write_request(INIT_ALPHA_ADDRESS, 32'($urandom_range(63)));
      6: return write_request(INIT_TAP_ADDRESS + tap_offset, 32'($urandom_range(127)));
      7: return write_request(COMMAND_ADDRESS, 32'h1 << $urandom_range(3));
      8: return write_request(COMMAND_ADDRESS, 32'h8);
      9: return write_request(COMMAND_ADDRESS, ($urandom_range(1) == 0) ? 32'h0 : 32'h3);
      10: return write_request(STATUS_ADDRESS, 32'h1);
      11: return make_request(NONSEQ, 1'b0, SIZE_BYTE, CTRL_ADDRESS, 32'h0);
      12: return read_request(12'h302);
      default: return make_request(IDLE, 1'b0, SIZE_WORD, ID_ADDRESS, 32'h0);
    endcase
  endfunction

  initial begin
    wait (bus_enable);
    forever begin
      repeat ($urandom_range(6, 1)) @(posedge fabric_clk);
      if (requests.size() < 2) begin
        requests.push_back(random_request());
      end
    end
  end

  // RESET PULSES
  task automatic lane_reset_pulse();
    lane_rst_n = 1'b0;
    #(LANE_RESET_TIME);
    lane_rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse();
    fabric_rst_n = 1'b0;
    #(FABRIC_RESET_TIME);
    fabric_rst_n = 1'b1;
  endtask

  // SEQUENCE
  // The fabric is never reset before the second window, so the AHB outputs
  // are left unjudged and the bus idle in the first.
  initial begin
    #20.3;

    // LANE RESET FROM POWER-UP
    lane_reset_pulse();
    window = 1;
    #(WINDOW_TIME);

    // FABRIC RESET ALONE
    // The status read is offered during the internal reset, which ignores it.
    fork
      fabric_reset_pulse();
      begin
        #6.0;
        requests.push_back(read_request(STATUS_ADDRESS));
        requests.push_back(write_request(COMMAND_ADDRESS, 32'h1));
        requests.push_back(read_request(STATUS_ADDRESS));
        requests.push_back(write_request(COMMAND_ADDRESS, 32'h8));
      end
    join
    window = 2;
    fabric_checked = 1'b1;
    bus_enable = 1'b1;
    #(WINDOW_TIME);

    // LANE RESET ALONE
    requests.push_back(write_request(COMMAND_ADDRESS, 32'h1));
    #7.1;
    lane_reset_pulse();
    requests.push_back(write_request(COMMAND_ADDRESS, 32'h1));
    requests.push_back(read_request(STATUS_ADDRESS));
    window = 3;
    #(WINDOW_TIME);

    // BOTH RESETS
    fork
      lane_reset_pulse();
      fabric_reset_pulse();
      begin
        #6.0;
        requests.push_back(read_request(STATUS_ADDRESS));
        requests.push_back(write_request(COMMAND_ADDRESS, 32'h1));
        requests.push_back(write_request(COMMAND_ADDRESS, 32'h8));
      end
    join
    window = 4;
    #(WINDOW_TIME);

    // RESULTS
    for (int w = 1; w <= WINDOWS; w++) begin
      for (int o = 0; o < 3; o++) begin
        if (o > 0 && w == 1) begin
          continue;
        end
        if (unknown_seen[w][o]) begin
          $display("FAIL %s: %s is %b at %0.3f ns", window_name(w), output_name(o), unknown_value[w][o],
                   unknown_time[w][o]);
          failed++;
        end else begin
          $display("PASS %s: %s known", window_name(w), output_name(o));
          passed++;
        end
      end

      if (decision_seen[w]) begin
        $display("PASS %s: dec_valid rises with traffic", window_name(w));
        passed++;
      end else begin
        $display("FAIL %s: dec_valid never rises with traffic", window_name(w));
        failed++;
      end

      if (w > 1) begin
        if (accesses[w] >= MINIMUM_ACCESSES && stuck[w] == 0) begin
          $display("PASS %s: %0d accesses complete, %0d with ERROR", window_name(w), accesses[w], errors[w]);
          passed++;
        end else begin
          $display("FAIL %s: %0d accesses complete, %0d abandoned", window_name(w), accesses[w], stuck[w]);
          failed++;
        end
      end
    end

    if (failed > 0) begin
      $fatal(1, "control outputs unknown after reset");
    end
    $finish;
  end

  final begin
    $display("%0d passed, %0d failed", passed, failed);
  end

endmodule
