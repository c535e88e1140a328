// ---------------------------------------------------------------
// ibfb_clock_mux.sv : clock multiplexer on a kit cell
// ---------------------------------------------------------------

module ibfb_clock_mux (
  input  logic clock0,
  input  logic clock1,
  input  logic select,
  output logic clock_out
);

  sg13g2_mux2_2 u_cell (
    .A0 (clock0),
    .A1 (clock1),
    .S  (select),
    .X  (clock_out)
  );

endmodule
