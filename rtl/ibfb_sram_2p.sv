// ---------------------------------------------------------------
// ibfb_sram_2p.sv : two-port 512x32 SRAM wrapper
// ---------------------------------------------------------------

module ibfb_sram_2p #(
  parameter bit BYPASS = 1'b1
) (
  input  logic        write_clock,
  input  logic        write_reset_n,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_clock,
  input  logic        read_reset_n,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // Write pin registers
  logic        write_enable_pin;
  logic [8:0]  write_address_pin;
  logic [31:0] write_data_pin;

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_enable_pin <= 1'b0;
    end else begin
      write_enable_pin <= write_enable;
    end
  end

  always_ff @(posedge write_clock) begin
    write_address_pin <= write_address;
    write_data_pin    <= write_data;
  end

  // Read pin registers
  logic        read_enable_pin;
  logic [8:0]  read_address_pin;
  logic [31:0] read_capture;
  logic [31:0] macro_read_data;

  always_ff @(posedge read_clock) begin
    read_address_pin <= read_address;
  end

  // DOUT capture, no logic in between
  always_ff @(posedge read_clock) begin
    read_capture <= macro_read_data;
  end

  generate
    if (BYPASS) begin : g_bypass

      // Collision bypass. The address compare is made on the inputs of the
      // pin registers, so the flagged result lines up with the pin registers
      // and the macro read enable is still driven straight from a register.
      logic        collision;
      logic        bypass_pin;
      logic        bypass_held;
      logic        bypass_out;
      logic [31:0] bypass_data_held;
      logic [31:0] bypass_data_out;

      assign collision = read_enable & write_enable & (read_address == write_address);

      always_ff @(posedge read_clock or negedge read_reset_n) begin
        if (!read_reset_n) begin
          read_enable_pin <= 1'b0;
          bypass_pin      <= 1'b0;
          bypass_held     <= 1'b0;
          bypass_out      <= 1'b0;
        end else begin
          read_enable_pin <= read_enable & ~collision;
          bypass_pin      <= collision;
          bypass_held     <= bypass_pin;
          bypass_out      <= bypass_held;
        end
      end

      always_ff @(posedge read_clock) begin
        bypass_data_held <= write_data_pin;
        bypass_data_out  <= bypass_data_held;
      end

      assign read_data = bypass_out ? bypass_data_out : read_capture;

      // No read and write of one address at the macro
      always @(posedge read_clock) begin
        if (read_enable_pin && write_enable_pin) begin
          assert (read_address_pin != write_address_pin);
        end
      end

    end else begin : g_direct

      always_ff @(posedge read_clock or negedge read_reset_n) begin
        if (!read_reset_n) begin
          read_enable_pin <= 1'b0;
        end else begin
          read_enable_pin <= read_enable;
        end
      end

      assign read_data = read_capture;

    end
  endgenerate

  // Macro, port A writes and port B reads
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (write_clock),
    .A_MEN       (write_enable_pin),
    .A_WEN       (write_enable_pin),
    .A_REN       (1'b0),
    .A_ADDR      (write_address_pin),
    .A_DIN       (write_data_pin),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (read_clock),
    .B_MEN       (read_enable_pin),
    .B_WEN       (1'b0),
    .B_REN       (read_enable_pin),
    .B_ADDR      (read_address_pin),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
