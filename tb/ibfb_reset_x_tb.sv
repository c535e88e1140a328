// ---------------------------------------------------------------
// ibfb_reset_x_tb.sv : four-state check of outputs after reset
// ---------------------------------------------------------------
`timescale 1ns/1ps

module ibfb_reset_x_tb;

  // Clocks and resets
  logic clk_smp = 1'b0;
  logic clk_ahb = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_ahb_n = 1'b0;

  always #4.237 clk_smp = ~clk_smp;
  always #10.0 clk_ahb = ~clk_ahb;

  // Data inputs stay unknown so that only reset can make the outputs known
  logic [111:0] pu_data = 'x;
  logic         pu_valid = 1'b0;
  logic         rev_marker = 1'b0;

  logic [63:0]  kick_data;
  logic [3:0]   kick_valid;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [7:0]   scan_out;

  ibfb dut (
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .pu_data       (pu_data),
    .pu_valid      (pu_valid),
    .rev_marker    (rev_marker),
    .kick_data     (kick_data),
    .kick_valid    (kick_valid),
    .clk_ahb       (clk_ahb),
    .rst_ahb_n     (rst_ahb_n),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (14'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    ('x),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .clk_scan      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Check every cycle after reset
  int errors = 0;
  int cycles = 0;
  bit checking = 1'b0;

  always @(negedge clk_smp) begin
    if (checking) begin
      cycles = cycles + 1;
      if ($isunknown(kick_valid) || $isunknown(kick_data)) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("X on kick outputs at %0t: valid %b data %h", $time, kick_valid, kick_data);
      end
    end
  end

  always @(negedge clk_ahb) begin
    if (checking) begin
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("X on AHB response at %0t: hreadyout %b hresp %b", $time, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  initial begin
    repeat (8) @(posedge clk_ahb);
    rst_smp_n = 1'b1;
    rst_ahb_n = 1'b1;
    repeat (6) @(posedge clk_ahb);
    checking = 1'b1;
    repeat (1200) @(posedge clk_smp);
    pu_valid = 1'b1;
    pu_data = '0;
    repeat (600) @(posedge clk_smp);
    checking = 1'b0;
    if (errors == 0 && cycles > 1000)
      $display("RESET-X PASS %0d cycles", cycles);
    else
      $display("RESET-X FAIL %0d errors in %0d cycles", errors, cycles);
    $finish;
  end

endmodule
