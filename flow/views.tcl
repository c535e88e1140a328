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
set ::clock_tree_built 1
read_constraints $mode
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name ${design}_${view} -cell_name $design \
    $view_dir/${design}_${view}.lib
