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
# register tree, the channels get a matched distribution of their own,
# and the top's register tree and the channels' trunk are delayed against
# each other at the slow corner. Timing is repaired again at global
# routing.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl
source $::env(FLOW_DIR)/top_clock.tcl

set corners slow
load_stage 4_cts
set block [ord::get_db_block]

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
    # A first pass keeps each branch's net within the trunk limit; a leaf
    # that no branch in reach can take goes to the nearest in the second
    set points [dict create]
    foreach branch $branches {
        set own [$branch getLocation]
        foreach term [[[$branch findITerm X] getNet] getITerms] {
            if {[$term isInputSignal] && [lsearch -exact $leaves [$term getInst]] < 0} {
                lappend own {*}[term_xy $term]
            }
        }
        dict set points $branch $own
    }
    set dbu [$block getDbUnitsPerMicron]
    set given [dict create]
    set moved 0
    foreach reach [list [expr {($clock_other_trunk_limit - $clock_span_margin) * $dbu}] 1e18] {
        foreach pair [lsort -integer -index 0 $pairs] {
            lassign $pair distance leaf branch
            if {[dict exists $given $leaf]
                || ([dict exists $load $branch] && [dict get $load $branch] >= $cts_cluster_size)} {
                continue
            }
            set box [concat [dict get $points $branch] [$leaf getLocation]]
            set xs [lmap {x y} $box {set x}]
            set ys [lmap {x y} $box {set y}]
            if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $reach} {
                continue
            }
            dict set given $leaf 1
            dict incr load $branch
            dict lappend points $branch {*}[$leaf getLocation]
            if {[driver_of [[$leaf findITerm A] getNet]] ne $branch} {
                set input [$leaf findITerm A]
                $input disconnect
                $input connect [[$branch findITerm X] getNet]
                incr moved
            }
        }
    }
    if {[dict size $given] != [llength $leaves]} {
        error "$tree: [llength $leaves] leaves, [dict size $given] placed on branches"
    }
    puts "$tree: $moved of [llength $leaves] leaves moved over [llength $branches] branches"
}

# Sinks off the branches, and leaf nets within the leaf limit
# (to the limit less the span margin, for legalization's moves)
foreach tree $leaf_trees {
    move_branch_sinks $tree [expr {$clock_leaf_limit - $clock_span_margin}]
    repair_leaf_spans "clkbuf_leaf_*_$tree*" [expr {$clock_leaf_limit - $clock_span_margin}]
}

# ---------------------------------------------------------------
# SRAM write clocks and the channels' branches
# ---------------------------------------------------------------
# The tree builder hangs the observation SRAMs' clk_smp pins on the
# macro tree with the channels' pins, where flat timing found them 0.9 ns
# ahead of the top's registers (run 012). Each gets a twin of the register
# leaf nearest its pin, fed from that leaf's branch and placed at the pin,
# so that it sees the registers' latency over a short wire. (Hung on the
# nearest leaf with a load to spare instead, one was clocked over a leaf
# net of 505 um in run 018.)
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
    lassign [$term getAvgXY] found pin_x pin_y
    set ranked {}
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
    }
    set twin ""
    foreach pair [lsort -integer -index 0 $ranked] {
        set leaf   [lindex $pair 1]
        set branch [[$leaf findITerm A] getNet]
        if {[llength [$branch getITerms]] - 1 >= $cts_cluster_size} {
            continue
        }
        regsub -all {[^A-Za-z0-9_]} [$inst getName] _ stem
        set twin [odb::dbInst_create $block [$leaf getMaster] clkbuf_write_$stem]
        set net  [odb::dbNet_create $block clknet_write_$stem]
        $net setSigType CLOCK
        [$twin findITerm A] connect $branch
        [$twin findITerm X] connect $net
        $twin setLocation $pin_x $pin_y
        $twin setPlacementStatus PLACED
        $term disconnect
        $term connect $net
        puts "[$inst getName]/$sram_write_clock_pin on a twin of [$leaf getName], [lindex $pair 0] dbu away"
        break
    }
    if {$twin eq ""} {
        error "no register leaf with a branch load to spare for [$inst getName]"
    }
}

# ---------------------------------------------------------------
# Matched distribution to the channels' clock pins
# ---------------------------------------------------------------
# The tree builder's macro tree reached the four pins through unequal
# stages and wires (one unbuffered wire of 920 um), so the pins arrived
# 0.15 ns apart at the slow corner. It is replaced by a symmetric tree on
# the pins' own centre line: a start buffer for each side at the centre,
# a repeater halfway to the side's split point, a branch buffer for each
# pin at the split point, and a last buffer beside each pin. Every pin
# then sees the same stages and the same wire, and the inner channels'
# branches run out to the split and back, as long as the outer ones. Each
# buffer drives one straight wire of at most half a channel pitch
# (549 um), within the trunk limit, since the buffers that share an input
# stand side by side: a buffer that drove both branches of a split (run
# 018) carried two such wires, 1,100 um.
set pin_nets {}
set roots {}
set old_buffers {}
foreach name $scan_blocks {
    set term [[$block findInst $name] findITerm $scan_block_clock]
    set net  [$term getNet]
    while {[set driver [driver_of $net]] ne "" && [regexp $channel_tree_pattern [$driver getName]]} {
        lappend old_buffers $driver
        set net [[$driver findITerm A] getNet]
    }
    lappend pin_nets $term
    lappend roots [$net getName]
}
if {[llength [lsort -unique $roots]] != 1} {
    error "the channels' pins hang on different roots: [lsort -unique $roots]"
}
set root_net $net
# By name, not by handle, whose text holds an address that differs between
# runs: the order of removal can decide which records later cells reuse,
# and so the order in which later steps walk them
set old_buffers [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                     $old_buffers]
foreach buffer $old_buffers {
    set output [[$buffer findITerm X] getNet]
    foreach term [$output getITerms] {
        if {[$term isInputSignal] && [lsearch -exact $old_buffers [$term getInst]] < 0
            && [lsearch -exact $pin_nets $term] < 0} {
            error "[$buffer getName] drives [[$term getInst] getName], which is no channel pin"
        }
    }
}
foreach buffer $old_buffers {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {![llength [$output getITerms]]} {
        odb::dbNet_destroy $output
    }
}
puts "macro tree removed: [llength $old_buffers] buffers from [$root_net getName]"

proc place_clock_buffer {name input x y} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::cts_root_buffer] $name]
    set net    [odb::dbNet_create $block clknet_[string range $name 7 end]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    set dbu [$block getDbUnitsPerMicron]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    return $net
}

set dbu [$block getDbUnitsPerMicron]
set pins [lsort -real -index 0 [lmap term $pin_nets {
    set box [$term getBBox]
    list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] $term
}]]
if {[llength $pins] != 4} {
    error "the matched distribution serves four channel pins, not [llength $pins]"
}
set pin_y [expr {double([[[lindex $pins 0 1] getBBox] yMin]) / $dbu - $channel_clock_offset}]
lassign [lmap pin $pins {lindex $pin 0}] x0 x1 x2 x3
set west   [expr {($x0 + $x1) / 2}]
set east   [expr {($x2 + $x3) / 2}]
set centre [expr {($west + $east) / 2}]
foreach term [lmap pin $pins {lindex $pin 1}] {
    $term disconnect
}
# The clock mux drives the register tree and a 300 um wire to the trunk,
# which left its output slew at 0.34 ns, so the trunk's wire gets a
# buffer of its own beside the mux
set mux [driver_of $root_net]
lassign [$mux getLocation] mux_x mux_y
set root  [place_clock_buffer clkbuf_channels_root $root_net [expr {double($mux_x) / $dbu}] \
               [expr {double($mux_y) / $dbu}]]
set index 0
foreach side {west east} split_x [list $west $east] {
    set start  [place_clock_buffer clkbuf_channels_${side}_start $root $centre $pin_y]
    set repeat [place_clock_buffer clkbuf_channels_${side}_repeat $start [expr {($centre + $split_x) / 2}] $pin_y]
    foreach pin [lrange $pins $index [expr {$index + 1}]] {
        lassign $pin x term
        set branch [place_clock_buffer clkbuf_channels_branch_$index $repeat $split_x $pin_y]
        set last   [place_clock_buffer clkbuf_channels_pin_$index $branch $x $pin_y]
        $term connect $last
        incr index
    }
}
puts [format "matched distribution: starts at %.1f um, splits at %.1f and %.1f um, pins at %s" \
          $centre $west $east [join [lmap pin $pins {format %.1f [lindex $pin 0]}] {, }]]

# ---------------------------------------------------------------
# clk_ahb trunk down the plain channel
# ---------------------------------------------------------------
# clk_ahb enters at the north edge, at the mouth of the plain channel
# between partitions 1 and 2, and its multiplexer stands on the strip's
# top rows at the channel's foot (floorplan). A port buffer at the core's
# north edge and repeaters on the multiplexer's line, at most
# clock_trunk_pitch apart, carry it down the channel; the last stands
# beside the multiplexer.
# Placement's repair buffered the port's wire to the multiplexer; those
# buffers give way to the trunk.
set ahb_net   [[$block findBTerm clk_ahb] getNet]
while {[llength [set ahb_loads [$ahb_net getITerms]]] == 1
       && [string match sg13g2_buf_* [[[[lindex $ahb_loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $ahb_loads 0] getInst]
    set output [[$buffer findITerm X] getNet]
    foreach term [$output getITerms] {
        if {[$term isInputSignal]} {
            $term disconnect
            $term connect $ahb_net
        }
    }
    puts "clk_ahb: repair buffer [$buffer getName] removed"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}
if {[llength $ahb_loads] != 1} {
    error "clk_ahb has [llength $ahb_loads] loads, not its multiplexer alone"
}
set ahb_mux [[lindex $ahb_loads 0] getInst]
lassign [$ahb_mux getLocation] mux_x mux_y
set row   [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set top_x [expr {double($mux_x) / $dbu}]
set top_y [expr {double([[$block getCoreArea] yMax]) / $dbu - $row}]
set end_y [expr {double($mux_y) / $dbu + $row}]
build_trunk $ahb_net [concat [list $top_x $top_y] [trunk_points $top_x $top_y $top_x $end_y $clock_trunk_pitch]] \
    ahb_trunk

# Branch nets of the smaller buffers within their limit, then trunk nets
# still over theirs split by a repeater, for a few rounds
proc repair_branches {} {
    for {set round 1} {$round <= 8} {incr round} {
        if {![upsize_long_branches "clkbuf_*"] && ![repair_trunk_spans $::clock_span_margin]} {
            return
        }
    }
}
repair_branches

# ---------------------------------------------------------------
# Register tree against the channels' latency
# ---------------------------------------------------------------
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

set latency [channel_latency]

# ---------------------------------------------------------------
# Register sinks into one window
# ---------------------------------------------------------------
# The tree builder's leaves along the 4.3 mm strip spread 0.4 ns at the
# slow corner. A leaf whose earliest sink lies more than the window below
# the latest sink gets a delay buffer ahead of it, and so does an early
# sink that hangs on no leaf, for a few passes.
set balanced 0
for {set pass 1} {$pass <= $leaf_balance_passes} {incr pass} {
    lassign [arrival_range [register_clock_pins]] first last
    set delayed [delay_early_sinks [expr {$last - $register_window}] 1e9 $tree_delay_step sink_delay]
    puts [format "pass %d: register sinks %.3f to %.3f ns, %d leaves or sinks early" $pass $first $last $delayed]
    if {!$delayed} {
        break
    }
    incr balanced $delayed
    estimate_parasitics -placement
}
puts "register sinks delayed: $balanced buffers"

# The register tree is delayed, or the channels' trunk, until the middle
# of the top's sinks meets the middle of the channels' sinks; the top's
# sinks stay under the insertion target
set channel_pins [get_pins [lmap name $scan_blocks {string cat $name / $scan_block_clock}]]
set register_root [get_pins $register_tree_root]
set trunk_input   [get_pins {clkbuf_channels_west_start/A clkbuf_channels_east_start/A}]
set register_stages 0
set channel_stages  0
while {1} {
    lassign [arrival_range [register_clock_pins]] first last
    lassign [arrival_range $channel_pins] earliest latest
    lassign [channel_sink_range $latency] channel_first channel_last
    puts [format "register sinks %.3f to %.3f ns, channel pins %.3f to %.3f ns, channel sinks %.3f to %.3f ns" \
              $first $last $earliest $latest $channel_first $channel_last]
    set register_middle [expr {($first + $last) / 2}]
    set channel_middle  [expr {($channel_first + $channel_last) / 2}]
    if {$register_middle + $tree_delay_step / 2 < $channel_middle && $last + $tree_delay_step <= $tree_latest} {
        incr register_stages
        insert_buffer -buffer_cell $tree_delay_cell -load_pins $register_root \
            -buffer_name clkbuf_regs_delay_$register_stages -net_name clknet_regs_delay_$register_stages
    } elseif {$channel_middle + $tree_delay_step / 2 < $register_middle} {
        incr channel_stages
        insert_buffer -buffer_cell $tree_delay_cell -load_pins $trunk_input \
            -buffer_name clkbuf_channels_delay_$channel_stages -net_name clknet_channels_delay_$channel_stages
    } else {
        break
    }
    estimate_parasitics -placement
}
puts "register tree delayed by $register_stages stages of $tree_delay_cell, channels' trunk by $channel_stages"

# The delay buffers sit at their loads, so the branches are checked again
repair_branches

global_connect
detailed_placement
check_placement -verbose
save_stage 4_cts
