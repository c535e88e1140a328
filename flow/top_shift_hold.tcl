# ---------------------------------------------------------------
# top_shift_hold.tcl : hold repair of the top in shift mode
# ---------------------------------------------------------------
# In shift both clock multiplexers pass clk_scan, so paths between the
# clk_ahb and clk_smp registers, asynchronous in func, are timed on one
# clock. The clk_smp tree is balanced against the channels' latency and
# comes about 1.3 ns after the clk_ahb tree at the slow corner, so the
# bridge's paths from clk_ahb to clk_smp registers missed hold by up to
# 0.55 ns, and ahb_hrdata's output hold by 0.08 ns (run 012). The clk_ahb
# tree is first delayed in shift toward the mean arrival. Hold is
# repaired here in shift, with a margin for the step from placement
# estimates to extracted wires. The repair at global routing is in func,
# and only adds to these delays.
#
# Runs on the top after top_repair.tcl (4_cts) and writes it back.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl
source $::env(FLOW_DIR)/top_clock.tcl

set timing_mode shift
load_stage 4_cts

set ::clock_tree_built 1
read_constraints shift
estimate_parasitics -placement
report_worst_slack -min

# The clk_ahb registers moved toward the mean clk_scan arrival first, which
# also gives the paths from clk_ahb to clk_smp registers their hold back
# (top_clock.tcl, port skew in shift)
set shift_delays [delay_shift_ahb_clock $shift_port_skew_goal slow shift_ahb_delay -placement]
puts "shift: $shift_delays delay buffers ahead of $shift_ahb_mux_pin"
report_worst_slack -min
repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent $hold_buffer_percent
global_connect

detailed_placement
check_placement -verbose
check_supply_pins
estimate_parasitics -placement
report_worst_slack -min

# The clock nets' spans against their limits, once every clock step of
# the tree stage has run (implementation document, section 8.6)
check_clock_spans "clock tree"
save_stage 4_cts
