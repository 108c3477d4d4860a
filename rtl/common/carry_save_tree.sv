// Levels of carry-save adders that reduce a set of rows, without registers.
module carry_save_tree #(
  parameter int WIDTH = 20,
  parameter int INPUTS = 9,
  parameter int LEVELS = 2,
  parameter int OUTPUTS = 4  // rows left after LEVELS levels
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

  // Rows left after a number of levels. Every level turns each whole group
  // of three rows into two and passes the remaining one or two rows on.
  function automatic int remaining_rows(int count, int levels);
    int left;
    left = count;
    for (int level = 0; level < levels; level++) begin
      left = 2 * (left / 3) + left % 3;
    end
    return left;
  endfunction

  localparam int MOST = INPUTS;

  logic [LEVELS:0][MOST-1:0][WIDTH-1:0] level_rows;

  assign level_rows[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = remaining_rows(INPUTS, level);
    localparam int GROUPS = COUNT / 3;
    localparam int PASSED = COUNT % 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      carry_save_adder #(.WIDTH(WIDTH)) u_adder (
        .a     (level_rows[level][3 * group]),
        .b     (level_rows[level][3 * group + 1]),
        .c     (level_rows[level][3 * group + 2]),
        .sum   (level_rows[level + 1][2 * group]),
        .carry (level_rows[level + 1][2 * group + 1])
      );
    end

    for (genvar pass = 0; pass < PASSED; pass++) begin : g_pass
      assign level_rows[level + 1][2 * GROUPS + pass] = level_rows[level][3 * GROUPS + pass];
    end

    for (genvar unused = 2 * GROUPS + PASSED; unused < MOST; unused++) begin : g_unused
      assign level_rows[level + 1][unused] = '0;
    end
  end

  assign reduced = level_rows[LEVELS][OUTPUTS-1:0];

endmodule
