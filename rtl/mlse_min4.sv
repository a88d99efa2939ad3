// Minimum of four values, ties to the lower index.
module mlse_min4 #(
  parameter int WIDTH = 9,
  parameter bit MODULO = 1'b1,      // 1: path metrics, 0: unsigned magnitudes
  parameter bit PARALLEL = 1'b0     // 1: all six compares at once
) (
  input  logic [4*WIDTH-1:0] values,
  output logic [1:0]         index
);

  localparam int SPAN = MODULO ? WIDTH - 1 : WIDTH;   // carry into the top bit, or out of it
  localparam int TREE = 1 << $clog2(SPAN);

  // The carry of left + ~right + 1 comes from a binary tree of group generate
  // and propagate terms, because a ripple borrow is too slow for the ACS.
  function automatic logic less(input logic [WIDTH-1:0] left, input logic [WIDTH-1:0] right);
    logic [TREE-1:0] group_generate;
    logic [TREE-1:0] group_propagate;
    logic            below;

    group_generate = '0;
    group_propagate = '1;
    for (int k = 0; k < SPAN; k++) begin
      group_generate[k] = left[k] & ~right[k];
      group_propagate[k] = left[k] | ~right[k];
    end
    group_generate[0] = group_propagate[0];

    for (int step = 1; step < TREE; step = 2 * step) begin
      for (int k = 0; k < TREE; k = k + 2 * step) begin
        group_generate[k] = group_generate[k+step] | (group_propagate[k+step] & group_generate[k]);
        group_propagate[k] = group_propagate[k+step] & group_propagate[k];
      end
    end

    if (MODULO) begin
      below = left[WIDTH-1] ^ ~right[WIDTH-1] ^ group_generate[0];
    end else begin
      below = ~group_generate[0];
    end
    return below;
  endfunction

  logic [WIDTH-1:0] value [4];
  logic             lower_pick;     // value 1 beats value 0
  logic             upper_pick;     // value 3 beats value 2
  logic             upper_wins;

  for (genvar k = 0; k < 4; k++) begin : g_value
    assign value[k] = values[WIDTH*k +: WIDTH];
  end

  // PAIRS
  assign lower_pick = less(value[1], value[0]);
  assign upper_pick = less(value[3], value[2]);

  // FINAL
  if (PARALLEL) begin : g_parallel
    logic two_below_zero;
    logic three_below_zero;
    logic two_below_one;
    logic three_below_one;

    // The four cross compares of the final round are made beside the pair
    // compares, and the pair winners only pick one of them.
    assign two_below_zero = less(value[2], value[0]);
    assign three_below_zero = less(value[3], value[0]);
    assign two_below_one = less(value[2], value[1]);
    assign three_below_one = less(value[3], value[1]);

    always_comb begin
      case ({lower_pick, upper_pick})
        2'b00: upper_wins = two_below_zero;
        2'b01: upper_wins = three_below_zero;
        2'b10: upper_wins = two_below_one;
        default: upper_wins = three_below_one;
      endcase
    end
  end else begin : g_tree
    logic [WIDTH-1:0] lower_best;
    logic [WIDTH-1:0] upper_best;

    assign lower_best = lower_pick ? value[1] : value[0];
    assign upper_best = upper_pick ? value[3] : value[2];
    assign upper_wins = less(upper_best, lower_best);
  end

  assign index = upper_wins ? {1'b1, upper_pick} : {1'b0, lower_pick};

endmodule
