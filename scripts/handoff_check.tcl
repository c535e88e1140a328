# ---------------------------------------------------------------
# handoff_check.tcl : one hand-off view read back by its tool
# ---------------------------------------------------------------

set check $::env(CHECK)

# Abstracts in OpenROAD, after the kit's
if {$check eq "lef"} {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    foreach name $::env(MACROS) {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "no macro $name in the abstracts"
        }
        set pins [llength [$master getMTerms]]
        if {![$master isBlock] || $pins == 0 || [$master getWidth] == 0} {
            error "$name is no block with pins and an outline"
        }
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        puts [format "HANDOFF lef %s %.2f x %.2f um, %d pins, %d obstructions" $name \
                  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
                  $pins [llength [$master getObstructions]]]
    }
    exit
}

# Netlist, parasitics and constraints in OpenSTA, timed in one mode
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
puts "HANDOFF spef begin"
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
}
puts "HANDOFF spef end"
puts "HANDOFF sdc begin"
source $::env(SDC)
puts "HANDOFF sdc end"
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
}

foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        error "no constrained path for $side"
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[$path slack] < [$worst slack]} {
            set worst $path
        }
    }
    puts [format "HANDOFF slack %s %.4f %s" $side [expr {[$worst slack] * 1e9}] \
              [get_full_name [[$worst path] pin]]]
}
