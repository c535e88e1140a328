# ---------------------------------------------------------------
# ibfb_channel.grid.tcl : channel power grid
# ---------------------------------------------------------------

# Rails and straps, supply pins on TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -spacing $metal5_spacing \
    -pitch $metal5_pitch -offset $metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width \
    -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs: Metal5 across their Metal4 supply pins
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist \
    -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
