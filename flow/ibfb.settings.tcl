# ---------------------------------------------------------------
# ibfb.settings.tcl : top level flow settings
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
set clock_period        8.474
set synth_options       {-booth -extra-map +/choices/kogge-stone.v}
set synth_blackboxes    {ibfb_channel}

# ---------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------
# The die's width is the outline committed at RTL freeze (specification,
# section 15). The channels and the plain channels between them fill the
# core, and the sites left over go to the west and east margins.
set die_width           4366.08
set core_margin         7.56
set strip_height        302.4
set north_band          30.24
# 83 sites, the widest plain channel within the 40 um of the
# specification, section 12
set channel_gap         39.84
set partition           ibfb_channel
set observe_under       {u_observe0 u_channel1 u_observe1 u_channel2}
set observe_orient      MX
set macro_halos         {RM_IHPSG13_2P_512x32_c2_bm_bist 20.0 ibfb_channel 2.0}
set signal_layers       {Metal1 Metal5}
set pin_layers          {Metal2 Metal4}
set pin_layers_side     {Metal3}

# Ports by edge; the pickups of each channel are placed under its corridor
set pins_west           {rev_marker clk_scan scan_mode scan_en scan_in*}
set pins_east           {kick_data* kick_valid* scan_out*}
set pins_north          {ahb_* clk_ahb rst_ahb_n}
set pins_south_centre   {clk_smp rst_smp_n pu_valid}
set pickup_bits         28

# Clock multiplexers, in rows from the core's south edge (clk_smp, about
# halfway up the strip) and from the strip's north edge (clk_ahb), placed
# by the floorplan
array set clock_mux_rows {clk_smp 42 clk_ahb 2}

# ---------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------
set rail_width          0.44

# Metal5 straps centred between two rails, VSS and VDD 11 rows apart
set metal5_width        1.2
set metal5_spacing      40.38
set metal5_pitch        83.16
set metal5_offset       39.69

# TopMetal1 pairs, the pitch nearest this one that repeats with the channels
set topmetal1_width     2.2
set topmetal1_spacing   7.8
set topmetal1_pitch     75.6

# TopMetal2 straps, the block's supply pins
set topmetal2_width     2.2
set topmetal2_pitch     75.6
set topmetal2_offset    13.6

# Metal5 stripes over the SRAMs, across their Metal4 supply pins
set sram_strap_width    2.0
set sram_strap_pitch    20.0
set sram_strap_offset   10.0

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------
set place_density       0.55
set held_inputs         {scan_mode scan_en}
# The clk_ahb registers kept in the strip, this many rows below its top
set ahb_strip_clock     clk_ahb
set ahb_strip_rows      3

# Scan chains: the top's flops in serpentine order over upright columns,
# clk_ahb first, then clk_smp (clock and its root net), then segment k of
# each channel from west to east
set scan_column         60.0
set sync_first_stages   {*first_stage*}
set scan_domains        {clk_ahb ahb_clock clk_smp smp_clock}
set scan_blocks         {u_channel0 u_channel1 u_channel2 u_channel3}
set scan_block_clock    clk_smp
set lockup_latch        sg13g2_dllrq_1
set end_register        sg13g2_dfrbpq_1
set tie_high            sg13g2_tiehi
set hop_pitch           400.0
# Repeaters of the scan chains' long hops. The hops end at lockup latches,
# half-cycle paths: release 1.3's worst routed path was kick_data[61] into
# scan chain 7's lockup latch (run 024), and the 128 MHz grade's first tree
# read +0.076 ns there through nine sg13g2_buf_4 hops of 0.29 ns (run 034).
set hop_buffer          sg13g2_buf_8

# Antenna diodes (edge_diodes.tcl): at the inputs and the loads of these
# blocks, and at the inputs of these SRAMs
set antenna_blocks      {ibfb_channel}
set antenna_macros      {RM_IHPSG13_2P_512x32_c2_bm_bist}

# ---------------------------------------------------------------
# Clock tree and timing repair
# ---------------------------------------------------------------
# Side channels closed to the tree, west and east partition of each
set tree_blocked_channels {u_channel0 u_channel1 u_channel2 u_channel3}

set cts_root_buffer      sg13g2_buf_16
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  250

# Tree buffers placed without regard to blockages
# The tree builder moves a branch point that falls on a macro or a hard
# blockage to a free site by its own search. In the strip that sent the
# east half's branches 2 mm west, and the east registers came 1.6 ns
# after the west ones at the slow corner (run 012). Without that search,
# detailed placement puts each buffer on the nearest free row. The shared
# tree step takes no per-level options, so the top's settings give the
# command its flag.
if {[info commands ::clock_tree_synthesis] ne ""
    && [info commands ::stock_clock_tree_synthesis] eq ""} {
    rename ::clock_tree_synthesis ::stock_clock_tree_synthesis
    proc ::clock_tree_synthesis {args} {
        ::stock_clock_tree_synthesis {*}$args -no_obstruction_aware
    }
}

# Clock distribution plan (implementation document, section 8.6)
# Longest clock net, as the half perimeter of its pins' box, from the
# buffers' drive at the typical corner (scripts/clock_wire_limit.tcl): a
# net that reaches a sink pin, whose slew is held to 130 ps, within 76 ps
# for sg13g2_buf_8, and a net into buffer inputs alone, whose end the next
# buffer sharpens, within the 150 ps limit for sg13g2_buf_16 and for a
# smaller buffer. The tree step repairs to the limits less a margin for
# legalization's moves.
set clock_leaf_limit     300.0
set clock_trunk_limit    600.0
set clock_other_trunk_limit 500.0
set clock_span_margin    15.0
# Trunks through the plain channel (clk_ahb) and along the strip
# (clk_scan): sg13g2_buf_16 repeaters at most this far apart, and the
# height of clk_scan's trunk, between the observation SRAMs' halo and the
# channels' pin buffers
set clock_trunk_cell     sg13g2_buf_16
set clock_trunk_pitch    500.0
set clock_scan_height    264.6

# Test nets: port buffers, and case analysis lifted for their repair
set test_port_buffers    {clk_scan scan_mode scan_en}
set test_port_buffer     sg13g2_buf_16
set test_case_ports      {clk_scan scan_mode}
# Electrical repair margins in percent, for the step from placement
# estimates to extracted wires and for the antenna diodes' load
set top_slew_margin      50
set top_cap_margin       30
# Hold margin in shift, where the repair sees placement estimates only
set shift_hold_margin    0.1

set sram_clock_pins      {B_CLK}
set sram_read_pins       B_DOUT*
# Setup margin of the repair after the tree, the most that the top lost
# from the tree's estimates to routed sign-off (runs 011, 013 and 024)
set setup_margin         0.2
set hold_margin          0.05
# No extra margin at the observation SRAMs or the ports. At the channels'
# inputs the margin covers the views' difference from flat timing, up to
# 0.05 ns by the view check, on top of the SDC's 0.05 ns
set sram_hold_uncertainty 0.05
set input_hold_extra     0.0
set partition_hold_uncertainty 0.10
set hold_buffer_percent  10
set shift_hold_inputs    {pu_data* pu_valid}

# Trees whose leaves move to the nearest branch, and the register tree's
# delay against the channels' latency, about 0.1 ns a stage at slow
set leaf_trees           {smp_clock_regs ahb_clock}
set register_tree_root   clkbuf_regs_0_clk_smp/A
set tree_delay_cell      sg13g2_buf_8
set tree_delay_step      0.1
# Latest top register at the slow corner, estimated, under the 3.0 ns
# insertion target with 0.1 ns for any rebuild (issue margin: 2.9 ns)
set tree_latest          2.8
# Window of the top's register sinks at the slow corner, estimated, and
# passes of leaf delay against it
set register_window      0.2
set leaf_balance_passes  4
# Goals of the routed database's clock step at the slow corner, inside
# their targets for the views' latency error and the step from this
# extraction to flat timing: the skew against the channels' latest sink
# (0.05 ns), and the latest top register, 0.05 ns under the 2.9 ns
# margin (the clean build of run 015 read 0.107 ns more flat than the
# step had estimated after 275 buffers placed away from their loads; run
# 018 read the same as the step)
set clock_eco_skew       0.55
set clock_eco_latest     2.85
# Clock pin slew goal of the same step at the slow corner, where slews
# read about 1.6 times the typical corner's: 0.2 ns is about 125 ps typical
# against the 150 ps limit
set clock_eco_slew       0.2
# Port skew in shift: goals at the slow corner against sign-off's 1.2 ns,
# on placement estimates before the shift hold repair and on sign-off's
# extraction in the shift ECO, and the delay buffers ahead of the clk_ahb
# multiplexer's clk_scan input that move the clk_ahb registers toward the
# mean (about 0.07 ns each at slow). The clean build of run 015 read
# 1.39 ns where run 016 read 1.07, the clk_ahb tree's spread between
# builds of the same inputs; the goals keep 0.4 and 0.25 ns of it.
set shift_ahb_mux_pin    u_clocking.u_ahb_clock_mux.u_cell/A1
set shift_delay_cell     sg13g2_buf_4
set shift_delay_limit    16
set shift_port_skew_goal 0.8
set shift_port_skew_eco_goal 0.95
# Margin on the slew and capacitance limits in the shift ECO's sizing, for
# the step from the flow's extraction to sign-off's (a pin read 300.8 fF
# against 300 at sign-off in the clean build of run 015)
set electrical_eco_margin 0.97
# Setup margin of the routed clock step's repair at the slow corner, on
# sign-off's extraction
set clock_eco_setup_margin 0.1
# Observation SRAMs' clk_smp pin, and the tree builder's branches to the
# channels, which the matched distribution replaces
set sram_write_clock_pin A_CLK
set channel_tree_pattern {^clkbuf_\d+(_\d+)*_smp_clock$}
# Buffers of the matched distribution, this far below the channels' pins
set channel_clock_offset 12.0

# ---------------------------------------------------------------
# Routing and fill
# ---------------------------------------------------------------
# The strip carries every bus between the channels, the bridge and the
# pins, and only 60 um of it is left above the observation SRAMs, so the
# top keeps less of each layer free than the channel (the channel's values
# left 56 overflows there)
set route_adjustments   {Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.1}
set antenna_diode       sg13g2_antennanp
set antenna_iterations  5
set antenna_margin      30
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
