# ---------------------------------------------------------------
# repair.tcl : hold and electrical repair of the ECO's paths
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl
source [file join [file dirname [info script]] common.tcl]
package require json

load_stage eco_3_route
set block [ord::get_db_block]
set placed [json::json2dict [read_file $result_dir/eco_2_place.json]]
set added  [dict get $placed added]

# Parasitics as sign-off extracts them, in a session of their own
set ::env(STAGE) eco_3_route
exec openroad -no_init -threads $::env(THREADS) -exit $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
proc read_corner_parasitics {} {
    foreach corner $::corners {
        read_spef -corner $corner $::result_dir/parasitics/eco_3_route.$corner.spef
    }
}
read_corner_parasitics
read_repair_constraints
read_corner_parasitics
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Nothing to repair: the routed database stands
set margin 0.02
if {[sta::worst_slack -min] >= $margin} {
    puts "eco: no hold miss within the margin"
    save_stage 5_3_eco
    exit
}

# Hold repair, with release 1.3's cells locked so that only new buffers
# move, and the wires of every net on a new cell routed again
remove_fillers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_timing -hold -hold_margin $margin -max_buffer_percent $hold_buffer_percent
set new {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend new [$inst getName]
    } elseif {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
        puts "eco: [$inst getName] resized to [[$inst getMaster] getName]"
    }
}
set status [lock_cells [concat $added $new]]
detailed_placement
unlock_cells $status
set touched [dict create]
foreach name $new {
    foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $new] hold cells, [dict size $touched] nets rerouted"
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
    remove_fillers
    set status [lock_cells [concat $added $new]]
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    unlock_cells $status
    global_connect
    route
}
check_antennas -report_file $report_dir/5_3_antenna.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose
write_file $result_dir/5_3_eco.json [json_object [dict create hold_cells [json_list $new]]]
save_stage 5_3_eco
