# ---------------------------------------------------------------
# common.tcl : helpers of the ECO's stages
# ---------------------------------------------------------------

package require json::write

set fanout_buffer sg13g2_buf_4
set eco_flow_dir [file dirname [file normalize [info script]]]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_terms {net} {
    set drivers {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lappend drivers $term
        }
    }
    return $drivers
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts $channel $text
    close $channel
}

proc json_list {items} {
    return [json::write array {*}[lmap item $items {json::write string $item}]]
}

proc json_object {fields} {
    return [json::write object {*}$fields]
}

# Unchanged cells locked around a legalisation, so that only ECO cells move
proc lock_cells {keep} {
    set status [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getName] ni $keep} {
            dict set status [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    return $status
}

proc unlock_cells {status} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $status [$inst getName]]} {
            $inst setPlacementStatus [dict get $status [$inst getName]]
        }
    }
}

# The global router counts the lower metals over a macro as free between
# the macro's own shapes, where no track is left. It took
# u_observe.counting_delay[15] to a new pin north of u_observe0 on Metal2
# straight across the SRAM, and the detailed router stopped at 65 to 241
# shorts with the supply pins there. Metal1 to Metal4 over the SRAMs and
# the channels, clear of their pin edges, are blocked while nets are
# routed globally, so that the nets cross on Metal5 or go round.
proc block_macros {} {
    set block [ord::get_db_block]
    set margin [expr {10 * [$block getDbUnitsPerMicron]}]
    set blocks {}
    foreach inst [$block getInsts] {
        if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]
            || [[$inst getMaster] getName] eq $::partition} {
            set box [$inst getBBox]
            foreach layer {Metal1 Metal2 Metal3 Metal4} {
                lappend blocks [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
                    [$box xMin] [expr {[$box yMin] + $margin}] [$box xMax] [expr {[$box yMax] - $margin}]]
            }
        }
    }
    return $blocks
}
proc unblock_macros {blocks} {
    foreach obstruction $blocks {
        odb::dbObstruction_destroy $obstruction
    }
}

# Other nets' wires taken away from the global router and given back
proc detach_wires {routed} {
    set detached {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL" && ![dict exists $routed [$net getName]]} {
            $wire detach
            lappend detached $wire $net
        }
    }
    return $detached
}
proc attach_wires {detached} {
    foreach {wire net} $detached {
        $wire attach $net
    }
}

# Routed nets outside a set, which must keep their wires
proc wired_nets {routed} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL" && ![dict exists $routed [$net getName]]} {
            lappend names [$net getName]
        }
    }
    return $names
}
proc check_wires {names} {
    set block [ord::get_db_block]
    set lost {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            lappend lost $name
        }
    }
    if {[llength $lost]} {
        error "eco: [llength $lost] kept nets lost their wires: [lrange $lost 0 9]"
    }
}

# The incremental router routes only nets made in its own session. A pin
# taken off and put back left 169 release nets on their old guides, which
# missed the new pins, and the detailed router then took _0314_ on Metal1
# straight across u_channel2 to eco_22. Each touched net is therefore made
# again under its own name, with its type, rule, ports and pins.
proc remake_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set terms [$net getITerms]
    set ports [$net getBTerms]
    set type  [$net getSigType]
    set rule  [$net getNonDefaultRule]
    set keep  [$net isDoNotTouch]
    set holder [odb::dbNet_create $block eco_holder]
    foreach port $ports {
        $port connect $holder
    }
    foreach term $terms {
        $term disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    if {$rule ne "NULL"} {
        $net setNonDefaultRule $rule
    }
    $net setDoNotTouch $keep
    foreach term $terms {
        $term connect $net
    }
    foreach port $ports {
        $port connect $net
    }
    odb::dbNet_destroy $holder
}

# Nets routed again globally, over the other wires detached
# The global router takes every kept wire as a blockage, wider than it is,
# and reads them only when it starts, so they are detached until then.
proc reroute_globally {names} {
    set routed [dict create]
    foreach name $names {
        dict set routed $name 1
    }
    set wired [wired_nets $routed]
    set detached [detach_wires $routed]
    set blocks [block_macros]
    global_route -start_incremental
    foreach name $names {
        remake_net $name
    }
    global_route -end_incremental
    attach_wires $detached
    unblock_macros $blocks
    check_wires $wired
}

# Guides to every pin
# A pin outside its net's guides is reached by the detailed router alone,
# by a straight wire that may cross a macro, so the stage stops.
proc check_guides {names} {
    set block [ord::get_db_block]
    set uncovered {}
    foreach name $names {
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
}

# Nets that the detailed router's markers name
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
proc frozen_route {report kept iterations} {
    set frozen [freeze_wires $kept]
    if {$iterations} {
        detailed_route -output_drc $report -save_guide_updates -verbose 1 -droute_end_iter $iterations
    } else {
        detailed_route -output_drc $report -save_guide_updates -verbose 1
    }
    thaw_wires $frozen
}

# Detailed routing, each run of the router in a session of its own
# A second detailed_route in one session, after kept wires had been frozen
# and given back, stopped with signal 11 in the router's marker report
# (dev build of this stage). Each step therefore reads the database that
# the last one saved, in a new session (route_step.tcl), and this session
# only reads their marker reports. The steps: the first routing with the
# kept wires frozen; up to two rounds that route the marked ECO nets again,
# globally and then frozen; one with every wire free for two passes if
# markers are left; one with every wire free to the router's end if
# markers are still left; then up to five antenna rounds, each followed by
# the same steps; and the fill. In a dev build the rounds took the markers
# from 55 to 39 and 30 and the two free passes to 4, with no kept wire
# edited; without the rounds the free passes left 19.
proc route_step {action from to arguments} {
    write_file $::result_dir/route_step.args [dict merge $arguments [list action $action from $from to $to]]
    puts "eco: route step $action, $from to $to"
    exec openroad -no_init -threads $::env(THREADS) -exit [file join $::eco_flow_dir route_step.tcl] >@ stdout 2>@ stderr
}
proc route_in_sessions {from to common} {
    set eco_nets [dict create]
    foreach name [dict get $common eco_nets] {
        dict set eco_nets $name 1
    }
    set report [dict get $common report]
    set step 0
    set last $from
    set next ${to}_step[incr step]
    route_step first $last $next $common
    set last $next
    for {set antenna 0} {$antenna <= $::antenna_iterations} {incr antenna} {
        if {$antenna} {
            set next ${to}_step[incr step]
            route_step antenna $last $next [dict merge $common [list round $antenna]]
            set last $next
            if {[file exists $::result_dir/route_step.clean]} {
                file delete $::result_dir/route_step.clean
                break
            }
        }
        for {set round 1} {$round <= 2} {incr round} {
            set names {}
            foreach name [marked_nets $report] {
                if {[dict exists $eco_nets $name]} {
                    lappend names $name
                }
            }
            if {![llength $names]} {
                break
            }
            set next ${to}_step[incr step]
            route_step again $last $next [dict merge $common [list names $names]]
            set last $next
        }
        if {[llength [marked_nets $report]]} {
            set next ${to}_step[incr step]
            route_step check $last $next $common
            set last $next
        }
        set names [marked_nets $report]
        if {[llength $names]} {
            set next ${to}_step[incr step]
            route_step free $last $next [dict merge $common [list names $names]]
            set last $next
        }
    }
    route_step fill $last $to $common
}

# Parasitics of a stage as sign-off extracts them, in a session of their own
proc extract_stage {stage} {
    set ::env(STAGE) $stage
    exec openroad -no_init -threads $::env(THREADS) -exit $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
}
proc read_stage_spef {stage} {
    foreach corner $::corners {
        read_spef -corner $corner $::result_dir/parasitics/$stage.$corner.spef
    }
}

source [file join [file dirname [info script]] kept.tcl]
