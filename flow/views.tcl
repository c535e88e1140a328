# ---------------------------------------------------------------
# views.tcl : abstract and timing views of a placed block
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

set view     $::env(VIEW)
set view_dir $::env(VIEW_DIR)

if {$view eq "lef"} {
    load_stage 3_place
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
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

load_stage 3_place
read_constraints $mode
estimate_parasitics -placement
write_timing_model -library_name ${design}_${view} -cell_name $design \
    $view_dir/${design}_${view}.lib
