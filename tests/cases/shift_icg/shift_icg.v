// Three scan flops behind a lane clock gate, one ungated, one fabric flop.
module shift_icg (
  input  lane_clk,
  input  fabric_clk,
  input  scan_en,
  input  enable,
  input  scan_in,
  input  [2:0] d,
  output scan_out,
  output q
);
  wire gated_clk;
  wire q0_n;
  wire q1_n;
  wire q2_n;
  wire q3_n;

  ICGx1_ASAP7_75t_R u_gate (.CLK(lane_clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_L gated_0 (.CLK(gated_clk), .D(d[0]), .SE(scan_en), .SI(scan_in), .QN(q0_n));
  SDFHx1_ASAP7_75t_L gated_1 (.CLK(gated_clk), .D(d[1]), .SE(scan_en), .SI(q0_n), .QN(q1_n));
  SDFHx1_ASAP7_75t_L gated_2 (.CLK(gated_clk), .D(d[2]), .SE(scan_en), .SI(q1_n), .QN(q2_n));
  SDFHx1_ASAP7_75t_L free_3 (.CLK(lane_clk), .D(q2_n), .SE(scan_en), .SI(q2_n), .QN(q3_n));
  SDFHx1_ASAP7_75t_L fabric_4 (.CLK(fabric_clk), .D(q3_n), .SE(scan_en), .SI(q3_n), .QN(scan_out));

  assign q = q3_n;
endmodule
