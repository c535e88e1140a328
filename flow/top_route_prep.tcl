# ---------------------------------------------------------------
# top_route_prep.tcl : the top's clock tree blockages and antenna diodes
# ---------------------------------------------------------------
# The blocks' abstracts carry no antenna values, so the router's antenna
# check cannot see the gates inside a block that a top net reaches, nor
# the metal inside a block that drives a top gate. An antenna diode is
# placed beside each block input pin and beside each top cell input that
# a block output drives, before global routing.
#
# Runs on the top after the clock tree (4_cts) and writes it back, with
# the clock tree's blockages removed.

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

# Antenna diodes
set diode [[ord::get_db] findMaster $antenna_diode]
if {$diode eq "NULL"} {
    error "no cell $antenna_diode"
}

proc add_diode {net x y} {
    set name "block_antenna_[incr ::diodes]"
    set inst [odb::dbInst_create $::block $::diode $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

set diodes 0
set gap [expr {round(2 * 3.78 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $antenna_blocks} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$term isInputSignal]} {
            # Below the pin, in the strip
            set box [$term getBBox]
            add_diode $net [$box xMin] [expr {[$box yMin] - $gap}]
        } elseif {[$term isOutputSignal]} {
            # Beside each top cell that the output drives
            foreach load [$net getITerms] {
                set other [$load getInst]
                if {$other eq $inst || ![$load isInputSignal] || [[$other getMaster] isBlock]} {
                    continue
                }
                lassign [$other getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "antenna diodes at block edges: $diodes"

global_connect
detailed_placement
check_placement -verbose
check_supply_pins
save_stage 4_cts
