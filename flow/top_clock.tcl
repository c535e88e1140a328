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
# A leaf whose latest sink would pass limit is left as it is. Returns
# the number of buffers.
proc delay_early_sinks {low limit step stem} {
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
        insert_buffer -buffer_cell $::tree_delay_cell -load_pins [sta::find_pin $load] \
            -buffer_name clkbuf_$name -net_name clknet_$name
    }
    return $count
}
