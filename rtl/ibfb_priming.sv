// ---------------------------------------------------------------
// ibfb_priming.sv : slot sequence break and priming tracker
// ---------------------------------------------------------------

module ibfb_priming
  import ibfb_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic [SLOT_WIDTH-1:0] slot,
  output logic                  live,
  output logic                  priming
);

  logic                  live_before;
  logic [SLOT_WIDTH-1:0] slot_expected;
  logic [SLOT_WIDTH-1:0] remaining;
  logic                  sequence_break;

  // The slot input register holds a captured slot from the first edge after
  // reset on, and that first slot is a break.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      live          <= 1'b0;
      live_before   <= 1'b0;
      slot_expected <= '0;
    end else begin
      live          <= 1'b1;
      live_before   <= live;
      slot_expected <= slot + 1'b1;
    end
  end

  assign sequence_break = live & (~live_before | (slot != slot_expected));

  // The break slice and the next 511 slices prime. Slices still in the
  // pipeline from reset count as priming, so they never raise kick_valid.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      remaining <= '0;
    end else if (sequence_break) begin
      remaining <= SLOT_WIDTH'(SLOTS - 1);
    end else if (remaining != '0) begin
      remaining <= remaining - 1'b1;
    end
  end

  assign priming = ~live | sequence_break | (remaining != '0);

endmodule
