# ---------------------------------------------------------------
# global_route.tcl : global routing and timing repair
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl

load_stage 4_cts
read_repair_constraints

# Global routing
# Metal2 and Metal3 are kept partly free, because crowding them slows
# detailed routing most.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $report_dir/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Repair on the global routes, then legalize and reroute what moved
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

global_connect
check_placement -verbose

save_stage 5_1_grt
