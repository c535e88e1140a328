# ---------------------------------------------------------------
# ibfb_channel.settings.tcl : channel partition flow settings
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
set clock_period        8.474
set synth_options       {-booth -extra-map +/choices/kogge-stone.v}
set synth_blackboxes    {}

# ---------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------
set core_utilization    0.54
set core_aspect         1.4
set core_margin         7.56
set macro_halos         {RM_IHPSG13_2P_512x32_c2_bm_bist 20.0}
set sram_south_east     {u_history MX}
set sram_north_east     {u_notch_state R0}
set signal_layers       {Metal1 Metal5}
set pin_layers          {Metal2 Metal4}

# Channel ports, west to east along the corridor's south edge
set pin_groups {
    {scan_mode scan_en scan_in* scan_out* reg_sel reg_write reg_addr* reg_wdata* reg_rdata*}
    {clk_smp rst_smp_n slot* swap swap_done}
    {pu_a* pu_b* pu_valid kick* kick_valid}
}

# ---------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------
set rail_width          0.44

# Metal5 straps centred between two rails, VSS and VDD 11 rows apart
set metal5_width        1.2
set metal5_spacing      40.38
set metal5_pitch        83.16
set metal5_offset       39.69

# TopMetal1 straps, the supply pins, VSS and VDD half a pitch apart
set topmetal1_width     2.2
set topmetal1_pitch     75.6
set topmetal1_offset    13.6

# Metal5 stripes over the SRAMs, across their Metal4 supply pins
set sram_strap_width    2.0
set sram_strap_pitch    20.0
set sram_strap_offset   10.0

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------
set place_density       0.62
set held_inputs         {scan_mode scan_en}

# Scan chains in serpentine order over bands of four rows
set scan_band           15.12
set sync_first_stages   {*first_stage*}

# ---------------------------------------------------------------
# Clock tree and timing repair
# ---------------------------------------------------------------
set cts_root_buffer      sg13g2_buf_16
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  250
set sram_clock_pins      {A_CLK B_CLK}
set sram_read_pins       B_DOUT*
# Setup margin of the repair after the tree. The flow's estimates read
# every setup path at +0.65 ns or better after the tree (run 014), where
# flat timing on sign-off's extraction read the register read path at
# +0.063 ns: a sg13g2_nor2_1 at 1.5 ns into a tree of sg13g2_buf_1. Below
# this margin the repair sizes such drivers up.
set setup_margin         0.8
set hold_margin          0.05
# Hold margins at the SRAMs' inputs (as clock uncertainty at their clock
# pins, the SDC's 0.05 ns included) and at the input ports (below the
# lowest input delay of either mode), for the step from placement
# estimates to extracted wires and from this level to flat timing
set sram_hold_uncertainty 0.11
set input_hold_extra     0.05
set hold_buffer_percent  10
set shift_hold_inputs    {pu_a* pu_b* pu_valid slot* swap reg_sel reg_write reg_addr* reg_wdata* scan_in*}

# ---------------------------------------------------------------
# Routing and fill
# ---------------------------------------------------------------
set route_adjustments   {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode       sg13g2_antennanp
set antenna_iterations  5
set antenna_margin      30
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
