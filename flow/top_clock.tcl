# ---------------------------------------------------------------
# top_clock.tcl : clk_smp arrival at the top's and channels' sinks
# ---------------------------------------------------------------

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

# Channel latency to the earliest and the latest sink, from the view
proc channel_latency {} {
    set view [open [lindex [glob $::env(BLOCK_VIEWS)/*_slow.lib] 0]]
    set text [read $view]
    close $view
    set latency {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
        if {![regexp $pattern $text -> value]} {
            error "no $type in the slow timing view"
        }
        lappend latency $value
    }
    return $latency
}

# Earliest and latest clock arrival over a set of pins
proc arrival_range {pins} {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# The top's clk_smp sinks, the observation SRAMs' write clocks included
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock clk_smp -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell eq $::partition
            || ([string match RM_* $cell] && ![string match */$::sram_write_clock_pin [get_full_name $pin]])} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# Channel sinks at the slow corner: the pins' arrival plus the view's
# latency to the earliest and the latest sink
proc channel_sink_range {latency} {
    set pins [get_pins [lmap name $::scan_blocks {string cat $name / $::scan_block_clock}]]
    lassign [arrival_range $pins] earliest latest
    return [list [expr {$earliest + [lindex $latency 0]}] [expr {$latest + [lindex $latency 1]}]]
}

# Register sinks that arrive before low get a delay buffer: ahead of
# their leaf where a register leaf drives them, else ahead of the pin.
# A leaf whose latest sink would pass limit is left as it is. With beside,
# each buffer is placed at its load, so that the new net that carries no
# parasitics yet is a short one. Returns the number of buffers.
proc delay_early_sinks {low limit step stem {beside 0}} {
    set leaf_pattern "clkbuf_leaf_*_[lindex $::leaf_trees 0]"
    set early  [dict create]
    set latest [dict create]
    foreach pin [register_clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set driver  [driver_of [[sta::sta_to_db_pin $pin] getNet]]
        if {$driver ne "" && [string match $leaf_pattern [$driver getName]]} {
            set load [$driver getName]/A
        } else {
            set load [get_full_name $pin]
        }
        if {![dict exists $latest $load] || $arrival > [dict get $latest $load]} {
            dict set latest $load $arrival
        }
        if {$arrival < $low} {
            dict set early $load 1
        }
    }
    set count 0
    foreach load [dict keys $early] {
        if {[dict get $latest $load] + $step > $limit} {
            continue
        }
        incr count
        set name ${stem}_[incr ::clock_delay_count]
        set pin [sta::find_pin $load]
        insert_buffer -buffer_cell $::tree_delay_cell -load_pins $pin \
            -buffer_name clkbuf_$name -net_name clknet_$name
        if {$beside} {
            # At the pin itself: a macro's origin lies far from its clock
            # pin (run 022: the delay buffer of u_observe1.u_macro/A_CLK
            # stood at the macro's origin, on nets of 629 and 598 um)
            set term   [sta::sta_to_db_pin $pin]
            set buffer [driver_of [$term getNet]]
            $buffer setLocation {*}[term_xy $term]
            $buffer setPlacementStatus PLACED
        }
    }
    return $count
}

# ---------------------------------------------------------------
# Port skew in shift
# ---------------------------------------------------------------
# In shift both clock multiplexers pass clk_scan, which reaches them at
# about the same time, but the clk_ahb tree below its multiplexer is about
# 0.6 ns shorter than the clk_smp tree, which is balanced against the
# channels' latency. The clk_ahb registers on the AHB ports then sit far
# before the mean clk_scan arrival, against which sign-off holds every
# register on a port path to 1.2 ns: 1.07 ns in run 016 and 1.39 ns in the
# clean build of run 015, whose clk_ahb tree came 0.26 ns earlier. The
# same offset is hold slack taken from every path from a clk_ahb register
# to a clk_smp register in shift, which the shift repair gave delay cells
# that the bridge's crossings then carry in func against their 8.474 ns
# bound. Delay buffers ahead of the clk_ahb multiplexer's clk_scan input
# move the clk_ahb registers later in shift only; in func that input is
# held off by case analysis.

# Registers on port paths, found through the netlist from the data ports
# (not the clocks, the reset ports or the ports under case analysis) to a
# register's data pins, and from the outputs back to a register's output,
# with their clock pins' arrival midway between early and late, as
# sign-off counts port skew. (Timing paths from the inputs do not serve:
# with scan_mode selecting the clock, a search from the ports never ends.)
proc port_register_arrivals {} {
    set skip [concat $::test_case_ports scan_en [lmap port [all_inputs] {
        set name [get_full_name $port]
        expr {[string match clk_* $name] || [string match rst_* $name] ? $name : [continue]}
    }]]
    set block [ord::get_db_block]
    set sequential [dict create]
    # (keyed by the database's names, whose brackets carry escapes)
    foreach cell [all_registers -cells] {
        dict set sequential [[sta::sta_to_db_inst $cell] getName] $cell
    }
    set registers [dict create]
    set seen [dict create]
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [lsearch -exact $skip [$bterm getName]] < 0} {
            lappend nets [$bterm getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[dict exists $sequential [$inst getName]]} {
                if {[[$term getMTerm] getName] in {D SCD}} {
                    dict set registers [$inst getName] 1
                }
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    set seen [dict create]
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend nets [$bterm getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set inst [driver_of $net]
        if {$inst eq ""} {
            continue
        }
        if {[dict exists $sequential [$inst getName]]} {
            dict set registers [$inst getName] 1
            continue
        }
        foreach in [$inst getITerms] {
            if {[$in isInputSignal]} {
                lappend nets [$in getNet]
            }
        }
    }
    set arrivals {}
    foreach name [dict keys $registers] {
        set cell [dict get $sequential $name]
        set ref  [get_property $cell ref_name]
        if {$ref eq $::partition || [string match RM_* $ref]} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"] {
            set late [get_property $pin arrival_max_rise]
            if {$late ne ""} {
                lappend arrivals [get_full_name $pin] \
                    [expr {($late + [get_property $pin arrival_min_rise]) / 2.0}]
            }
        }
    }
    if {![llength $arrivals]} {
        error "no register on a port path"
    }
    return $arrivals
}

# Largest distance of a port register from the mean clk_scan arrival at a
# corner, with the pin that sets it, its arrival and the mean
proc shift_port_skew {corner} {
    set mean [mean_clock_arrival clk_scan $corner]
    set worst -1.0
    foreach {pin arrival} [port_register_arrivals] {
        if {abs($arrival - $mean) > $worst} {
            set worst [expr {abs($arrival - $mean)}]
            set worst_pin $pin
            set worst_arrival $arrival
        }
    }
    return [list $worst $worst_pin $worst_arrival $mean]
}

# The clock multiplexer that a clock pin's tree hangs from, up through each
# driver's clock or buffer input
proc clock_mux_of {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set inst [driver_of $net]
        if {$inst eq ""} {
            return ""
        }
        if {[string match "u_clocking.*_clock_mux.*" [$inst getName]]} {
            return [$inst getName]
        }
        set next "NULL"
        foreach name {CLK A} {
            set term [$inst findITerm $name]
            if {$term ne "NULL"} {
                set next [$term getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

# Delay buffers ahead of the clk_ahb multiplexer's clk_scan input, one at a
# time, each beside the multiplexer, until the port skew at the corner is
# within goal. The skew after each buffer is predicted from the arrivals
# before the first: the clk_ahb registers move by the added delay from the
# end of the clk_scan net to the multiplexer's output, and the mean by that
# delay times the clk_ahb registers' share of the mean. (Timed afresh, a
# net that loses a pin also loses its extracted parasitics, so that the
# registers read 0.3 ns early after the first buffer on run 016's routed
# top. The delay counted from the net's end leaves that out; with the
# sharp slew that the net then gives, it reads the first buffer short,
# so that the chain comes out longer rather than shorter.) The
# loop stops where the worst register is not a clk_ahb one before the
# mean, which a further buffer would not help. Returns the number of
# buffers.
proc delay_shift_ahb_clock {goal corner stem {estimate ""}} {
    set load [sta::find_pin $::shift_ahb_mux_pin]
    set mux  [[[sta::sta_to_db_pin $load] getInst] getName]
    set mean [mean_clock_arrival clk_scan $corner]
    set registers {}
    foreach {name arrival} [port_register_arrivals] {
        set pin [get_pins $name]
        lappend registers [list $name $arrival [expr {[clock_mux_of $pin] eq $mux}]]
    }
    set all 0
    set ahb 0
    foreach pin [all_registers -clock_pins] {
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        if {$ref eq $::partition || [string match RM_* $ref]} {
            continue
        }
        incr all
        if {[clock_mux_of $pin] eq $mux} {
            incr ahb
        }
    }
    set share [expr {double($ahb) / $all}]
    puts [format "shift: %d of %d registers on %s, mean clk_scan arrival %.3f ns at %s" $ahb $all $mux $mean $corner]
    set output [sta::find_pin $mux/X]
    set base [expr {[get_property $output arrival_max_rise] - [get_property $load arrival_max_rise]}]
    set count 0
    set delay 0.0
    while 1 {
        set worst -1.0
        foreach register $registers {
            lassign $register name arrival on_ahb
            set moved [expr {$arrival + ($on_ahb ? $delay : 0.0)}]
            set distance [expr {abs($mean + $share * $delay - $moved)}]
            if {$distance > $worst} {
                set worst $distance
                set worst_register [list $name $moved $on_ahb]
            }
        }
        lassign $worst_register name moved on_ahb
        puts [format "shift port skew at %s, predicted: %.3f ns at %s (%.3f ns), %d buffers of %.3f ns" \
                  $corner $worst $name $moved $count $delay]
        if {$worst <= $goal || !$on_ahb || $moved > $mean + $share * $delay || $count >= $::shift_delay_limit} {
            return $count
        }
        set name ${stem}_[incr count]
        insert_buffer -buffer_cell $::shift_delay_cell -load_pins $load \
            -buffer_name clkbuf_$name -net_name clknet_$name
        set term   [sta::sta_to_db_pin $load]
        set buffer [driver_of [$term getNet]]
        $buffer setLocation {*}[[$term getInst] getLocation]
        $buffer setPlacementStatus PLACED
        if {$count == 1} {
            set chain_input [sta::find_pin [$buffer getName]/A]
        }
        if {$estimate ne ""} {
            estimate_parasitics $estimate
        }
        set delay [expr {[get_property $output arrival_max_rise] - [get_property $chain_input arrival_max_rise] - $base}]
    }
}

# ---------------------------------------------------------------
# Planned trunks and the clock nets' spans
# ---------------------------------------------------------------
# A chain of repeaters between a net's driver and its loads: the first
# repeater is fed from the net, the loads move to the last, and each
# stands at one of the points given (x y pairs in um). Returns the
# repeaters.
proc build_trunk {net points stem} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::clock_trunk_cell]
    set loads  {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    set input   $net
    set buffers {}
    set index   0
    foreach {x y} $points {
        incr index
        set buffer [odb::dbInst_create $block $master clkbuf_${stem}_$index]
        set output [odb::dbNet_create $block clknet_${stem}_$index]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $output
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        set input $output
    }
    foreach term $loads {
        $term disconnect
        $term connect $input
    }
    puts [format "trunk %s: %d repeaters from %s to %d loads" $stem [llength $buffers] [$net getName] [llength $loads]]
    return $buffers
}

# Points evenly spaced, at most pitch apart, on the straight line from
# (x0, y0) to (x1, y1): the first one step from the start, the last at
# the end
proc trunk_points {x0 y0 x1 y1 pitch} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count  [expr {max(1, int(ceil($length / $pitch - 1e-9)))}]
    set points {}
    for {set k 1} {$k <= $count} {incr k} {
        lappend points [expr {$x0 + ($x1 - $x0) * $k / $count}] [expr {$y0 + ($y1 - $y0) * $k / $count}]
    }
    return $points
}

# The clock network's nets, from the clock ports through buffers,
# inverters and the multiplexers' data inputs. Each is listed with its
# driver's master, whether it reaches a sink (any other load but an
# antenna diode), the half perimeter of its pins' box in um, and its
# limit.
proc clock_net_spans {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set nets  {}
    foreach port {clk_smp clk_ahb clk_scan} {
        lappend nets [[$block findBTerm $port] getNet]
    }
    set seen  [dict create]
    set spans {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set xs {}
        set ys {}
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set driver "port"
        set sink 0
        foreach term [$net getITerms] {
            set inst   [$term getInst]
            set master [[$inst getMaster] getName]
            lassign [$term getAvgXY] found x y
            if {!$found} {
                set box [$inst getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend xs $x
            lappend ys $y
            if {[$term isOutputSignal]} {
                set driver $master
                continue
            }
            set pin [[$term getMTerm] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]
                || ([string match "u_clocking.*_clock_mux.*" [$inst getName]] && $pin in {A0 A1})} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {$master ne $::antenna_diode} {
                set sink 1
            }
        }
        set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                               + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        if {$sink} {
            set limit $::clock_leaf_limit
        } elseif {$driver eq $::clock_trunk_cell} {
            set limit $::clock_trunk_limit
        } else {
            set limit $::clock_other_trunk_limit
        }
        lappend spans [list [$net getName] $driver $sink $span $limit]
    }
    return $spans
}

# Clock nets whose pins span more than their limit, printed; with stop,
# the step ends in an error if there is one
proc check_clock_spans {label {stop 1}} {
    set over {}
    set longest 0.0
    set spans [clock_net_spans]
    foreach entry $spans {
        lassign $entry name driver sink span limit
        set longest [expr {max($longest, $span)}]
        if {$span > $limit} {
            lappend over $entry
            puts [format "%s: clock net %s (%s, %s) spans %.1f um, limit %.1f um" $label \
                      $name $driver [expr {$sink ? "sinks" : "trunk"}] $span $limit]
        }
    }
    puts [format "%s: %d clock nets, longest span %.1f um, %d over their limit" $label \
              [llength $spans] $longest [llength $over]]
    if {$stop && [llength $over]} {
        error "$label: [llength $over] clock nets over their span limit"
    }
    return $over
}

# Location of a pin in dbu: its shapes' centre, else its cell's centre
proc term_xy {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Half perimeter in um of a net's pins' box, with the points given (dbu)
# added and the pin skipped
proc pins_span {net {points {}} {skip ""}} {
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        if {$term eq $skip} {
            continue
        }
        lassign [term_xy $term] x y
        lappend xs $x
        lappend ys $y
    }
    foreach {x y} $points {
        lappend xs $x
        lappend ys $y
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

# A leaf of a tree like the leaf given, fed from the branch net and placed
# at (x, y) in dbu; returns its output net
proc twin_leaf {leaf branch x y name} {
    set block [ord::get_db_block]
    set twin  [odb::dbInst_create $block [$leaf getMaster] $name]
    set net   [odb::dbNet_create $block clknet_[string range $name 7 end]]
    $net setSigType CLOCK
    [$twin findITerm A] connect $branch
    [$twin findITerm X] connect $net
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    return $net
}

# Sinks on a tree's branch nets
# The tree builder hangs a lone register on a branch now and then (run
# 020: u_bridge.held_word[3] and ahb_hrdata[16] on level-3 branches of
# the clk_ahb tree, whose nets then reached sinks over 335 and 362 um,
# against the leaf limit of 300 um). Each sink on the output of a
# buffer of the tree that is not a leaf moves to the nearest leaf of the
# tree that has a load to spare and stays within the limit with it, or
# else to a twin of the nearest leaf, fed from the sink's branch and
# placed at the sink. Returns the number of sinks moved.
proc move_branch_sinks {tree limit} {
    set block    [ord::get_db_block]
    set leaves   {}
    set branches {}
    foreach inst [$block getInsts] {
        if {[string match "clkbuf_leaf_*_$tree*" [$inst getName]]} {
            lappend leaves $inst
        } elseif {[string match "clkbuf_*_$tree" [$inst getName]]} {
            lappend branches $inst
        }
    }
    set moved 0
    set twins 0
    foreach branch $branches {
        set net [[$branch findITerm X] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach term [$net getITerms] {
            set master [[$term getInst] getMaster]
            if {![$term isInputSignal] || [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
                || [$master getName] eq $::antenna_diode} {
                continue
            }
            lassign [term_xy $term] sink_x sink_y
            set best ""
            set nearest ""
            foreach leaf $leaves {
                lassign [$leaf getLocation] x y
                set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
                if {$nearest eq "" || $distance < $nearest_distance} {
                    set nearest $leaf
                    set nearest_distance $distance
                }
                set leaf_net [[$leaf findITerm X] getNet]
                if {[llength [$leaf_net getITerms]] - 1 >= $::cts_cluster_size
                    || [pins_span $leaf_net [list $sink_x $sink_y]] > $limit} {
                    continue
                }
                if {$best eq "" || $distance < $best_distance} {
                    set best $leaf_net
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                if {$nearest eq ""} {
                    error "$tree: no leaf for the sink [[$term getInst] getName]"
                }
                set best [twin_leaf $nearest $net $sink_x $sink_y [$nearest getName]_branch_[incr twins]]
                lappend leaves [$block findInst [$nearest getName]_branch_$twins]
            }
            $term disconnect
            $term connect $best
            incr moved
            puts "$tree: [[$term getInst] getName] moved from [$net getName] to [$best getName]"
        }
    }
    puts "$tree: $moved sinks moved off its branches, $twins twin leaves"
    return $moved
}

# Leaf nets over the span limit
# The tree builder's clusters take a far sink now and then (run 019's
# first tree: a lockup latch 390 um from the rest of its leaf, and a
# register 400 um from seven others). While a leaf's pins span more than
# the limit, its sink farthest from the leaf buffer moves to the nearest
# other leaf of the tree that has a load to spare and stays within the
# limit with it, or else to a twin of its own leaf, fed from the same
# branch and placed at the sink. Returns the number of sinks moved.
proc repair_leaf_spans {pattern limit} {
    set block  [ord::get_db_block]
    set leaves {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend leaves $inst
        }
    }
    set moved 0
    set twins 0
    foreach leaf $leaves {
        set net [[$leaf findITerm X] getNet]
        while {[pins_span $net] > $limit} {
            lassign [$leaf getLocation] leaf_x leaf_y
            set far ""
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} {
                    continue
                }
                lassign [term_xy $term] x y
                set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
                if {$far eq "" || $distance > $far_distance} {
                    set far $term
                    set far_distance $distance
                }
            }
            lassign [term_xy $far] sink_x sink_y
            set best ""
            foreach other $leaves {
                set other_net [[$other findITerm X] getNet]
                if {$other eq $leaf || [llength [$other_net getITerms]] - 1 >= $::cts_cluster_size
                    || [pins_span $other_net [list $sink_x $sink_y]] > $limit} {
                    continue
                }
                lassign [$other getLocation] x y
                set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $other_net
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                set name [$leaf getName]_twin_[incr twins]
                set best [twin_leaf $leaf [[$leaf findITerm A] getNet] $sink_x $sink_y $name]
                lappend leaves [$block findInst $name]
            }
            $far disconnect
            $far connect $best
            incr moved
        }
    }
    puts "leaf spans over [format %.0f $limit] um: $moved sinks moved, $twins twin leaves"
    return $moved
}

# Branch nets over a smaller buffer's trunk limit get a driver of the
# trunk cell, whose limit is longer
proc upsize_long_branches {pattern} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::clock_trunk_cell]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || [[$inst getMaster] getName] eq $::clock_trunk_cell} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [pins_span $net] <= $::clock_other_trunk_limit} {
            continue
        }
        set sinks 0
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$term getInst] getMaster] getName]]} {
                set sinks 1
            }
        }
        if {!$sinks} {
            $inst swapMaster $master
            incr count
        }
    }
    puts "branches over [format %.0f $::clock_other_trunk_limit] um given $::clock_trunk_cell: $count"
    return $count
}

# Trunk nets over their limit
# A tree node that the tree builder left far from some of its loads (run
# 019's first tree: a branch buffer 680 um from two leaves at the east
# edge) gets a repeater of the trunk cell halfway to its farthest load,
# which moves to it, one load a round. Returns the number of repeaters.
proc repair_trunk_spans {margin} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::clock_trunk_cell]
    set count 0
    foreach entry [clock_net_spans] {
        lassign $entry name driver sink span limit
        if {$sink || $driver eq "port" || $span <= $limit - $margin} {
            continue
        }
        set net   [$block findNet $name]
        set drive [driver_of $net]
        lassign [$drive getLocation] drive_x drive_y
        set reach [expr {($limit - $margin) / 2.0 * $dbu}]
        set far {}
        set xs {}
        set ys {}
        set farthest 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            lassign [term_xy $term] x y
            set distance [expr {abs($x - $drive_x) + abs($y - $drive_y)}]
            if {$distance > $reach && $distance > $farthest} {
                set farthest $distance
                set far  [list $term]
                set xs   [list $x]
                set ys   [list $y]
            }
        }
        if {![llength $far]} {
            continue
        }
        set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        incr count
        set index    [incr ::span_repeaters]
        set repeater [odb::dbInst_create $block $master clkbuf_span_$index]
        set output   [odb::dbNet_create $block clknet_span_$index]
        $output setSigType CLOCK
        [$repeater findITerm A] connect $net
        [$repeater findITerm X] connect $output
        $repeater setLocation [expr {($drive_x + $centre_x) / 2}] [expr {($drive_y + $centre_y) / 2}]
        $repeater setPlacementStatus PLACED
        foreach term $far {
            $term disconnect
            $term connect $output
        }
        puts [format "%s: %.1f um, %d far loads on repeater %s" $name $span [llength $far] [$repeater getName]]
    }
    puts "trunk nets over their limit: $count repeaters"
    return $count
}
