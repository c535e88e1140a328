# ---------------------------------------------------------------
# top_eco_shift.tcl : hold repair of the routed top in shift
# ---------------------------------------------------------------
# The register tree of clk_smp comes later than the clk_ahb tree, and in
# shift both run on clk_scan, so the output budgets of ahb_hrdata, counted
# from the mean arrival over both trees, missed hold by up to 0.048 ns flat
# at the fast corner after the shift repair on placement estimates. The
# repair is done again here on sign-off's extraction in shift, after an
# electrical repair on the same parasitics.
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

# Slew and capacitance as sign-off reads them
# Three long nets to channel 0's reg_wdata pins, driven by sg13g2_buf_1,
# read up to 310 fF against 300 on sign-off's extraction at the slow corner,
# which the repair on placement estimates, with a margin of 30%, had missed.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violators [sta::redirect_string_end]
set electrical [regexp {VIOLATED} $violators]
puts "eco: electrical violations [expr {$electrical ? {found} : {none}}]"

# Nothing to repair: the database stands
set margin 0.02
if {[sta::worst_slack -min] >= $margin && !$electrical} {
    puts "eco: no hold miss in shift within the margin"
    exit
}

set eco_electrical 1
source $::env(FLOW_DIR)/eco_route.tcl
report_worst_slack -min -digits 3
save_stage 5_3_eco
