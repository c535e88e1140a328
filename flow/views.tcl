# ---------------------------------------------------------------
# views.tcl : abstract and timing views of a routed block
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

set view     $::env(VIEW)
set view_dir $::env(VIEW_DIR)

if {$view eq "lef"} {
    load_stage 6_final
    set abstract $view_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $abstract.full
    source $::env(FLOW_DIR)/pin_access.tcl
    open_pin_access $abstract.full $abstract
    file delete $abstract.full
    exit
}

# One corner in the session, because with several loaded every view
# gets the slow corner's clock-to-output
set mode   func
set corner $view
regexp {^(shift)_(\w+)$} $view -> mode corner
set corners     [list $corner]
set timing_mode $mode
set timing_view 1

load_stage 6_final

# Parasitics as sign-off extracts them
# The platform's set_layer_rc leaves 2 ohm on each cut in the database, a
# tenth of the technology LEF's figure, so the cuts get the LEF's back.
# The kit's rules are nominal, so capacitance is scaled by 1.12 for the
# slow corner and 0.88 for the fast one, as sign-off does.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set spef  $view_dir/${design}_${view}.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $spef.raw
set raw [open $spef.raw]
set text [read $raw]
close $raw
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    error "no C_UNIT line in the extracted parasitics"
}
set scaled [open $spef w]
puts -nonewline $scaled $text
close $scaled
file delete $spef.raw
read_spef $spef

# The SDC's loads reach the delays only once the parasitics are read again
set ::clock_tree_built 1
read_constraints $mode
read_spef $spef

# clk_smp arrives from the last buffer of the top's matched distribution,
# 12 um from the pin. Its slew there lies in a window around what flat
# timing measures at the channels' pins (0.036 to 0.039 ns at the slow
# corner). The model is written at the high end.
set clock_pin_slews {slow {0.03 0.06} typ {0.02 0.045} fast {0.015 0.035}}
set clock_port [get_ports clk_smp]
lassign [dict get $clock_pin_slews $corner] low_clock_slew high_clock_slew
set_input_transition $high_clock_slew $clock_port

write_timing_model -library_name ${design}_${view} -cell_name $design \
    $view_dir/${design}_${view}.lib

# ---------------------------------------------------------------
# Port figures for derate_view.py
# ---------------------------------------------------------------
# write_timing_model gives each check one scalar, taken at a zero input
# slew, and each output only its latest clock-to-output. The checks are
# therefore measured here at each input slew of the table, with the SDC's
# derates, and the outputs at each load, at their latest and earliest,
# without derates, since the top derates a model's delay arcs itself.
# Budgets and uncertainty are the top's, so both are zero here.
# Each figure is taken at the end of the clock slew window that is worse
# for it: setup, the earliest clock to output and the shortest clock tree
# path at the low end, hold, the latest clock to output and the longest
# clock tree path at the high end.
set clock       [all_clocks]
set period      [get_property $clock period]
set data_inputs [all_inputs -no_clocks]
set outputs     [all_outputs]
set_clock_uncertainty 0 $clock
unset_input_delay $data_inputs
unset_output_delay $outputs
set_input_delay 0 -clock $clock $data_inputs
set_output_delay 0 -clock $clock $outputs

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

set figures [open $view_dir/${design}_${view}.ports w]

# Checks at each input slew, and the clock latency to the registers
# The index reaches past the slowest input that the top's nets give a
# channel pin (1.50 ns at reg_addr[1], slow corner), so that the top
# interpolates and never extrapolates.
set input_slews {0.0 0.1 0.2 0.4 0.7 1.0 1.5 2.0}
puts $figures "slews $input_slews"
foreach {clock_slew side check kind} [list $low_clock_slew max setup min $high_clock_slew min hold max] {
    set_input_transition $clock_slew $clock_port
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -digits 5
    set latency [sta::redirect_string_end]
    foreach edge {rise fall} {
        if {![regexp "$edge -> $edge.*?\n\\s*(\[-\\d.\]+)\\s+(\[-\\d.\]+) latency" $latency -> early late]} {
            error "no $edge latency of [get_name $clock]"
        }
        puts $figures "latency [get_name $clock_port] $edge $kind [expr {$kind eq "min" ? $early : $late}]"
    }
    foreach slew $input_slews {
        set_input_transition $slew $data_inputs
        foreach port $data_inputs {
            set name [get_name $port]
            foreach edge {rise fall} {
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

# Clock to output at each load of the model's table
set model [open $view_dir/${design}_${view}.lib]
regexp {lu_table_template\(template_1\)\s*\{[^\}]*index_1\("([^"]+)"\)} [read $model] -> loads
close $model
set loads [string map {, " "} $loads]
puts $figures "loads $loads"
unset_timing_derate
foreach {clock_slew side bound} [list $low_clock_slew min early $high_clock_slew max late] {
    set_input_transition $clock_slew $clock_port
    foreach load $loads {
        set_load $load $outputs
        read_spef $spef
        foreach port $outputs {
            set name [get_name $port]
            foreach edge {rise fall} {
                set path [worst_path -${edge}_to $port $side]
                if {$path eq ""} {
                    continue
                }
                puts $figures "output $bound $name $edge $load [ns [$path data_arrival_time]]"
                set slew [get_property $port slew_${side}_$edge]
                puts $figures "slew $bound $name $edge $load [format %.5f $slew]"
            }
        }
    }
}
close $figures
file delete $spef

exec python3 $::env(FLOW_DIR)/derate_view.py $view_dir/${design}_${view}.lib \
    $view_dir/${design}_${view}.ports >@ stdout
file delete $view_dir/${design}_${view}.ports
