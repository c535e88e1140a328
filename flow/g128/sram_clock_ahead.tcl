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

# SRAM read and input margins on the moved clocks
estimate_parasitics -placement
read_repair_constraints
estimate_parasitics -placement
foreach name $macros {
    foreach {check pins} [list max "$name/B_DOUT*" min "$name/A_*"] {
        set path [find_timing_paths -path_delay $check -through [get_pins $pins] -group_path_count 1]
        if {$check eq "min"} {
            set path [find_timing_paths -path_delay min -to [get_pins $pins] -group_path_count 1]
        }
        puts [format "%s %s slack %.3f ns" $name [expr {$check eq "max" ? "read setup" : "input hold"}] \
                  [get_property $path slack]]
    }
}

save_stage 4_cts
