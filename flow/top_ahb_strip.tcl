# ---------------------------------------------------------------
# top_ahb_strip.tcl : the clk_ahb registers in the strip
# ---------------------------------------------------------------
# The AHB slave and its port registers belong with the bridge in the
# strip (implementation document, section 8.6): the AHB ports' budgets
# leave some 9 ns for the wire between the north pins and the strip, and
# one local tree serves every clk_ahb register there. The placer draws a
# few input registers toward their north pins (run 019: six up the plain
# channel between partitions 1 and 2 and in the north band, one of them
# clocked over a 1,130 um wire). Each clk_ahb register above the strip
# moves to the strip's top rows at its own x; repair then buffers its
# data nets from the pins, and detailed placement makes room.
#
# Runs on the top after placement (3_place) and writes it back.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl

load_stage 3_place
read_constraints func
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
# The strip ends where the partitions begin
set strip_top {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        lappend strip_top [[$inst getBBox] yMin]
    }
}
set strip_top [tcl::mathfunc::min {*}$strip_top]
set row_height [[lindex [$block getRows] 0] getSite]
set target_y  [expr {$strip_top - $ahb_strip_rows * [$row_height getHeight]}]
set moved 0
foreach cell [all_registers -clock $ahb_strip_clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] isBlock] || $y + [[$inst getMaster] getHeight] <= $strip_top} {
        continue
    }
    $inst setLocation $x $target_y
    incr moved
    puts [format "%s moved from y %.1f to %.1f um" [$inst getName] [expr {double($y) / $dbu}] \
              [expr {double($target_y) / $dbu}]]
}
puts "$ahb_strip_clock registers moved into the strip: $moved"

estimate_parasitics -placement
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply_pins
save_stage 3_place
