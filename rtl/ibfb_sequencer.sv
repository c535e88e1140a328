// ---------------------------------------------------------------
// ibfb_sequencer.sv : slot counter, marker check and swap
// ---------------------------------------------------------------

module ibfb_sequencer (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       marker,
  input  logic       arm_swap,
  input  logic       clear_marker_fault,
  input  logic [3:0] swap_done,
  output logic [8:0] slot,
  output logic       swap,
  output logic       counting,
  output logic       swap_armed,
  output logic       marker_fault
);

  logic       boundary;
  logic       swap_start;
  logic       swap_in_flight;
  logic [3:0] swap_done_port;
  logic [3:0] swap_done_seen;
  logic       swap_finished;

  // Slot counter
  // The counter holds 511 for one edge after reset so that a marker
  // captured on the first edge is on time and the first pair is slot 0.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      counting <= 1'b0;
      slot     <= 9'd511;
    end else begin
      counting <= 1'b1;
      if (marker) begin
        slot <= 9'd0;
      end else if (counting) begin
        slot <= slot + 9'd1;
      end
    end
  end

  // Marker check
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      marker_fault <= 1'b0;
    end else if (marker && slot != 9'd511) begin
      marker_fault <= 1'b1;
    end else if (clear_marker_fault) begin
      marker_fault <= 1'b0;
    end
  end

  // Turn boundary and swap strobe
  assign boundary   = marker | (counting & (slot == 9'd511));
  assign swap_start = boundary & swap_armed & ~swap_in_flight;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      swap <= 1'b0;
    end else begin
      swap <= swap_start;
    end
  end

  // Swap completion
  assign swap_finished = swap_in_flight & (&(swap_done_seen | swap_done_port));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      swap_done_port <= '0;
      swap_done_seen <= '0;
      swap_in_flight <= 1'b0;
      swap_armed     <= 1'b0;
    end else begin
      swap_done_port <= swap_done;
      if (swap_finished) begin
        swap_done_seen <= '0;
        swap_in_flight <= 1'b0;
        swap_armed     <= 1'b0;
      end else begin
        if (swap_in_flight) begin
          swap_done_seen <= swap_done_seen | swap_done_port;
        end
        if (swap_start) begin
          swap_in_flight <= 1'b1;
        end
        if (arm_swap) begin
          swap_armed <= 1'b1;
        end
      end
    end
  end

endmodule
