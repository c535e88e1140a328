# ---------------------------------------------------------------
# edge_diodes.tcl : antenna diodes at the edges of blocks and SRAMs
# ---------------------------------------------------------------
# The router's antenna check reads a block's or an SRAM's pins from its
# abstract, which cannot stand for the layout inside it:
# - a hardened block's abstract carries at most the gate area behind each
#   input (flow/abstract_antenna.py), so the check sees neither the metal
#   inside the block nor that an output's driver may join the pin only
#   through the block's own higher metal;
# - an SRAM's abstract gives each input a gate area and the wire inside
#   the macro, which on B_ADDR[8] alone reads 72 of the limit of 200, yet
#   the check can pass an SRAM input that breaks the rule on the GDS, for
#   a cause not found.
# An antenna diode is therefore placed beside each input pin of the
# masters named in antenna_blocks and antenna_macros, and beside each cell
# input of this level that an output of antenna_blocks drives. An SRAM
# input driven by a tie cell gets none: its net has one tie cell, placed
# at the pin (floorplan.tcl), whose output diffusion joins it on the
# lowest metal as a diode would.
#
# A target that already has a diode of its net near it gets none, so the
# step can run again after the netlist changes. The top runs it after the
# clock tree (4_cts), before its timing repair (top_repair.tcl), so that
# the repair sees the diodes' load, and again after its last repair of the
# tree stage (edge_diodes_again.tcl): repair_design splits long nets with
# buffers, and a buffer put between a channel's output and the gate whose
# diode it had leaves the new net to the channel without one. Each pass
# writes 4_cts back. The channel sets neither list and does not run it:
# its GDS has no gate over the limit by scripts/antenna_gds.py.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl

load_stage 4_cts

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row   [expr {round(3.78 * $dbu)}]

set diode [[ord::get_db] findMaster $antenna_diode]
if {$diode eq "NULL"} {
    error "no cell $antenna_diode"
}

# How near a diode of the net must stand to a target to serve it: the
# reach beside a gate, and beyond a block's or SRAM's halo beside a pin
set gate_reach [expr {round(20.0 * $dbu)}]
set pin_reach  [expr {round(50.0 * $dbu)}]

proc has_diode {net x y reach} {
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[[$inst getMaster] getName] eq $::antenna_diode} {
            lassign [$inst getLocation] dx dy
            if {abs($dx - $x) + abs($dy - $y) <= $reach} {
                return 1
            }
        }
    }
    return 0
}

# Names go on from the last pass's
set serial 0
proc add_diode {net x y} {
    incr ::diodes
    while {[$::block findInst "edge_antenna_[incr ::serial]"] ne "NULL"} {}
    set name "edge_antenna_$::serial"
    set inst [odb::dbInst_create $::block $::diode $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

proc tie_driven {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# A point outside the instance's halo, level with the pin, on the edge
# that the pin lies nearest
proc outside_point {inst term halo} {
    set box  [$inst getBBox]
    set pin  [$term getBBox]
    set px   [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py   [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set away [expr {$halo + $::row / 2}]
    set gaps [list [expr {$py - [$box yMin]}] south [expr {[$box yMax] - $py}] north \
                   [expr {$px - [$box xMin]}] west  [expr {[$box xMax] - $px}] east]
    set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
    switch $edge {
        south {return [list $px [expr {[$box yMin] - $away - $::row}]]}
        north {return [list $px [expr {[$box yMax] + $away}]]}
        west  {return [list [expr {[$box xMin] - $away - round(1.44 * $::dbu)}] $py]}
        east  {return [list [expr {[$box xMax] + $away}] $py]}
    }
}

set diodes 0
set counts [dict create block_inputs 0 block_loads 0 macro_inputs 0 tied_inputs 0 served 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set is_block [expr {$master in $antenna_blocks}]
    if {!$is_block && $master ni $antenna_macros} {
        continue
    }
    set halo [expr {round([dict get $macro_halos $master] * $dbu)}]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$term isInputSignal]} {
            if {!$is_block && [tie_driven $net]} {
                dict incr counts tied_inputs
                continue
            }
            set box [$term getBBox]
            if {[has_diode $net [$box xMin] [$box yMin] [expr {$halo + $pin_reach}]]} {
                dict incr counts served
            } elseif {$is_block} {
                # Below the pin, in the strip
                add_diode $net [$box xMin] [expr {[$box yMin] - 2 * $row}]
                dict incr counts block_inputs
            } else {
                add_diode $net {*}[outside_point $inst $term $halo]
                dict incr counts macro_inputs
            }
        } elseif {$is_block && [$term isOutputSignal]} {
            # Beside each cell of this level that the output drives
            foreach load [$net getITerms] {
                set other [$load getInst]
                if {$other eq $inst || ![$load isInputSignal] || [[$other getMaster] isBlock]} {
                    continue
                }
                lassign [$other getLocation] x y
                if {[has_diode $net $x $y $gate_reach]} {
                    dict incr counts served
                    continue
                }
                add_diode $net $x $y
                dict incr counts block_loads
            }
        }
    }
}
puts "antenna diodes at block and SRAM edges added: $diodes ($counts)"

global_connect
detailed_placement
check_placement -verbose
check_supply_pins
save_stage 4_cts
