// ---------------------------------------------------------------
// ibfb_align.sv : pin input registers and pickup alignment
// ---------------------------------------------------------------

module ibfb_align (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [111:0]     pu_data,
  input  logic             pu_valid,
  input  logic             rev_marker,
  input  logic             align_write,
  input  logic [15:0]      align_wdata,
  output logic [15:0]      align,
  output logic             marker,
  output logic [3:0][13:0] channel_a,
  output logic [3:0][13:0] channel_b,
  output logic [3:0]       channel_valid
);

  logic [7:0][13:0] sample_pin;
  logic [7:0][13:0] sample_delay1;
  logic [7:0][13:0] sample_delay2;
  logic [7:0][13:0] sample_delay3;
  logic [7:0][13:0] sample_aligned;
  logic             valid_pin;
  logic             valid_delay1;
  logic             valid_delay2;
  logic             valid_delay3;
  logic [7:0]       valid_aligned;

  // Alignment register
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      align <= '0;
    end else if (align_write) begin
      align <= align_wdata;
    end
  end

  // Pin input registers
  // Nothing may sit between the pins and these registers, because the
  // samples arrive 5.5 ns into an 8.474 ns cycle.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_pin <= '0;
      valid_pin  <= 1'b0;
      marker     <= 1'b0;
    end else begin
      sample_pin <= pu_data;
      valid_pin  <= pu_valid;
      marker     <= rev_marker;
    end
  end

  // Delay line
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_delay1 <= '0;
      sample_delay2 <= '0;
      sample_delay3 <= '0;
      valid_delay1  <= 1'b0;
      valid_delay2  <= 1'b0;
      valid_delay3  <= 1'b0;
    end else begin
      sample_delay1 <= sample_pin;
      sample_delay2 <= sample_delay1;
      sample_delay3 <= sample_delay2;
      valid_delay1  <= valid_pin;
      valid_delay2  <= valid_delay1;
      valid_delay3  <= valid_delay2;
    end
  end

  // Per-pickup delay select
  always_comb begin
    for (int pickup = 0; pickup < 8; pickup++) begin
      case (align[2*pickup +: 2])
        2'd0: begin
          sample_aligned[pickup] = sample_pin[pickup];
          valid_aligned[pickup]  = valid_pin;
        end
        2'd1: begin
          sample_aligned[pickup] = sample_delay1[pickup];
          valid_aligned[pickup]  = valid_delay1;
        end
        2'd2: begin
          sample_aligned[pickup] = sample_delay2[pickup];
          valid_aligned[pickup]  = valid_delay2;
        end
        default: begin
          sample_aligned[pickup] = sample_delay3[pickup];
          valid_aligned[pickup]  = valid_delay3;
        end
      endcase
    end
  end

  // Alignment output registers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      channel_a     <= '0;
      channel_b     <= '0;
      channel_valid <= '0;
    end else begin
      for (int channel = 0; channel < 4; channel++) begin
        channel_a[channel]     <= sample_aligned[2*channel];
        channel_b[channel]     <= sample_aligned[2*channel+1];
        channel_valid[channel] <= valid_aligned[2*channel] & valid_aligned[2*channel+1];
      end
    end
  end

endmodule
