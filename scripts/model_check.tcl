# ---------------------------------------------------------------
# model_check.tcl : port timing of a level or of its model
# ---------------------------------------------------------------

proc ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

foreach lib $::env(LIBS) {
    read_liberty $lib
}

# The block flat, with the partition's netlist under each instance
set partition $::env(PARTITION)
if {$partition ne ""} {
    read_verilog $::env(PARTITION_NETLIST)
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set instances {}
if {$partition ne ""} {
    set instances [lmap cell [get_cells -filter "ref_name == $partition"] { get_full_name $cell }]
    if {![llength $instances]} {
        error "no instance of $partition"
    }
}

source [file join [file dirname [info script]] joined_parasitics.tcl]
set spef $::env(SPEF)
proc read_parasitics {} {
    if {$::spef eq ""} {
        return
    }
    if {![llength $::instances]} {
        read_spef $::spef
        return
    }
    read_joined_parasitics $::spef $::instances $::env(PARTITION_SPEF)
}
read_parasitics

# Constraints of the mode without port budgets or drivers
# The model is written without drivers and times each port from the
# clock edge at the port, so both sides get zero budgets and no
# uncertainty, and derates only where the SDC sets them.
set port_commands {set_input_delay set_output_delay set_driving_cell}
foreach command $port_commands {
    rename ::$command ::model_check_$command
    proc ::$command {args} {}
}
source $::env(SDC)
foreach command $port_commands {
    rename ::$command {}
    rename ::model_check_$command ::$command
}
set_clock_uncertainty 0 [all_clocks]

# The clock edge at the pin that the model was written with
if {$::env(CLOCK_SLEW) ne ""} {
    lassign $::env(CLOCK_SLEW) port slew
    set_input_transition $slew [get_ports $port]
}

set timed {}
set ports [open $::env(PORTS)]
foreach line [split [read $ports] "\n"] {
    if {[llength $line] != 3} {
        continue
    }
    lassign $line direction port clock
    if {$direction eq "input"} {
        set_input_delay 0 -add_delay -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -add_delay -clock $clock [get_ports $port]
    }
    lappend timed $direction $port
}
close $ports

# The SDC's loads reach the delays only once the parasitics are read again
read_parasitics
if {$spef ne "" && [llength $instances]} {
    puts "MODEL joined [check_joined_capacitance $spef $instances $::env(PARTITION_SPEF)]"
}

# Worst slack and latest or earliest arrival at each port and edge, and
# the level's clock latency to its registers (a model's is in its Liberty)
proc report_ports {pass} {
    foreach {direction port} $::timed {
        foreach edge {rise fall} {
            foreach side {max min} {
                set option [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
                set ends [find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 1]
                if {![llength $ends]} {
                    puts "MODEL port $pass $direction $port $edge $side none"
                    continue
                }
                set worst [lindex $ends 0]
                foreach end $ends {
                    if {[$end slack] < [$worst slack]} {
                        set worst $end
                    }
                }
                puts "MODEL port $pass $direction $port $edge $side [ns [$worst slack]] [ns [$worst data_arrival_time]]"
            }
        }
    }
    if {$::spef eq ""} {
        return
    }
    foreach clock [all_clocks] {
        sta::redirect_string_begin
        report_clock_latency -clocks $clock -digits 4
        set text [sta::redirect_string_end]
        if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency} $text -> early late]} {
            error "no latency of [get_name $clock]"
        }
        puts "MODEL latency $pass [get_name $clock] $early $late"
    }
}

# With the SDC's derates, then without
# The models' checks and clock tree paths carry the derates, so only the
# first pass is judged. The second shows the delay arcs apart from them.
report_ports ocv
unset_timing_derate
report_ports nominal
