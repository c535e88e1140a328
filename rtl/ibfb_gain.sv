// ---------------------------------------------------------------
// ibfb_gain.sv : kick gain, rounding and saturation
// ---------------------------------------------------------------

module ibfb_gain
  import ibfb_pkg::*;
(
  input  logic                           clock,
  input  logic                           reset_n,

  input  logic signed [ERROR_WIDTH-1:0]  error,
  input  logic                           kick_enable,

  input  logic signed [GAIN_WIDTH-1:0]   gain,
  input  logic [LIMIT_WIDTH-1:0]         limit,

  output logic signed [KICK_WIDTH-1:0]   kick,
  output logic                           kick_valid
);

  localparam int PRODUCT_WIDTH = ERROR_WIDTH + GAIN_WIDTH;
  localparam int SCALED_WIDTH  = PRODUCT_WIDTH - 24;

  // ---------------------------------------------------------------
  // Product in carry-save form (stage 7 to 8)
  // ---------------------------------------------------------------

  logic [PRODUCT_WIDTH-1:0] product_sum_next;
  logic [PRODUCT_WIDTH-1:0] product_carry_next;
  logic [PRODUCT_WIDTH-1:0] product_sum;
  logic [PRODUCT_WIDTH-1:0] product_carry;
  logic                     enable_stage8;

  ibfb_multiplier #(
    .MULTIPLICAND_WIDTH (ERROR_WIDTH),
    .MULTIPLIER_WIDTH   (GAIN_WIDTH),
    .WIDTH              (PRODUCT_WIDTH)
  ) u_multiplier (
    .multiplicand (error),
    .multiplier   (gain),
    .sum          (product_sum_next),
    .carry        (product_carry_next)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      product_sum   <= '0;
      product_carry <= '0;
      enable_stage8 <= 1'b0;
    end else begin
      product_sum   <= product_sum_next;
      product_carry <= product_carry_next;
      enable_stage8 <= kick_enable;
    end
  end

  // ---------------------------------------------------------------
  // Sum and rounding (stage 8 to 9)
  // ---------------------------------------------------------------

  logic [2:0][PRODUCT_WIDTH-1:0]  rounding_rows;
  logic [PRODUCT_WIDTH-1:0]       reduced_sum;
  logic [PRODUCT_WIDTH-1:0]       reduced_carry;
  logic [PRODUCT_WIDTH-1:0]       rounded;
  logic signed [SCALED_WIDTH-1:0] scaled;
  logic                           enable_stage9;

  assign rounding_rows[0] = product_sum;
  assign rounding_rows[1] = product_carry;
  assign rounding_rows[2] = PRODUCT_WIDTH'(1 << 23);

  ibfb_carry_save #(
    .ROWS  (3),
    .WIDTH (PRODUCT_WIDTH)
  ) u_round_reduce (
    .rows  (rounding_rows),
    .sum   (reduced_sum),
    .carry (reduced_carry)
  );

  ibfb_prefix_adder #(
    .WIDTH (PRODUCT_WIDTH)
  ) u_round_adder (
    .addend_a (reduced_sum),
    .addend_b (reduced_carry),
    .carry_in (1'b0),
    .sum      (rounded)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      scaled        <= '0;
      enable_stage9 <= 1'b0;
    end else begin
      scaled        <= rounded[PRODUCT_WIDTH-1:24];
      enable_stage9 <= enable_stage8;
    end
  end

  // ---------------------------------------------------------------
  // Saturation to the limit (stage 9 to 10)
  // ---------------------------------------------------------------

  logic signed [SCALED_WIDTH-1:0] upper;
  logic signed [SCALED_WIDTH-1:0] lower;
  logic signed [KICK_WIDTH-1:0]   kick_next;

  assign upper = SCALED_WIDTH'(limit);
  assign lower = -upper;

  always_comb begin
    if (scaled > upper) begin
      kick_next = KICK_WIDTH'(upper);
    end else if (scaled < lower) begin
      kick_next = KICK_WIDTH'(lower);
    end else begin
      kick_next = KICK_WIDTH'(scaled);
    end
  end

  // The kick is zero whenever kick_valid is low
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      kick       <= '0;
      kick_valid <= 1'b0;
    end else begin
      kick       <= enable_stage9 ? kick_next : '0;
      kick_valid <= enable_stage9;
    end
  end

endmodule
