// Two-flop synchronizer that turns an asynchronous active-low reset pin into a synchronous active-high reset.
module mlse_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign rst = ~stage2;

endmodule
