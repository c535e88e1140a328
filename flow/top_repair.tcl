# ---------------------------------------------------------------
# top_repair.tcl : the top's test nets and electrical margins
# ---------------------------------------------------------------
# Sign-off checks slew and capacitance on every net at the extracted,
# maximum-RC wires, also on the nets that a mode holds by case analysis.
# Run 012's first routed top missed them in three ways: the clk_scan
# port's driver charged 677 fF of wire (2.1 ns of slew at the clock
# multiplexers), the scan_mode net and long buses to the channels were
# left as placement estimated them (slot[2]: 917 fF on a 600 fF limit),
# and nets to the channels' inputs, with their antenna diodes, reached
# 3.1 ns of slew on a 2.5 ns limit.
#
# Runs on the top after the antenna diodes (4_cts) and writes it back.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl
source $::env(FLOW_DIR)/top_clock.tcl

load_stage 4_cts
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

read_repair_constraints
estimate_parasitics -placement

# Port buffers of the test nets
# Each is put on the core's edge nearest its pin, as the clock ports'
# buffers are, so the port's driver sees one input and a short wire.
set core [$block getCoreArea]
foreach port $test_port_buffers {
    set box [[$block findBTerm $port] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
    insert_buffer -buffer_cell $test_port_buffer -net $port -buffer_name ${port}_port_buffer \
        -net_name ${port}_port -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    puts "port buffer on $port at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
}

# clk_scan trunk along the strip
# clk_scan enters at the west edge and reaches both clock multiplexers at
# the foot of the plain channel between partitions 1 and 2 (floorplan).
# Repeaters at most clock_trunk_pitch apart carry it east at a height
# between the observation SRAMs' halo and the channels' pin buffers; the
# last stands below the clk_ahb multiplexer and drives both.
set scan_buffer [lmap term [[[$block findBTerm clk_scan] getNet] getITerms] {$term getInst}]
if {[llength $scan_buffer] != 1} {
    error "clk_scan's port has [llength $scan_buffer] loads, not its port buffer alone"
}
set scan_net    [[$scan_buffer findITerm X] getNet]
set scan_loads  [lmap term [$scan_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
if {[llength $scan_loads] != 2} {
    error "clk_scan's port buffer drives [llength $scan_loads] loads, not the two multiplexers"
}
set end_x [tcl::mathfunc::min {*}[lmap term $scan_loads {lindex [[$term getInst] getLocation] 0}]]
set start_x [expr {double([lindex [$scan_buffer getLocation] 0]) / $dbu}]
build_trunk $scan_net [trunk_points $start_x $clock_scan_height [expr {double($end_x) / $dbu}] \
                           $clock_scan_height $clock_trunk_pitch] scan_trunk

# Electrical repair with margins
# The test nets are freed from case analysis so that they are repaired
# too. The margins cover the step from placement estimates to extracted
# wires at the maximum RC.
unset_case_analysis [get_ports $test_case_ports]
estimate_parasitics -placement
repair_design -slew_margin $top_slew_margin -cap_margin $top_cap_margin
global_connect

detailed_placement
check_placement -verbose
check_supply_pins
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
save_stage 4_cts
