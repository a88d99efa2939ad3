// Input register, valid copies, tail samples and fill count of the lane.
module mlse_input
  import mlse_pkg::*;
(
  input  logic                                         lane_clk,
  input  logic                                         rst,
  input  logic                                         scan_en,
  input  logic [SAMPLE_BITS*WORD_SAMPLES-1:0]          adc_data,
  input  logic                                         adc_valid,
  output logic [NUM_TILES-1:0]                         tile_valid,
  output logic                                         valid_west,
  output logic                                         valid_centre,
  output logic [NUM_TILES-1:0][SAMPLE_BITS*WINDOW-1:0] tile_window,
  output logic                                         word_live,
  output logic                                         filled_wrap_eq,
  output logic                                         filled_taps,
  output logic                                         filled_output,
  output logic                                         filled_alpha
);

  localparam int WORD_BITS = SAMPLE_BITS * WORD_SAMPLES;
  localparam int TAIL_BITS = SAMPLE_BITS * (NUM_TAPS - 1);
  localparam int TILE_STEP = SAMPLE_BITS * TILE_POSITIONS;

  logic [WORD_BITS-1:0]           adc_q;
  logic [TAIL_BITS-1:0]           tail_q;
  logic [WORD_BITS+TAIL_BITS-1:0] stream;
  logic                           take_valid;
  logic                           west_enable;
  logic                           west_clk;
  logic [FILL_BITS-1:0]           fill;
  logic [FILL_BITS-1:0]           fill_next;

  // ADC WORD
  always_ff @(posedge lane_clk) begin
    adc_q <= adc_data;
  end

  // SIGNAL PRESENCE
  // A word is live when one of its samples lies outside -16 to 15. The
  // accumulators update only for live words, because noise alone drives the
  // taps to 0 and alpha to 63, where every slicer error is 0 and nothing
  // moves again.
  logic [WORD_SAMPLES-1:0] sample_live;

  for (genvar k = 0; k < WORD_SAMPLES; k++) begin : gen_sample_live
    logic [2:0] high_bits;

    assign high_bits = adc_q[SAMPLE_BITS*k+4 +: 3];
    assign sample_live[k] = (high_bits != 3'b000) & (high_bits != 3'b111);
  end

  assign word_live = |sample_live;

  // VALID COPIES
  // Every copy is a flop of its own, placed at its loads. The keep attribute
  // on each process stops synthesis from merging copies with the same input.
  assign take_valid = adc_valid & ~rst;

  for (genvar i = 0; i < NUM_TILES; i++) begin : gen_tile_valid
    logic valid_copy;

    (* keep *)
    always_ff @(posedge lane_clk) begin
      valid_copy <= take_valid;
    end

    assign tile_valid[i] = valid_copy;
  end

  (* keep *)
  always_ff @(posedge lane_clk) begin
    valid_west <= take_valid;
  end

  (* keep *)
  always_ff @(posedge lane_clk) begin
    valid_centre <= take_valid;
  end

  // TAIL AND FILL
  assign west_enable = valid_west | rst;
  assign fill_next = (&fill) ? fill : fill + 1'b1;

  mlse_clock_gate u_west_gate (
    .clk        (lane_clk),
    .enable     (west_enable),
    .test_enable(scan_en),
    .gated_clk  (west_clk)
  );

  // The flags are registered beside the count, so that every gated group
  // downstream takes its enable from one flop and one gate.
  always_ff @(posedge west_clk) begin
    if (rst) begin
      tail_q <= '0;
      fill <= '0;
      filled_wrap_eq <= 1'b0;
      filled_taps <= 1'b0;
      filled_output <= 1'b0;
      filled_alpha <= 1'b0;
    end else begin
      tail_q <= adc_q[WORD_BITS-1 -: TAIL_BITS];
      fill <= fill_next;
      filled_wrap_eq <= fill_next >= FILL_BITS'(FILL_WRAP_EQ);
      filled_taps <= fill_next >= FILL_BITS'(FILL_TAPS);
      filled_output <= fill_next >= FILL_BITS'(FILL_OUTPUT);
      filled_alpha <= fill_next >= FILL_BITS'(FILL_ALPHA);
    end
  end

  // TILE WINDOWS
  assign stream = {adc_q, tail_q};

  for (genvar i = 0; i < NUM_TILES; i++) begin : gen_window
    assign tile_window[i] = stream[i*TILE_STEP +: SAMPLE_BITS*WINDOW];
  end

endmodule
