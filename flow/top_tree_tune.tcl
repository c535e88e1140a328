# ---------------------------------------------------------------
# top_tree_tune.tcl : the top's clock leaves and channel balance
# ---------------------------------------------------------------
# The tree builder's H-tree fits the long, low strip badly: some leaf
# buffers hang on a branch over a millimetre away, which put 150 sinks
# 0.6 ns behind the rest at the slow corner. Each leaf is moved to the
# nearest branch that drives leaves, at most a cluster's worth a branch.
#
# The channels' sinks lie behind their clk_smp pins by their internal
# latency, so the observation SRAMs leave the channels' branches for the
# register tree, those branches get the strongest buffers, and the top's
# register tree is delayed up to the top's insertion target at the slow
# corner. Timing is repaired again at global routing.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl

set corners slow
load_stage 4_cts
set block [ord::get_db_block]

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

# ---------------------------------------------------------------
# Leaves to the nearest branch
# ---------------------------------------------------------------
foreach tree $leaf_trees {
    set leaves   {}
    set branches {}
    foreach inst [$block getInsts] {
        if {[string match "clkbuf_leaf_*_$tree" [$inst getName]]} {
            lappend leaves $inst
            set branch [driver_of [[$inst findITerm A] getNet]]
            if {[lsearch -exact $branches $branch] < 0} {
                lappend branches $branch
            }
        }
    }
    set pairs {}
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        foreach branch $branches {
            lassign [$branch getLocation] branch_x branch_y
            lappend pairs [list [expr {abs($leaf_x - $branch_x) + abs($leaf_y - $branch_y)}] $leaf $branch]
        }
    }
    # A branch's own loads that are not leaves of this tree (further
    # branches, sinks) count against its share, or it ends over the
    # fanout limit (run 012: 10 loads on an ahb_clock branch)
    set load  [dict create]
    foreach branch $branches {
        set others 0
        foreach term [[[$branch findITerm X] getNet] getITerms] {
            if {[$term isInputSignal] && [lsearch -exact $leaves [$term getInst]] < 0} {
                incr others
            }
        }
        dict set load $branch $others
    }
    set given [dict create]
    set moved 0
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance leaf branch
        if {[dict exists $given $leaf]
            || ([dict exists $load $branch] && [dict get $load $branch] >= $cts_cluster_size)} {
            continue
        }
        dict set given $leaf 1
        dict incr load $branch
        if {[driver_of [[$leaf findITerm A] getNet]] ne $branch} {
            set input [$leaf findITerm A]
            $input disconnect
            $input connect [[$branch findITerm X] getNet]
            incr moved
        }
    }
    if {[dict size $given] != [llength $leaves]} {
        error "$tree: [llength $leaves] leaves, [dict size $given] placed on branches"
    }
    puts "$tree: $moved of [llength $leaves] leaves moved over [llength $branches] branches"
}

# ---------------------------------------------------------------
# SRAM write clocks and the channels' branches
# ---------------------------------------------------------------
# The tree builder hangs the observation SRAMs' clk_smp pins on the
# macro tree with the channels' pins, where flat timing found them 0.9 ns
# ahead of the top's registers (run 012). Each moves to the nearest
# register leaf that has a load to spare.
set leaves {}
foreach inst [$block getInsts] {
    if {[string match "clkbuf_leaf_*_[lindex $leaf_trees 0]" [$inst getName]]} {
        lappend leaves $inst
    }
}
foreach inst [$block getInsts] {
    if {![string match RM_* [[$inst getMaster] getName]]} {
        continue
    }
    set term [$inst findITerm $sram_write_clock_pin]
    set box  [$term getBBox]
    set best ""
    foreach leaf $leaves {
        set net [[$leaf findITerm X] getNet]
        if {[llength [$net getITerms]] - 1 >= $cts_cluster_size} {
            continue
        }
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        error "no register leaf with a free load for [$inst getName]"
    }
    $term disconnect
    $term connect [lindex $best 1]
    puts "[$inst getName]/$sram_write_clock_pin on [[lindex $best 1] getName]"
}

# The channels' branches drive long wires into the channels' port
# buffers, so their buffers are made the strongest clock buffer.
set resized 0
foreach inst [$block getInsts] {
    if {[regexp $channel_tree_pattern [$inst getName]]
        && [[$inst getMaster] getName] ne $cts_root_buffer} {
        $inst swapMaster [[ord::get_db] findMaster $cts_root_buffer]
        incr resized
    }
}
puts "channel tree buffers resized to $cts_root_buffer: $resized"

# ---------------------------------------------------------------
# Register tree against the channels' latency
# ---------------------------------------------------------------
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# Channel latency to the earliest and the latest sink, from the view
set view [open [lindex [glob $::env(BLOCK_VIEWS)/*_slow.lib] 0]]
set text [read $view]
close $view
set latency {}
foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
    if {![regexp $pattern $text -> value]} {
        error "no $type in the slow timing view"
    }
    lappend latency $value
}

# Earliest and latest clock arrival over a set of pins
proc arrival_range {pins} {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock clk_smp -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match RM_* $cell] && $cell ne $::partition} {
            lappend pins $pin
        }
    }
    return $pins
}

set channel_pins [get_pins [lmap name $scan_blocks {string cat $name / $scan_block_clock}]]
lassign [arrival_range $channel_pins] earliest latest
set root   [get_pins $register_tree_root]
set stages 0
while {1} {
    lassign [arrival_range [register_clock_pins]] first last
    puts [format "register sinks %.3f to %.3f ns, channel sinks %.3f to %.3f ns" $first $last \
              [expr {$earliest + [lindex $latency 0]}] [expr {$latest + [lindex $latency 1]}]]
    # Flat timing puts the channels' sinks 0.5 to 0.8 ns later than
    # their view does at the slow corner (run 012), so the top's
    # registers are delayed as far as the top's insertion target allows
    if {$last + $tree_delay_step > $tree_latest} {
        break
    }
    incr stages
    insert_buffer -buffer_cell $tree_delay_cell -load_pins $root \
        -buffer_name clkbuf_regs_delay_$stages -net_name clknet_regs_delay_$stages
    estimate_parasitics -placement
}
puts "register tree delayed by $stages stages of $tree_delay_cell"

global_connect
detailed_placement
check_placement -verbose
save_stage 4_cts
