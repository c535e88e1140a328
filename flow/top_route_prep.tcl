# ---------------------------------------------------------------
# top_route_prep.tcl : the top's clock tree blockages removed
# ---------------------------------------------------------------
# Runs on the top after the clock tree (4_cts) and writes it back, with
# the clock tree's blockages removed. The antenna diodes at the blocks'
# and SRAMs' edges follow (edge_diodes.tcl).

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl

load_stage 4_cts

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Tree blockages
# The side channels' blockages served only the clock tree, and timing
# repair at global routing needs the channels again.
foreach {west east} $tree_blocked_channels {
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] == [$west_box xMax] && [$box xMax] == [$east_box xMin]
            && [$box yMin] == [$west_box yMin] && [$box yMax] == [$west_box yMax]} {
            odb::dbBlockage_destroy $blockage
            puts "tree blockage between $west and $east removed"
        }
    }
}

save_stage 4_cts
