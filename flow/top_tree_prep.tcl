# ---------------------------------------------------------------
# top_tree_prep.tcl : keep the clock tree out of side channels
# ---------------------------------------------------------------
# The tree builder moves a branch point that falls on an SRAM to the
# nearest free site, which can lie far up a channel between partitions
# (seen 600 um north of the strip, 0.75 ns late at the slow corner).
# Hard placement blockages over the side channels keep the tree in the
# strip; the centre channel stays open for clk_ahb and the AHB repeaters.
# The blockages are removed again before global routing.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl

load_stage 3_place

set block [ord::get_db_block]
foreach {west east} $tree_blocked_channels {
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] \
                      [$east_box xMin] [$west_box yMax]]
    puts "tree blockage between $west and $east"
}

save_stage 3_place
