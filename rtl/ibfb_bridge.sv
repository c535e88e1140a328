// ---------------------------------------------------------------
// ibfb_bridge.sv : register access from clk_ahb to clk_smp
// ---------------------------------------------------------------

module ibfb_bridge (
  // Slave side, clk_ahb
  input  logic             ahb_clock,
  input  logic             ahb_reset_n,
  input  logic             access,
  input  logic [11:0]      access_word,
  input  logic             access_write,
  input  logic [31:0]      access_wdata,
  output logic             done,
  output logic             error,
  output logic [31:0]      rdata,
  output logic             smp_reset,
  output logic             blocked,

  // Register side, clk_smp
  input  logic             smp_clock,
  input  logic             smp_reset_n,
  input  logic             swap_armed,
  input  logic             marker_fault,
  input  logic             capture_busy,
  input  logic             capture_done,
  input  logic [15:0]      align,
  input  logic [3:0]       kick_enable,
  output logic             arm_swap,
  output logic             arm_capture,
  output logic             clear_marker_fault,
  output logic             align_write,
  output logic [15:0]      align_wdata,
  output logic             kick_enable_write,
  output logic [3:0]       reg_sel,
  output logic             reg_write,
  output logic [7:0]       reg_addr,
  output logic [31:0]      reg_wdata,
  input  logic [3:0][31:0] reg_rdata
);

  localparam int TIMEOUT_CYCLES = 1024;

  // Handshake
  // Each request carries a tag, and the clk_smp side answers it on the
  // acknowledge line of that tag, so that an acknowledge left over from an
  // earlier request can be told from the answer.
  logic             request;
  logic             request_sync;
  logic [1:0]       acknowledge;
  logic [1:0]       acknowledge_sync;
  logic             acknowledge_any;

  // Slave side
  logic [9:0]       wait_count;
  logic [1:0]       settle_count;
  logic             answered;
  logic             refuse;
  logic             complete;
  logic             timeout;
  logic             load;
  logic             raising;
  logic             flush;
  logic [11:0]      held_word;
  logic             held_write;
  logic [31:0]      held_wdata;
  logic             held_tag;

  // Register side
  logic             waiting;
  logic             idle;
  logic             channel_busy;
  logic             serving_tag;
  logic             start;
  logic             control_hit;
  logic             status_hit;
  logic             align_hit;
  logic             kick_enable_hit;
  logic             page_hit;
  logic [1:0]       page_channel;
  logic             shadow_refused;
  logic             channel_access;
  logic [31:0]      direct_rdata;
  logic [1:0]       channel;
  logic [1:0]       channel_wait;
  logic             channel_capture;
  logic [31:0]      result_rdata;
  logic             result_error;

  // Synchronizers
  // The bridge's synchronizers take no reset. They keep sampling the far
  // side through a local reset, so that each side sees the true level of
  // the other's lines on its first edge after release.
  ibfb_sync #(.WIDTH(1)) u_request_sync (
    .clock    (smp_clock),
    .reset_n  (1'b1),
    .data_in  (request),
    .data_out (request_sync)
  );

  ibfb_sync #(.WIDTH(2)) u_acknowledge_sync (
    .clock    (ahb_clock),
    .reset_n  (1'b1),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  ibfb_sync #(.WIDTH(1)) u_smp_reset_sync (
    .clock    (ahb_clock),
    .reset_n  (1'b1),
    .data_in  (~smp_reset_n),
    .data_out (smp_reset)
  );

  // ---------------------------------------------------------------
  // Slave side
  // ---------------------------------------------------------------

  // Access outcome
  assign acknowledge_any = |acknowledge_sync;
  assign answered        = request & acknowledge_sync[held_tag];
  assign refuse          = access & (smp_reset | blocked);
  assign complete        = access & ~refuse & answered & ~flush;
  assign timeout         = access & ~refuse & ~complete & (wait_count == 10'(TIMEOUT_CYCLES - 1));
  assign load            = access & ~refuse & ~timeout & ~request & ~raising & ~acknowledge_any
                         & (settle_count == 2'd0);

  assign done  = refuse | complete | timeout;
  assign error = refuse | timeout | (complete & result_error);
  assign rdata = result_rdata;

  // Timeout
  always_ff @(posedge ahb_clock or negedge ahb_reset_n) begin
    if (!ahb_reset_n) begin
      wait_count <= '0;
    end else if (access && !done) begin
      wait_count <= wait_count + 10'd1;
    end else begin
      wait_count <= '0;
    end
  end

  // Request
  // The request takes no clk_ahb reset. A request that rst_ahb_n withdrew
  // could still be served by a stopped clk_smp side once it runs again,
  // with the held access reloaded under it, so a raised request stays
  // raised until an acknowledge answers it. The clk_smp reset clears it,
  // also at power-up. The held access loads one edge before the request
  // rises, from a flop that rst_ahb_n clears, so that a reset asserted at
  // the load can't raise a request over a half-loaded access.
  always_ff @(posedge ahb_clock or negedge ahb_reset_n) begin
    if (!ahb_reset_n) begin
      raising <= 1'b0;
    end else begin
      raising <= load;
    end
  end

  always_ff @(posedge ahb_clock) begin
    if (smp_reset || (request && acknowledge_any)) begin
      request <= 1'b0;
    end else if (raising && !acknowledge_any) begin
      request <= 1'b1;
    end
  end

  // Wait after a clk_smp reset
  // The clk_smp side answers a request that it finds raised as it leaves
  // reset, up to two clk_ahb edges after the synchronized reset falls. No
  // access loads until that answer has been seen.
  always_ff @(posedge ahb_clock or negedge ahb_reset_n) begin
    if (!ahb_reset_n) begin
      settle_count <= '0;
    end else if (smp_reset) begin
      settle_count <= 2'd3;
    end else if (settle_count != 2'd0) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  // First handshake after a clk_ahb reset
  // Its result belongs to no transfer: it answers a request raised before
  // the reset, or else a STATUS read raised for it, and is dropped.
  always_ff @(posedge ahb_clock or negedge ahb_reset_n) begin
    if (!ahb_reset_n) begin
      flush <= 1'b1;
    end else if (answered) begin
      flush <= 1'b0;
    end
  end

  // Blocking after a timeout, until no request and no acknowledge is left
  always_ff @(posedge ahb_clock or negedge ahb_reset_n) begin
    if (!ahb_reset_n) begin
      blocked <= 1'b0;
    end else if (smp_reset) begin
      blocked <= 1'b0;
    end else if (timeout) begin
      blocked <= 1'b1;
    end else if (!request && !raising && !acknowledge_any) begin
      blocked <= 1'b0;
    end
  end

  // Held access
  // These registers take no reset and load only while the request and both
  // synchronized acknowledges are low, so the register side never sees
  // them change during an access. The tag alternates from one request to
  // the next; the clk_smp reset clears it, which decides it at power-up.
  always_ff @(posedge ahb_clock) begin
    if (load) begin
      held_word  <= flush ? 12'h005 : access_word;
      held_write <= access_write & ~flush;
      held_wdata <= access_wdata;
    end
  end

  always_ff @(posedge ahb_clock) begin
    if (smp_reset) begin
      held_tag <= 1'b0;
    end else if (load) begin
      held_tag <= ~held_tag;
    end
  end

  // ---------------------------------------------------------------
  // Register side
  // ---------------------------------------------------------------

  // Decode of the held access
  assign start           = idle & request_sync;
  assign control_hit     = (held_word == 12'h004);
  assign status_hit      = (held_word == 12'h005);
  assign align_hit       = (held_word == 12'h006);
  assign kick_enable_hit = (held_word == 12'h007);
  assign page_hit        = (held_word[11:8] >= 4'd1) & (held_word[11:8] <= 4'd4);
  assign page_channel    = 2'(held_word[11:8] - 4'd1);
  assign shadow_refused  = page_hit & held_write & swap_armed;
  assign channel_access  = page_hit & ~shadow_refused;

  always_comb begin
    if (status_hit) begin
      direct_rdata = {28'd0, capture_done, capture_busy, marker_fault, swap_armed};
    end else if (align_hit) begin
      direct_rdata = {16'd0, align};
    end else if (kick_enable_hit) begin
      direct_rdata = {28'd0, kick_enable};
    end else begin
      direct_rdata = '0;
    end
  end

  // Control and status strobes
  assign arm_swap           = start & control_hit & held_write & held_wdata[0];
  assign arm_capture        = start & control_hit & held_write & held_wdata[1];
  assign clear_marker_fault = start & status_hit & held_write & held_wdata[1];
  assign align_write        = start & align_hit & held_write;
  assign align_wdata        = held_wdata[15:0];
  assign kick_enable_write  = start & kick_enable_hit & held_write;

  // Access sequence
  // One flop for each step, each cleared by the reset, so that no write
  // enable of the result can pulse while the reset is asserted. A channel
  // access launches reg_sel for one cycle and captures reg_rdata three
  // edges later, two edges after the channel took reg_sel.
  assign channel_capture = channel_busy & (channel_wait == 2'd2);

  always_ff @(posedge smp_clock or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      waiting      <= 1'b1;
      idle         <= 1'b0;
      channel_busy <= 1'b0;
      serving_tag  <= 1'b0;
      acknowledge  <= '0;
      reg_sel      <= '0;
      reg_write    <= 1'b0;
      reg_addr     <= '0;
      reg_wdata    <= '0;
      channel      <= '0;
      channel_wait <= '0;
    end else begin
      reg_sel <= '0;

      // A request already high here was raised before the reset by a
      // clk_ahb side that missed it, stopped through the reset, and may
      // already have been served and seen acknowledged. It is answered on
      // the other tag's line, which makes that side raise it again unless
      // it completes on the earlier answer, and the result is left as it
      // is, since that side may still be reading it.
      if (waiting) begin
        waiting <= 1'b0;
        if (request_sync) begin
          acknowledge[~held_tag] <= 1'b1;
        end else begin
          idle <= 1'b1;
        end
      end

      if (start) begin
        idle        <= 1'b0;
        serving_tag <= held_tag;
        if (channel_access) begin
          channel_busy          <= 1'b1;
          reg_sel[page_channel] <= 1'b1;
          reg_write             <= held_write;
          reg_addr              <= held_word[7:0];
          reg_wdata             <= held_wdata;
          channel               <= page_channel;
          channel_wait          <= '0;
        end else begin
          acknowledge[held_tag] <= 1'b1;
        end
      end

      if (channel_busy) begin
        channel_wait <= channel_wait + 2'd1;
        if (channel_capture) begin
          channel_busy             <= 1'b0;
          acknowledge[serving_tag] <= 1'b1;
        end
      end

      if (acknowledge != '0 && !request_sync) begin
        idle        <= 1'b1;
        acknowledge <= '0;
      end
    end
  end

  // Access result
  // Like the held access, the result takes no reset. It is written on the
  // edge on which its acknowledge rises, and holds while any acknowledge
  // is high and while the reset is asserted.
  always_ff @(posedge smp_clock) begin
    if (start && !channel_access) begin
      result_rdata <= direct_rdata;
      result_error <= shadow_refused | ~(control_hit | status_hit | align_hit | kick_enable_hit);
    end else if (channel_capture) begin
      result_rdata <= reg_rdata[channel];
      result_error <= 1'b0;
    end
  end

  // The clk_ahb side reads the result in any cycle in which a
  // synchronized acknowledge is high, so it must hold through them
  always_ff @(posedge ahb_clock) begin
    if (acknowledge_any) begin
      assert ($stable({result_error, result_rdata}));
    end
  end

endmodule
