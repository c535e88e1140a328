# ---------------------------------------------------------------
# eco.tcl : hold repair on the routed database
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl

load_stage 5_2_route
set block [ord::get_db_block]

# Parasitics as sign-off extracts them, in a session of its own, because
# extraction drops the router's patch wires from the database it reads and
# the router then stops on the rest (DRT-1010)
set ::env(STAGE) 5_2_route
exec openroad -no_init -threads $::env(THREADS) -exit $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
proc read_corner_parasitics {} {
    foreach corner $::corners {
        read_spef -corner $corner $::result_dir/parasitics/5_2_route.$corner.spef
    }
}
read_corner_parasitics
read_repair_constraints
read_corner_parasitics
report_worst_slack -min -digits 3

# Nothing to repair: the routed database stands
set margin 0.02
if {[sta::worst_slack -min] >= $margin} {
    puts "eco: no hold miss within the margin"
    save_stage 5_3_eco
    exit
}

# Hold repair
# The margin is small, because the parasitics are sign-off's and the
# margins at the SRAMs' and blocks' clock pins still stand. Cells are
# located before and after, so that the wires of every net on a
# new or moved cell are routed again.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $margin -max_buffer_percent $hold_buffer_percent
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    odb::dbWire_destroy [$net getWire]
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/5_3_congestion.rpt

# Detailed routing and antennas
proc route {} {
    detailed_route -output_drc $::report_dir/5_3_eco_drc.rpt -save_guide_updates -verbose 1
}
route
for {set round 1} {$round <= $antenna_iterations} {incr round} {
    if {![check_antennas -report_file $report_dir/5_3_antenna_$round.rpt]} {
        break
    }
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    global_connect
    route
}
check_antennas -report_file $report_dir/5_3_antenna.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 5_3_eco
