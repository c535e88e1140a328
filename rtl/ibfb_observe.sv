// ---------------------------------------------------------------
// ibfb_observe.sv : observation capture and readback control
// ---------------------------------------------------------------

module ibfb_observe (
  // Capture side, clk_smp
  input  logic        smp_clock,
  input  logic        smp_reset_n,
  input  logic        arm_capture,
  input  logic        marker,
  input  logic        counting,
  input  logic [63:0] kick_data,
  output logic        kick_turn_start,
  output logic        capture_busy,
  output logic        capture_done,
  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_data0,
  output logic [31:0] write_data1,

  // Readback side, clk_ahb
  input  logic        ahb_clock,
  input  logic        ahb_reset_n,
  input  logic        read_request,
  input  logic [9:0]  read_word,
  output logic        read_enable0,
  output logic        read_enable1,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data0,
  input  logic [31:0] read_data1,
  output logic        read_valid,
  output logic [31:0] read_data
);

  localparam int KICK_DELAY = 16;

  logic [KICK_DELAY-1:0] marker_delay;
  logic [KICK_DELAY-1:0] counting_delay;
  logic [8:0]            kick_slot;
  logic                  capturing;
  logic [8:0]            capture_count;
  logic [2:0]            read_pending;
  logic [2:0]            read_buffer;

  // Slot of the kick at the pins
  // A second counter runs KICK_DELAY edges behind the slot counter, fed by
  // delayed copies of its restart and count enables. This costs far fewer
  // registers than delaying the slot itself.
  always_ff @(posedge smp_clock or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      marker_delay   <= '0;
      counting_delay <= '0;
      kick_slot      <= 9'd511;
    end else begin
      marker_delay   <= {marker_delay[KICK_DELAY-2:0], marker};
      counting_delay <= {counting_delay[KICK_DELAY-2:0], counting};
      if (marker_delay[KICK_DELAY-1]) begin
        kick_slot <= 9'd0;
      end else if (counting_delay[KICK_DELAY-1]) begin
        kick_slot <= kick_slot + 9'd1;
      end
    end
  end

  // The kick registers take the kick of slot 0 on the next edge, after a
  // marker or a wrap
  assign kick_turn_start = marker_delay[KICK_DELAY-1]
                         | (counting_delay[KICK_DELAY-1] & (kick_slot == 9'd511));

  // Capture control
  assign write_enable  = capture_busy & (capturing | (kick_slot == 9'd0));
  assign write_address = kick_slot;
  assign write_data0   = kick_data[31:0];
  assign write_data1   = kick_data[63:32];

  always_ff @(posedge smp_clock or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      capture_busy  <= 1'b0;
      capture_done  <= 1'b0;
      capturing     <= 1'b0;
      capture_count <= '0;
    end else if (!capture_busy) begin
      if (arm_capture) begin
        capture_busy <= 1'b1;
        capture_done <= 1'b0;
      end
    end else if (write_enable) begin
      capturing     <= 1'b1;
      capture_count <= capture_count + 9'd1;
      if (capture_count == 9'd511) begin
        capture_busy <= 1'b0;
        capture_done <= 1'b1;
        capturing    <= 1'b0;
      end
    end
  end

  // Readback
  // The SRAM wrapper returns data two edges after the request is
  // registered at its pins.
  assign read_enable0 = read_request & ~read_word[9];
  assign read_enable1 = read_request & read_word[9];
  assign read_address = read_word[8:0];
  assign read_valid   = read_pending[2];
  assign read_data    = read_buffer[2] ? read_data1 : read_data0;

  always_ff @(posedge ahb_clock or negedge ahb_reset_n) begin
    if (!ahb_reset_n) begin
      read_pending <= '0;
      read_buffer  <= '0;
    end else begin
      read_pending <= {read_pending[1:0], read_request};
      read_buffer  <= {read_buffer[1:0], read_word[9]};
    end
  end

endmodule
