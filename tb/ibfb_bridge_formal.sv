// ---------------------------------------------------------------
// ibfb_bridge_formal.sv : proof harness of the bridge reset wait
// ---------------------------------------------------------------

module ibfb_bridge_formal (
  input logic             clk_smp,
  input logic             clk_ahb,
  input logic             rst_smp_n,
  input logic             rst_ahb_n,
  input logic             access,
  input logic [11:0]      access_word,
  input logic             access_write,
  input logic [31:0]      access_wdata,
  input logic             swap_armed,
  input logic             marker_fault,
  input logic             capture_busy,
  input logic             capture_done,
  input logic [15:0]      align,
  input logic [3:0]       kick_enable,
  input logic [3:0][31:0] reg_rdata
);

  logic smp_reset_n;
  logic ahb_reset_n;

  ibfb_reset_sync u_smp_reset_sync (
    .clock       (clk_smp),
    .reset_n_in  (rst_smp_n),
    .scan_mode   (1'b0),
    .reset_n_out (smp_reset_n)
  );

  ibfb_reset_sync u_ahb_reset_sync (
    .clock       (clk_ahb),
    .reset_n_in  (rst_ahb_n),
    .scan_mode   (1'b0),
    .reset_n_out (ahb_reset_n)
  );

  ibfb_bridge u_bridge (
    .ahb_clock          (clk_ahb),
    .ahb_reset_n        (ahb_reset_n),
    .access             (access),
    .access_word        (access_word),
    .access_write       (access_write),
    .access_wdata       (access_wdata),
    .done               (),
    .error              (),
    .rdata              (),
    .smp_reset          (),
    .blocked            (),
    .smp_clock          (clk_smp),
    .smp_reset_n        (smp_reset_n),
    .swap_armed         (swap_armed),
    .marker_fault       (marker_fault),
    .capture_busy       (capture_busy),
    .capture_done       (capture_done),
    .align              (align),
    .kick_enable        (kick_enable),
    .arm_swap           (),
    .arm_capture        (),
    .clear_marker_fault (),
    .align_write        (),
    .align_wdata        (),
    .kick_enable_write  (),
    .reg_sel            (),
    .reg_write          (),
    .reg_addr           (),
    .reg_wdata          (),
    .reg_rdata          (reg_rdata)
  );

  // Bridge state, tied to the instance by the script
  logic       probe_waiting;
  logic       probe_request_sync;
  logic [1:0] probe_acknowledge_sync;

  // Each reset held for four clk_ahb rising edges
  // This is the rule of the slower running clock when clk_ahb runs. With
  // clk_ahb stopped through rst_smp_n the arm is reachable, as the
  // request_at_release run shows.
  logic       clk_ahb_past;
  logic       rst_smp_past;
  logic       rst_ahb_past;
  logic [2:0] smp_reset_edges;
  logic [2:0] ahb_reset_edges;

  initial begin
    clk_ahb_past = 1'b0;
    rst_smp_past = 1'b0;
    rst_ahb_past = 1'b0;
    smp_reset_edges = '0;
    ahb_reset_edges = '0;
    assume (!rst_smp_n && !rst_ahb_n);
  end

  // The acknowledge synchronizer starts low, as the resets leave it
  // before the first result is written. The bridge's assertion that the
  // result holds while it is high compares with the step before, which the
  // solver would otherwise choose freely on the first step.
  initial begin
    assume (probe_acknowledge_sync == 2'b00);
  end

  always @($global_clock) begin
    clk_ahb_past <= clk_ahb;
    rst_smp_past <= rst_smp_n;
    rst_ahb_past <= rst_ahb_n;
    if (rst_smp_n)
      smp_reset_edges <= '0;
    else if (clk_ahb && !clk_ahb_past && smp_reset_edges < 3'd4)
      smp_reset_edges <= smp_reset_edges + 3'd1;
    if (rst_ahb_n)
      ahb_reset_edges <= '0;
    else if (clk_ahb && !clk_ahb_past && ahb_reset_edges < 3'd4)
      ahb_reset_edges <= ahb_reset_edges + 3'd1;
  end

  always @* begin
    if (rst_smp_n && !rst_smp_past)
      assume (smp_reset_edges == 3'd4);
    if (rst_ahb_n && !rst_ahb_past)
      assume (ahb_reset_edges == 3'd4);
  end

  // The clk_smp side never leaves its reset wait with the request high
  always @* begin
    if (smp_reset_n)
      assert (!(probe_waiting && probe_request_sync));
  end

endmodule
