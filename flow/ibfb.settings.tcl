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
set core_margin         7.56
set strip_height        302.4
set north_band          30.24
set channel_gap         40.32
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
