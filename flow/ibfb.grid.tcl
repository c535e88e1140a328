# ---------------------------------------------------------------
# ibfb.grid.tcl : top power grid
# ---------------------------------------------------------------

# TopMetal1 pairs repeat with the channels, so that one pair runs up the
# middle of every plain channel and feeds the rows there, which no other
# strap reaches
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set wests  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        lappend wests [expr {double([[$inst getBBox] xMin]) / $dbu}]
    }
}
set wests   [lsort -real $wests]
set period  [expr {[lindex $wests 1] - [lindex $wests 0]}]
set grid    [[ord::get_db_tech] getManufacturingGrid]
set pitch   [expr {round($period / round($period / $topmetal1_pitch) * $dbu / $grid) * $grid / double($dbu)}]
set middle  [expr {[lindex $wests 1] - $channel_gap / 2}]
set offset  [expr {fmod($middle - ($topmetal1_width + $topmetal1_spacing) / 2 - $core_x, $pitch)}]
set offset  [expr {round($offset * $dbu / $grid) * $grid / double($dbu)}]

# Rails and straps in the strip and the plain channels, supply pins on
# TopMetal2 across the whole block
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -spacing $metal5_spacing \
    -pitch $metal5_pitch -offset $metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width \
    -spacing $topmetal1_spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width \
    -pitch $topmetal2_pitch -offset $topmetal2_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Channels: the top's TopMetal2 straps land on their TopMetal1 pins
define_pdn_grid -name channel -macro -cells $partition -grid_over_boundary
add_pdn_connect -grid channel -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 across their Metal4 supply pins
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
