# ---------------------------------------------------------------
# place.tcl : global placement, repair and detailed placement
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl

load_stage 2_3_pdn
read_constraints func
check_macros

# Port buffers
# buffer_ports leaves out inputs held by case analysis, which still switch
# in shift mode, so those get their buffer by name.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
foreach port $held_inputs {
    insert_buffer -buffer_cell sg13g2_buf_2 -net $port -buffer_name ${port}_buffer
}

# Global placement
global_placement -density $place_density -timing_driven -routability_driven
global_connect
estimate_parasitics -placement

# Scan chains, stitched where a level sets its bands
if {[info exists scan_band]} {
    source $::env(FLOW_DIR)/stitch.tcl
    global_connect
    estimate_parasitics -placement
}
save_stage 3_1_global_place

# Electrical repair
repair_design
global_connect
estimate_parasitics -placement
save_stage 3_2_repair_design

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Stage checks
check_macros
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set unconstrained [lindex [sta::check_timing_cmd 0 0 0 0 1 0 0] 0]
if {[llength $unconstrained]} {
    error "[lindex $unconstrained 0]: [lrange $unconstrained 1 10]"
}

save_stage 3_place
