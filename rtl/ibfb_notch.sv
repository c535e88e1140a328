// ---------------------------------------------------------------
// ibfb_notch.sv : turn-recursive orbit notch
// ---------------------------------------------------------------

module ibfb_notch
  import ibfb_pkg::*;
(
  input  logic                                      clock,
  input  logic                                      reset_n,

  input  logic [SLOT_WIDTH-1:0]                     slot_in,
  input  logic                                      live_in,
  input  logic                                      priming_in,
  input  logic                                      valid_in,
  input  logic signed [FILTER_WIDTH-1:0]            filtered,

  input  logic [SLICES-1:0][NOTCH_OFFSET_WIDTH-1:0] notch_offset,
  input  logic [NOTCH_SHIFT_WIDTH-1:0]              notch_shift,

  output logic                                      state_write_enable,
  output logic [SLOT_WIDTH-1:0]                     state_write_address,
  output logic [STATE_WIDTH-1:0]                    state_write_data,
  output logic                                      state_read_enable,
  output logic [SLOT_WIDTH-1:0]                     state_read_address,
  input  logic [STATE_WIDTH-1:0]                    state_read_data,

  output logic signed [ERROR_WIDTH-1:0]             error,
  output logic                                      kick_enable
);

  // Stage k is the register captured k edges after the channel input
  // register. Stage 2 arrives on the inputs, the loop register is stage 7.
  localparam int FIRST = 3;
  localparam int LAST  = 7;

  // Forward distances held in the notch. Distance 5 meets the write in the
  // wrapper's pin registers and is covered by the wrapper bypass.
  localparam int FORWARDS = 4;

  // ---------------------------------------------------------------
  // Slice tag pipeline
  // ---------------------------------------------------------------

  // Slices left over from reset are marked priming
  logic [SLOT_WIDTH-1:0] slot_stage    [FIRST:LAST];
  logic                  live_stage    [FIRST:LAST];
  logic                  priming_stage [FIRST:LAST];
  logic                  valid_stage   [FIRST:LAST];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = FIRST; i <= LAST; i++) begin
        slot_stage[i]    <= '0;
        live_stage[i]    <= 1'b0;
        priming_stage[i] <= 1'b1;
        valid_stage[i]   <= 1'b0;
      end
    end else begin
      slot_stage[FIRST]    <= slot_in;
      live_stage[FIRST]    <= live_in;
      priming_stage[FIRST] <= priming_in;
      valid_stage[FIRST]   <= valid_in;
      for (int i = FIRST + 1; i <= LAST; i++) begin
        slot_stage[i]    <= slot_stage[i-1];
        live_stage[i]    <= live_stage[i-1];
        priming_stage[i] <= priming_stage[i-1];
        valid_stage[i]   <= valid_stage[i-1];
      end
    end
  end

  // ---------------------------------------------------------------
  // Read address and forward hits (stage 2 to 3)
  // ---------------------------------------------------------------

  logic [NOTCH_OFFSET_WIDTH-1:0] offset_selected;
  logic [SLOT_WIDTH-1:0]         read_address;
  logic [FORWARDS:1]             hit;

  assign offset_selected = notch_offset[slot_in[3:0]];
  assign read_address    = slot_in + {{(SLOT_WIDTH - NOTCH_OFFSET_WIDTH){offset_selected[NOTCH_OFFSET_WIDTH-1]}}, offset_selected};

  // The slice k places earlier sits in stage 2 + k and writes its own slot
  always_comb begin
    for (int k = 1; k <= FORWARDS; k++) begin
      hit[k] = live_stage[2+k] && (read_address == slot_stage[2+k]);
    end
  end

  // Read the macro only when its data is used
  assign state_read_enable  = live_in & ~priming_in & ~(|hit);
  assign state_read_address = read_address;

  // Hits travel with the read
  logic [FORWARDS:1] hit_stage3;
  logic [FORWARDS:1] hit_stage4;
  logic [FORWARDS:1] hit_stage5;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hit_stage3 <= '0;
      hit_stage4 <= '0;
      hit_stage5 <= '0;
    end else begin
      hit_stage3 <= hit;
      hit_stage4 <= hit_stage3;
      hit_stage5 <= hit_stage4;
    end
  end

  // ---------------------------------------------------------------
  // Forward select and loop operands (stage 5 to 6)
  // ---------------------------------------------------------------

  // r + ((F - r) >>> m) is formed as r + (F >>> m) + ~(r >>> m) + c, where
  // the carry c = (F mod 2^m >= r mod 2^m) stands for the bits shifted out.
  // Everything that does not depend on r is prepared in this stage, so the
  // loop holds one shifter and one carry-propagate adder.
  localparam int MASK_WIDTH = (1 << NOTCH_SHIFT_WIDTH) - 1;
  localparam int SHIFTS     = 1 << NOTCH_SHIFT_WIDTH;

  logic [STATE_WIDTH-1:0]         loop_state;
  logic [STATE_WIDTH-1:0]         written_state [1:2];
  logic [STATE_WIDTH-1:0]         prior_state_next;
  logic signed [STATE_WIDTH-1:0]  target_next;
  logic [MASK_WIDTH-1:0]          mask_next;
  logic [SHIFTS-1:0]              select_next;

  logic                           take_loop;
  logic signed [FILTER_WIDTH-1:0] filtered_stage6;
  logic [STATE_WIDTH-1:0]         target_shifted;
  logic [MASK_WIDTH-1:0]          target_low;
  logic [MASK_WIDTH-1:0]          shift_mask;
  logic [SHIFTS-1:0]              shift_select;

  // Priming zeroes r. Distance 2 is in the loop register, 3 and 4 in the
  // write pipeline copies, 5 and beyond come through the wrapper.
  always_comb begin
    if (priming_stage[5]) begin
      prior_state_next = '0;
    end else if (hit_stage5[2]) begin
      prior_state_next = loop_state;
    end else if (hit_stage5[3]) begin
      prior_state_next = written_state[1];
    end else if (hit_stage5[4]) begin
      prior_state_next = written_state[2];
    end else begin
      prior_state_next = state_read_data;
    end
  end

  assign take_loop   = hit_stage5[1] & ~priming_stage[5];
  assign target_next = {filtered, 12'd0};
  assign mask_next   = ~({MASK_WIDTH{1'b1}} << notch_shift);

  always_comb begin
    select_next = '0;
    select_next[notch_shift] = 1'b1;
  end

  // An invalid slice gets a zero target term, no shifted term and a mask of
  // zero, so the loop adds r + 0 + ~0 + 1 and writes r back unchanged.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      filtered_stage6 <= '0;
      target_shifted  <= '0;
      target_low      <= '0;
      shift_mask      <= '0;
      shift_select    <= '0;
    end else begin
      filtered_stage6 <= filtered;
      target_shifted  <= valid_stage[5] ? STATE_WIDTH'(target_next >>> notch_shift) : '0;
      target_low      <= valid_stage[5] ? (target_next[MASK_WIDTH-1:0] & mask_next) : '0;
      shift_mask      <= valid_stage[5] ? mask_next : '0;
      shift_select    <= valid_stage[5] ? select_next : '0;
    end
  end

  // ---------------------------------------------------------------
  // Update loop (stage 6 to 7)
  // ---------------------------------------------------------------

  logic signed [STATE_WIDTH-1:0] state_operand;
  logic [STATE_WIDTH-1:0]        state_shifted;
  logic                          low_carry;
  logic [STATE_WIDTH-1:0]        state_inverted;
  logic [STATE_WIDTH-1:0]        partial_sum;
  logic [STATE_WIDTH-2:0]        majority;
  logic [STATE_WIDTH-1:0]        carry_row;
  logic [STATE_WIDTH-1:0]        state_next;
  logic signed [STATE_WIDTH-1:0] target;
  logic [ERROR_WIDTH-1:0]        target_extended;
  logic [ERROR_WIDTH-1:0]        state_complement;
  logic signed [ERROR_WIDTH-1:0] difference;

  // Shift by a one-hot select, an AND-OR in place of a mux tree
  always_comb begin
    state_shifted = '0;
    for (int j = 0; j < SHIFTS; j++) begin
      state_shifted |= {STATE_WIDTH{shift_select[j]}} & STATE_WIDTH'(state_operand >>> j);
    end
  end

  assign low_carry = target_low >= (state_operand[MASK_WIDTH-1:0] & shift_mask);

  // Three-operand sum in carry-save form, then one adder
  assign state_inverted = ~state_shifted;
  assign partial_sum    = state_operand ^ target_shifted ^ state_inverted;
  assign majority       = (state_operand[STATE_WIDTH-2:0] & target_shifted[STATE_WIDTH-2:0]) | (state_operand[STATE_WIDTH-2:0] & state_inverted[STATE_WIDTH-2:0]) | (target_shifted[STATE_WIDTH-2:0] & state_inverted[STATE_WIDTH-2:0]);
  assign carry_row      = {majority, 1'b0};

  // Written as a prefix adder to keep the loop shallow whatever the
  // synthesis script
  ibfb_prefix_adder #(
    .WIDTH (STATE_WIDTH)
  ) u_adder (
    .addend_a (partial_sum),
    .addend_b (carry_row),
    .carry_in (low_carry),
    .sum      (state_next)
  );

  // e(n) = F - r leaves the loop
  assign target           = {filtered_stage6, 12'd0};
  assign target_extended  = ERROR_WIDTH'(target);
  assign state_complement = ~ERROR_WIDTH'(state_operand);

  ibfb_prefix_adder #(
    .WIDTH (ERROR_WIDTH)
  ) u_difference (
    .addend_a (target_extended),
    .addend_b (state_complement),
    .carry_in (1'b1),
    .sum      (difference)
  );

  // Distance 1 is forwarded at the end of the loop. The operand register of
  // the next slice takes the new state straight from the adder, so no select
  // sits at the loop input.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state_operand <= '0;
      loop_state    <= '0;
      error         <= '0;
      kick_enable   <= 1'b0;
    end else begin
      state_operand <= take_loop ? state_next : prior_state_next;
      loop_state    <= state_next;
      error         <= difference;
      kick_enable   <= valid_stage[6] & ~priming_stage[6];
    end
  end

  // ---------------------------------------------------------------
  // Write pipeline
  // ---------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      written_state[1] <= '0;
      written_state[2] <= '0;
    end else begin
      written_state[1] <= loop_state;
      written_state[2] <= written_state[1];
    end
  end

  assign state_write_enable  = live_stage[LAST];
  assign state_write_address = slot_stage[LAST];
  assign state_write_data    = loop_state;

endmodule
