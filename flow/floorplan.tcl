# ---------------------------------------------------------------
# floorplan.tcl : outline, macros, ports, keep-outs and tracks
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl

load_stage 2_1_scan

# Buffers from technology mapping, rebuilt by repair_design after placement
remove_buffers

# Level plan
source $::env(FLOW_DIR)/$design.floorplan.tcl

# Keep-outs: no rows under a macro, no placement in its halo
cut_rows
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set halo [expr {round([dict get $macro_halos [$master getName]] * $dbu)}]
    set box  [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
        [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
}

# Signal layers
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Constant drivers, one tie cell per load
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

report_design_area
save_stage 2_2_floorplan
