# ---------------------------------------------------------------
# place.tcl : ECO cells placed, clocked and scanned
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl
source [file join [file dirname [info script]] common.tcl]
package require json

load_stage eco_1_logic
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set patch [json::json2dict [read_file $result_dir/eco_1_logic.json]]
set added [dict get $patch added]
set flops [dict get $patch new_flops]
set touched [dict create]

# New cells between what drives them and what they drive
# A cone's last gate stays beside the release cell that it drives, so that
# its net and the release's wire to it keep their course. Every other new
# gate moves to the mean of one point for each input, a new net's driver
# or the nearest pin of a release net, which that net's wire already
# reaches, and one point for its output, the mean of its loads. At the
# mean of all its pins, the gate that reads u_observe.marker_delay[15]
# landed north of u_observe0, and that release net, rerouted to it, crossed
# the SRAM. Towards its inputs alone, a cone's chain of gates spread along
# the bottom strip in a zigzag (eco_99 drove 115 fF back across 385 um to
# eco_95 in the build of e335a61, and the copied bridge decode missed setup
# by 1.29 ns at bridge_rdata). A new flop goes to the mean of every cell on
# its nets.
foreach name $added {
    set inst [$block findInst $name]
    $inst setPlacementStatus PLACED
}
set roots [dict get $patch roots]
set new_cells [dict create]
foreach name $added {
    dict set new_cells $name 1
}

# The columns between the channels carry release 1.3's wires from the top
# strip to the bottom one. A gate whose pins lie at both ends landed in
# the middle of the column (32 in the one between u_channel1 and
# u_channel2), and the global router found no room there for _0314_ up to
# eco_22. Such a gate goes to the nearer strip, and only its net crosses.
set band_bottom {}
set band_top {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        set box [$inst getBBox]
        if {$band_bottom eq "" || [$box yMin] < $band_bottom} {
            set band_bottom [$box yMin]
        }
        if {$band_top eq "" || [$box yMax] > $band_top} {
            set band_top [$box yMax]
        }
    }
}
proc strip_y {inst y} {
    global band_bottom band_top dbu
    if {$y <= $band_bottom || $y >= $band_top} {
        return $y
    }
    if {$y - $band_bottom < $band_top - $y} {
        return [expr {$band_bottom - [[$inst getMaster] getHeight] - $dbu}]
    }
    return [expr {$band_top + $dbu}]
}

proc settle {movable} {
    global block new_cells flops
    for {set round 0} {$round < 8} {incr round} {
        foreach name $movable {
            set inst [$block findInst $name]
            lassign [centre $inst] cx cy
            set xs {}
            set ys {}
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                set points {}
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {[$peer getName] ne $name} {
                        lappend points [list {*}[centre $peer] [$other isOutputSignal] [dict exists $new_cells [$peer getName]]]
                    }
                }
                foreach port [$net getBTerms] {
                    set box [$port getBBox]
                    lappend points [list [$box xMin] [$box yMin] 1 0]
                }
                if {$name in $flops} {
                    foreach point $points {
                        lappend xs [lindex $point 0]
                        lappend ys [lindex $point 1]
                    }
                    continue
                }
                if {![llength $points]} {
                    continue
                }
                if {[$term isOutputSignal]} {
                    set lx {}
                    set ly {}
                    foreach point $points {
                        lappend lx [lindex $point 0]
                        lappend ly [lindex $point 1]
                    }
                    lappend xs [expr {[::tcl::mathop::+ {*}$lx] / [llength $lx]}]
                    lappend ys [expr {[::tcl::mathop::+ {*}$ly] / [llength $ly]}]
                    continue
                }
                if {![$term isInputSignal]} {
                    continue
                }
                set driver [lsearch -inline -index 2 $points 1]
                if {$driver ne "" && [lindex $driver 3]} {
                    set best $driver
                } else {
                    set best ""
                    foreach point $points {
                        set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
                        if {$best eq "" || $distance < $best_distance} {
                            set best $point
                            set best_distance $distance
                        }
                    }
                }
                lappend xs [lindex $best 0]
                lappend ys [lindex $best 1]
            }
            if {[llength $xs]} {
                set y [expr {int([::tcl::mathop::+ {*}$ys] / [llength $ys])}]
                $inst setLocation [expr {int([::tcl::mathop::+ {*}$xs] / [llength $xs])}] [strip_y $inst $y]
            }
        }
    }
}

set movable {}
foreach name $added {
    if {$name ni $roots} {
        lappend movable $name
    }
}
settle $movable

# Fanout of the new drivers
# The kit's fanout limit is 8, and each enable in force reads 17 gates of
# its channel, so loads beyond 7 are split over buffers by position.
set buffers 0
foreach name $added {
    set inst [$block findInst $name]
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [set net [$term getNet]] eq "NULL"} {
            continue
        }
        set loads {}
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                lappend loads [list [lindex [centre [$other getInst]] 0] $other]
            }
        }
        if {[llength $loads] <= 7} {
            continue
        }
        set loads [lsort -integer -index 0 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first 6} {
            set group [lrange $loads $first [expr {$first + 5}]]
            incr buffers
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $fanout_buffer] eco_fanout_$buffers]
            set branch [odb::dbNet_create $block eco_fanout_net_$buffers]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            set xs {}
            set ys {}
            foreach load $group {
                set pin [lindex $load 1]
                $pin disconnect
                $pin connect $branch
                lassign [centre [$pin getInst]] x y
                lappend xs $x
                lappend ys $y
            }
            $buffer setLocation [expr {int([::tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {int([::tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $buffer setPlacementStatus PLACED
            lappend added [$buffer getName]
            dict set touched [$branch getName] 1
        }
        dict set touched [$net getName] 1
    }
}
puts "eco: $buffers fanout buffers"

# Clock leaves
# Each new flop joins the clk_smp register leaf with room for one more
# sink, and a release scan flop to chain behind, whose driver is nearest, and is placed among that leaf's sinks, so
# that the leaf stays within its wire limit.
set leaf_room [expr {($clock_leaf_limit - $clock_span_margin) * $dbu}]
set leaves {}
foreach net [$block getNets] {
    if {[string match clknet_leaf_*_smp_clock_regs [$net getName]]} {
        lappend leaves $net
    }
}
set leaves [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $leaves]
foreach name $flops {
    set flop [$block findInst $name]
    lassign [centre $flop] fx fy
    set best ""
    set best_distance 0
    foreach net $leaves {
        set sinks 0
        set scanned 0
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                incr sinks
                if {[[$term getInst] findITerm SCD] ne "NULL" && [[$term getInst] getName] ni $flops} {
                    incr scanned
                }
            }
        }
        if {$sinks >= $cts_cluster_size || !$scanned} {
            continue
        }
        lassign [centre [[lindex [driver_terms $net] 0] getInst]] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no clk_smp leaf with room for $name"
    }
    set xs {}
    set ys {}
    foreach term [$best getITerms] {
        if {[$term isInputSignal]} {
            lassign [centre [$term getInst]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    $flop setLocation [expr {int([::tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([::tcl::mathop::+ {*}$ys] / [llength $ys])}]
    [$flop findITerm CLK] connect $best
    dict set touched [$best getName] 1
    puts "eco: $name on [$best getName], [expr {$best_distance / $dbu}] um from its loads' centre"
}

# Scan
# Each new flop goes into its chain just ahead of the nearest flop on the
# same leaf, so that the new shift paths see no skew of their own.
foreach name $flops {
    set flop [$block findInst $name]
    set leaf [[$flop findITerm CLK] getNet]
    lassign [centre $flop] fx fy
    set next ""
    set next_distance 0
    foreach term [$leaf getITerms] {
        set peer [$term getInst]
        if {[$peer getName] in $flops || [$peer findITerm SCD] eq "NULL"} {
            continue
        }
        lassign [centre $peer] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$next eq "" || $distance < $next_distance} {
            set next $peer
            set next_distance $distance
        }
    }
    if {$next eq ""} {
        error "no scan flop on the leaf of $name"
    }
    set link [[$next findITerm SCD] getNet]
    [$flop findITerm SCD] connect $link
    [$flop findITerm SCE] connect [[$next findITerm SCE] getNet]
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect [[$flop findITerm Q] getNet]
    foreach net [list $link [[$flop findITerm SCE] getNet] [[$flop findITerm Q] getNet]] {
        dict set touched [$net getName] 1
    }
    puts "eco: $name scanned ahead of [$next getName]"
}

# New gates settle again among the moved flops
# The clock step moves each new flop by 170 to 430 um, and the o21ai_1 at
# kick_enable[1]'s D was left driving 116 fF of routed wire.
set new_cells [dict create]
foreach name $added {
    dict set new_cells $name 1
}
set movable {}
foreach name $added {
    if {$name ni $roots && $name ni $flops} {
        lappend movable $name
    }
}
settle $movable

# Electrical repair of the new nets alone
# Release nets are held, so repair_design sizes and buffers only the nets
# that the ECO's cells drive (the longest, to a new flop's D, read a slew
# of 3.4 ns at the slow corner on placement estimates).
set new_cells [dict create]
foreach name $added {
    dict set new_cells $name 1
}
set held {}
foreach net [$block getNets] {
    set drivers [driver_terms $net]
    if {![llength $drivers] || ![dict exists $new_cells [[[lindex $drivers 0] getInst] getName]]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
read_repair_constraints
estimate_parasitics -placement
repair_design -slew_margin $top_slew_margin -cap_margin $top_cap_margin

# Setup repair of the new cells alone
# Release cells are held too, so that repair_timing sizes only the ECO's
# own gates; it adds no buffer, since the cells added are a goal of the
# ECO (implementation document, section 13.2). The margin stands for the
# routed wires' course, longer than the placement estimate's: the copied
# bridge decode read -1.36 ns from sign-off's extraction of the routed
# build of e335a61, with 1.5 to 2 times the estimated load on its gates,
# and read +1.9 ns on this estimate after the placement above, so the
# margin takes in the whole of that decode.
set eco_setup_margin 3.0
set held_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $new_cells $name] && [dict exists $before $name] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
report_worst_slack -max -digits 3
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal
report_worst_slack -max -digits 3
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $name
    } elseif {![dict exists $new_cells $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
        error "repair_design or repair_timing resized the release cell $name"
    }
}

# Nets whose pins changed, for routing
foreach name $added {
    foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict get $patch touched_nets] {
    dict set touched $name 1
}

# Legal sites for the new cells alone, clear of kept wires
# The fill is placed again after, and the filler names each cell by its
# row and site, so every gap that no new cell touches gets its fill back
# unchanged.
remove_fillers
set status [lock_cells $added]
detailed_placement
unlock_cells $status
clear_sites $added [kept_nets $touched]
filler_placement $fill_cells
global_connect
check_placement -verbose

write_file $result_dir/eco_2_place.json [json_object [dict create \
    added [json_list $added] \
    touched_nets [json_list [lsort [dict keys $touched]]]]]
save_stage eco_2_place
