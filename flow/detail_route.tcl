# ---------------------------------------------------------------
# detail_route.tcl : detailed routing, antenna repair and fill
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl

load_stage 5_1_grt

# Global routes stored with the database
set block  [ord::get_db_block]
set guided 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        incr guided
    }
}
if {!$guided} {
    error "5_1_grt holds no global routes"
}
puts "nets with global routes: $guided"

# Detailed routing
proc route {} {
    detailed_route -output_drc $::report_dir/5_2_route_drc.rpt -save_guide_updates -verbose 1
}
route

# Antenna repair on the detailed routes
# Diodes are placed before fill, which would leave them no room.
for {set round 1} {$round <= $antenna_iterations} {incr round} {
    if {![check_antennas -report_file $report_dir/5_2_antenna_$round.rpt]} {
        break
    }
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    global_connect
    route
}
check_antennas -report_file $report_dir/5_2_antenna.rpt

# Fill: plain fill cells only, because IHP's decap cells break M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 5_2_route
