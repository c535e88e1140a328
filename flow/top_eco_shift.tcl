# ---------------------------------------------------------------
# top_eco_shift.tcl : hold repair of the routed top in shift
# ---------------------------------------------------------------
# The register tree of clk_smp comes later than the clk_ahb tree, and in
# shift both run on clk_scan, so the output budgets of ahb_hrdata, counted
# from the mean arrival over both trees, missed hold by up to 0.048 ns flat
# at the fast corner after the shift repair on placement estimates. The
# repair is done again here on sign-off's extraction in shift.
#
# Runs on the top after eco.tcl (5_3_eco) and writes it back.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl

set timing_mode shift
load_stage 5_3_eco
set block [ord::get_db_block]

# Parasitics as sign-off extracts them, in a session of its own
set ::env(STAGE) 5_3_eco
exec openroad -no_init -threads $::env(THREADS) -exit $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
proc read_corner_parasitics {} {
    foreach corner $::corners {
        read_spef -corner $corner $::result_dir/parasitics/5_3_eco.$corner.spef
    }
}
read_corner_parasitics
set ::clock_tree_built 1
read_constraints shift
read_corner_parasitics
report_worst_slack -min -digits 3

# Nothing to repair: the database stands
set margin 0.02
if {[sta::worst_slack -min] >= $margin} {
    puts "eco: no hold miss in shift within the margin"
    exit
}

source $::env(FLOW_DIR)/eco_route.tcl
report_worst_slack -min -digits 3
save_stage 5_3_eco
