// Carry-save reduction tree

module wse_carry_save_tree #(
  parameter int ROWS  = 9,
  parameter int WIDTH = 34
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++)
      count = (count / 3) * 2 + count % 3;
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Compress groups of three rows, pass the rest through
  // Build each level's vector in one process, because partial drivers on one wide net make Icarus very slow.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT  = rows_at(l);
    localparam int GROUPS = COUNT / 3;

    logic [ROWS*WIDTH-1:0] current;
    logic [ROWS*WIDTH-1:0] reduced;
    logic [WIDTH-1:0]      a;
    logic [WIDTH-1:0]      b;
    logic [WIDTH-1:0]      c;

    if (l == 0) begin : g_first
      assign current = rows;
    end else begin : g_next
      assign current = g_level[l-1].reduced;
    end

    always_comb begin
      reduced = '0;
      a       = '0;
      b       = '0;
      c       = '0;
      for (int g = 0; g < GROUPS; g++) begin
        a = current[3*g*WIDTH +: WIDTH];
        b = current[(3*g+1)*WIDTH +: WIDTH];
        c = current[(3*g+2)*WIDTH +: WIDTH];
        reduced[2*g*WIDTH +: WIDTH]     = a ^ b ^ c;
        reduced[(2*g+1)*WIDTH +: WIDTH] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int r = 3 * GROUPS; r < COUNT; r++)
        reduced[(r-GROUPS)*WIDTH +: WIDTH] = current[r*WIDTH +: WIDTH];
    end
  end

  if (LEVELS > 0) begin : g_result
    assign sum   = g_level[LEVELS-1].reduced[WIDTH-1:0];
    assign carry = g_level[LEVELS-1].reduced[2*WIDTH-1:WIDTH];
  end else if (ROWS > 1) begin : g_two_rows
    assign sum   = rows[WIDTH-1:0];
    assign carry = rows[2*WIDTH-1:WIDTH];
  end else begin : g_one_row
    assign sum   = rows;
    assign carry = '0;
  end

endmodule
