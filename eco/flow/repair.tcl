# ---------------------------------------------------------------
# repair.tcl : hold and electrical repair of the ECO's paths
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl
source [file join [file dirname [info script]] common.tcl]

load_stage eco_4_setup
set block [ord::get_db_block]

# Sign-off's parasitics
extract_stage eco_4_setup
read_stage_spef eco_4_setup
read_repair_constraints
read_stage_spef eco_4_setup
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

# Hold repair by the top's own routine, with every cell locked so that
# only new buffers move
proc eco_edits {} {
    set ::status [lock_cells {}]
}
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
source $::env(FLOW_DIR)/eco_route.tcl
unlock_cells $status
set new {}
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        lappend new [$inst getName]
    }
}
puts "eco: [llength $new] hold cells"
write_file $result_dir/5_3_eco.json [json_object [dict create hold_cells [json_list $new]]]
save_stage 5_3_eco
