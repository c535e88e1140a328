# ---------------------------------------------------------------
# route.tcl : incremental routing of the ECO's nets
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl
source [file join [file dirname [info script]] common.tcl]
package require json

load_stage eco_2_place
set block [ord::get_db_block]
set placed [json::json2dict [read_file $result_dir/eco_2_place.json]]
set added  [dict get $placed added]

# Touched nets only
# Every net whose pins the patch changed loses its wires, and the router
# keeps the rest of release 1.3's routing as it stands.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The global router counts the lower metals over a macro as free between
# the macro's own shapes, where no track is left. It took
# u_observe.counting_delay[15] to a new pin north of u_observe0 on Metal2
# straight across the SRAM, and the detailed router stopped at 65 to 241
# shorts with the supply pins there; it took the release net _0314_ on
# Metal1 across u_channel2 likewise. Metal1 to Metal4 over the SRAMs and
# channels, clear of their pin edges, are blocked for the global router
# alone, so the nets cross on Metal5 or go round.
set sram_blocks {}
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]
        || [[$inst getMaster] getName] eq $partition} {
        set box [$inst getBBox]
        foreach layer {Metal1 Metal2 Metal3 Metal4} {
            lappend sram_blocks [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
                [$box xMin] [expr {[$box yMin] + $margin}] [$box xMax] [expr {[$box yMax] - $margin}]]
        }
    }
}

# The incremental router sees only the changes made in its own session,
# so each touched net has a pin taken off and put back, which marks it for
# global routing; without that, the nets kept release 1.3's guides, which
# miss the new pins, and the ECO's own nets were not routed at all.
global_route -start_incremental
set rerouted 0
foreach name [dict get $placed touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set terms [$net getITerms]
    if {[llength [$net getGuides]] || [llength [$net getBTerms]]} {
        set term [lindex $terms 0]
        $term disconnect
        $term connect $net
    } else {
        # A net made in an earlier session is unknown to the router, so it
        # is made again here with its pins
        foreach term $terms {
            $term disconnect
        }
        odb::dbNet_destroy $net
        set net [odb::dbNet_create $block $name]
        foreach term $terms {
            $term connect $net
        }
    }
    incr rerouted
}
puts "eco: $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/eco_3_congestion.rpt
foreach obstruction $sram_blocks {
    odb::dbObstruction_destroy $obstruction
}

# Detailed routing and antennas, with the diodes placed around locked cells
proc route {} {
    detailed_route -output_drc $::report_dir/eco_3_route_drc.rpt -save_guide_updates -verbose 1
}
route

# Markers that the router leaves on nets it kept, where a new cell's pins
# meet their wires: those nets are routed again too
proc marked_nets {report} {
    set names {}
    foreach line [split [read_file $report] "\n"] {
        foreach word [regexp -all -inline {net:\S+} $line] {
            set name [string range $word 4 end]
            if {$name ni {VDD VSS} && $name ni $names} {
                lappend names $name
            }
        }
    }
    return $names
}
for {set round 1} {$round <= 3} {incr round} {
    set names [marked_nets $report_dir/eco_3_route_drc.rpt]
    if {![llength $names]} {
        break
    }
    puts "eco: routing again [llength $names] nets with markers: $names"
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set term [lindex [$net getITerms] 0]
        $term disconnect
        $term connect $net
    }
    global_route -end_incremental
    route
}

for {set round 1} {$round <= $antenna_iterations} {incr round} {
    if {![check_antennas -report_file $report_dir/eco_3_antenna_$round.rpt]} {
        break
    }
    remove_fillers
    set status [lock_cells $added]
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    unlock_cells $status
    global_connect
    route
}
check_antennas -report_file $report_dir/eco_3_antenna.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage eco_3_route
