// ---------------------------------------------------------------
// ibfb_carry_save.sv : carry-save reduction of rows to two
// ---------------------------------------------------------------

module ibfb_carry_save #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Rows left after one level of 3:2 compressors
  function automatic int reduced(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int count_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = reduced(count);
    end
    return count;
  endfunction

  function automatic int levels();
    int count;
    int level;
    count = ROWS;
    level = 0;
    while (count > 2) begin
      count = reduced(count);
      level++;
    end
    return level;
  endfunction

  function automatic logic [WIDTH-1:0] majority_shifted(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [WIDTH-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  localparam int LEVELS = levels();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level

    localparam int COUNT = count_at(level);

    logic [WIDTH-1:0] row [COUNT];

    if (level == 0) begin : g_input
      for (genvar r = 0; r < COUNT; r++) begin : g_row
        assign row[r] = rows[r];
      end
    end else begin : g_reduce
      localparam int PREVIOUS = count_at(level - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_compressor
        assign row[2*g]   = g_level[level-1].row[3*g] ^ g_level[level-1].row[3*g+1] ^ g_level[level-1].row[3*g+2];
        assign row[2*g+1] = majority_shifted(g_level[level-1].row[3*g], g_level[level-1].row[3*g+1], g_level[level-1].row[3*g+2]);
      end

      for (genvar r = 0; r < PREVIOUS - 3 * GROUPS; r++) begin : g_pass
        assign row[2*GROUPS+r] = g_level[level-1].row[3*GROUPS+r];
      end
    end

  end

  assign sum   = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
