# ---------------------------------------------------------------
# cts.tcl : clock tree, timing repair and legalization
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl

load_stage 3_place
read_constraints func
estimate_parasitics -placement

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, so
# their clock pins are hung on their capture registers' branch afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin $sram_clock_pins {
        set term [$inst findITerm $pin]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            lappend sram_clocks $inst $term
            $term disconnect
        }
    }
}

# Clock tree
# IHP's fanout limit of 8 binds the clock nets too, so leaves hold at
# most 8 sinks.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -repair_clock_nets -apply_ndr none

# Clock port buffer
# Without it the port's driver charges the wire to the tree's root, the
# costliest stage of the insertion delay (0.42 ns at the slow corner).
set clock_port [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
set dbu  [$block getDbUnitsPerMicron]
set pin  [[$block findBTerm $clock_port] getBBox]
set core [$block getCoreArea]
estimate_parasitics -placement
insert_buffer -buffer_cell $cts_root_buffer -net $clock_port -buffer_name ${clock_port}_port_buffer \
    -net_name ${clock_port}_port \
    -location [list [expr {double([$pin xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu + 1.0}]]

# Clock nets over the fanout limit
# The tree builder leaves the root buffer of some gated trees with 16
# loads. Their loads are split, west to east, over twins of the root
# buffer driven from it, 8 at most each.
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
    set driver ""
    set loads  {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        } else {
            lappend loads $term
        }
    }
    if {$driver eq "" || [llength $loads] <= $cts_cluster_size
        || ![regexp {^(clkbuf|delaybuf)} [$driver getName]]} {
        continue
    }
    set sorted [lsort -integer -index 0 [lmap term $loads {
        list [lindex [[$term getInst] getLocation] 0] $term
    }]]
    set groups [expr {([llength $sorted] + $cts_cluster_size - 1) / $cts_cluster_size}]
    set size   [expr {([llength $sorted] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set name  "[$driver getName]_split_$group"
        set copy  [odb::dbInst_create $block [$driver getMaster] $name]
        set split [odb::dbNet_create $block ${name}_net]
        $split setSigType CLOCK
        [$copy findITerm A] connect $net
        [$copy findITerm X] connect $split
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
        $copy setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $copy setPlacementStatus PLACED
    }
    puts "[$net getName]: [llength $loads] loads split over $groups buffers"
}

# Capture registers of each SRAM, through repair buffers on its outputs
proc capture_registers {macro} {
    set registers {}
    foreach term [$macro getITerms] {
        if {![string match $::sram_read_pins [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} {
            continue
        }
        set nets [list [$term getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || $inst eq $macro} {
                    continue
                }
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    lappend nets [[$inst findITerm X] getNet]
                } elseif {[$inst findITerm CLK] ne "NULL"} {
                    lappend registers $inst
                }
            }
        }
    }
    # By name: a handle's text holds its address, which differs between
    # runs of the same process (run 023)
    return [lsort -unique -command compare_names $registers]
}

proc compare_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

# Whether leaf key a {load distance name} comes before key b
proc key_before {a b} {
    lassign $a load_a distance_a name_a
    lassign $b load_b distance_b name_b
    if {$load_a != $load_b} {
        return [expr {$load_a < $load_b}]
    }
    if {$distance_a != $distance_b} {
        return [expr {$distance_a < $distance_b}]
    }
    return [expr {[string compare $name_a $name_b] < 0}]
}

# SRAM clocks on a twin of their capture registers' leaf buffer, driven
# from the same branch, so that SRAM and capture registers see one latency
foreach {macro term} $sram_clocks {
    if {[info exists twin([$macro getName])]} {
        $term connect $twin([$macro getName])
        continue
    }
    set leaves {}
    foreach register [capture_registers $macro] {
        set leaf [[$register findITerm CLK] getNet]
        foreach driver [$leaf getITerms] {
            if {[$driver isOutputSignal]} {
                dict incr leaves [$driver getInst]
            }
        }
    }
    if {![dict size $leaves]} {
        error "[$macro getName]: no capture register on the clock tree"
    }
    # The leaf whose branch has the fewest loads; between equal loads the
    # leaf nearest the SRAM's clock pin, then the first by name, so that the
    # choice never rests on the order of the handles
    set box [$term getBBox]
    set best ""
    foreach {leaf count} $leaves {
        set branch [[$leaf findITerm A] getNet]
        set load [llength [$branch getITerms]]
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        set key [list $load $distance [$leaf getName]]
        if {$best eq "" || [key_before $key $best_key]} {
            set best $leaf
            set best_key $key
        }
    }
    set best_load [lindex $best_key 0]
    set name [$macro getName]
    regsub -all {[^A-Za-z0-9_]} $name _ stem
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_${stem}]
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block clknet_${stem}]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    set box [$term getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $term connect $net
    set twin($name) $net
    puts "[$macro getName] clocked beside [$best getName] (branch fanout [expr {$best_load}])"
}
global_connect
detailed_placement
estimate_parasitics -placement
save_stage 4_1_tree

# Constraints again, with port budgets on the built tree
read_repair_constraints
estimate_parasitics -placement
report_clock_skew -digits 3

# Electrical repair
# The scan enable was held by case analysis at placement, which left its
# net unbuffered, so it is buffered here.
repair_design

# Timing repair
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_connect

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
check_supply_pins

save_stage 4_cts
