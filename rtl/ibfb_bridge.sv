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

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    CHANNEL,
    ACKNOWLEDGE
  } smp_state_t;

  // Handshake
  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;

  // Slave side
  logic [9:0]       wait_count;
  logic             acknowledge_seen;
  logic             refuse;
  logic             complete;
  logic             timeout;
  logic             raise;
  logic             flush;
  logic [11:0]      held_word;
  logic             held_write;
  logic [31:0]      held_wdata;

  // Register side
  smp_state_t       smp_state;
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

  ibfb_sync #(.WIDTH(1)) u_acknowledge_sync (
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
  assign refuse   = access & (smp_reset | blocked);
  assign complete = access & ~refuse & request & acknowledge_sync & ~flush;
  assign timeout  = access & ~refuse & ~complete & (wait_count == 10'(TIMEOUT_CYCLES - 1));
  assign raise    = access & ~refuse & ~timeout & ~request & ~acknowledge_sync;

  assign done  = refuse | complete | timeout;
  assign error = refuse | timeout | (complete & result_error);
  assign rdata = result_rdata;

  // Request and timeout
  always_ff @(posedge ahb_clock or negedge ahb_reset_n) begin
    if (!ahb_reset_n) begin
      request    <= 1'b0;
      wait_count <= '0;
    end else begin
      if (access && !done) begin
        wait_count <= wait_count + 10'd1;
      end else begin
        wait_count <= '0;
      end
      if (smp_reset || (request && acknowledge_sync)) begin
        request <= 1'b0;
      end else if (raise) begin
        request <= 1'b1;
      end
    end
  end

  // First handshake after a clk_ahb reset
  // An access taken before the reset by a stopped clk_smp side is
  // acknowledged only after the restart, and would complete the next access
  // with its old result. The first handshake therefore carries a STATUS
  // read whose result is dropped.
  always_ff @(posedge ahb_clock or negedge ahb_reset_n) begin
    if (!ahb_reset_n) begin
      flush <= 1'b1;
    end else if (request && acknowledge_sync) begin
      flush <= 1'b0;
    end
  end

  // Blocking after a timeout
  always_ff @(posedge ahb_clock or negedge ahb_reset_n) begin
    if (!ahb_reset_n) begin
      blocked          <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else if (smp_reset) begin
      blocked          <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else if (timeout) begin
      blocked <= 1'b1;
    end else if (blocked) begin
      if (acknowledge_seen && !acknowledge_sync) begin
        blocked          <= 1'b0;
        acknowledge_seen <= 1'b0;
      end else if (acknowledge_sync) begin
        acknowledge_seen <= 1'b1;
      end
    end
  end

  // Held access
  // These registers take no reset and load only while request and
  // synchronized acknowledge are both low, so the register side never
  // sees them change during an access.
  always_ff @(posedge ahb_clock) begin
    if (raise) begin
      held_word  <= flush ? 12'h005 : access_word;
      held_write <= access_write & ~flush;
      held_wdata <= access_wdata;
    end
  end

  // ---------------------------------------------------------------
  // Register side
  // ---------------------------------------------------------------

  // Decode of the held access
  assign start          = (smp_state == IDLE) & request_sync;
  assign control_hit    = (held_word == 12'h004);
  assign status_hit     = (held_word == 12'h005);
  assign align_hit      = (held_word == 12'h006);
  assign kick_enable_hit = (held_word == 12'h007);
  assign page_hit       = (held_word[11:8] >= 4'd1) & (held_word[11:8] <= 4'd4);
  assign page_channel   = 2'(held_word[11:8] - 4'd1);
  assign shadow_refused = page_hit & held_write & swap_armed;
  assign channel_access = page_hit & ~shadow_refused;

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
  // A channel access launches reg_sel for one cycle and captures reg_rdata
  // three edges later, two edges after the channel took reg_sel.
  assign channel_capture = (smp_state == CHANNEL) & (channel_wait == 2'd2);

  always_ff @(posedge smp_clock or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      smp_state    <= WAIT_LOW;
      acknowledge  <= 1'b0;
      reg_sel      <= '0;
      reg_write    <= 1'b0;
      reg_addr     <= '0;
      reg_wdata    <= '0;
      channel      <= '0;
      channel_wait <= '0;
    end else begin
      case (smp_state)
        // A request already high here was raised before the reset by a
        // clk_ahb side that missed it, stopped through the reset. That side
        // waits for an acknowledge, so the request gets one with ERROR.
        WAIT_LOW: begin
          if (!request_sync) begin
            smp_state <= IDLE;
          end else begin
            smp_state   <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end

        IDLE: begin
          if (start) begin
            if (channel_access) begin
              smp_state             <= CHANNEL;
              reg_sel[page_channel] <= 1'b1;
              reg_write             <= held_write;
              reg_addr              <= held_word[7:0];
              reg_wdata             <= held_wdata;
              channel               <= page_channel;
              channel_wait          <= '0;
            end else begin
              smp_state   <= ACKNOWLEDGE;
              acknowledge <= 1'b1;
            end
          end
        end

        CHANNEL: begin
          reg_sel      <= '0;
          channel_wait <= channel_wait + 2'd1;
          if (channel_capture) begin
            smp_state   <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end

        default: begin
          if (!request_sync) begin
            smp_state   <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Access result
  // Like the held access, the result takes no reset. It changes only
  // before the acknowledge rises and is stable while it is high.
  always_ff @(posedge smp_clock) begin
    if (smp_state == WAIT_LOW) begin
      result_error <= 1'b1;
    end else if (start && !channel_access) begin
      result_rdata <= direct_rdata;
      result_error <= shadow_refused | ~(control_hit | status_hit | align_hit | kick_enable_hit);
    end else if (channel_capture) begin
      result_rdata <= reg_rdata[channel];
      result_error <= 1'b0;
    end
  end

  // The clk_ahb side reads the result in any cycle in which the
  // synchronized acknowledge is high, so it must hold through them
  assert property (@(posedge ahb_clock) (|acknowledge_sync) |-> $stable({result_error, result_rdata}));

endmodule
