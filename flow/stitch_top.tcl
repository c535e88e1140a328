# ---------------------------------------------------------------
# stitch_top.tcl : the top's scan chains, through the channels
# ---------------------------------------------------------------
# Chain k runs from scan_in[k] through segment k of the top's scan flops
# of each clock in turn (clk_ahb, then clk_smp), then through segment k of
# each channel from west to east, and ends in a rising-edge register
# beside scan_out[k] (specification, section 14). A lockup latch, transparent
# while its clock is low, ends every segment: at the change from clk_ahb
# to clk_smp, ahead of each channel and behind it. Each latch is clocked
# by the root net of the segment that it ends, so that the segment's
# next stage sees its data change half a period after the launch.
#
# Runs on the placed top (3_place), writes the stitched database back, and
# leaves the new cells legalized for the clock tree stage.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl

load_stage 3_place
read_constraints func

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "no cell $name"
    }
    return $found
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# A new instance at a location in microns, legalized later
proc new_cell {cell name x y} {
    set inst [odb::dbInst_create $::block [master $cell] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    return [odb::dbNet_create $::block $name]
}

proc net_of {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

# Removes a tie cell whose output has no load left
proc drop_idle_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set terms [$net getITerms]
    if {[llength $terms] != 1} {
        return
    }
    set inst [[lindex $terms 0] getInst]
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        return
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# ---------------------------------------------------------------
# Scan flops of each clock, in placement order
# ---------------------------------------------------------------
# Serpentine over upright columns, since the strip is long and low. A
# synchronizer's first stage is followed by its second stage, so that it
# never ends a segment and drives nothing else in shift.
proc next_stage {inst} {
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [$load getInst] ne $inst} {
            return [$load getInst]
        }
    }
    return ""
}

proc ordered_flops {clock} {
    set column [expr {round($::scan_column * $::dbu)}]
    set order  {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[$inst findITerm SCD] eq "NULL"} {
            error "register [$inst getName] of $clock has no scan input"
        }
        lassign [$inst getLocation] x y
        set index [expr {$x / $column}]
        lappend order [list $index [expr {$index % 2 ? -$y : $y}] $inst]
    }
    set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $order]] {
        lindex $entry 2
    }]
    foreach pattern $::sync_first_stages {
        foreach inst $flops {
            if {![string match $pattern [$inst getName]]} {
                continue
            }
            set second [next_stage $inst]
            if {$second eq "" || [lsearch -exact $flops $second] < 0} {
                error "synchronizer [$inst getName] has no scan second stage on $clock"
            }
            set flops [lsearch -all -inline -not -exact $flops $second]
            set flops [linsert $flops [expr {[lsearch -exact $flops $inst] + 1}] $second]
        }
    }
    return $flops
}

# Balanced segments, one a chain, none ending on a first stage
proc segments {flops chains} {
    set count [llength $flops]
    set start 0
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set end [expr {($chain + 1) * $count / $chains}]
        foreach pattern $::sync_first_stages {
            if {$end > $start && [string match $pattern [[lindex $flops [expr {$end - 1}]] getName]]} {
                incr end
            }
        }
        lappend result [lrange $flops $start [expr {$end - 1}]]
        set start $end
    }
    return $result
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}

set all_scan 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr all_scan
    }
}
set domain_scan 0
foreach {clock root} $scan_domains {
    set flops [ordered_flops $clock]
    incr domain_scan [llength $flops]
    set domain_segments($clock) [segments $flops $chains]
    puts "$clock: [llength $flops] scan flops"
}
if {$domain_scan != $all_scan} {
    error "scan flops by clock: $domain_scan, in the block: $all_scan"
}

# ---------------------------------------------------------------
# Lockup latches and the end register
# ---------------------------------------------------------------
# RESET_B of each new cell is tied high by a tie cell of its own.
proc tied_high {inst pin} {
    set name "[$inst getName]_tie"
    lassign [$inst getLocation] x y
    set tie [new_cell $::tie_high $name [microns $x] [microns $y]]
    set net [new_net ${name}_net]
    [$tie findITerm L_HI] connect $net
    [$inst findITerm $pin] connect $net
}

# A latch from the link net, clocked by the clock net, placed at x y;
# returns its output net
proc lockup {name link clock x y} {
    set latch [new_cell $::lockup_latch $name $x $y]
    [$latch findITerm D] connect $link
    hop [$latch findITerm D]
    [$latch findITerm GATE_N] connect $clock
    tied_high $latch RESET_B
    set out [new_net ${name}_q]
    [$latch findITerm Q] connect $out
    return $out
}

# Repeaters on a long chain hop
# The placer's repair puts its buffers on the straight line, which here
# crosses the channels, where no legal site lies near. A hop longer than
# the pitch gets repeaters along an L through the strip instead, first
# along the strip when it starts there and first down a side channel
# when it starts up one.
proc term_xy {term} {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
        return [pin_centre $term]
    }
    lassign [$inst getLocation] x y
    return [list [microns $x] [microns $y]]
}

proc hop {term} {
    set net [$term getNet]
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver $other
        }
    }
    if {$driver eq ""} {
        return
    }
    lassign [term_xy $driver] x0 y0
    lassign [term_xy $term] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int($length / $::hop_pitch)}]
    if {!$count} {
        return
    }
    regsub -all {[^A-Za-z0-9_]+} "[[$term getInst] getName]_[[$term getMTerm] getName]" _ name
    set name [string trim $name _]_hop
    $term disconnect
    set link $net
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$index * $length / ($count + 1)}]
        if {$y0 > $::strip_north} {
            set leg [expr {abs($y1 - $y0)}]
            set x [expr {$along < $leg ? $x0 : $x0 + ($x1 > $x0 ? 1 : -1) * ($along - $leg)}]
            set y [expr {$along < $leg ? $y0 + ($y1 > $y0 ? 1 : -1) * $along : $y1}]
        } else {
            set leg [expr {abs($x1 - $x0)}]
            set x [expr {$along < $leg ? $x0 + ($x1 > $x0 ? 1 : -1) * $along : $x1}]
            set y [expr {$along < $leg ? $y0 : $y0 + ($y1 > $y0 ? 1 : -1) * ($along - $leg)}]
        }
        set repeater [new_cell $::hop_buffer ${name}_$index $x $y]
        [$repeater findITerm A] connect $link
        set link [new_net ${name}_${index}_net]
        [$repeater findITerm X] connect $link
    }
    $term connect $link
}

proc pin_centre {term} {
    set box [$term getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Channels, west to east
set blocks {}
foreach name $scan_blocks {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no block $name"
    }
    lappend blocks $inst
}

set core  [$block getCoreArea]
set below [expr {4.0 * 3.78}]
set strip_north [expr {[microns [$core yMin]] + $strip_height}]

# ---------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------
for {set chain 0} {$chain < $chains} {incr chain} {
    set port_in  [$block findBTerm "scan_in\[$chain\]"]
    set port_out [$block findBTerm "scan_out\[$chain\]"]
    set latches  0
    set stem     scan_chain_$chain

    # Input port, buffered, to the first scan input
    set net_in [$port_in getNet]
    if {$net_in eq "NULL"} {
        set net_in [new_net "scan_in\[$chain\]"]
        $port_in connect $net_in
    }
    lassign [pin_centre $port_in] x y
    set head [new_cell sg13g2_buf_2 ${stem}_in_buffer [expr {$x + 5.0}] $y]
    [$head findITerm A] connect $net_in
    set link [new_net ${stem}_in]
    [$head findITerm X] connect $link

    # The top's scan flops, clock by clock
    set previous ""
    foreach {clock root} $scan_domains {
        set segment [lindex $domain_segments($clock) $chain]
        if {![llength $segment]} {
            error "chain $chain has no $clock scan flops"
        }
        # The latch goes beside the last flop of the launching clock,
        # among that clock's sinks. Beside the first flop of the next
        # clock, the tree builder hung it alone on a branch up to 1.1 mm
        # long, and its clock pin broke the slew limit (161 ps at typ).
        if {$previous ne ""} {
            lassign [$last_flop getLocation] x y
            set link [lockup ${stem}_lockup_to_$clock $link [net_of $previous] \
                          [microns $x] [microns $y]]
            incr latches
        }
        foreach inst $segment {
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $link
            hop $scan_data
            set link [[$inst findITerm Q] getNet]
            set last_flop $inst
        }
        puts "chain $chain, $clock: [llength $segment] flops, [[lindex $segment 0] getName] to [[lindex $segment end] getName]"
        set previous $root
    }

    # Segment k of each channel, a lockup latch ahead of each and behind
    # the last, placed below the channel's scan pins
    foreach inst $blocks {
        set scan_in  [$inst findITerm "scan_in\[$chain\]"]
        set scan_out [$inst findITerm "scan_out\[$chain\]"]
        lassign [pin_centre $scan_in] x y
        set link [lockup ${stem}_lockup_to_[$inst getName] $link [net_of $previous] \
                      $x [expr {$y - $below}]]
        incr latches
        set tied [$scan_in getNet]
        $scan_in disconnect
        drop_idle_tie $tied
        $scan_in connect $link
        hop $scan_in
        set link [new_net ${stem}_[$inst getName]_out]
        $scan_out connect $link
        set previous [[[$inst findITerm $scan_block_clock] getNet] getName]
    }
    lassign [pin_centre [$inst findITerm "scan_out\[$chain\]"]] x y
    set link [lockup ${stem}_lockup_to_end $link [net_of $previous] $x [expr {$y - $below}]]
    incr latches

    # End register beside the output port, on the last channel's clock
    lassign [pin_centre $port_out] x y
    set x [expr {$x - 20.0}]
    set last [new_cell $end_register ${stem}_end $x $y]
    [$last findITerm D] connect $link
    hop [$last findITerm D]
    [$last findITerm CLK] connect [net_of $previous]
    tied_high $last RESET_B
    set link [new_net ${stem}_end_q]
    [$last findITerm Q] connect $link

    # Output port, buffered, in place of its tie
    set tied [$port_out getNet]
    $port_out disconnect
    drop_idle_tie $tied
    set net_out [new_net "scan_out\[$chain\]"]
    $port_out connect $net_out
    set tail [new_cell sg13g2_buf_2 ${stem}_out_buffer [expr {$x + 10.0}] $y]
    [$tail findITerm A] connect $link
    [$tail findITerm X] connect $net_out
    puts "chain $chain: $latches lockup latches, through [llength $blocks] channels"
}

# Channel scan inputs left on a tie
foreach inst $blocks {
    foreach term [$inst getITerms] {
        if {[string match scan_in* [[$term getMTerm] getName]]} {
            set driver ""
            foreach other [[$term getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [[$other getInst] getMaster]
                }
            }
            if {$driver eq "" || [string match sg13g2_tie* [$driver getName]]} {
                error "[$inst getName]/[[$term getMTerm] getName] is not on a chain"
            }
        }
    }
}

# ---------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
check_supply_pins
set unconstrained [lindex [sta::check_timing_cmd 0 0 0 0 1 0 0] 0]
if {[llength $unconstrained]} {
    error "[lindex $unconstrained 0]: [lrange $unconstrained 1 10]"
}
save_stage 3_place
