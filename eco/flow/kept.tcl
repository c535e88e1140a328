# ---------------------------------------------------------------
# kept.tcl : release 1.3's wires kept as they are
# ---------------------------------------------------------------
# The detailed router edits any net near a violation that it repairs. In
# the build of bb77f3f it gave 432 release nets that the patch does not
# touch a new jog or via, and the reroute goal failed (1071 nets against
# 650). Two causes were read from that build's markers: new cells sat on
# release wires (Metal1 across a new cell, or Metal2 over its pins, 641 of
# the 1792 markers after the router's second pass), and the router repairs
# a short between a new wire and a kept one by moving both. The ECO's cells
# therefore take sites clear of kept wires, and the kept wires are frozen
# while the router runs, so that only the ECO's nets move.

# Release nets whose wires the ECO keeps: every routed net outside a set
proc kept_nets {eco_nets} {
    return [wired_nets $eco_nets]
}

# The router's patches (RECT in DEF) of the routed nets, by DEF name
# The path iterator gives segments and vias, and the wire decoder's
# rectangles are not reachable from Tcl, so they are read from the design
# written out.
proc wire_patches {} {
    set path [file join $::result_dir eco_patches.def]
    write_def $path
    set patches [dict create]
    set current ""
    set in_nets 0
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {!$in_nets} {
            set in_nets [string match "NETS *" $line]
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set current $name
            continue
        }
        if {[string first RECT $line] < 0} {
            continue
        }
        if {![regexp {(\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y x1 y1 x2 y2]} {
            error "eco: unread patch of $current: $line"
        }
        dict lappend patches $current [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
    close $file
    file delete $path
    return $patches
}
proc net_patches {patches net} {
    set def_name [string map {[ \\[ ] \\]} [$net getName]]
    foreach key [list [$net getName] $def_name] {
        if {[dict exists $patches $key]} {
            return [dict get $patches $key]
        }
    }
    return {}
}

# Every shape of a net's wire as {layer x1 y1 x2 y2 via}, a via by the box
# on each of its layers, with {via x y}
proc wire_shapes {net patches} {
    set shapes {}
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set step [odb::new_dbWirePathShape]
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $step]} {
            set shape [odb::dbWirePathShape_shape_get $step]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                foreach box [$via getBoxes] {
                    lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] [list $via $x $y]]
                }
            } else {
                lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] {}]
            }
        }
    }
    odb::delete_dbWirePathItr $itr
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $step
    set tech [ord::get_db_tech]
    foreach patch [net_patches $patches $net] {
        lassign $patch layer x1 y1 x2 y2
        lappend shapes [list [$tech findLayer $layer] $x1 $y1 $x2 $y2 {}]
    }
    return $shapes
}

# ---------------------------------------------------------------
# Kept wires frozen around the detailed router
# ---------------------------------------------------------------
# With the kept wires frozen, the router's markers fell from 2,881 to 43 in
# its first four passes, which take a minute each on eight threads, and to
# 26 by the seventh, where they stayed; its later passes run on one thread,
# five to nine minutes each. It therefore stops after its fourth pass
# (pass 3), and the next step takes up the markers left.
set frozen_route_iterations 3

# Each kept net becomes a special net for the router, with its wire's
# shapes as special wires, which the router keeps and routes around; its
# wire and guides are put aside and given back after, unchanged.
proc freeze_wires {names} {
    set block [ord::get_db_block]
    set patches [wire_patches]
    set frozen {}
    set boxes 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        set done [dict create]
        foreach shape [wire_shapes $net $patches] {
            lassign $shape layer x1 y1 x2 y2 placed_via
            if {$placed_via ne ""} {
                # one special via for all its boxes
                if {[dict exists $done $placed_via]} {
                    continue
                }
                dict set done $placed_via 1
                lassign $placed_via via x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
            }
            incr boxes
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        }
        $net clearGuides
        $wire detach
        set terms [$net getITerms]
        foreach term $terms {
            $term disconnect
        }
        $net setSpecial
        lappend frozen $net $wire $swire $guides $terms
    }
    puts "eco: [expr {[llength $frozen] / 5}] kept nets frozen as $boxes special shapes"
    return $frozen
}
proc thaw_wires {frozen} {
    foreach {net wire swire guides terms} $frozen {
        odb::dbSWire_destroy $swire
        $net clearSpecial
        # connect puts a pin first, so the pins go back in reverse
        foreach term [lreverse $terms] {
            $term connect $net
        }
        $wire attach $net
        foreach guide $guides {
            lassign $guide layer via_layer x1 y1 x2 y2 congested at_term jumper
            set made [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
            $made setIsConnectedToTerm $at_term
            $made setIsJumper $jumper
        }
    }
}

# ---------------------------------------------------------------
# Sites clear of kept wires
# ---------------------------------------------------------------
# A new cell may not lie under a kept net's Metal1 (its own Metal1 would
# short it, and the frozen wire cannot move), and no kept Metal2 may pass
# over its signal pins, where the router needs a via to reach them. A cell
# that breaks either moves to the nearest free site that breaks neither.
set clear_metal1_margin 200
set clear_pin_margin    300
set clear_row_reach     40
set clear_x_reach       300000

# Row bands: each row's y, orientation and spans of sites
proc row_bands {} {
    set bands [dict create]
    foreach row [[ord::get_db_block] getRows] {
        lassign [$row getOrigin] x y
        set site [$row getSite]
        set width [expr {[$row getSiteCount] * [$row getSpacing]}]
        dict lappend bands $y [list $x [expr {$x + $width}] [$row getOrient] [$row getSpacing] [$site getHeight]]
    }
    return $bands
}

# Kept Metal1 and Metal2 shapes by row band
proc kept_row_shapes {names bands} {
    set block [ord::get_db_block]
    set patches [wire_patches]
    set ys [lsort -integer [dict keys $bands]]
    set height [lindex [dict get $bands [lindex $ys 0]] 0 4]
    set first [lindex $ys 0]
    set shapes [dict create]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        foreach shape [wire_shapes $net $patches] {
            lassign $shape layer x1 y1 x2 y2
            set layer_name [$layer getName]
            if {$layer_name ni {Metal1 Metal2}} {
                continue
            }
            set low  [expr {int(floor(double($y1 - $first) / $height))}]
            set high [expr {int(floor(double($y2 - $first) / $height))}]
            for {set band $low} {$band <= $high} {incr band} {
                dict lappend shapes [list $layer_name [expr {$first + $band * $height}]] [list $x1 $y1 $x2 $y2]
            }
        }
    }
    return $shapes
}

# Occupied spans of each row band, every placed cell but the movers
proc row_occupancy {bands movers} {
    set ys [lsort -integer [dict keys $bands]]
    set first [lindex $ys 0]
    set height [lindex [dict get $bands $first] 0 4]
    set taken [dict create]
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $movers [$inst getName]] && [$inst isPlaced]} {
            lappend boxes [$inst getBBox]
        }
    }
    # hard placement blockages, such as those beside the SRAMs
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {![$blockage isSoft]} {
            lappend boxes [$blockage getBBox]
        }
    }
    foreach box $boxes {
        set low  [expr {int(floor(double([$box yMin] - $first) / $height))}]
        set high [expr {int(ceil(double([$box yMax] - $first) / $height)) - 1}]
        for {set band $low} {$band <= $high} {incr band} {
            dict lappend taken [expr {$first + $band * $height}] [list [$box xMin] [$box xMax]]
        }
    }
    return $taken
}

# A master's signal pins on Metal1 in a row of one orientation, from the
# cell's lower left corner
proc master_pins {master orient} {
    set key [list [$master getName] $orient]
    if {[dict exists $::master_pin_cache $key]} {
        return [dict get $::master_pin_cache $key]
    }
    set height [$master getHeight]
    set boxes {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal1"} {
                    continue
                }
                if {$orient eq "MX"} {
                    lappend boxes [list [$box xMin] [expr {$height - [$box yMax]}] [$box xMax] [expr {$height - [$box yMin]}]]
                } else {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    dict set ::master_pin_cache $key $boxes
    return $boxes
}
set master_pin_cache [dict create]

proc overlaps {box others} {
    lassign $box x1 y1 x2 y2
    foreach other $others {
        lassign $other a1 b1 a2 b2
        if {$a1 < $x2 && $x1 < $a2 && $b1 < $y2 && $y1 < $b2} {
            return 1
        }
    }
    return 0
}

# Whether a master at x in the band at y breaks the rules above
proc site_conflicts {shapes master orient x y} {
    set width [$master getWidth]
    set height [$master getHeight]
    set metal1 {}
    if {[dict exists $shapes [list Metal1 $y]]} {
        set metal1 [dict get $shapes [list Metal1 $y]]
    }
    if {[overlaps [list [expr {$x - $::clear_metal1_margin}] [expr {$y + 1}] \
                       [expr {$x + $width + $::clear_metal1_margin}] [expr {$y + $height - 1}]] $metal1]} {
        return 1
    }
    if {![dict exists $shapes [list Metal2 $y]]} {
        return 0
    }
    set metal2 [dict get $shapes [list Metal2 $y]]
    set m $::clear_pin_margin
    foreach pin [master_pins $master $orient] {
        lassign $pin x1 y1 x2 y2
        if {[overlaps [list [expr {$x + $x1 - $m}] [expr {$y + $y1 - $m}] [expr {$x + $x2 + $m}] [expr {$y + $y2 + $m}]] $metal2]} {
            return 1
        }
    }
    return 0
}

proc span_free {taken x1 x2} {
    foreach span $taken {
        lassign $span a b
        if {$a < $x2 && $x1 < $b} {
            return 0
        }
    }
    return 1
}

# Moves each named cell that lies on kept wires to the nearest clear site
proc clear_sites {names kept} {
    if {![llength $names]} {
        return
    }
    set block [ord::get_db_block]
    set bands [row_bands]
    set shapes [kept_row_shapes $kept $bands]
    set ys [lsort -integer [dict keys $bands]]
    set first [lindex $ys 0]
    set height [lindex [dict get $bands $first] 0 4]
    set movers [dict create]
    foreach name [cells_on_wires [lsort $names] $shapes] {
        dict set movers $name [[$block findInst $name] getLocation]
    }
    set taken [row_occupancy $bands $movers]
    set moved 0
    set total 0
    foreach name [dict keys $movers] {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        set width [$master getWidth]
        lassign [dict get $movers $name] tx ty
        set best ""
        set best_cost 0
        for {set step 0} {$step <= 2 * $::clear_row_reach} {incr step} {
            set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2)}]
            set y [expr {$ty + $offset * $height}]
            if {$best ne "" && abs($y - $ty) >= $best_cost} {
                break
            }
            if {![dict exists $bands $y]} {
                continue
            }
            set spans {}
            if {[dict exists $taken $y]} {
                set spans [dict get $taken $y]
            }
            foreach band [dict get $bands $y] {
                lassign $band row_x1 row_x2 orient pitch
                # sites outward from the target, left and right
                set start [expr {$row_x1 + (($tx - $row_x1) / $pitch) * $pitch}]
                set start [expr {min(max($start, $row_x1), $row_x2 - $width)}]
                foreach direction {-1 1} {
                    for {set x [expr {$direction > 0 ? $start + $pitch : $start}]} \
                        {$x >= $row_x1 && $x + $width <= $row_x2 && abs($x - $tx) <= $::clear_x_reach} \
                        {incr x [expr {$direction * $pitch}]} {
                        set cost [expr {abs($x - $tx) + abs($y - $ty)}]
                        if {$best ne "" && $cost >= $best_cost} {
                            break
                        }
                        if {[span_free $spans $x [expr {$x + $width}]]
                            && ![site_conflicts $shapes $master $orient $x $y]} {
                            set best [list $x $y $orient]
                            set best_cost $cost
                            break
                        }
                    }
                }
            }
        }
        if {$best eq ""} {
            error "eco: no site clear of kept wires for $name within reach"
        }
        lassign $best x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict lappend taken $y [list $x [expr {$x + $width}]]
        incr moved
        incr total $best_cost
    }
    set dbu [$block getDbUnitsPerMicron]
    puts "eco: [dict size $movers] of [llength $names] cells on kept wires moved, [format %.1f [expr {$moved ? double($total) / $moved / $dbu : 0}]] um on average"

    # The legaliser reads the moves, so that the fill placed after sees them;
    # it must leave every cell where it is
    set status [lock_cells $names]
    detailed_placement
    unlock_cells $status
    set left [cells_on_wires $names $shapes]
    if {[llength $left]} {
        error "eco: [llength $left] cells left on kept wires: [lrange $left 0 9]"
    }
}

# Cells that lie on kept wires
proc cells_on_wires {names shapes} {
    set block [ord::get_db_block]
    set left {}
    foreach name $names {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        if {[site_conflicts $shapes [$inst getMaster] [$inst getOrient] $x $y]} {
            lappend left $name
        }
    }
    return $left
}
