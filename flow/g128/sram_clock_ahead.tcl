# ---------------------------------------------------------------
# sram_clock_ahead.tcl : SRAM clocks one tree level ahead
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl

load_stage 4_cts
set block [ord::get_db_block]

# The tree step clocks each SRAM from a twin of a leaf buffer of its
# capture registers. At 7.8125 ns the read path from the SRAM's clock to
# its capture register leaves too little, so the twin is driven from the
# net one level up, which puts the SRAM's clock one tree buffer ahead of
# its capture registers (implementation document, section 14.3).
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    error "[$net getName] has no driver"
}

set macros [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
foreach name $macros {
    regsub -all {[^A-Za-z0-9_]} $name _ stem
    set twin [$block findInst clkbuf_${stem}]
    if {$twin eq "NULL"} {
        error "$name: no clock twin clkbuf_${stem}"
    }
    set branch [[$twin findITerm A] getNet]
    set leaf   [driver_of $branch]
    set up     [[$leaf findITerm A] getNet]
    set loads  [expr {[llength [$up getITerms]] - 1}]
    if {$loads >= $cts_cluster_size} {
        error "$name: [$up getName] already drives $loads loads"
    }
    [$twin findITerm A] disconnect
    [$twin findITerm A] connect $up
    puts "$name clocked from [$up getName] ahead of [$leaf getName] ([expr {$loads + 1}] loads)"
}

# SRAM margins on the moved clocks
# The read's setup must keep the floor on estimates, for the step to the
# routed extraction; an earlier SRAM clock eats into the read's hold.
estimate_parasitics -placement
read_repair_constraints
estimate_parasitics -placement
proc worst_slack {check args} {
    set path [find_timing_paths -path_delay $check {*}$args -group_path_count 1]
    if {$path eq ""} {
        error "no $check path $args"
    }
    return [get_property $path slack]
}
set short {}
foreach name $macros {
    set read_setup [worst_slack max -through [get_pins $name/B_DOUT*]]
    set read_hold  [worst_slack min -through [get_pins $name/B_DOUT*]]
    set write_hold [worst_slack min -to [get_pins $name/A_* -filter "direction == input"]]
    set port_hold  [worst_slack min -to [get_pins $name/B_* -filter "direction == input"]]
    puts [format "%s read setup %.3f ns, read hold %.3f ns, input hold A %.3f ns, B %.3f ns" \
              $name $read_setup $read_hold $write_hold $port_hold]
    if {$read_setup < $sram_read_setup_floor || $read_hold < $sram_read_hold_floor} {
        lappend short $name
    }
}
if {[llength $short]} {
    error "SRAM read under its floors ($sram_read_setup_floor ns setup, $sram_read_hold_floor ns hold): $short"
}

save_stage 4_cts
