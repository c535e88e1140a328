# ---------------------------------------------------------------
# top_clock_eco.tcl : clk_smp sinks balanced on the routed top
# ---------------------------------------------------------------
# The tree step balances the top's register sinks against the channels'
# on placement estimates, which put the latest register 0.07 ns early and
# the register window 0.1 ns narrow against flat timing (run 014), so the
# flat skew of 0.66 to 0.78 ns turned on a single delay stage. Here the
# early register sinks are delayed once more on sign-off's extraction,
# up to the skew goal against the channels' latest sink and no further
# than the insertion goal.
#
# Register clock pins that the tree reaches over a long wire get a buffer
# beside them on the same extraction, and setup is repaired after the
# edits with a margin.
#
# Runs on the top after detail_route.tcl and writes 5_2_route back.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl
source $::env(FLOW_DIR)/top_clock.tcl

set corners slow
load_stage 5_2_route
set block [ord::get_db_block]

# Parasitics as sign-off extracts them, in a session of its own
set ::env(STAGE) 5_2_route
exec openroad -no_init -threads $::env(THREADS) -exit $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
set spef $::result_dir/parasitics/5_2_route.slow.spef
read_spef -corner slow $spef
set ::clock_tree_built 1
read_constraints func
read_spef -corner slow $spef

# Sinks before and after, on the extracted wires
set latency [channel_latency]
proc report_sinks {label} {
    lassign [arrival_range [register_clock_pins]] first last
    lassign [channel_sink_range $::latency] channel_first channel_last
    set skew [expr {max($last, $channel_last) - min($first, $channel_first)}]
    puts [format "%s: register sinks %.3f to %.3f ns, channel sinks %.3f to %.3f ns, skew %.3f ns" \
              $label $first $last $channel_first $channel_last $skew]
    return [list $first $last $channel_first $channel_last]
}
lassign [report_sinks "clock eco, before"] first last channel_first channel_last
set low [expr {$channel_last - $clock_eco_skew}]

# Register clock pins over the slew goal
# The tree builder can reach a lone sink far from the strip over one wire:
# a clk_ahb register in the centre channel 1.2 mm north of its branch
# buffer read 274 ps against 150 at the typical corner. Each such pin gets
# a buffer beside it.
proc slow_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell eq $::partition || [string match RM_* $cell]} {
            continue
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $::clock_eco_slew} {
            lappend pins $pin
        }
    }
    return $pins
}
set slow_pins [slow_clock_pins]
puts "clock eco: [llength $slow_pins] register clock pins over [format %.3f $clock_eco_slew] ns"

# Delay passes and slew buffers, once incremental routing follows the
# netlist
# The new nets carry no extracted parasitics, which leaves each new
# buffer's short wire out of the estimate.
proc eco_edits {} {
    set delayed 0
    for {set pass 1} {$pass <= $::leaf_balance_passes} {incr pass} {
        set count [delay_early_sinks $::low $::clock_eco_latest $::tree_delay_step eco_delay 1]
        report_sinks "clock eco, pass $pass, $count buffers"
        if {!$count} {
            break
        }
        incr delayed $count
    }
    puts "clock eco: $delayed delay buffers, register sinks aimed at [format %.3f $::low] ns or later"

    set index 0
    foreach pin $::slow_pins {
        set name eco_slew_[incr index]
        insert_buffer -buffer_cell $::tree_delay_cell -load_pins $pin \
            -buffer_name clkbuf_$name -net_name clknet_$name
        set term   [sta::sta_to_db_pin $pin]
        set buffer [driver_of [$term getNet]]
        $buffer setLocation {*}[[$term getInst] getLocation]
        $buffer setPlacementStatus PLACED
        puts "clock eco: [get_full_name $pin] buffered beside its register"
    }

    # Setup after the clock edits, on the same extraction: delaying the
    # register sinks takes slack from the paths that they launch, and no
    # later step repairs setup (the clean build of run 015 missed by
    # 0.029 ns at sign-off, 0.140 ns flat, on the bridge's crossing)
    report_worst_slack -max -digits 3
    repair_timing -setup -setup_margin $::clock_eco_setup_margin -repair_tns 100
    report_worst_slack -max -digits 3
}

set setup_short [expr {[sta::worst_slack -max] < $clock_eco_setup_margin}]
puts [format "clock eco: worst setup slack %.3f ns, margin %.3f ns" [sta::worst_slack -max] $clock_eco_setup_margin]
if {$first < $low || [llength $slow_pins] || $setup_short} {
    source $::env(FLOW_DIR)/eco_route.tcl
} else {
    puts "clock eco: no register sink before [format %.3f $low] ns, no slow clock pin and no setup slack under the margin"
}
check_clock_spans "clock eco" 0
save_stage 5_2_route
