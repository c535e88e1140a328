// ---------------------------------------------------------------
// ibfb_channel.sv : hardened channel partition
// ---------------------------------------------------------------

module ibfb_channel
  import ibfb_pkg::*;
(
  input  logic        clk_smp,
  input  logic        rst_smp_n,

  input  logic [13:0] pu_a,
  input  logic [13:0] pu_b,
  input  logic        pu_valid,
  input  logic [8:0]  slot,
  input  logic        swap,

  input  logic        reg_sel,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic [15:0] kick,
  output logic        kick_valid,
  output logic        swap_done,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ---------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------

  logic reset_n;

  ibfb_reset_sync u_reset_sync (
    .clock       (clk_smp),
    .reset_n_in  (rst_smp_n),
    .scan_mode   (scan_mode),
    .reset_n_out (reset_n)
  );

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ---------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------

  // Slot and swap lead the samples by three edges
  logic [SLOT_WIDTH-1:0] slot_input;
  logic                  swap_input;

  always_ff @(posedge clk_smp or negedge reset_n) begin
    if (!reset_n) begin
      slot_input <= '0;
      swap_input <= 1'b0;
    end else begin
      slot_input <= slot;
      swap_input <= swap;
    end
  end

  logic signed [SAMPLE_WIDTH-1:0] sample_a;
  logic signed [SAMPLE_WIDTH-1:0] sample_b;
  logic                           sample_valid;

  always_ff @(posedge clk_smp or negedge reset_n) begin
    if (!reset_n) begin
      sample_a     <= '0;
      sample_b     <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample_a     <= pu_a;
      sample_b     <= pu_b;
      sample_valid <= pu_valid;
    end
  end

  // ---------------------------------------------------------------
  // Priming
  // ---------------------------------------------------------------

  logic live;
  logic priming;

  ibfb_priming u_priming (
    .clock   (clk_smp),
    .reset_n (reset_n),
    .slot    (slot_input),
    .live    (live),
    .priming (priming)
  );

  // ---------------------------------------------------------------
  // Coefficients
  // ---------------------------------------------------------------

  logic [SLICES-1:0][HISTORY_OFFSET_WIDTH-1:0] history_offset;
  logic [SLICES-1:0][WEIGHT_WIDTH-1:0]         weight_a0;
  logic [SLICES-1:0][WEIGHT_WIDTH-1:0]         weight_b0;
  logic [SLICES-1:0][WEIGHT_WIDTH-1:0]         weight_a1;
  logic [SLICES-1:0][WEIGHT_WIDTH-1:0]         weight_b1;
  logic [SLICES-1:0][PHASE_WIDTH-1:0]          phase;
  logic [PHASES-1:0][TAPS-1:0][TAP_WIDTH-1:0]  taps;
  logic [SLICES-1:0][NOTCH_OFFSET_WIDTH-1:0]   notch_offset;
  logic [NOTCH_SHIFT_WIDTH-1:0]                notch_shift;
  logic [GAIN_WIDTH-1:0]                       gain;
  logic [LIMIT_WIDTH-1:0]                      limit;

  ibfb_coeff u_coeff (
    .clock          (clk_smp),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .reg_sel        (reg_sel),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .swap           (swap_input),
    .swap_done      (swap_done),
    .history_offset (history_offset),
    .weight_a0      (weight_a0),
    .weight_b0      (weight_b0),
    .weight_a1      (weight_a1),
    .weight_b1      (weight_b1),
    .phase          (phase),
    .taps           (taps),
    .notch_offset   (notch_offset),
    .notch_shift    (notch_shift),
    .gain           (gain),
    .limit          (limit)
  );

  // ---------------------------------------------------------------
  // Combiner and history SRAM
  // ---------------------------------------------------------------

  logic                  history_write_enable;
  logic [SLOT_WIDTH-1:0] history_write_address;
  logic [31:0]           history_write_data;
  logic                  history_read_enable;
  logic [SLOT_WIDTH-1:0] history_read_address;
  logic [31:0]           history_read_data;

  logic [3:0]                       filter_slice;
  logic [SLOT_WIDTH-1:0]            combined_slot;
  logic                             combined_live;
  logic                             combined_priming;
  logic                             combined_valid;
  logic signed [COMBINER_WIDTH-1:0] combined;

  ibfb_combiner u_combiner (
    .clock                 (clk_smp),
    .reset_n               (reset_n),
    .slot                  (slot_input),
    .live                  (live),
    .priming               (priming),
    .sample_a              (sample_a),
    .sample_b              (sample_b),
    .sample_valid          (sample_valid),
    .history_offset        (history_offset),
    .weight_a0             (weight_a0),
    .weight_b0             (weight_b0),
    .weight_a1             (weight_a1),
    .weight_b1             (weight_b1),
    .history_write_enable  (history_write_enable),
    .history_write_address (history_write_address),
    .history_write_data    (history_write_data),
    .history_read_enable   (history_read_enable),
    .history_read_address  (history_read_address),
    .history_read_data     (history_read_data),
    .slice_ahead           (filter_slice),
    .slot_out              (combined_slot),
    .live_out              (combined_live),
    .priming_out           (combined_priming),
    .valid_out             (combined_valid),
    .combined              (combined)
  );

  ibfb_sram_2p #(
    .BYPASS (1'b1)
  ) u_history (
    .write_clock   (clk_smp),
    .write_reset_n (reset_n),
    .write_enable  (history_write_enable),
    .write_address (history_write_address),
    .write_data    (history_write_data),
    .read_clock    (clk_smp),
    .read_reset_n  (reset_n),
    .read_enable   (history_read_enable),
    .read_address  (history_read_address),
    .read_data     (history_read_data)
  );

  // ---------------------------------------------------------------
  // Filter
  // ---------------------------------------------------------------

  logic signed [FILTER_WIDTH-1:0] filtered;

  ibfb_filter u_filter (
    .clock    (clk_smp),
    .reset_n  (reset_n),
    .combined (combined),
    .slice    (filter_slice),
    .phase    (phase),
    .taps     (taps),
    .filtered (filtered)
  );

  // ---------------------------------------------------------------
  // Notch and notch state SRAM
  // ---------------------------------------------------------------

  logic                  state_write_enable;
  logic [SLOT_WIDTH-1:0] state_write_address;
  logic [31:0]           state_write_data;
  logic                  state_read_enable;
  logic [SLOT_WIDTH-1:0] state_read_address;
  logic [31:0]           state_read_data;

  logic signed [ERROR_WIDTH-1:0] error;
  logic                          kick_enable;

  ibfb_notch u_notch (
    .clock               (clk_smp),
    .reset_n             (reset_n),
    .slot_in             (combined_slot),
    .live_in             (combined_live),
    .priming_in          (combined_priming),
    .valid_in            (combined_valid),
    .filtered            (filtered),
    .notch_offset        (notch_offset),
    .notch_shift         (notch_shift),
    .state_write_enable  (state_write_enable),
    .state_write_address (state_write_address),
    .state_write_data    (state_write_data),
    .state_read_enable   (state_read_enable),
    .state_read_address  (state_read_address),
    .state_read_data     (state_read_data),
    .error               (error),
    .kick_enable         (kick_enable)
  );

  ibfb_sram_2p #(
    .BYPASS (1'b1)
  ) u_notch_state (
    .write_clock   (clk_smp),
    .write_reset_n (reset_n),
    .write_enable  (state_write_enable),
    .write_address (state_write_address),
    .write_data    (state_write_data),
    .read_clock    (clk_smp),
    .read_reset_n  (reset_n),
    .read_enable   (state_read_enable),
    .read_address  (state_read_address),
    .read_data     (state_read_data)
  );

  // ---------------------------------------------------------------
  // Gain and kick register
  // ---------------------------------------------------------------

  ibfb_gain u_gain (
    .clock       (clk_smp),
    .reset_n     (reset_n),
    .error       (error),
    .kick_enable (kick_enable),
    .gain        (gain),
    .limit       (limit),
    .kick        (kick),
    .kick_valid  (kick_valid)
  );

endmodule
