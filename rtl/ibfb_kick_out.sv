// ---------------------------------------------------------------
// ibfb_kick_out.sv : kick transport and output registers
// ---------------------------------------------------------------

module ibfb_kick_out (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [3:0][15:0] channel_kick,
  input  logic [3:0]       channel_kick_valid,
  output logic [63:0]      kick_data,
  output logic [3:0]       kick_valid
);

  logic [3:0][15:0] transport_kick;
  logic [3:0]       transport_valid;

  // Transport register in the strip
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      transport_kick  <= '0;
      transport_valid <= '0;
    end else begin
      transport_kick  <= channel_kick;
      transport_valid <= channel_kick_valid;
    end
  end

  // Output register at the east edge
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      kick_data  <= '0;
      kick_valid <= '0;
    end else begin
      kick_data  <= transport_kick;
      kick_valid <= transport_valid;
    end
  end

endmodule
