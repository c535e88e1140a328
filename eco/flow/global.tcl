# ---------------------------------------------------------------
# global.tcl : global routing of the ECO's touched nets
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl
source [file join [file dirname [info script]] common.tcl]
package require json

load_stage eco_2_place
set block [ord::get_db_block]
set placed [json::json2dict [read_file $result_dir/eco_2_place.json]]

# Touched nets only
# Every net whose pins the patch changed loses its wires, and the router
# keeps the rest of release 1.3's routing as it stands.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set macro_blocks [block_macros]
global_route -start_incremental

# Kept wires held away from the router once it has read them
# Where the touched nets overflow, the router rips up other nets and
# destroys their wires: 18 release nets lost theirs in the build of
# 271f75d, among them a clk_smp leaf and the D net of a scan lockup, which
# detailed routing then took round with 0.8 pF.
set touched [dict create]
foreach name [dict get $placed touched_nets] {
    dict set touched $name 1
}
set wired [wired_nets $touched]
set kept [detach_wires $touched]
set rerouted 0
foreach name [dict get $placed touched_nets] {
    if {[$block findNet $name] ne "NULL"} {
        remake_net $name
        incr rerouted
    }
}
puts "eco: $rerouted nets routed"
global_route -end_incremental -congestion_report_file $report_dir/eco_3_congestion.rpt
attach_wires $kept
unblock_macros $macro_blocks
check_wires $wired

# Detours
# The global router takes every routed net's wires as blockages, and it
# counts them wider than they are. In the strip over u_observe0, where
# release 1.3 fills about 60% of Metal3 and Metal5, it found no room for 40
# of the touched nets and took two-pin nets of 330 um round 7 mm (1.2 pF).
# The routing step routes those again with the other wires detached, which
# the router reads only when it starts. With every touched net routed so,
# the detailed router needed over an hour.
proc guide_length {net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        incr length [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
    }
    return $length
}
proc pin_span {net} {
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        set pin [$term getBBox]
        lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
        lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    foreach port [$net getBTerms] {
        set pin [$port getBBox]
        lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
        lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set slack_length [expr {100 * [$block getDbUnitsPerMicron]}]
set detours {}
foreach name [dict get $placed touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [guide_length $net] > 2 * [pin_span $net] + $slack_length} {
        lappend detours $name
    }
}
puts "eco: [llength $detours] nets routed round"
write_file $result_dir/eco_3_global.json [json_object [list detours [json_list $detours]]]
save_stage eco_3_global
