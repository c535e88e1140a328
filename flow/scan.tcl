# ---------------------------------------------------------------
# scan.tcl : scan flop replacement on the synthesized netlist
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

read_physical_views
read_timing_views
read_verilog $result_dir/1_synth.v
link_design $design

# Scan flops
# The replacement must come before the power grid, because scan_replace
# fails on a database that already holds one.
scan_replace

# Scan enable on every scan flop, each scan input looped back from its own
# output until the chains are stitched, so that no scan input floats
set block  [ord::get_db_block]
set enable [$block findNet scan_en]
set flops  0
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} {
        continue
    }
    set output [$inst findITerm Q]
    set loop   [$output getNet]
    if {$loop eq "NULL"} {
        set loop [odb::dbNet_create $block "[$inst getName]_scan_loop"]
        $output connect $loop
    }
    $scan_data connect $loop
    [$inst findITerm SCE] connect $enable
    incr flops
}
puts "scan flops: $flops"

# Plain flops left behind
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(df|dl[hl])} $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
if {[llength $plain]} {
    error "registers without a scan twin: [join $plain {, }]"
}

save_stage 2_1_scan
