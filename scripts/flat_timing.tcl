# ---------------------------------------------------------------
# flat_timing.tcl : one mode and corner of ibfb timed flat
# ---------------------------------------------------------------

set mode        $::env(FLAT_MODE)
set channels    {u_channel0 u_channel1 u_channel2 u_channel3}
set top_spef    $::env(FLAT_TOP_SPEF)
set path_report $::env(FLAT_PATH_REPORT)

proc ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

proc name {object} {
    get_full_name $object
}

# Cells and SRAM of the corner, then both netlists linked with the
# channel as a netlist under each of its four instances, or, for the
# view comparison, the top alone with the channel's timing view
set view [expr {[info exists ::env(FLAT_CHANNEL_VIEW)] ? $::env(FLAT_CHANNEL_VIEW) : ""}]
read_liberty $::env(FLAT_CELL_LIB)
read_liberty $::env(FLAT_SRAM_LIB)
if {$view ne ""} {
    read_liberty $view
} else {
    read_verilog $::env(FLAT_CHANNEL_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ibfb
foreach instance $channels {
    if {[get_cells -quiet $instance] eq ""} {
        error "$instance is missing from the top netlist"
    }
}

source [file join [file dirname [info script]] joined_parasitics.tcl]
proc read_parasitics {} {
    if {$::view ne ""} {
        if {$::top_spef ne ""} {
            read_spef $::top_spef
        }
        return
    }
    read_joined_parasitics $::top_spef $::channels $::env(FLAT_CHANNEL_SPEF)
}
read_parasitics

# ---------------------------------------------------------------
# Constraints of the top
# ---------------------------------------------------------------
# The SDC reads the clock arrival at the registers for its port
# budgets, so it comes after the parasitics.
# The block's port budgets count from the mean clock arrival at the top's
# own registers, as the top's sign-off takes it with the channels and
# SRAMs as blocks (specification, section on port timing). Flat, the
# channels' registers would join the mean and move the reference about
# 0.6 ns later, so the register list that the SDC's helper reads is cut
# to the top's own while the SDC is read.
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
    set kept {}
    foreach object [::sta::flat_all_registers {*}$args] {
        set instance [expr {[catch {$object instance} owner] ? $object : $owner}]
        if {![regexp {^u_channel\d+/} [get_full_name $instance]]
            && ![string match RM_* [get_property $instance ref_name]]
            && [get_property $instance ref_name] ne "ibfb_channel"} {
            lappend kept $object
        }
    }
    return $kept
}
set ::clock_tree_built 1
puts "FLAT sdc begin"
source $::env(FLAT_SDC)
puts "FLAT sdc end"
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The loads that the SDC set after the first read reach the delay
# calculation only once the parasitics are read again.
read_parasitics
if {$view eq "" && $top_spef ne ""} {
    puts "FLAT joined [check_joined_capacitance $top_spef $channels $::env(FLAT_CHANNEL_SPEF)]"
}

# ---------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------
# A listed driver counts when its net has a load, so unconnected
# outputs (clock tree dummy loads, unused SRAM read ports) pass.
proc load_count {pin} {
    set net [$pin net]
    if {$net eq "NULL"} {
        return 0
    }
    set count 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            incr count
        }
    }
    $pins finish
    return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "report_parasitic_annotation gave no counts"
}
set section none
set unannotated {}
set partial_drivers {}
foreach line [split $text \n] {
    if {[string match "Found * partially*" $line]} {
        set section partial
    } elseif {[string match "Found *" $line]} {
        set section full
    } elseif {$section eq "full" && [regexp {^ (\S+)$} $line -> driver]} {
        set pin [sta::find_pin $driver]
        if {$pin eq "NULL"} {
            error "unannotated driver $driver not found"
        }
        if {[load_count $pin]} {
            lappend unannotated $driver
        }
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
        lappend partial_drivers $driver
    }
}
puts "FLAT annotation listed $listed loaded [llength $unannotated] partial [llength $partial_drivers]"
foreach driver [concat $unannotated $partial_drivers] {
    puts "FLAT unannotated $driver"
}

# ---------------------------------------------------------------
# Worst paths, all and across the channel boundary
# ---------------------------------------------------------------
# Every channel port but the view's supply pins, the clock pin, which
# carries no data, and the scan_mode and scan_en pins. These two are left
# out because they are constant in both modes, and a search through them
# did not end in shift mode, where both ports also select the clocks.
set boundary {}
foreach pin [get_pins -quiet [lmap instance $channels { string cat $instance /* }]] {
    if {![regexp {/(clk_smp|scan_mode|scan_en|VDD|VSS)$} [name $pin]]} {
        lappend boundary $pin
    }
}
if {![llength $boundary]} {
    error "no channel port found"
}

proc worst {side scope} {
    set options [list -path_delay $side -group_path_count 1 -sort_by_slack]
    if {$scope eq "boundary"} {
        lappend options -through $::boundary
    }
    set found [find_timing_paths {*}$options]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {![llength $found]} {
        puts "FLAT worst $check $scope none"
        return
    }
    set end [lindex $found 0]
    puts "FLAT worst $check $scope [ns [$end slack]] [string map {" " _} [$end check_role]]\
          [name [get_property $end startpoint]] [name [get_property $end endpoint]]"
    puts "\n# Worst $check path, $scope\n"
    sta::report_path_end $end
}

sta::redirect_file_begin $path_report
foreach scope {all boundary} {
    foreach side {max min} {
        worst $side $scope
    }
}
sta::redirect_file_end
foreach line [split [exec cat $path_report] \n] {
    if {[string match "FLAT *" $line]} {
        puts $line
    }
}

# ---------------------------------------------------------------
# Arrival of clk_smp at its sinks
# ---------------------------------------------------------------
# The rising edge of clk_smp at the port is followed to each register
# clock pin and SRAM clock pin, through either sense, so a sink behind
# an inversion is read at the edge that the port's rising edge gives.
proc source_rise_arrival {pin clock side} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]
                && $name eq $clock && $mark eq "^"} {
                lappend found [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $found]} {
        return ""
    }
    return [tcl::mathfunc::$side {*}$found]
}

if {$mode eq "func"} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        # Clock gates are part of the tree, not sinks
        if {![string match *lgcp* [get_property [$pin instance] ref_name]]} {
            lappend sinks $pin
        }
    }
    foreach macro [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13_*"] {
        foreach pin [get_pins -quiet -of_objects $macro -filter "direction == input"] {
            if {[regexp {/[AB]_CLK$} [name $pin]]} {
                lappend sinks $pin
            }
        }
    }
    foreach pin [lsort -unique $sinks] {
        set late [source_rise_arrival $pin clk_smp max]
        set early [source_rise_arrival $pin clk_smp min]
        if {$late ne "" && $early ne ""} {
            puts "FLAT sink [name $pin] [ns $late] [ns $early]"
        }
    }
}
# ---------------------------------------------------------------
# Channel pins, for the comparison with the channel's timing view
# ---------------------------------------------------------------
# Flat, a channel pin is hierarchical and has no timing of its own, so it
# is read at the cells behind it: the loads of an input, the driver of
# an output and the clock's root buffer.
proc inner_pins {pin} {
    if {$::view ne ""} {
        return [list $pin]
    }
    set net [sta::find_net [name $pin]]
    if {$net eq "NULL"} {
        error "no net behind [name $pin]"
    }
    set inner {}
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_leaf] && [get_property $other direction] eq [get_property $pin direction]} {
            lappend inner $other
        }
    }
    $pins finish
    return $inner
}

# A pin's slack is that of the worst path through it, in both sessions.
# OpenSTA's slack property of a pin is no such figure. In shift mode, where
# the channels and the registers that read them share clk_scan up to the
# clock multiplexers, it carries only part of the clock reconvergence
# pessimism removal: run 017's flat session read 1.962 ns at the driver of
# u_channel1/reg_rdata[16] (slow corner), whose worst hold path has 2.070 ns
# after a removal of 0.176 ns. At an output of the view, which has an early
# and a late clock-to-output arc, it can lie above every path through the
# pin (implementation document, section on views against flat timing).
proc path_slack {pins side} {
    set worst none
    foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
        set slack [expr {[$end slack] * 1e9}]
        if {abs($slack) < 1e6 && ($worst eq "none" || $slack < $worst)} {
            set worst $slack
        }
    }
    return [expr {$worst eq "none" ? "none" : [format %.4f $worst]}]
}

foreach instance $channels {
    set clock_pins [inner_pins [get_pins $instance/clk_smp]]
    if {![llength $clock_pins]} {
        error "no cell behind $instance/clk_smp"
    }
    set pin [lindex $clock_pins 0]
    set figures [lmap property {arrival_max_rise arrival_min_rise slew_max_rise slew_min_rise} {
        format %.4f [get_property $pin $property]
    }]
    puts "FLAT clockpin $instance [join $figures]"
}
foreach pin $boundary {
    set inner [inner_pins $pin]
    if {![llength $inner]} {
        error "no cell behind [name $pin]"
    }
    puts "FLAT pin [name $pin] [path_slack $inner max] [path_slack $inner min]"
}
puts "FLAT done"
