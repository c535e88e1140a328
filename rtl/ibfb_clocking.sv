// ---------------------------------------------------------------
// ibfb_clocking.sv : test clock multiplexers and reset synchronizers
// ---------------------------------------------------------------

module ibfb_clocking (
  input  logic clk_smp,
  input  logic clk_ahb,
  input  logic clk_scan,
  input  logic scan_mode,
  input  logic rst_smp_n,
  input  logic rst_ahb_n,
  output logic smp_clock,
  output logic ahb_clock,
  output logic smp_reset_n,
  output logic ahb_reset_n
);

  // Clock roots
  ibfb_clock_mux u_smp_clock_mux (
    .clock0    (clk_smp),
    .clock1    (clk_scan),
    .select    (scan_mode),
    .clock_out (smp_clock)
  );

  ibfb_clock_mux u_ahb_clock_mux (
    .clock0    (clk_ahb),
    .clock1    (clk_scan),
    .select    (scan_mode),
    .clock_out (ahb_clock)
  );

  // Reset synchronizers
  ibfb_reset_sync u_smp_reset_sync (
    .clock       (smp_clock),
    .reset_n_in  (rst_smp_n),
    .scan_mode   (scan_mode),
    .reset_n_out (smp_reset_n)
  );

  ibfb_reset_sync u_ahb_reset_sync (
    .clock       (ahb_clock),
    .reset_n_in  (rst_ahb_n),
    .scan_mode   (scan_mode),
    .reset_n_out (ahb_reset_n)
  );

endmodule
