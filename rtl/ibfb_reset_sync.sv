// ---------------------------------------------------------------
// ibfb_reset_sync.sv : reset synchronizer with scan override
// ---------------------------------------------------------------

module ibfb_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Reset held inactive in scan mode
  (* keep *) logic reset_n_held;

  assign reset_n_held = second_stage | scan_mode;
  assign reset_n_out  = reset_n_held;

endmodule
