# ---------------------------------------------------------------
# eco_route.tcl : hold repair and rerouting on a routed database
# ---------------------------------------------------------------
# Sourced with the mode's constraints and sign-off's parasitics read, and
# with margin set for a hold repair, resize set where drivers are to be
# sized up first, or a proc eco_edits for edits of the step's own.
# Cells are located and sized before and after, so that the wires of every
# net on a new, moved or resized cell are routed again.

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# The step's own edits, once incremental routing follows the netlist
if {[info commands eco_edits] ne ""} {
    eco_edits
}

# Drivers to size up first, as pairs of instance and master in resize
if {[info exists resize]} {
    foreach {inst master} $resize {
        $inst swapMaster $master
    }
}
if {[info exists margin]} {
    repair_timing -hold -hold_margin $margin -max_buffer_percent $hold_buffer_percent
}
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    odb::dbWire_destroy [$net getWire]
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/5_3_congestion.rpt

# Detailed routing and antennas
proc route {} {
    detailed_route -output_drc $::report_dir/5_3_eco_drc.rpt -save_guide_updates -verbose 1
}
route
for {set round 1} {$round <= $antenna_iterations} {incr round} {
    if {![check_antennas -report_file $report_dir/5_3_antenna_$round.rpt]} {
        break
    }
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    global_connect
    route
}
check_antennas -report_file $report_dir/5_3_antenna.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose
