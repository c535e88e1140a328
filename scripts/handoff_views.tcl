# ---------------------------------------------------------------
# handoff_views.tcl : one hand-off view of a routed level
# ---------------------------------------------------------------

set view        $::env(VIEW)
set handoff_dir $::env(HANDOFF_DIR)

# ---------------------------------------------------------------
# Timing model of the block, one mode and corner
# ---------------------------------------------------------------
# The block is timed flat in OpenSTA, with the partition's netlist and
# parasitics under each of its instances, so that the model's checks,
# clock-to-output and clock tree paths reach the partition's registers.
# The flow's helpers need OpenROAD, so this view comes ahead of them.
if {$view eq "lib"} {
    set design    $::env(DESIGN)
    set partition $::env(PARTITION)
    set mode      $::env(MODE)
    set corner    $::env(CORNER)
    set model     $handoff_dir/lib/${design}_${mode}_$corner.lib
    set figures_file $handoff_dir/lib/${design}_${mode}_$corner.ports

    foreach lib [concat $::env(CELL_LIB_[string toupper $corner]) $::env(MACRO_LIBS_[string toupper $corner])] {
        read_liberty $lib
    }
    read_verilog $handoff_dir/verilog/$partition.v
    read_verilog $handoff_dir/verilog/$design.v
    link_design $design
    set instances [lmap cell [get_cells -filter "ref_name == $partition"] { get_full_name $cell }]
    if {![llength $instances]} {
        error "no instance of $partition in $design"
    }

    source [file join [file dirname [info script]] joined_parasitics.tcl]
    set top_spef       $handoff_dir/spef/$design.$corner.spef
    set partition_spef $handoff_dir/spef/$partition.$corner.spef
    proc read_parasitics {} {
        read_joined_parasitics $::top_spef $::instances $::partition_spef
    }
    read_parasitics

    # Constraints as sign-off read them, without boundary drivers
    # The SDC drives every input, its clock ports too, and the model would
    # count the clock port's driver into every arc.
    rename ::set_driving_cell ::sdc_set_driving_cell
    proc ::set_driving_cell {args} {}
    source $handoff_dir/sdc/$design.$mode.sdc
    rename ::set_driving_cell {}
    rename ::sdc_set_driving_cell ::set_driving_cell
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1

    # The SDC's loads reach the delays only once the parasitics are read again
    read_parasitics
    puts "Joined nets and largest difference (pF): [check_joined_capacitance $top_spef $instances $partition_spef]"

    write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $model

    # Port figures for derate_view.py
    # As for the partition's views: each check at each input slew with the
    # SDC's derates, clock-to-output at each load at its latest and
    # earliest without them, and the clock latency to every register, the
    # partition's included. Budgets and uncertainty are the chip's, so
    # both are zero here.
    proc ns {seconds} {
        format %.5f [expr {$seconds * 1e9}]
    }

    proc worst_path {option port side} {
        set worst {}
        foreach path [find_timing_paths $option $port -path_delay $side -group_path_count 1] {
            if {$worst eq "" || [$path slack] < [$worst slack]} {
                set worst $path
            }
        }
        return $worst
    }

    # Clock of each timed port, by the model's related pin
    set file [open $model]
    set text [read $file]
    close $file
    set clock_of_port {}
    foreach clock [all_clocks] {
        dict set clock_of_port [get_full_name [get_property $clock sources]] $clock
    }
    set related {}
    foreach chunk [lrange [split [string map [list "pin(\"" \x01] $text] \x01] 1 end] {
        set name [string range $chunk 0 [expr {[string first "\")" $chunk] - 1}]]
        set pins [lsort -unique [regsub -all {related_pin : "([^"]+)"} \
                                     [join [regexp -all -inline {related_pin : "[^"]+"} $chunk]] {\1}]]
        if {[llength $pins] > 1} {
            error "$name is timed against more than one clock: $pins"
        }
        if {[llength $pins]} {
            dict set related $name [dict get $clock_of_port [lindex $pins 0]]
        }
    }
    regexp {lu_table_template\(template_1\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text -> loads
    set loads [string map {, " "} $loads]

    set_clock_uncertainty 0 [all_clocks]
    set data_inputs {}
    set outputs {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set name [get_full_name $port]
        if {![dict exists $related $name]} {
            continue
        }
        set clock [dict get $related $name]
        if {[get_property $port direction] eq "input"} {
            unset_input_delay $port
            set_input_delay 0 -clock $clock $port
            lappend data_inputs $port
        } else {
            unset_output_delay $port
            set_output_delay 0 -clock $clock $port
            lappend outputs $port
        }
    }

    set figures [open $figures_file w]
    foreach clock [all_clocks] {
        sta::redirect_string_begin
        report_clock_latency -clocks $clock -digits 5
        set latency [sta::redirect_string_end]
        foreach edge {rise fall} {
            if {![regexp "$edge -> $edge.*?\n\\s*(\[-\\d.\]+)\\s+(\[-\\d.\]+) latency" $latency -> early late]} {
                error "no $edge latency of [get_name $clock]"
            }
            set port [get_full_name [get_property $clock sources]]
            puts $figures "latency $port $edge min $early"
            puts $figures "latency $port $edge max $late"
        }
    }

    set input_slews {0.0 0.1 0.2 0.4 0.7 1.0 1.5 2.0}
    puts $figures "slews $input_slews"
    foreach slew $input_slews {
        set_input_transition $slew $data_inputs
        foreach port $data_inputs {
            set name [get_full_name $port]
            set period [get_property [dict get $related $name] period]
            foreach edge {rise fall} {
                foreach {side check} {max setup min hold} {
                    set path [worst_path -${edge}_from $port $side]
                    if {$path eq "" || [$path slack] > 1e20} {
                        continue
                    }
                    set value [expr {$check eq "setup" ? $period - [ns [$path slack]] : -[ns [$path slack]]}]
                    puts $figures "check $check $name $edge $slew [format %.5f $value]"
                }
            }
        }
    }
    set_input_transition 0 $data_inputs

    puts $figures "loads $loads"
    unset_timing_derate
    foreach load $loads {
        set_load $load $outputs
        read_parasitics
        foreach port $outputs {
            set name [get_full_name $port]
            foreach edge {rise fall} {
                foreach {side bound} {max late min early} {
                    set path [worst_path -${edge}_to $port $side]
                    if {$path ne ""} {
                        puts $figures "output $bound $name $edge $load [ns [$path data_arrival_time]]"
                        set slew [get_property $port slew_${side}_$edge]
                        puts $figures "slew $bound $name $edge $load [format %.5f $slew]"
                    }
                }
            }
        }
    }
    close $figures

    exec python3 $::env(FLOW_DIR)/derate_view.py $model $figures_file >@ stdout
    file delete $figures_file
    exit
}

source $::env(FLOW_DIR)/common.tcl

set final_db $result_dir/6_final.odb

# Parasitics as sign-off extracts them
# One extraction serves the three corners, which differ only in the
# capacitance unit, as in sign-off's own files.
if {$view eq "spef"} {
    read_db $final_db
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file \
        $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set nominal $handoff_dir/spef/$design.typ.spef
    write_spef $nominal

    set file [open $nominal]
    set text [read $file]
    close $file
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
        error "$nominal: no *C_UNIT 1 PF line to scale"
    }
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set file [open $handoff_dir/spef/$design.$corner.spef w]
        puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $file
    }
    exit
}

# Abstract of the top, opened at its pins as the channel's is
if {$view eq "lef"} {
    read_db $final_db
    set abstract $handoff_dir/lef/$design.lef
    write_abstract_lef -bloat_occupied_layers $abstract.full
    source $::env(FLOW_DIR)/pin_access.tcl
    open_pin_access $abstract.full $abstract
    file delete $abstract.full
    exit
}

# Libraries of the corners, with the partition's views of the mode
# for the top
proc read_libraries {corners mode} {
    define_corners {*}$corners
    foreach corner $corners {
        set libs [concat $::env(CELL_LIB_[string toupper $corner]) \
                      $::env(MACRO_LIBS_[string toupper $corner])]
        if {$::env(PARTITION_MODEL) ne ""} {
            lappend libs $::env(PARTITION_MODEL)_${mode}_$corner.lib
        }
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
}

# Constraints as sign-off reads them, with the three corners loaded
# The port budgets follow the register nearest the mean clock arrival
# over all corners, so the SDC is written from a session that holds the
# three with their parasitics.
if {$view eq "sdc"} {
    set mode $::env(MODE)
    read_libraries $corners $mode
    read_db $final_db
    foreach corner $corners {
        read_spef -corner $corner $handoff_dir/spef/$design.$corner.spef
    }
    set ::clock_tree_built 1
    read_constraints $mode
    write_sdc $handoff_dir/sdc/$design.$mode.sdc
    exit
}
