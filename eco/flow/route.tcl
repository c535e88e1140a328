# ---------------------------------------------------------------
# route.tcl : detailed routing of the ECO's nets
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl
source [file join [file dirname [info script]] common.tcl]
package require json

load_stage eco_3_global
set block [ord::get_db_block]
set placed  [json::json2dict [read_file $result_dir/eco_2_place.json]]
set added   [dict get $placed added]
set detours [dict get [json::json2dict [read_file $result_dir/eco_3_global.json]] detours]

# Detours routed again over the detached wires
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set routed [dict create]
foreach name $detours {
    dict set routed $name 1
}
set detached [detach_wires $routed]
set macro_blocks [block_macros]
global_route -start_incremental
foreach name $detours {
    remake_net $name
}
global_route -end_incremental
attach_wires $detached
puts "eco: [llength $detours] nets routed again"

# Guides to every pin
# A pin outside its net's guides is reached by the detailed router alone,
# by a straight wire that may cross a macro, so the stage stops here.
set uncovered {}
foreach name [dict get $placed touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set boxes {}
    foreach guide [$net getGuides] {
        lappend boxes [$guide getBox]
    }
    foreach term [$net getITerms] {
        set pin [$term getBBox]
        set covered 0
        foreach box $boxes {
            if {[$box xMin] <= [$pin xMax] && [$pin xMin] <= [$box xMax]
                && [$box yMin] <= [$pin yMax] && [$pin yMin] <= [$box yMax]} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend uncovered "$name:[[$term getInst] getName]/[[$term getMTerm] getName]"
        }
    }
}
if {[llength $uncovered]} {
    error "eco: [llength $uncovered] pins outside their nets' guides: [lrange $uncovered 0 9]"
}
unblock_macros $macro_blocks

# Detailed routing and antennas, with the diodes placed around locked cells
proc route {} {
    detailed_route -output_drc $::report_dir/eco_3_route_drc.rpt -save_guide_updates -verbose 1
}
route

# Markers that the router leaves on nets it kept, where a new cell's pins
# meet their wires: those nets are routed again too
proc marked_nets {report} {
    set names {}
    foreach line [split [read_file $report] "\n"] {
        foreach word [regexp -all -inline {net:\S+} $line] {
            set name [string range $word 4 end]
            if {$name ni {VDD VSS} && $name ni $names} {
                lappend names $name
            }
        }
    }
    return $names
}
for {set round 1} {$round <= 3} {incr round} {
    set names [marked_nets $report_dir/eco_3_route_drc.rpt]
    if {![llength $names]} {
        break
    }
    puts "eco: routing again [llength $names] nets with markers: $names"
    set routed [dict create]
    foreach name $names {
        dict set routed $name 1
    }
    set detached [detach_wires $routed]
    set macro_blocks [block_macros]
    global_route -start_incremental
    foreach name $names {
        remake_net $name
    }
    global_route -end_incremental
    attach_wires $detached
    unblock_macros $macro_blocks
    route
}

for {set round 1} {$round <= $antenna_iterations} {incr round} {
    if {![check_antennas -report_file $report_dir/eco_3_antenna_$round.rpt]} {
        break
    }
    remove_fillers
    set status [lock_cells $added]
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    unlock_cells $status
    global_connect
    route
}
check_antennas -report_file $report_dir/eco_3_antenna.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage eco_3_route
