// ---------------------------------------------------------------
// ibfb.sv : Holyoke-IBFB block top
// ---------------------------------------------------------------

module ibfb (
  // Sample clock domain
  input  logic         clk_smp,
  input  logic         rst_smp_n,
  input  logic [111:0] pu_data,
  input  logic         pu_valid,
  input  logic         rev_marker,
  output logic [63:0]  kick_data,
  output logic [3:0]   kick_valid,

  // AHB-Lite
  input  logic         clk_ahb,
  input  logic         rst_ahb_n,
  input  logic         ahb_hsel,
  input  logic [13:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // Test
  input  logic         clk_scan,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Clocks and resets
  logic             smp_clock;
  logic             ahb_clock;
  logic             smp_reset_n;
  logic             ahb_reset_n;

  // Aligned samples and slots
  logic [15:0]      align;
  logic             align_write;
  logic [15:0]      align_wdata;
  logic             marker;
  logic [3:0][13:0] channel_a;
  logic [3:0][13:0] channel_b;
  logic [3:0]       channel_valid;
  logic [8:0]       slot;
  logic             swap;
  logic             counting;
  logic [3:0]       swap_done;

  // Status and control
  logic             swap_armed;
  logic             marker_fault;
  logic             capture_busy;
  logic             capture_done;
  logic             arm_swap;
  logic             arm_capture;
  logic             clear_marker_fault;

  // Channel register bus
  logic [3:0]       reg_sel;
  logic             reg_write;
  logic [7:0]       reg_addr;
  logic [31:0]      reg_wdata;
  logic [3:0][31:0] reg_rdata;

  // Kicks
  logic [3:0][15:0] channel_kick;
  logic [3:0]       channel_kick_valid;
  logic [63:0]      computed_data;
  logic [3:0]       computed_valid;
  logic             kick_turn_start;
  logic [3:0]       kick_enable;
  logic             kick_enable_write;

  // Bridge
  logic             bridge_access;
  logic [11:0]      bridge_word;
  logic             bridge_write;
  logic             bridge_done;
  logic             bridge_error;
  logic [31:0]      bridge_rdata;
  logic             smp_reset;
  logic             bridge_blocked;

  // Observation buffer
  logic             observe_read;
  logic [9:0]       observe_word;
  logic             observe_valid;
  logic [31:0]      observe_rdata;
  logic             observe_write_enable;
  logic [8:0]       observe_write_address;
  logic [31:0]      observe_write_data0;
  logic [31:0]      observe_write_data1;
  logic             observe_read_enable0;
  logic             observe_read_enable1;
  logic [8:0]       observe_read_address;
  logic [31:0]      observe_read_data0;
  logic [31:0]      observe_read_data1;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ---------------------------------------------------------------
  // Clocking
  // ---------------------------------------------------------------
  ibfb_clocking u_clocking (
    .clk_smp     (clk_smp),
    .clk_ahb     (clk_ahb),
    .clk_scan    (clk_scan),
    .scan_mode   (scan_mode),
    .rst_smp_n   (rst_smp_n),
    .rst_ahb_n   (rst_ahb_n),
    .smp_clock   (smp_clock),
    .ahb_clock   (ahb_clock),
    .smp_reset_n (smp_reset_n),
    .ahb_reset_n (ahb_reset_n)
  );

  // ---------------------------------------------------------------
  // Sample path
  // ---------------------------------------------------------------
  ibfb_align u_align (
    .clock         (smp_clock),
    .reset_n       (smp_reset_n),
    .pu_data       (pu_data),
    .pu_valid      (pu_valid),
    .rev_marker    (rev_marker),
    .align_write   (align_write),
    .align_wdata   (align_wdata),
    .align         (align),
    .marker        (marker),
    .channel_a     (channel_a),
    .channel_b     (channel_b),
    .channel_valid (channel_valid)
  );

  ibfb_sequencer u_sequencer (
    .clock              (smp_clock),
    .reset_n            (smp_reset_n),
    .marker             (marker),
    .arm_swap           (arm_swap),
    .clear_marker_fault (clear_marker_fault),
    .swap_done          (swap_done),
    .slot               (slot),
    .swap               (swap),
    .counting           (counting),
    .swap_armed         (swap_armed),
    .marker_fault       (marker_fault)
  );

  ibfb_channel u_channel0 (
    .clk_smp    (smp_clock),
    .rst_smp_n  (rst_smp_n),
    .pu_a       (channel_a[0]),
    .pu_b       (channel_b[0]),
    .pu_valid   (channel_valid[0]),
    .slot       (slot),
    .swap       (swap),
    .reg_sel    (reg_sel[0]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata[0]),
    .kick       (channel_kick[0]),
    .kick_valid (channel_kick_valid[0]),
    .swap_done  (swap_done[0]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   ()
  );

  ibfb_channel u_channel1 (
    .clk_smp    (smp_clock),
    .rst_smp_n  (rst_smp_n),
    .pu_a       (channel_a[1]),
    .pu_b       (channel_b[1]),
    .pu_valid   (channel_valid[1]),
    .slot       (slot),
    .swap       (swap),
    .reg_sel    (reg_sel[1]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata[1]),
    .kick       (channel_kick[1]),
    .kick_valid (channel_kick_valid[1]),
    .swap_done  (swap_done[1]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   ()
  );

  ibfb_channel u_channel2 (
    .clk_smp    (smp_clock),
    .rst_smp_n  (rst_smp_n),
    .pu_a       (channel_a[2]),
    .pu_b       (channel_b[2]),
    .pu_valid   (channel_valid[2]),
    .slot       (slot),
    .swap       (swap),
    .reg_sel    (reg_sel[2]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata[2]),
    .kick       (channel_kick[2]),
    .kick_valid (channel_kick_valid[2]),
    .swap_done  (swap_done[2]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   ()
  );

  ibfb_channel u_channel3 (
    .clk_smp    (smp_clock),
    .rst_smp_n  (rst_smp_n),
    .pu_a       (channel_a[3]),
    .pu_b       (channel_b[3]),
    .pu_valid   (channel_valid[3]),
    .slot       (slot),
    .swap       (swap),
    .reg_sel    (reg_sel[3]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata[3]),
    .kick       (channel_kick[3]),
    .kick_valid (channel_kick_valid[3]),
    .swap_done  (swap_done[3]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   ()
  );

  ibfb_kick_out u_kick_out (
    .clock              (smp_clock),
    .reset_n            (smp_reset_n),
    .channel_kick       (channel_kick),
    .channel_kick_valid (channel_kick_valid),
    .turn_start         (kick_turn_start),
    .enable_write       (kick_enable_write),
    .enable_wdata       (align_wdata[3:0]),
    .kick_enable        (kick_enable),
    .computed_data      (computed_data),
    .computed_valid     (computed_valid),
    .kick_data          (kick_data),
    .kick_valid         (kick_valid)
  );

  // ---------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------
  ibfb_ahb u_ahb (
    .clock          (ahb_clock),
    .reset_n        (ahb_reset_n),
    .reset_pin_n    (rst_ahb_n),
    .scan_mode      (scan_mode),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .bridge_access  (bridge_access),
    .bridge_word    (bridge_word),
    .bridge_write   (bridge_write),
    .bridge_done    (bridge_done),
    .bridge_error   (bridge_error),
    .bridge_rdata   (bridge_rdata),
    .smp_reset      (smp_reset),
    .bridge_blocked (bridge_blocked),
    .observe_read   (observe_read),
    .observe_word   (observe_word),
    .observe_valid  (observe_valid),
    .observe_rdata  (observe_rdata)
  );

  ibfb_bridge u_bridge (
    .ahb_clock          (ahb_clock),
    .ahb_reset_n        (ahb_reset_n),
    .access             (bridge_access),
    .access_word        (bridge_word),
    .access_write       (bridge_write),
    .access_wdata       (ahb_hwdata),
    .done               (bridge_done),
    .error              (bridge_error),
    .rdata              (bridge_rdata),
    .smp_reset          (smp_reset),
    .blocked            (bridge_blocked),
    .smp_clock          (smp_clock),
    .smp_reset_n        (smp_reset_n),
    .swap_armed         (swap_armed),
    .marker_fault       (marker_fault),
    .capture_busy       (capture_busy),
    .capture_done       (capture_done),
    .align              (align),
    .arm_swap           (arm_swap),
    .arm_capture        (arm_capture),
    .clear_marker_fault (clear_marker_fault),
    .align_write        (align_write),
    .align_wdata        (align_wdata),
    .kick_enable        (kick_enable),
    .kick_enable_write  (kick_enable_write),
    .reg_sel            (reg_sel),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata)
  );

  // ---------------------------------------------------------------
  // Observation buffer
  // ---------------------------------------------------------------
  ibfb_observe u_observe (
    .smp_clock     (smp_clock),
    .smp_reset_n   (smp_reset_n),
    .arm_capture   (arm_capture),
    .marker        (marker),
    .counting      (counting),
    .kick_data     (computed_data),
    .kick_turn_start (kick_turn_start),
    .capture_busy  (capture_busy),
    .capture_done  (capture_done),
    .write_enable  (observe_write_enable),
    .write_address (observe_write_address),
    .write_data0   (observe_write_data0),
    .write_data1   (observe_write_data1),
    .ahb_clock     (ahb_clock),
    .ahb_reset_n   (ahb_reset_n),
    .read_request  (observe_read),
    .read_word     (observe_word),
    .read_enable0  (observe_read_enable0),
    .read_enable1  (observe_read_enable1),
    .read_address  (observe_read_address),
    .read_data0    (observe_read_data0),
    .read_data1    (observe_read_data1),
    .read_valid    (observe_valid),
    .read_data     (observe_rdata)
  );

  ibfb_sram_2p #(.BYPASS(1'b0)) u_observe0 (
    .write_clock   (smp_clock),
    .write_reset_n (smp_reset_n),
    .write_enable  (observe_write_enable),
    .write_address (observe_write_address),
    .write_data    (observe_write_data0),
    .read_clock    (ahb_clock),
    .read_reset_n  (ahb_reset_n),
    .read_enable   (observe_read_enable0),
    .read_address  (observe_read_address),
    .read_data     (observe_read_data0)
  );

  ibfb_sram_2p #(.BYPASS(1'b0)) u_observe1 (
    .write_clock   (smp_clock),
    .write_reset_n (smp_reset_n),
    .write_enable  (observe_write_enable),
    .write_address (observe_write_address),
    .write_data    (observe_write_data1),
    .read_clock    (ahb_clock),
    .read_reset_n  (ahb_reset_n),
    .read_enable   (observe_read_enable1),
    .read_address  (observe_read_address),
    .read_data     (observe_read_data1)
  );

endmodule
