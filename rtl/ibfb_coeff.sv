// ---------------------------------------------------------------
// ibfb_coeff.sv : shadow and active coefficient banks
// ---------------------------------------------------------------

module ibfb_coeff
  import ibfb_pkg::*;
(
  input  logic                                          clock,
  input  logic                                          reset_n,
  input  logic                                          scan_en,

  input  logic                                          reg_sel,
  input  logic                                          reg_write,
  input  logic [7:0]                                    reg_addr,
  input  logic [31:0]                                   reg_wdata,
  output logic [31:0]                                   reg_rdata,

  input  logic                                          swap,
  output logic                                          swap_done,

  output logic [SLICES-1:0][HISTORY_OFFSET_WIDTH-1:0]   history_offset,
  output logic [SLICES-1:0][WEIGHT_WIDTH-1:0]           weight_a0,
  output logic [SLICES-1:0][WEIGHT_WIDTH-1:0]           weight_b0,
  output logic [SLICES-1:0][WEIGHT_WIDTH-1:0]           weight_a1,
  output logic [SLICES-1:0][WEIGHT_WIDTH-1:0]           weight_b1,
  output logic [SLICES-1:0][PHASE_WIDTH-1:0]            phase,
  output logic [PHASES-1:0][TAPS-1:0][TAP_WIDTH-1:0]    taps,
  output logic [SLICES-1:0][NOTCH_OFFSET_WIDTH-1:0]     notch_offset,
  output logic [NOTCH_SHIFT_WIDTH-1:0]                  notch_shift,
  output logic [GAIN_WIDTH-1:0]                         gain,
  output logic [LIMIT_WIDTH-1:0]                        limit
);

  // ---------------------------------------------------------------
  // Register bus input registers
  // ---------------------------------------------------------------

  logic        access;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      access         <= 1'b0;
      access_write   <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
    end else begin
      access         <= reg_sel;
      access_write   <= reg_write;
      access_address <= reg_addr;
      access_data    <= reg_wdata;
    end
  end

  logic write_strobe;
  logic read_strobe;

  assign write_strobe = access & access_write;
  assign read_strobe  = access & ~access_write;

  // ---------------------------------------------------------------
  // Swap strobe pipeline
  // ---------------------------------------------------------------

  // The strobe enters with the slot at stage -3 and follows slot 0 down the
  // data path. Each bank loads on the edge on which slot 0 enters the stage
  // that uses it.
  logic swap_stage [-2:10];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = -2; i <= 10; i++) begin
        swap_stage[i] <= 1'b0;
      end
    end else begin
      swap_stage[-2] <= swap;
      for (int i = -1; i <= 10; i++) begin
        swap_stage[i] <= swap_stage[i-1];
      end
    end
  end

  logic load_history_offset;
  logic load_weight;
  logic load_filter;
  logic load_notch_offset;
  logic load_notch_shift;
  logic load_gain;
  logic load_limit;

  assign load_history_offset = swap;
  assign load_weight         = swap_stage[-2];
  assign load_filter         = swap_stage[0];
  assign load_notch_offset   = swap_stage[1];
  assign load_notch_shift    = swap_stage[4];
  assign load_gain           = swap_stage[6];
  assign load_limit          = swap_stage[8];
  assign swap_done           = swap_stage[10];

  // ---------------------------------------------------------------
  // Shadow copies
  // ---------------------------------------------------------------

  logic [SLICES-1:0][WEIGHT_WIDTH-1:0]         shadow_weight_a0;
  logic [SLICES-1:0][WEIGHT_WIDTH-1:0]         shadow_weight_a1;
  logic [SLICES-1:0][WEIGHT_WIDTH-1:0]         shadow_weight_b0;
  logic [SLICES-1:0][WEIGHT_WIDTH-1:0]         shadow_weight_b1;
  logic [SLICES-1:0][PHASE_WIDTH-1:0]          shadow_phase;
  logic [SLICES-1:0][HISTORY_OFFSET_WIDTH-1:0] shadow_history_offset;
  logic [SLICES-1:0][NOTCH_OFFSET_WIDTH-1:0]   shadow_notch_offset;
  logic [PHASES-1:0][TAPS-1:0][TAP_WIDTH-1:0]  shadow_taps;
  logic [NOTCH_SHIFT_WIDTH-1:0]                shadow_notch_shift;
  logic [GAIN_WIDTH-1:0]                       shadow_gain;
  logic [LIMIT_WIDTH-1:0]                      shadow_limit;

  // Per-slice words
  for (genvar s = 0; s < SLICES; s++) begin : g_shadow_slice

    localparam logic [7:0] WEIGHT_A_WORD      = WEIGHT_A_BASE + s;
    localparam logic [7:0] WEIGHT_B_WORD      = WEIGHT_B_BASE + s;
    localparam logic [7:0] SLICE_CONTROL_WORD = SLICE_CONTROL_BASE + s;

    logic                            weight_a_write;
    logic                            weight_b_write;
    logic                            control_write;
    logic                            weight_a_clock;
    logic                            weight_b_clock;
    logic                            control_clock;
    logic [WEIGHT_WIDTH-1:0]         weight_a0_word;
    logic [WEIGHT_WIDTH-1:0]         weight_a1_word;
    logic [WEIGHT_WIDTH-1:0]         weight_b0_word;
    logic [WEIGHT_WIDTH-1:0]         weight_b1_word;
    logic [PHASE_WIDTH-1:0]          phase_field;
    logic [HISTORY_OFFSET_WIDTH-1:0] history_offset_field;
    logic [NOTCH_OFFSET_WIDTH-1:0]   notch_offset_field;

    assign weight_a_write = write_strobe && (access_address == WEIGHT_A_WORD);
    assign weight_b_write = write_strobe && (access_address == WEIGHT_B_WORD);
    assign control_write  = write_strobe && (access_address == SLICE_CONTROL_WORD);

    ibfb_clock_gate u_weight_a_gate (
      .clock       (clock),
      .enable      (weight_a_write),
      .test_enable (scan_en),
      .gated_clock (weight_a_clock)
    );

    ibfb_clock_gate u_weight_b_gate (
      .clock       (clock),
      .enable      (weight_b_write),
      .test_enable (scan_en),
      .gated_clock (weight_b_clock)
    );

    ibfb_clock_gate u_control_gate (
      .clock       (clock),
      .enable      (control_write),
      .test_enable (scan_en),
      .gated_clock (control_clock)
    );

    always_ff @(posedge weight_a_clock or negedge reset_n) begin
      if (!reset_n) begin
        weight_a0_word <= '0;
        weight_a1_word <= '0;
      end else begin
        weight_a0_word <= access_data[15:0];
        weight_a1_word <= access_data[31:16];
      end
    end

    always_ff @(posedge weight_b_clock or negedge reset_n) begin
      if (!reset_n) begin
        weight_b0_word <= '0;
        weight_b1_word <= '0;
      end else begin
        weight_b0_word <= access_data[15:0];
        weight_b1_word <= access_data[31:16];
      end
    end

    always_ff @(posedge control_clock or negedge reset_n) begin
      if (!reset_n) begin
        phase_field          <= '0;
        history_offset_field <= '0;
        notch_offset_field   <= '0;
      end else begin
        phase_field          <= access_data[2:0];
        history_offset_field <= access_data[11:8];
        notch_offset_field   <= access_data[20:16];
      end
    end

    assign shadow_weight_a0[s]      = weight_a0_word;
    assign shadow_weight_a1[s]      = weight_a1_word;
    assign shadow_weight_b0[s]      = weight_b0_word;
    assign shadow_weight_b1[s]      = weight_b1_word;
    assign shadow_phase[s]          = phase_field;
    assign shadow_history_offset[s] = history_offset_field;
    assign shadow_notch_offset[s]   = notch_offset_field;

  end

  // Tap words
  for (genvar p = 0; p < PHASES; p++) begin : g_shadow_phase
    for (genvar k = 0; k < TAPS; k++) begin : g_tap

      localparam logic [7:0] TAP_WORD = TAP_BASE + 8 * p + k;

      logic                 tap_write;
      logic                 tap_clock;
      logic [TAP_WIDTH-1:0] tap_word;

      assign tap_write = write_strobe && (access_address == TAP_WORD);

      ibfb_clock_gate u_tap_gate (
        .clock       (clock),
        .enable      (tap_write),
        .test_enable (scan_en),
        .gated_clock (tap_clock)
      );

      always_ff @(posedge tap_clock or negedge reset_n) begin
        if (!reset_n) begin
          tap_word <= '0;
        end else begin
          tap_word <= access_data[15:0];
        end
      end

      assign shadow_taps[p][k] = tap_word;

    end
  end

  // Per-channel words
  logic notch_shift_write;
  logic gain_write;
  logic limit_write;
  logic notch_shift_clock;
  logic gain_clock;
  logic limit_clock;

  assign notch_shift_write = write_strobe && (access_address == NOTCH_SHIFT_WORD);
  assign gain_write        = write_strobe && (access_address == GAIN_WORD);
  assign limit_write       = write_strobe && (access_address == LIMIT_WORD);

  ibfb_clock_gate u_notch_shift_gate (
    .clock       (clock),
    .enable      (notch_shift_write),
    .test_enable (scan_en),
    .gated_clock (notch_shift_clock)
  );

  ibfb_clock_gate u_gain_gate (
    .clock       (clock),
    .enable      (gain_write),
    .test_enable (scan_en),
    .gated_clock (gain_clock)
  );

  ibfb_clock_gate u_limit_gate (
    .clock       (clock),
    .enable      (limit_write),
    .test_enable (scan_en),
    .gated_clock (limit_clock)
  );

  always_ff @(posedge notch_shift_clock or negedge reset_n) begin
    if (!reset_n) begin
      shadow_notch_shift <= '0;
    end else begin
      shadow_notch_shift <= access_data[3:0];
    end
  end

  always_ff @(posedge gain_clock or negedge reset_n) begin
    if (!reset_n) begin
      shadow_gain <= '0;
    end else begin
      shadow_gain <= access_data[15:0];
    end
  end

  always_ff @(posedge limit_clock or negedge reset_n) begin
    if (!reset_n) begin
      shadow_limit <= '0;
    end else begin
      shadow_limit <= access_data[14:0];
    end
  end

  // ---------------------------------------------------------------
  // Read back
  // ---------------------------------------------------------------

  logic [3:0]                     word_slice;
  logic [2:0]                     word_phase;
  logic [2:0]                     word_tap;
  logic [TAPS-1:0][TAP_WIDTH-1:0] read_taps;
  logic [31:0]                    read_word;

  assign word_slice = access_address[3:0];
  assign word_phase = access_address[5:3];
  assign word_tap   = access_address[2:0];
  assign read_taps  = shadow_taps[word_phase];

  always_comb begin
    read_word = '0;
    case (access_address[7:4])
      4'h0: begin
        read_word = {shadow_weight_a1[word_slice], shadow_weight_a0[word_slice]};
      end
      4'h1: begin
        read_word = {shadow_weight_b1[word_slice], shadow_weight_b0[word_slice]};
      end
      4'h2: begin
        read_word[2:0]   = shadow_phase[word_slice];
        read_word[11:8]  = shadow_history_offset[word_slice];
        read_word[20:16] = shadow_notch_offset[word_slice];
      end
      4'h4, 4'h5, 4'h6, 4'h7: begin
        for (int k = 0; k < TAPS; k++) begin
          if (word_tap == 3'(k)) begin
            read_word[15:0] = read_taps[k];
          end
        end
      end
      4'h8: begin
        case (access_address[3:0])
          4'h0:    read_word[3:0]  = shadow_notch_shift;
          4'h1:    read_word[15:0] = shadow_gain;
          4'h2:    read_word[14:0] = shadow_limit;
          default: read_word       = '0;
        endcase
      end
      default: begin
        read_word = '0;
      end
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reg_rdata <= '0;
    end else if (read_strobe) begin
      reg_rdata <= read_word;
    end
  end

  // ---------------------------------------------------------------
  // Active copies
  // ---------------------------------------------------------------

  logic [SLICES-1:0][HISTORY_OFFSET_WIDTH-1:0] active_history_offset;

  // Weights, one gate per slice
  for (genvar s = 0; s < SLICES; s++) begin : g_active_slice

    logic                    weight_clock;
    logic [WEIGHT_WIDTH-1:0] weight_a0_word;
    logic [WEIGHT_WIDTH-1:0] weight_a1_word;
    logic [WEIGHT_WIDTH-1:0] weight_b0_word;
    logic [WEIGHT_WIDTH-1:0] weight_b1_word;

    ibfb_clock_gate u_weight_gate (
      .clock       (clock),
      .enable      (load_weight),
      .test_enable (scan_en),
      .gated_clock (weight_clock)
    );

    always_ff @(posedge weight_clock or negedge reset_n) begin
      if (!reset_n) begin
        weight_a0_word <= '0;
        weight_a1_word <= '0;
        weight_b0_word <= '0;
        weight_b1_word <= '0;
      end else begin
        weight_a0_word <= shadow_weight_a0[s];
        weight_a1_word <= shadow_weight_a1[s];
        weight_b0_word <= shadow_weight_b0[s];
        weight_b1_word <= shadow_weight_b1[s];
      end
    end

    assign weight_a0[s] = weight_a0_word;
    assign weight_a1[s] = weight_a1_word;
    assign weight_b0[s] = weight_b0_word;
    assign weight_b1[s] = weight_b1_word;

  end

  // Taps, one gate per phase
  for (genvar p = 0; p < PHASES; p++) begin : g_active_phase

    logic                           tap_clock;
    logic [TAPS-1:0][TAP_WIDTH-1:0] phase_taps;

    ibfb_clock_gate u_tap_gate (
      .clock       (clock),
      .enable      (load_filter),
      .test_enable (scan_en),
      .gated_clock (tap_clock)
    );

    always_ff @(posedge tap_clock or negedge reset_n) begin
      if (!reset_n) begin
        phase_taps <= '0;
      end else begin
        phase_taps <= shadow_taps[p];
      end
    end

    assign taps[p] = phase_taps;

  end

  // Slice control fields, each loaded at its own stage
  logic history_offset_clock;
  logic phase_clock;
  logic notch_offset_clock;

  ibfb_clock_gate u_history_offset_gate (
    .clock       (clock),
    .enable      (load_history_offset),
    .test_enable (scan_en),
    .gated_clock (history_offset_clock)
  );

  ibfb_clock_gate u_phase_gate (
    .clock       (clock),
    .enable      (load_filter),
    .test_enable (scan_en),
    .gated_clock (phase_clock)
  );

  ibfb_clock_gate u_notch_offset_gate (
    .clock       (clock),
    .enable      (load_notch_offset),
    .test_enable (scan_en),
    .gated_clock (notch_offset_clock)
  );

  always_ff @(posedge history_offset_clock or negedge reset_n) begin
    if (!reset_n) begin
      active_history_offset <= '0;
    end else begin
      active_history_offset <= shadow_history_offset;
    end
  end

  always_ff @(posedge phase_clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= '0;
    end else begin
      phase <= shadow_phase;
    end
  end

  always_ff @(posedge notch_offset_clock or negedge reset_n) begin
    if (!reset_n) begin
      notch_offset <= '0;
    end else begin
      notch_offset <= shadow_notch_offset;
    end
  end

  // The history read address of slot 0 is formed on the edge on which h
  // loads, so the swapping slice takes h straight from the shadow copy.
  assign history_offset = load_history_offset ? shadow_history_offset : active_history_offset;

  // Per-channel fields
  logic active_notch_shift_clock;
  logic active_gain_clock;
  logic active_limit_clock;

  ibfb_clock_gate u_active_notch_shift_gate (
    .clock       (clock),
    .enable      (load_notch_shift),
    .test_enable (scan_en),
    .gated_clock (active_notch_shift_clock)
  );

  ibfb_clock_gate u_active_gain_gate (
    .clock       (clock),
    .enable      (load_gain),
    .test_enable (scan_en),
    .gated_clock (active_gain_clock)
  );

  ibfb_clock_gate u_active_limit_gate (
    .clock       (clock),
    .enable      (load_limit),
    .test_enable (scan_en),
    .gated_clock (active_limit_clock)
  );

  always_ff @(posedge active_notch_shift_clock or negedge reset_n) begin
    if (!reset_n) begin
      notch_shift <= '0;
    end else begin
      notch_shift <= shadow_notch_shift;
    end
  end

  always_ff @(posedge active_gain_clock or negedge reset_n) begin
    if (!reset_n) begin
      gain <= '0;
    end else begin
      gain <= shadow_gain;
    end
  end

  always_ff @(posedge active_limit_clock or negedge reset_n) begin
    if (!reset_n) begin
      limit <= '0;
    end else begin
      limit <= shadow_limit;
    end
  end

endmodule
