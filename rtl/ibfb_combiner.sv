// ---------------------------------------------------------------
// ibfb_combiner.sv : pickup combiner with last-turn history
// ---------------------------------------------------------------

module ibfb_combiner
  import ibfb_pkg::*;
(
  input  logic                                        clock,
  input  logic                                        reset_n,

  input  logic [SLOT_WIDTH-1:0]                       slot,
  input  logic                                        live,
  input  logic                                        priming,

  input  logic signed [SAMPLE_WIDTH-1:0]              sample_a,
  input  logic signed [SAMPLE_WIDTH-1:0]              sample_b,
  input  logic                                        sample_valid,

  input  logic [SLICES-1:0][HISTORY_OFFSET_WIDTH-1:0] history_offset,
  input  logic [SLICES-1:0][WEIGHT_WIDTH-1:0]         weight_a0,
  input  logic [SLICES-1:0][WEIGHT_WIDTH-1:0]         weight_b0,
  input  logic [SLICES-1:0][WEIGHT_WIDTH-1:0]         weight_a1,
  input  logic [SLICES-1:0][WEIGHT_WIDTH-1:0]         weight_b1,

  output logic                                        history_write_enable,
  output logic [SLOT_WIDTH-1:0]                       history_write_address,
  output logic [31:0]                                 history_write_data,
  output logic                                        history_read_enable,
  output logic [SLOT_WIDTH-1:0]                       history_read_address,
  input  logic [31:0]                                 history_read_data,

  output logic [3:0]                                  slice_ahead,
  output logic [SLOT_WIDTH-1:0]                       slot_out,
  output logic                                        live_out,
  output logic                                        priming_out,
  output logic                                        valid_out,
  output logic signed [COMBINER_WIDTH-1:0]            combined
);

  // Stage k is the register captured k edges after the channel input
  // register. The slot arrives at stage -3, the read lead.
  localparam int FIRST = -2;
  localparam int LAST  = 2;

  localparam int SUM_WIDTH = 32;

  // ---------------------------------------------------------------
  // History read address (stage -3 to -2)
  // ---------------------------------------------------------------

  logic [HISTORY_OFFSET_WIDTH-1:0] offset_selected;

  assign offset_selected      = history_offset[slot[3:0]];
  assign history_read_address = slot + SLOT_WIDTH'(offset_selected);
  assign history_read_enable  = live & ~priming;

  // ---------------------------------------------------------------
  // Slice tag pipeline
  // ---------------------------------------------------------------

  // Slices left over from reset are marked priming
  logic [SLOT_WIDTH-1:0] slot_stage    [FIRST:LAST];
  logic                  live_stage    [FIRST:LAST];
  logic                  priming_stage [FIRST:LAST];
  logic                  valid_stage   [1:LAST];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = FIRST; i <= LAST; i++) begin
        slot_stage[i]    <= '0;
        live_stage[i]    <= 1'b0;
        priming_stage[i] <= 1'b1;
      end
      for (int i = 1; i <= LAST; i++) begin
        valid_stage[i] <= 1'b0;
      end
    end else begin
      slot_stage[FIRST]    <= slot;
      live_stage[FIRST]    <= live;
      priming_stage[FIRST] <= priming;
      for (int i = FIRST + 1; i <= LAST; i++) begin
        slot_stage[i]    <= slot_stage[i-1];
        live_stage[i]    <= live_stage[i-1];
        priming_stage[i] <= priming_stage[i-1];
      end
      valid_stage[1] <= sample_valid;
      for (int i = 2; i <= LAST; i++) begin
        valid_stage[i] <= valid_stage[i-1];
      end
    end
  end

  // ---------------------------------------------------------------
  // Weight select (stage -1 to 0)
  // ---------------------------------------------------------------

  logic [3:0]                     slice;
  logic signed [WEIGHT_WIDTH-1:0] selected_a0;
  logic signed [WEIGHT_WIDTH-1:0] selected_b0;
  logic signed [WEIGHT_WIDTH-1:0] selected_a1;
  logic signed [WEIGHT_WIDTH-1:0] selected_b1;

  assign slice = slot_stage[-1][3:0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      selected_a0 <= '0;
      selected_b0 <= '0;
      selected_a1 <= '0;
      selected_b1 <= '0;
    end else begin
      selected_a0 <= weight_a0[slice];
      selected_b0 <= weight_b0[slice];
      selected_a1 <= weight_a1[slice];
      selected_b1 <= weight_b1[slice];
    end
  end

  // ---------------------------------------------------------------
  // History write (stage 0)
  // ---------------------------------------------------------------

  logic [HISTORY_WIDTH-1:0] history_word;

  // An invalid slice stores zero with its valid bit low
  assign history_word          = sample_valid ? {1'b1, sample_b, sample_a} : '0;
  assign history_write_enable  = live_stage[0];
  assign history_write_address = slot_stage[0];
  assign history_write_data    = 32'(history_word);

  // ---------------------------------------------------------------
  // Products (stage 0 to 1)
  // ---------------------------------------------------------------

  logic signed [SAMPLE_WIDTH-1:0] this_a;
  logic signed [SAMPLE_WIDTH-1:0] this_b;
  logic signed [SAMPLE_WIDTH-1:0] last_a;
  logic signed [SAMPLE_WIDTH-1:0] last_b;

  assign this_a = sample_valid ? sample_a : '0;
  assign this_b = sample_valid ? sample_b : '0;

  // Priming takes the last-turn samples as zero
  assign last_a = priming_stage[0] ? '0 : history_read_data[SAMPLE_WIDTH-1:0];
  assign last_b = priming_stage[0] ? '0 : history_read_data[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];

  // Products leave the stage in carry-save form, so the only
  // carry-propagate adder is in the sum stage.
  logic signed [WEIGHT_WIDTH-1:0] weight_operand [4];
  logic signed [SAMPLE_WIDTH-1:0] sample_operand [4];
  logic [SUM_WIDTH-1:0]           product_sum_next   [4];
  logic [SUM_WIDTH-1:0]           product_carry_next [4];
  logic [SUM_WIDTH-1:0]           product_sum        [4];
  logic [SUM_WIDTH-1:0]           product_carry      [4];

  assign weight_operand[0] = selected_a0;
  assign weight_operand[1] = selected_b0;
  assign weight_operand[2] = selected_a1;
  assign weight_operand[3] = selected_b1;
  assign sample_operand[0] = this_a;
  assign sample_operand[1] = this_b;
  assign sample_operand[2] = last_a;
  assign sample_operand[3] = last_b;

  for (genvar i = 0; i < 4; i++) begin : g_product
    ibfb_multiplier #(
      .MULTIPLICAND_WIDTH (WEIGHT_WIDTH),
      .MULTIPLIER_WIDTH   (SAMPLE_WIDTH),
      .WIDTH              (SUM_WIDTH)
    ) u_multiplier (
      .multiplicand (weight_operand[i]),
      .multiplier   (sample_operand[i]),
      .sum          (product_sum_next[i]),
      .carry        (product_carry_next[i])
    );
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < 4; i++) begin
        product_sum[i]   <= '0;
        product_carry[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        product_sum[i]   <= product_sum_next[i];
        product_carry[i] <= product_carry_next[i];
      end
    end
  end

  // ---------------------------------------------------------------
  // Sum and rounding (stage 1 to 2)
  // ---------------------------------------------------------------

  logic [8:0][SUM_WIDTH-1:0] sum_rows;
  logic [SUM_WIDTH-1:0]      reduced_sum;
  logic [SUM_WIDTH-1:0]      reduced_carry;
  logic [SUM_WIDTH-1:0]      sum;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sum_rows[2*i]   = product_sum[i];
      sum_rows[2*i+1] = product_carry[i];
    end
    sum_rows[8] = SUM_WIDTH'(1 << 13);
  end

  ibfb_carry_save #(
    .ROWS  (9),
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
    .sum      (sum)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      combined <= '0;
    end else begin
      combined <= sum[SUM_WIDTH-1:14];
    end
  end

  assign slice_ahead = slot_stage[1][3:0];
  assign slot_out    = slot_stage[LAST];
  assign live_out    = live_stage[LAST];
  assign priming_out = priming_stage[LAST];
  assign valid_out   = valid_stage[LAST];

endmodule
