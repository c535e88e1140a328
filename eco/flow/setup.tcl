# ---------------------------------------------------------------
# setup.tcl : setup repair of the ECO's paths, routed
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl
source [file join [file dirname [info script]] common.tcl]
package require json

load_stage eco_3_route
set block [ord::get_db_block]
set placed [json::json2dict [read_file $result_dir/eco_2_place.json]]
set added  [dict get $placed added]

# Sign-off's parasitics
# The placement estimate reads the routed wires short. In the build of
# 271f75d the copied bridge decode read +2.5 ns on it and -0.186 ns on
# sign-off's extraction, where eco_72 loads the release net of _2390_ with
# 410 um of wire and kick_enable[1:2] read their D through 116 to 128 fF.
extract_stage eco_3_route
read_stage_spef eco_3_route
read_repair_constraints
read_stage_spef eco_3_route
report_worst_slack -max -digits 3

set eco_setup_margin 0.1
set tap_buffer sg13g2_buf_4
if {[sta::worst_slack -max] >= $eco_setup_margin} {
    puts "eco: no setup miss within the margin"
    write_file $result_dir/eco_4_setup.json [json_object [dict create added [json_list {}] sized [json_list {}]]]
    save_stage eco_4_setup
    exit
}

# Release cells held, and release nets that no new cell reads
remove_fillers
set new_cells [dict create]
foreach name $added {
    dict set new_cells $name 1
}
set held_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    set reader 0
    foreach term [$net getITerms] {
        if {[dict exists $new_cells [[$term getInst] getName]]} {
            set reader 1
            break
        }
    }
    if {!$reader && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

# Repair on the routed parasitics
# The resizer's buffering reads the global router's pin grid, so routing
# is started here, and the router sees every kept wire as it starts.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set macro_blocks [block_macros]
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Taps on release drivers that new cells load from afar
# A release driver on a failing path whose net now runs to a distant new
# gate gets a buffer beside it for the new loads, so that its release loads
# see their own wire again (_2390_, a nand4_1, drove 133 fF to eco_72 410 um
# away, and input807 drove 444 fF). The resizer's own buffering fails here,
# since it routes by the global router's guides of nets that this session
# has not routed.
set tap_distance [expr {100 * [$block getDbUnitsPerMicron]}]
set tapped [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set term [sta::sta_to_db_pin $pin]
        if {$term eq "NULL"} {
            continue
        }
        set driver [$term getInst]
        set net [$term getNet]
        if {[dict exists $new_cells [$driver getName]] || [dict exists $tapped [$net getName]]} {
            continue
        }
        lassign [centre $driver] dx dy
        set far {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [dict exists $new_cells [[$load getInst] getName]]} {
                lassign [centre [$load getInst]] lx ly
                if {abs($lx - $dx) + abs($ly - $dy) > $tap_distance} {
                    lappend far $load
                }
            }
        }
        if {![llength $far]} {
            continue
        }
        set index [expr {[dict size $tapped] + 1}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] eco_tap_$index]
        set branch [odb::dbNet_create $block eco_tap_net_$index]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        foreach load $far {
            $load disconnect
            $load connect $branch
        }
        $buffer setLocation {*}[centre $driver]
        $buffer setPlacementStatus PLACED
        dict set new_cells [$buffer getName] 1
        dict set tapped [$net getName] 1
        puts "eco: [$buffer getName] on [$net getName] for [llength $far] new loads"
    }
}
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal
report_worst_slack -max -digits 3
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

set buffers {}
set sized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend buffers $name
        lappend added $name
    } elseif {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
        if {![dict exists $new_cells $name]} {
            error "repair_timing resized the release cell $name"
        }
        lappend sized $name
    }
}
puts "eco: [llength $buffers] buffers added, [llength $sized] new cells sized"

# Legal sites for the new cells alone, clear of kept wires
# Kept are the release nets that no stage of the ECO has touched.
set eco_nets [dict create]
foreach name [dict get $placed touched_nets] {
    dict set eco_nets $name 1
}
foreach name $added {
    foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set eco_nets [$net getName] 1
        }
    }
}
set status [lock_cells $added]
detailed_placement
unlock_cells $status
clear_sites $added [kept_nets $eco_nets]

# Nets on new, moved or sized cells routed again
# The router ends the session with the edited nets, while every other
# wire is held away from it.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
puts "eco: [dict size $touched] nets routed again"
set wired [wired_nets $touched]
set detached [detach_wires $touched]
foreach name [dict keys $touched] {
    remake_net $name
}
global_route -end_incremental -congestion_report_file $report_dir/eco_4_congestion.rpt
attach_wires $detached
unblock_macros $macro_blocks
check_wires $wired
write_file $result_dir/eco_4_setup.json [json_object [dict create \
    added [json_list $buffers] sized [json_list $sized] touched_nets [json_list [dict keys $touched]]]]
save_stage eco_4_global

# Detailed routing and antennas in sessions of their own (section on
# route.tcl), with every wire frozen but the ECO's
foreach name [dict keys $touched] {
    dict set eco_nets $name 1
}
route_in_sessions eco_4_global eco_4_setup [dict create \
    eco_nets [dict keys $eco_nets] \
    keep $added \
    names {} \
    guided [dict keys $touched] \
    report $report_dir/eco_4_setup_drc.rpt \
    antenna_report $report_dir/eco_4_antenna.rpt]
