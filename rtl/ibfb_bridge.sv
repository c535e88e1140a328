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
  // Each request carries a tag, which alternates from one request to the
  // next, and is raised on the request line of its tag. The clk_smp side
  // answers it on the acknowledge line of the same tag once it has
  // performed the access and written the result, or on the decline line of
  // that tag when it has not performed it since its reset and never will,
  // though a request from before a clk_smp reset may have been performed
  // before it. Every answer therefore names the request that it answers,
  // whatever the synchronizers still hold of an earlier one.
  logic [1:0]       request;
  logic [1:0]       request_sync;
  logic [1:0]       acknowledge;
  logic [1:0]       decline;
  logic [1:0]       acknowledge_sync;
  logic [1:0]       decline_sync;
  logic             answer_any;

  // Slave side
  logic [9:0]       wait_count;
  logic             pending;
  logic             current;
  logic             answered;
  logic             declined;
  logic             withdraw;
  logic             withdrawn;
  logic             refuse;
  logic             complete;
  logic             timeout;
  logic             load;
  logic             raising;
  logic [1:0]       raised;
  logic [1:0]       quiet;
  logic [11:0]      held_word;
  logic             held_write;
  logic [31:0]      held_wdata;
  logic             held_tag;

  // Register side
  logic [1:0]       settle;
  logic             waiting;
  logic             idle;
  logic             channel_busy;
  logic             answering;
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
  // side through a local reset.
  ibfb_sync #(.WIDTH(2)) u_request_sync (
    .clock    (smp_clock),
    .reset_n  (1'b1),
    .data_in  (request),
    .data_out (request_sync)
  );

  ibfb_sync #(.WIDTH(4)) u_answer_sync (
    .clock    (ahb_clock),
    .reset_n  (1'b1),
    .data_in  ({decline, acknowledge}),
    .data_out ({decline_sync, acknowledge_sync})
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
  // An access is pending from the edge that loads it until it ends. Only a
  // pending access ends on an answer, and only on an answer of its own
  // tag: an acknowledge completes it, a decline or a withdrawal ends it
  // with ERROR. An access that is not pending is refused while the
  // synchronized clk_smp reset is asserted or the bridge is blocked.
  assign answer_any = |{decline_sync, acknowledge_sync};
  assign current    = request[held_tag];
  assign answered   = pending & current & acknowledge_sync[held_tag];
  assign declined   = pending & current & decline_sync[held_tag] & ~answered;
  assign withdrawn  = pending & current & withdraw & ~answered & ~declined;
  assign refuse     = access & ~pending & (smp_reset | blocked);
  assign complete   = access & answered;
  assign timeout    = access & ~refuse & ~complete & ~declined & ~withdrawn
                    & (wait_count == 10'(TIMEOUT_CYCLES - 1));
  assign load       = access & ~pending & ~refuse & ~timeout & (request == 2'b00) & ~raising & ~answer_any;

  assign done  = refuse | complete | declined | withdrawn | timeout;
  assign error = refuse | declined | withdrawn | timeout | (complete & result_error);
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

  always_ff @(posedge ahb_clock or negedge ahb_reset_n) begin
    if (!ahb_reset_n) begin
      pending <= 1'b0;
    end else if (done) begin
      pending <= 1'b0;
    end else if (load) begin
      pending <= 1'b1;
    end
  end

  // Request
  // The request takes no reset, so a raised request stays raised through
  // rst_ahb_n until it is answered. The held access loads one edge before
  // its request line rises, from a flop that rst_ahb_n clears.
  // A request line falls when an answer of its tag is seen, or when the
  // synchronized clk_smp reset is seen and the line rose at least three
  // clk_ahb edges before. The synchronizer's first stage then took the
  // reset as asserted on an edge at least one clk_ahb period after the line
  // rose, so the clk_smp side was in reset with the line already high: on
  // leaving reset it declines the line and never performs it. The same
  // rule clears the request at power-up. raised records the last two edges
  // on which raising was set, and takes no reset, so that rst_ahb_n can't
  // hide a line that has just risen.
  always_ff @(posedge ahb_clock or negedge ahb_reset_n) begin
    if (!ahb_reset_n) begin
      raising <= 1'b0;
    end else begin
      raising <= load;
    end
  end

  always_ff @(posedge ahb_clock) begin
    raised <= {raised[0], raising};
  end

  assign withdraw = smp_reset & (raised == 2'b00);

  always_ff @(posedge ahb_clock) begin
    if (withdraw) begin
      request <= 2'b00;
    end else begin
      request <= request & ~(acknowledge_sync | decline_sync);
    end
    if (raising) begin
      request[~held_tag] <= 1'b1;
    end
  end

  // Blocking after a timeout, until no request and no answer is left
  always_ff @(posedge ahb_clock or negedge ahb_reset_n) begin
    if (!ahb_reset_n) begin
      blocked <= 1'b0;
    end else if (smp_reset) begin
      blocked <= 1'b0;
    end else if (timeout) begin
      blocked <= 1'b1;
    end else if (request == 2'b00 && !raising && !answer_any) begin
      blocked <= 1'b0;
    end
  end

  // Held access
  // These registers take no reset and load only while both request lines
  // and every synchronized answer are low, so the register side never sees
  // them change while it can act on a request.
  always_ff @(posedge ahb_clock) begin
    if (load) begin
      held_word  <= access_word;
      held_write <= access_write;
      held_wdata <= access_wdata;
    end
  end

  // Tag
  // The tag names the line raised last and changes as the next line rises.
  // Lines alternate strictly, even where rst_ahb_n stops a raise, because
  // a decline of a withdrawn line can arrive after the next access has
  // loaded. The tag is cleared only while the synchronized clk_smp reset
  // is asserted and both lines have been low for three edges, when the
  // clk_smp side holds no answer and will give none to an earlier request.
  // This decides it at power-up.
  always_ff @(posedge ahb_clock) begin
    quiet <= {quiet[0], request == 2'b00};
  end

  always_ff @(posedge ahb_clock) begin
    if (raising) begin
      held_tag <= ~held_tag;
    end else if (withdraw && !raising && request == 2'b00 && quiet == 2'b11) begin
      held_tag <= 1'b0;
    end
  end

  // ---------------------------------------------------------------
  // Register side
  // ---------------------------------------------------------------

  // Decode of the held access
  assign start           = idle & (request_sync[0] ^ request_sync[1]);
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
  //
  // After the reset this side performs nothing until it has seen both
  // request lines low. Its first two edges out of reset only settle, so
  // that it reads the lines as sampled at least one clk_smp period after
  // the release, when a line that was raised before the release reads
  // high. From the third edge on, each line that reads high is declined.
  // Such a line may carry a request from before the reset, which may have
  // been performed already, or one raised after the release and sampled on
  // the first edge out of reset, which a slow or stopped clk_smp allows even
  // once LINK.SMP_RESET reads 0. The two can't be told apart here. Once
  // both lines read low, each later rise is a new request, whose held
  // access was loaded before the line rose.
  assign channel_capture = channel_busy & (channel_wait == 2'd2);

  always_ff @(posedge smp_clock or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      settle       <= 2'b11;
      waiting      <= 1'b1;
      idle         <= 1'b0;
      channel_busy <= 1'b0;
      answering    <= 1'b0;
      serving_tag  <= 1'b0;
      acknowledge  <= '0;
      decline      <= '0;
      reg_sel      <= '0;
      reg_write    <= 1'b0;
      reg_addr     <= '0;
      reg_wdata    <= '0;
      channel      <= '0;
      channel_wait <= '0;
    end else begin
      reg_sel <= '0;
      settle  <= {1'b0, settle[1]};

      // Each decline falls once its line reads low
      decline <= decline & request_sync;

      if (waiting && settle == 2'b00) begin
        decline <= request_sync;
        if (request_sync == 2'b00) begin
          waiting <= 1'b0;
          idle    <= 1'b1;
        end
      end

      if (start) begin
        idle        <= 1'b0;
        serving_tag <= request_sync[1];
        if (channel_access) begin
          channel_busy          <= 1'b1;
          reg_sel[page_channel] <= 1'b1;
          reg_write             <= held_write;
          reg_addr              <= held_word[7:0];
          reg_wdata             <= held_wdata;
          channel               <= page_channel;
          channel_wait          <= '0;
        end else begin
          answering                   <= 1'b1;
          acknowledge[request_sync[1]] <= 1'b1;
        end
      end

      if (channel_busy) begin
        channel_wait <= channel_wait + 2'd1;
        if (channel_capture) begin
          channel_busy             <= 1'b0;
          answering                <= 1'b1;
          acknowledge[serving_tag] <= 1'b1;
        end
      end

      // The acknowledge falls, and this side idles, once the served line
      // reads low
      if (answering && !request_sync[serving_tag]) begin
        answering   <= 1'b0;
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
    if (|acknowledge_sync) begin
      assert ($stable({result_error, result_rdata}));
    end
  end

endmodule
