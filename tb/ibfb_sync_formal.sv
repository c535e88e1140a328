// ---------------------------------------------------------------
// ibfb_sync_formal.sv : synchronizer model for the bridge proof
// ---------------------------------------------------------------

// The first stage may take either the level before or after a change that
// comes one step ahead of its edge, as a metastable flop can resolve to
// either. Each bit chooses freely.
module ibfb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] data_before;
  (* anyseq *) logic [WIDTH-1:0] resolve_old;

  always @($global_clock) begin
    data_before <= data_in;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= '0;
      data_out    <= '0;
    end else begin
      first_stage <= (data_in & ~resolve_old) | (data_before & resolve_old);
      data_out    <= first_stage;
    end
  end

endmodule
