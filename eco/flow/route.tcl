# ---------------------------------------------------------------
# route.tcl : detailed routing of the ECO's nets
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl
source [file join [file dirname [info script]] common.tcl]
package require json

load_stage eco_3_global
set block [ord::get_db_block]
set placed  [json::json2dict [read_file $result_dir/eco_2_place.json]]
set added   [dict get $placed added]
set detours [dict get [json::json2dict [read_file $result_dir/eco_3_global.json]] detours]

# Detours routed again over the detached wires
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
reroute_globally $detours
puts "eco: [llength $detours] nets routed again"
check_guides [dict get $placed touched_nets]

# Detailed routing, antennas
route_clean $report_dir/eco_3_route_drc.rpt
repair_antenna_rounds $added $report_dir/eco_3_route_drc.rpt $report_dir/eco_3_antenna.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage eco_3_route
