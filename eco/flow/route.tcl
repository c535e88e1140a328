# ---------------------------------------------------------------
# route.tcl : detailed routing of the ECO's nets
# ---------------------------------------------------------------
# Each run of the detailed router is a step in a session of its own
# (route_step.tcl); this session reads only their reports.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl
source [file join [file dirname [info script]] common.tcl]
package require json

set placed  [json::json2dict [read_file $result_dir/eco_2_place.json]]
set detours [dict get [json::json2dict [read_file $result_dir/eco_3_global.json]] detours]

# The detours of the global stage are routed again over the detached
# wires first; then detailed routing and antennas, with every wire but the
# ECO's frozen
route_in_sessions eco_3_global eco_3_route [dict create \
    eco_nets [dict get $placed touched_nets] \
    keep [dict get $placed added] \
    names $detours \
    guided [dict get $placed touched_nets] \
    report $report_dir/eco_3_route_drc.rpt \
    antenna_report $report_dir/eco_3_antenna.rpt]
