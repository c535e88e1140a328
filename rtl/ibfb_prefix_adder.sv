// ---------------------------------------------------------------
// ibfb_prefix_adder.sv : Kogge-Stone adder with carry in
// ---------------------------------------------------------------

module ibfb_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] addend_a,
  input  logic [WIDTH-1:0] addend_b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Position 0 of the tree holds the carry in, position i + 1 operand bit i,
  // so the group generate at position i is the carry into bit i.
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] generate_level  [LEVELS+1];
  logic [WIDTH-1:0] propagate_level [LEVELS+1];

  assign half_sum = addend_a ^ addend_b;

  always_comb begin
    generate_level[0]  = {addend_a[WIDTH-2:0] & addend_b[WIDTH-2:0], carry_in};
    propagate_level[0] = {half_sum[WIDTH-2:0], 1'b0};
    for (int level = 1; level <= LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= (1 << (level - 1))) begin
          generate_level[level][i]  = generate_level[level-1][i] | (propagate_level[level-1][i] & generate_level[level-1][i-(1<<(level-1))]);
          propagate_level[level][i] = propagate_level[level-1][i] & propagate_level[level-1][i-(1<<(level-1))];
        end else begin
          generate_level[level][i]  = generate_level[level-1][i];
          propagate_level[level][i] = propagate_level[level-1][i];
        end
      end
    end
  end

  assign sum = half_sum ^ generate_level[LEVELS];

endmodule
