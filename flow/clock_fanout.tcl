# ---------------------------------------------------------------
# clock_fanout.tcl : clock nets split to the fanout limit
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl

load_stage 5_3_eco
set block [ord::get_db_block]

# Parasitics as sign-off extracts them, in a session of its own
set ::env(STAGE) 5_3_eco
exec openroad -no_init -threads $::env(THREADS) -exit $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
proc read_corner_parasitics {} {
    foreach corner $::corners {
        read_spef -corner $corner $::result_dir/parasitics/5_3_eco.$corner.spef
    }
}
read_corner_parasitics
set ::clock_tree_built 1
read_constraints func
read_corner_parasitics

# Clock nets over the fanout limit
# The routed clock step hangs span buffers, leaf twins and delay buffers
# on the branch nets without counting their loads, and in run 035 two
# branches drove 10 and 9 loads against the kit's limit of 8. Each such
# net's loads are split, west to east, over twins of its driver, driven
# from the driver's own input, so that every load keeps one stage of the
# same cell.
proc driver_term {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

set splits {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [driver_term $net]
    set loads  [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [continue] : $term}}]
    if {$driver eq "" || [llength $loads] <= $cts_cluster_size
        || [[$driver getInst] findITerm A] eq "NULL"} {
        continue
    }
    set source [[[$driver getInst] findITerm A] getNet]
    set groups [expr {([llength $loads] + $cts_cluster_size - 1) / $cts_cluster_size}]
    set source_loads [expr {[llength [$source getITerms]] - 1 + $groups - 1}]
    if {$source_loads > $cts_cluster_size} {
        error "[$net getName]: its driver's input [$source getName] would drive $source_loads loads"
    }
    lappend splits $net $driver $source $loads $groups
}
if {![llength $splits]} {
    puts "clock fanout: no clock net over $cts_cluster_size loads"
    exit
}

proc eco_edits {} {
    foreach {net driver source loads groups} $::splits {
        set inst [$driver getInst]
        set sorted [lsort -integer -index 0 [lmap term $loads {
            list [lindex [[$term getInst] getLocation] 0] $term
        }]]
        set size [expr {([llength $sorted] + $groups - 1) / $groups}]
        for {set group 1} {$group < $groups} {incr group} {
            set name  "[$inst getName]_fanout_$group"
            set twin  [odb::dbInst_create $::block [$inst getMaster] $name]
            set split [odb::dbNet_create $::block ${name}_net]
            $split setSigType CLOCK
            [$twin findITerm A] connect $source
            [$twin findITerm X] connect $split
            set x 0
            set y 0
            set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            foreach member $members {
                set term [lindex $member 1]
                $term disconnect
                $term connect $split
                lassign [[$term getInst] getLocation] load_x load_y
                incr x $load_x
                incr y $load_y
            }
            $twin setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
            $twin setPlacementStatus PLACED
            puts "clock fanout: [$net getName], [llength $members] of [llength $loads] loads on $name"
        }
        # The branch's own wire reaches loads it no longer drives
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# The twins, hold on their loads, and the touched nets routed again
set margin 0.02
source $::env(FLOW_DIR)/eco_route.tcl
report_worst_slack -min -digits 3
save_stage 5_3_eco
