# ---------------------------------------------------------------
# clock_span_far_sink.tcl : fault, one register far from its leaf
# ---------------------------------------------------------------
# Loads the top's clock tree stage (4_cts), moves the register of the
# first clk_smp leaf net 800 um east of its leaf buffer in memory, and
# runs the tree stage's span check on it, which must stop with an error.
# The database on disk is not written.
#
#   make fault-clock-span

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl
source $::env(FLOW_DIR)/top_clock.tcl

load_stage 4_cts
check_clock_spans "before the fault" 0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set moved ""
foreach entry [clock_net_spans] {
    lassign $entry name driver sink span limit
    if {!$sink || ![string match clknet_* $name]} {
        continue
    }
    foreach term [[$block findNet $name] getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK"} {
            set moved $inst
            break
        }
    }
    if {$moved ne ""} {
        break
    }
}
if {$moved eq ""} {
    error "no register on a clock leaf net found"
}
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 800 * $dbu}] $y
puts "fault: [$moved getName] on $name moved 800 um east"
check_clock_spans "after the fault"
