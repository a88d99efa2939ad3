// Carry-save tree that reduces rows to fewer rows with the same sum modulo 2^WIDTH.
module mlse_csa_tree #(
  parameter int INPUTS = 3,
  parameter int OUTPUTS = 2,
  parameter int WIDTH = 8
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows_in,
  output logic [OUTPUTS-1:0][WIDTH-1:0] rows_out
);

  // LEVEL SIZES
  function automatic int rows_at(int level);
    int rows;
    rows = INPUTS;
    for (int l = 0; l < level; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > OUTPUTS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  if (OUTPUTS < 2 || rows_at(LEVELS) != OUTPUTS) begin : g_check
    $error("mlse_csa_tree: %0d rows do not reduce to exactly %0d", INPUTS, OUTPUTS);
  end

  // LEVELS OF FULL ADDERS
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [rows_at(level)-1:0][WIDTH-1:0] rows;

    if (level == 0) begin : g_inputs
      assign rows = rows_in;
    end else begin : g_adders
      localparam int PREVIOUS = rows_at(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[level-1].rows[3*g];
        assign b = g_level[level-1].rows[3*g+1];
        assign c = g_level[level-1].rows[3*g+2];
        assign rows[2*g] = a ^ b ^ c;
        assign rows[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < PREVIOUS; r++) begin : g_pass
        assign rows[r-GROUPS] = g_level[level-1].rows[r];
      end
    end
  end

  assign rows_out = g_level[LEVELS].rows;

endmodule
