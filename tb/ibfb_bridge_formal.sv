// ---------------------------------------------------------------
// ibfb_bridge_formal.sv : proof harness of the register bridge
// ---------------------------------------------------------------

module ibfb_bridge_formal (
  input logic             clk_smp,
  input logic             clk_ahb,
  input logic             rst_smp_n,
  input logic             rst_ahb_n,
  input logic             transfer,
  input logic [11:0]      transfer_word,
  input logic             transfer_write,
  input logic [31:0]      transfer_wdata,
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

  // Slave model
  // An access is held, with its address and data, until the bridge ends it
  logic        access;
  logic [11:0] access_word;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        done;

  always_ff @(posedge clk_ahb or negedge ahb_reset_n) begin
    if (!ahb_reset_n) begin
      access <= 1'b0;
    end else if (access && done) begin
      access <= 1'b0;
    end else if (!access && transfer) begin
      access       <= 1'b1;
      access_word  <= transfer_word;
      access_write <= transfer_write;
      access_wdata <= transfer_wdata;
    end
  end

  ibfb_bridge u_bridge (
    .ahb_clock          (clk_ahb),
    .ahb_reset_n        (ahb_reset_n),
    .access             (access),
    .access_word        (access_word),
    .access_write       (access_write),
    .access_wdata       (access_wdata),
    .done               (done),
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
  logic [1:0] probe_request;
  logic [1:0] probe_request_sync;
  logic [1:0] probe_acknowledge_sync;
  logic       probe_held_tag;
  logic       probe_complete;
  logic       probe_withdraw;
  logic       probe_start;
  logic       probe_channel_access;
  logic       probe_channel_capture;
  logic       probe_channel_busy;
  logic       probe_answering;
  logic       probe_serving_tag;
  logic       probe_declined;
  logic       probe_withdrawn;

  // ---------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------
  // Both clocks run freely, stop and restart at any step. Power-up holds
  // both resets for four edges of each clock. Later pulses of either reset
  // have no length rule beyond one step.
  logic       clk_ahb_past;
  logic       clk_smp_past;
  logic       power_up;
  logic [2:0] power_up_ahb_edges;
  logic [2:0] power_up_smp_edges;
  logic       ahb_edge;
  logic       smp_edge;

  assign ahb_edge = clk_ahb && !clk_ahb_past;
  assign smp_edge = clk_smp && !clk_smp_past;

  initial begin
    assume (!clk_ahb && !clk_smp);
    clk_ahb_past = 1'b0;
    clk_smp_past = 1'b0;
    power_up = 1'b1;
    power_up_ahb_edges = '0;
    power_up_smp_edges = '0;
  end

  always @($global_clock) begin
    clk_ahb_past <= clk_ahb;
    clk_smp_past <= clk_smp;
    if (ahb_edge && power_up_ahb_edges < 3'd4)
      power_up_ahb_edges <= power_up_ahb_edges + 3'd1;
    if (smp_edge && power_up_smp_edges < 3'd4)
      power_up_smp_edges <= power_up_smp_edges + 3'd1;
    if (power_up_ahb_edges == 3'd4 && power_up_smp_edges == 3'd4)
      power_up <= 1'b0;
  end

  always @* begin
    if (power_up)
      assume (!rst_smp_n && !rst_ahb_n);
  end

  // The acknowledge synchronizer starts low, as the resets leave it before
  // the first result is written. The bridge's assertion that the result
  // holds while it is high compares with the edge before, which the solver
  // would otherwise choose freely.
  initial begin
    assume (probe_acknowledge_sync == 2'b00);
  end

  // ---------------------------------------------------------------
  // Record of requests, performances and results
  // ---------------------------------------------------------------
  // Each flop of the design takes, on its edge, the value that its input
  // had one step before, so events are read from copies of that step.
  logic [1:0] request_past;
  logic [1:0] request_sync_past;
  logic [1:0] acknowledge_sync_past;
  logic       held_tag_past;
  logic       complete_past;
  logic       start_past;
  logic       channel_access_past;
  logic       channel_capture_past;
  logic       serving_tag_past;
  logic       performing;
  logic       performed_line;
  logic       result_written;
  logic       result_line;

  logic [1:0] served;
  logic [1:0] dead;
  logic [2:0] serial [2];
  logic [2:0] serving_serial;
  logic       result_tag;
  logic [2:0] result_serial;
  logic       result_valid;

  assign performing     = smp_edge && smp_reset_n && start_past;
  assign performed_line = request_sync_past[1];
  assign result_written = smp_edge && ((start_past && !channel_access_past) || channel_capture_past);
  assign result_line    = start_past ? request_sync_past[1] : serving_tag_past;

  initial begin
    served = '0;
    dead = '0;
    serial[0] = '0;
    serial[1] = '0;
    result_valid = 1'b0;
  end

  always @($global_clock) begin
    request_past          <= probe_request;
    request_sync_past     <= probe_request_sync;
    acknowledge_sync_past <= probe_acknowledge_sync;
    held_tag_past         <= probe_held_tag;
    complete_past         <= probe_complete;
    start_past            <= probe_start;
    channel_access_past   <= probe_channel_access;
    channel_capture_past  <= probe_channel_capture;
    serving_tag_past      <= probe_serving_tag;

    for (int line = 0; line < 2; line++) begin
      // A new request on the line
      if (!request_past[line] && probe_request[line]) begin
        served[line] <= 1'b0;
        dead[line]   <= 1'b0;
        serial[line] <= serial[line] + 3'd1;
      end

      // A request that falls without its acknowledge is never performed
      if (request_past[line] && !probe_request[line] && !acknowledge_sync_past[line])
        dead[line] <= 1'b1;
    end

    if (performing) begin
      served[performed_line] <= 1'b1;
      serving_serial <= serial[performed_line];
    end

    if (result_written) begin
      result_valid  <= 1'b1;
      result_tag    <= result_line;
      result_serial <= start_past ? serial[result_line] : serving_serial;
    end
  end

  // ---------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------
  // Checked from the end of power-up, which clears the request lines
  always @* begin
    if (!power_up)
      assert (probe_request != 2'b11);

    // The clk_smp side performs only a raised request, on its own line, on
    // held fields that belong to it, once, and never after it fell unanswered
    if (performing && !power_up) begin
      assert (request_past[performed_line]);
      assert (held_tag_past == performed_line);
      assert (!served[performed_line]);
      assert (!dead[performed_line]);
    end

    // A completed access reads the result of its own request
    if (ahb_edge && complete_past && !power_up) begin
      assert (result_valid);
      assert (result_tag == held_tag_past);
      assert (result_serial == serial[held_tag_past]);
      assert (served[held_tag_past]);
    end

    // No request is withdrawn while the clk_smp side acts on it
    if (probe_withdraw && !power_up) begin
      for (int line = 0; line < 2; line++) begin
        if (probe_request[line])
          assert (!((probe_channel_busy || probe_answering) && probe_serving_tag == line));
      end
    end
  end

  // Each way of ending an access is reachable
  always @* begin
    if (!power_up) begin
      cover (ahb_edge && complete_past);
      cover (probe_declined);
      cover (probe_withdrawn);
    end
  end

endmodule
