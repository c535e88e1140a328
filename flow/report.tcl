# ---------------------------------------------------------------
# report.tcl : timing, area and constraint report of one mode
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

set stage $::env(STAGE)
set mode  $::env(MODE)
set timing_mode $mode

load_stage $stage
if {![string match 3_* $stage]} {
    set ::clock_tree_built 1
}
read_constraints $mode

# Parasitics: extracted once routed, estimated before
if {[string match 5_2* $stage] || [string match 6_* $stage]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

set report  $report_dir/$stage.$mode.rpt
set summary $report_dir/$stage.$mode.summary
set out     [open $report w]
set figures [open $summary w]

proc figure {name value} {
    puts $::figures [format "%-28s %s" $name $value]
}

puts $out "$design, $stage, mode $mode"
puts $out ""

# ---------------------------------------------------------------
# Slack by corner
# ---------------------------------------------------------------
puts $out [format "%-8s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner $corners {
    set scene [sta::find_scene $corner]
    set setup_tns [sta::total_negative_slack_scene_cmd $scene max]
    set hold_tns  [sta::total_negative_slack_scene_cmd $scene min]
    set setup_worst [sta::worst_slack_scene $scene max]
    set hold_worst  [sta::worst_slack_scene $scene min]
    puts $out [format "%-8s %10.3f %12.3f %10.3f %12.3f" $corner \
        [sta::time_sta_ui $setup_worst] [sta::time_sta_ui $setup_tns] \
        [sta::time_sta_ui $hold_worst] [sta::time_sta_ui $hold_tns]]
    figure setup_slack_${corner}_ns [format %.3f [sta::time_sta_ui $setup_worst]]
    figure setup_tns_${corner}_ns   [format %.3f [sta::time_sta_ui $setup_tns]]
    figure hold_slack_${corner}_ns  [format %.3f [sta::time_sta_ui $hold_worst]]
    figure hold_tns_${corner}_ns    [format %.3f [sta::time_sta_ui $hold_tns]]
}
puts $out ""
puts $out "failing endpoints: setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
figure setup_failing_endpoints [sta::endpoint_violation_count max]
figure hold_failing_endpoints  [sta::endpoint_violation_count min]
puts $out ""

# ---------------------------------------------------------------
# Area and utilization
# ---------------------------------------------------------------
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area  0.0
set macro_area 0.0
set cells      0
set buffers    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        incr buffers
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts $out [format "core area        %12.0f um2" $core_area]
puts $out [format "cell area        %12.0f um2 in %d cells (%d buffers and inverters)" $cell_area $cells $buffers]
puts $out [format "macro area       %12.0f um2" $macro_area]
puts $out [format "utilization      %12.1f %%" $utilization]
puts $out ""
figure core_area_um2      [format %.0f $core_area]
figure cell_area_um2      [format %.0f $cell_area]
figure cells              $cells
figure macro_area_um2     [format %.0f $macro_area]
figure utilization_pct    [format %.1f $utilization]

# ---------------------------------------------------------------
# Electrical limits
# ---------------------------------------------------------------
figure max_slew_violations        [sta::max_slew_violation_count]
figure max_capacitance_violations [sta::max_capacitance_violation_count]
close $figures

# ---------------------------------------------------------------
# Constraint checks and worst paths
# ---------------------------------------------------------------
puts $out "check_setup"
close $out
check_setup -verbose >> $report
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 \
        -fields {slew capacitance fanout} -digits 3 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 5 \
        -fields {slew capacitance fanout} -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
