// ---------------------------------------------------------------
// ibfb_kick_out.sv : kick transport, output registers and enables
// ---------------------------------------------------------------

module ibfb_kick_out (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [3:0][15:0] channel_kick,
  input  logic [3:0]       channel_kick_valid,
  input  logic             turn_start,
  input  logic             enable_write,
  input  logic [3:0]       enable_wdata,
  output logic [3:0]       kick_enable,
  output logic [63:0]      computed_data,
  output logic [3:0]       computed_valid,
  output logic [63:0]      kick_data,
  output logic [3:0]       kick_valid
);

  logic [3:0][15:0] transport_kick;
  logic [3:0]       transport_valid;
  logic [3:0]       enable_in_force;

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
      computed_data  <= '0;
      computed_valid <= '0;
    end else begin
      computed_data  <= transport_kick;
      computed_valid <= transport_valid;
    end
  end

  // KICK_ENABLE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      kick_enable <= 4'hF;
    end else if (enable_write) begin
      kick_enable <= enable_wdata;
    end
  end

  // Enables in force, taken with the kick of slot 0, so that a turn is
  // kicked whole or not at all
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      enable_in_force <= 4'hF;
    end else if (turn_start) begin
      enable_in_force <= kick_enable;
    end
  end

  // Pins
  // The observation buffer reads the output register itself, so it records
  // the kicks as computed.
  for (genvar c = 0; c < 4; c++) begin : g_pin
    assign kick_data[16*c +: 16] = computed_data[16*c +: 16] & {16{enable_in_force[c]}};
    assign kick_valid[c]         = computed_valid[c] & enable_in_force[c];
  end

endmodule
