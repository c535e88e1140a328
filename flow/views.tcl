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
# 12 um from the pin, with about the slew that flat timing measures at the
# channel's root buffer
set clock_pin_slew {slow 0.06 typ 0.045 fast 0.035}
set_input_transition [dict get $clock_pin_slew $corner] [get_ports clk_smp]

write_timing_model -library_name ${design}_${view} -cell_name $design \
    $view_dir/${design}_${view}.lib
file delete $spef

# The model leaves out the SDC's 5% derates, which the top cannot add to
# its setup and hold constraints or to its clock tree path
exec python3 $::env(FLOW_DIR)/derate_view.py $view_dir/${design}_${view}.lib >@ stdout
