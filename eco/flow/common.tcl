# ---------------------------------------------------------------
# common.tcl : helpers of the ECO's stages
# ---------------------------------------------------------------

package require json::write

set fanout_buffer sg13g2_buf_4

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
