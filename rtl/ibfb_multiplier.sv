// ---------------------------------------------------------------
// ibfb_multiplier.sv : signed multiplier with carry-save output
// ---------------------------------------------------------------

module ibfb_multiplier #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int MULTIPLIER_WIDTH   = 16,
  parameter int WIDTH              = 32
) (
  input  logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic signed [MULTIPLIER_WIDTH-1:0]   multiplier,
  output logic [WIDTH-1:0]                     sum,
  output logic [WIDTH-1:0]                     carry
);

  localparam int N    = MULTIPLICAND_WIDTH;
  localparam int M    = MULTIPLIER_WIDTH;
  localparam int ROWS = M + 1;

  // Baugh-Wooley correction. Each negative-weight bit x * 2^k is written as
  // ~x * 2^k - 2^k, and the -2^k terms of all rows are collected here.
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int j = 0; j < M - 1; j++) begin
      total -= WIDTH'(1) << (N - 1 + j);
    end
    for (int i = 0; i < N - 1; i++) begin
      total -= WIDTH'(1) << (i + M - 1);
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = correction();

  // One row per multiplier bit, no sign extension. The product is taken
  // modulo 2^WIDTH, so sum + carry is exact once WIDTH holds the sum that
  // the rows feed.
  logic [N-1:0]               partial [M];
  logic [ROWS-1:0][WIDTH-1:0] rows;

  always_comb begin
    for (int j = 0; j < M; j++) begin
      partial[j] = multiplicand & {N{multiplier[j]}};
    end
    for (int j = 0; j < M - 1; j++) begin
      rows[j] = WIDTH'({~partial[j][N-1], partial[j][N-2:0]}) << j;
    end
    rows[M-1]    = WIDTH'({partial[M-1][N-1], ~partial[M-1][N-2:0]}) << (M - 1);
    rows[ROWS-1] = CORRECTION;
  end

  ibfb_carry_save #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_reduce (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
