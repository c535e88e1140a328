// ---------------------------------------------------------------
// ibfb_filter.sv : polyphase fractional-delay FIR
// ---------------------------------------------------------------

module ibfb_filter
  import ibfb_pkg::*;
(
  input  logic                                             clock,
  input  logic                                             reset_n,

  input  logic signed [COMBINER_WIDTH-1:0]                 combined,
  input  logic [3:0]                                       slice,

  input  logic [SLICES-1:0][PHASE_WIDTH-1:0]               phase,
  input  logic [PHASES-1:0][TAPS-1:0][TAP_WIDTH-1:0]       taps,

  output logic signed [FILTER_WIDTH-1:0]                   filtered
);

  localparam int SUM_WIDTH     = TAP_WIDTH + COMBINER_WIDTH + $clog2(TAPS) + 1;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - 14;

  // ---------------------------------------------------------------
  // Tap select (stage 1 to 2)
  // ---------------------------------------------------------------

  // The taps depend only on the slice, so they are selected while the
  // combiner still forms y.
  logic [PHASE_WIDTH-1:0]         phase_selected;
  logic [TAPS-1:0][TAP_WIDTH-1:0] phase_taps;
  logic signed [TAP_WIDTH-1:0]    tap_selected [TAPS];

  assign phase_selected = phase[slice];
  assign phase_taps     = taps[phase_selected];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int k = 0; k < TAPS; k++) begin
        tap_selected[k] <= '0;
      end
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        tap_selected[k] <= phase_taps[k];
      end
    end
  end

  // ---------------------------------------------------------------
  // Delay line (stage 2)
  // ---------------------------------------------------------------

  // y(n - k) beside y(n). The line runs on every slice and starts from zero
  // after reset.
  logic signed [COMBINER_WIDTH-1:0] delay_line [1:TAPS-1];
  logic signed [COMBINER_WIDTH-1:0] delayed    [TAPS];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int k = 1; k < TAPS; k++) begin
        delay_line[k] <= '0;
      end
    end else begin
      delay_line[1] <= combined;
      for (int k = 2; k < TAPS; k++) begin
        delay_line[k] <= delay_line[k-1];
      end
    end
  end

  always_comb begin
    delayed[0] = combined;
    for (int k = 1; k < TAPS; k++) begin
      delayed[k] = delay_line[k];
    end
  end

  // ---------------------------------------------------------------
  // Products in carry-save form (stage 2 to 3)
  // ---------------------------------------------------------------

  logic [SUM_WIDTH-1:0] product_sum_next   [TAPS];
  logic [SUM_WIDTH-1:0] product_carry_next [TAPS];
  logic [SUM_WIDTH-1:0] product_sum        [TAPS];
  logic [SUM_WIDTH-1:0] product_carry      [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : g_product
    ibfb_multiplier #(
      .MULTIPLICAND_WIDTH (COMBINER_WIDTH),
      .MULTIPLIER_WIDTH   (TAP_WIDTH),
      .WIDTH              (SUM_WIDTH)
    ) u_multiplier (
      .multiplicand (delayed[k]),
      .multiplier   (tap_selected[k]),
      .sum          (product_sum_next[k]),
      .carry        (product_carry_next[k])
    );
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int k = 0; k < TAPS; k++) begin
        product_sum[k]   <= '0;
        product_carry[k] <= '0;
      end
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        product_sum[k]   <= product_sum_next[k];
        product_carry[k] <= product_carry_next[k];
      end
    end
  end

  // ---------------------------------------------------------------
  // Sum and rounding constant (stage 3 to 4)
  // ---------------------------------------------------------------

  logic [2*TAPS:0][SUM_WIDTH-1:0] sum_rows;
  logic [SUM_WIDTH-1:0]           reduced_sum;
  logic [SUM_WIDTH-1:0]           reduced_carry;
  logic [SUM_WIDTH-1:0]           sum_next;
  logic [SUM_WIDTH-1:0]           sum;

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      sum_rows[2*k]   = product_sum[k];
      sum_rows[2*k+1] = product_carry[k];
    end
    sum_rows[2*TAPS] = SUM_WIDTH'(1 << 13);
  end

  ibfb_carry_save #(
    .ROWS  (2 * TAPS + 1),
    .WIDTH (SUM_WIDTH)
  ) u_sum_reduce (
    .rows  (sum_rows),
    .sum   (reduced_sum),
    .carry (reduced_carry)
  );

  ibfb_prefix_adder #(
    .WIDTH (SUM_WIDTH)
  ) u_sum_adder (
    .addend_a (reduced_sum),
    .addend_b (reduced_carry),
    .carry_in (1'b0),
    .sum      (sum_next)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sum <= '0;
    end else begin
      sum <= sum_next;
    end
  end

  // ---------------------------------------------------------------
  // Rounding shift and saturation (stage 4 to 5)
  // ---------------------------------------------------------------

  localparam logic signed [FILTER_WIDTH-1:0] FILTER_MAX = {1'b0, {(FILTER_WIDTH - 1){1'b1}}};
  localparam logic signed [FILTER_WIDTH-1:0] FILTER_MIN = {1'b1, {(FILTER_WIDTH - 1){1'b0}}};

  logic signed [ROUNDED_WIDTH-1:0] rounded;
  logic                            overflow;
  logic signed [FILTER_WIDTH-1:0]  filtered_next;

  assign rounded  = sum[SUM_WIDTH-1:14];
  assign overflow = (rounded[ROUNDED_WIDTH-1:FILTER_WIDTH-1] != {(ROUNDED_WIDTH - FILTER_WIDTH + 1){rounded[ROUNDED_WIDTH-1]}});

  always_comb begin
    if (!overflow) begin
      filtered_next = rounded[FILTER_WIDTH-1:0];
    end else if (rounded[ROUNDED_WIDTH-1]) begin
      filtered_next = FILTER_MIN;
    end else begin
      filtered_next = FILTER_MAX;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      filtered <= '0;
    end else begin
      filtered <= filtered_next;
    end
  end

endmodule
