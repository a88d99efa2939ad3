// Adder built from four-bit carry-lookahead blocks.
module mlse_lookahead_adder #(
  parameter int WIDTH = 9
) (
  input  logic [WIDTH-1:0] left,
  input  logic [WIDTH-1:0] right,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int BLOCK = 4;

  logic [WIDTH-2:0] bit_generate;
  logic [WIDTH-1:0] bit_propagate;
  logic [WIDTH-1:0] carry;

  assign bit_generate = left[WIDTH-2:0] & right[WIDTH-2:0];
  assign bit_propagate = left ^ right;
  assign carry[0] = carry_in;

  // CARRIES
  // Every carry is the block's group generate up to that bit, or its group
  // propagate with the block carry, so a late block carry passes through a
  // single AND-OR (High-Speed and Energy-Efficient Carry Look-Ahead Adder,
  // section 2).
  for (genvar i = 0; i < WIDTH - 1; i++) begin : g_bit
    localparam int BASE = (i / BLOCK) * BLOCK;

    logic group_generate;
    logic group_propagate;

    always_comb begin
      group_generate = 1'b0;
      group_propagate = 1'b1;
      for (int k = BASE; k <= i; k++) begin
        group_generate = bit_generate[k] | (bit_propagate[k] & group_generate);
        group_propagate = group_propagate & bit_propagate[k];
      end
    end

    assign carry[i+1] = group_generate | (group_propagate & carry[BASE]);
  end

  assign sum = bit_propagate ^ carry;

endmodule
