// ---------------------------------------------------------------
// ibfb_ahb.sv : AHB-Lite slave and address decoder
// ---------------------------------------------------------------

module ibfb_ahb (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        reset_pin_n,
  input  logic        scan_mode,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [13:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Bridge to clk_smp
  output logic        bridge_access,
  output logic [11:0] bridge_word,
  output logic        bridge_write,
  input  logic        bridge_done,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata,
  input  logic        smp_reset,
  input  logic        bridge_blocked,

  // Observation readback
  output logic        observe_read,
  output logic [9:0]  observe_word,
  input  logic        observe_valid,
  input  logic [31:0] observe_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h1BFB_0100;
  localparam int          CHANNELS = 4;

  typedef enum logic [2:0] {
    READY,
    ERROR_FIRST,
    ERROR_SECOND,
    BRIDGE,
    OBSERVE
  } state_t;

  state_t      state;
  logic        ready;
  logic        taken;
  logic        release_reset_n;
  logic        release_taken;
  logic        release_transfer;
  logic [13:0] release_haddr;
  logic        release_hwrite;
  logic [2:0]  release_hsize;
  logic [13:0] address;
  logic        write;
  logic [2:0]  size;
  logic [11:0] word;
  logic [7:0]  page_word;
  logic        size_error;
  logic        local_hit;
  logic        register_hit;
  logic        page_hit;
  logic        page_word_hit;
  logic        observe_hit;
  logic        access_error;
  logic [31:0] local_rdata;
  logic [31:0] config_value;

  // Transfer during reset release
  // The reset synchronizer releases the slave two edges after rst_ahb_n
  // rises, but a master may start a transfer in the first cycle. Such a
  // transfer is held here, HREADYOUT stays low until it is served, and
  // the state machine takes it on its first edge. The flag is cleared by
  // rst_ahb_n itself, outside scan mode like every reset.
  assign release_reset_n = reset_pin_n | scan_mode;
  assign release_taken   = ~reset_n & ~release_transfer & ahb_hsel & ahb_htrans[1] & ahb_hready;

  always_ff @(posedge clock or negedge release_reset_n) begin
    if (!release_reset_n) begin
      release_transfer <= 1'b0;
    end else begin
      release_transfer <= ~reset_n & (release_transfer | release_taken);
    end
  end

  always_ff @(posedge clock) begin
    if (release_taken) begin
      release_haddr  <= ahb_haddr;
      release_hwrite <= ahb_hwrite;
      release_hsize  <= ahb_hsize;
    end
  end

  assign ahb_hreadyout = ready & ~release_transfer;

  // Transfer decode
  assign taken   = release_transfer | (ahb_hsel & ahb_htrans[1] & ahb_hready & ready);
  assign address = release_transfer ? release_haddr : ahb_haddr;
  assign write   = release_transfer ? release_hwrite : ahb_hwrite;
  assign size    = release_transfer ? release_hsize : ahb_hsize;

  assign word      = address[13:2];
  assign page_word = address[9:2];

  assign size_error    = (size != 3'b010) | (address[1:0] != 2'b00);
  assign local_hit     = (word <= 12'h002);
  assign register_hit  = (word >= 12'h004) & (word <= 12'h007);
  assign page_word_hit = (page_word <= 8'h2F)
                       | ((page_word[7:6] == 2'b01) & (int'(page_word[2:0]) < ibfb_pkg::TAPS))
                       | ((page_word >= 8'h80) & (page_word <= 8'h82));
  assign page_hit      = (address[13:10] >= 4'd1) & (address[13:10] <= 4'd4) & page_word_hit;
  assign observe_hit   = (address[13:12] == 2'b10);

  assign access_error = size_error
                      | ~(local_hit | register_hit | page_hit | observe_hit)
                      | (write & (local_hit | observe_hit));

  // Registers answered in clk_ahb
  assign config_value = {24'd0, 4'(CHANNELS), 4'(ibfb_pkg::TAPS)};

  always_comb begin
    case (word[1:0])
      2'd0:    local_rdata = ID_VALUE;
      2'd1:    local_rdata = config_value;
      default: local_rdata = {30'd0, bridge_blocked, smp_reset};
    endcase
  end

  // Response state machine
  // The AHB outputs are registered because they cross the centre channel
  // against an 8 ns output budget.
  assign bridge_access = (state == BRIDGE);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state        <= READY;
      ready        <= 1'b1;
      ahb_hresp    <= 1'b0;
      ahb_hrdata   <= '0;
      observe_read <= 1'b0;
      observe_word <= '0;
      bridge_word  <= '0;
      bridge_write <= 1'b0;
    end else begin
      observe_read <= 1'b0;
      case (state)
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          ready <= 1'b1;
        end

        BRIDGE: begin
          if (bridge_done) begin
            if (bridge_error) begin
              state     <= ERROR_FIRST;
              ahb_hresp <= 1'b1;
            end else begin
              state      <= READY;
              ready      <= 1'b1;
              ahb_hrdata <= bridge_rdata;
            end
          end
        end

        OBSERVE: begin
          if (observe_valid) begin
            state      <= READY;
            ready      <= 1'b1;
            ahb_hrdata <= observe_rdata;
          end
        end

        default: begin
          state     <= READY;
          ahb_hresp <= 1'b0;
          if (taken) begin
            if (access_error) begin
              state     <= ERROR_FIRST;
              ready     <= 1'b0;
              ahb_hresp <= 1'b1;
            end else if (local_hit) begin
              ahb_hrdata <= local_rdata;
            end else if (observe_hit) begin
              state        <= OBSERVE;
              ready        <= 1'b0;
              observe_read <= 1'b1;
              observe_word <= word[9:0];
            end else begin
              state        <= BRIDGE;
              ready        <= 1'b0;
              bridge_word  <= word;
              bridge_write <= write;
            end
          end
        end
      endcase
    end
  end

endmodule
