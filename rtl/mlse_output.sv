// Output register of the decisions and their valid.
module mlse_output
  import mlse_pkg::*;
(
  input  logic                                         lane_clk,
  input  logic                                         rst,
  input  logic                                         scan_en,
  input  logic                                         advance,
  input  logic                                         filled_output,
  input  logic [NUM_TILES-1:0][2*TILE_POSITIONS-1:0]   dec_out,
  output logic [2*WORD_SAMPLES-1:0]                    dec_data,
  output logic                                         dec_valid
);

  logic output_enable;
  logic output_clk;
  logic [2*WORD_SAMPLES-1:0] out_q;

  // OUT_Q
  assign output_enable = advance & filled_output;

  mlse_clock_gate u_output_gate (
    .clk        (lane_clk),
    .enable     (output_enable),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_q <= dec_out;
  end

  assign dec_data = out_q;

  // DEC_VALID
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= output_enable;
    end
  end

endmodule
