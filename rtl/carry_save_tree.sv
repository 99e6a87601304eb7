// Reduction of several rows to a sum and a carry row with levels of full adders. The carry row
// has no bit 0, which is always zero.

module carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:1]           carry
);

  // Every level turns each group of three rows into two and passes the rest on.
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [COUNT-1:0][WIDTH-1:0] row;

    if (level == 0) begin : g_input
      assign row = rows;
    end else begin : g_adders
      localparam int BEFORE = rows_after(level - 1);
      localparam int GROUPS = BEFORE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[level-1].row[3*group];
        assign b = g_level[level-1].row[3*group+1];
        assign c = g_level[level-1].row[3*group+2];
        assign row[2*group] = a ^ b ^ c;
        assign row[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar rest = 0; rest < BEFORE - 3 * GROUPS; rest++) begin : g_pass
        assign row[2*GROUPS+rest] = g_level[level-1].row[3*GROUPS+rest];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];

  if (rows_after(LEVELS) > 1) begin : g_carry
    assign carry = g_level[LEVELS].row[1][WIDTH-1:1];
  end else begin : g_no_carry
    assign carry = '0;
  end

endmodule
