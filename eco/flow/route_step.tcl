# ---------------------------------------------------------------
# route_step.tcl : one step of the ECO's detailed routing, in a session
# of its own (common.tcl, route_in_sessions)
# ---------------------------------------------------------------
# The step reads its arguments from route_step.args in the result folder:
# action, from and to (stages), eco_nets (nets that the ECO routes; every
# other routed net is kept and frozen), keep (the ECO's cells, which alone
# may move), report and antenna_report, and for some actions names,
# guided (nets whose pins must lie in their guides) or round.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl
source [file join [file dirname [info script]] common.tcl]

set arguments [read_file $result_dir/route_step.args]
set action [dict get $arguments action]
set report [dict get $arguments report]
load_stage [dict get $arguments from]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set eco_nets [dict create]
foreach name [dict get $arguments eco_nets] {
    dict set eco_nets $name 1
}
set kept [kept_nets $eco_nets]

switch $action {
    first {
        # Nets routed again globally first, such as the detours of the
        # global stage, and every ECO net's pins within its guides
        if {[dict exists $arguments names] && [llength [dict get $arguments names]]} {
            reroute_globally [dict get $arguments names]
            puts "eco: [llength [dict get $arguments names]] nets routed again"
        }
        check_guides [dict get $arguments guided]
        frozen_route $report $kept $frozen_route_iterations
    }
    check {
        # The router with every wire free, for its first two passes only,
        # which repair the ECO's nets and edit no kept wire (dev build:
        # 5,846 markers to 1,792 and no kept net changed). Markers that the
        # frozen wires leave may be an artefact of their freezing, since the
        # router sees a kept wire's segments and vias as separate special
        # shapes, each with its own line ends.
        detailed_route -output_drc $report -save_guide_updates -verbose 1 -droute_end_iter 1
    }
    again {
        # The ECO nets that markers name, routed again globally, over the
        # other wires detached, and then frozen as in the first step
        set names {}
        foreach name [dict get $arguments names] {
            if {[dict exists $eco_nets $name]} {
                lappend names $name
            }
        }
        puts "eco: routing again [llength $names] nets with markers: $names"
        reroute_globally $names
        frozen_route $report $kept $frozen_route_iterations
    }
    free {
        # Every wire free, to the router's end: it edits the kept nets
        # around the markers left, and the reroute goal counts them
        puts "eco: routing with every wire free for the markers on [dict get $arguments names]"
        detailed_route -output_drc $report -save_guide_updates -verbose 1
    }
    antenna {
        # Diodes placed around locked cells and off kept wires
        set round [dict get $arguments round]
        set antenna_report [dict get $arguments antenna_report]
        if {![check_antennas -report_file [string map [list .rpt _$round.rpt] $antenna_report]]} {
            write_file $result_dir/route_step.clean ""
        } else {
            remove_fillers
            set before [dict create]
            foreach inst [[ord::get_db_block] getInsts] {
                dict set before [$inst getName] 1
            }
            set status [lock_cells [dict get $arguments keep]]
            repair_antennas $antenna_diode -ratio_margin $antenna_margin
            unlock_cells $status
            set diodes {}
            foreach inst [[ord::get_db_block] getInsts] {
                if {![dict exists $before [$inst getName]]} {
                    lappend diodes [$inst getName]
                }
            }
            clear_sites $diodes $kept
            global_connect
            frozen_route $report $kept $frozen_route_iterations
        }
    }
    fill {
        check_antennas -report_file [dict get $arguments antenna_report]
        filler_placement $fill_cells
        global_connect
        check_placement -verbose
    }
    default {
        error "eco: unknown route step $action"
    }
}
save_stage [dict get $arguments to]
