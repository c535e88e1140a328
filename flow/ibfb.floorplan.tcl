# ---------------------------------------------------------------
# ibfb.floorplan.tcl : top outline, channels, SRAMs and ports
# ---------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap {value pitch} {
    return [expr {round(ceil($value / $pitch - 1e-9)) * $pitch}]
}

# ---------------------------------------------------------------
# Outline from the partition and the strip
# ---------------------------------------------------------------
set channels {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        lappend channels [list [$inst getName] $inst]
    }
}
set channels [lmap pair [lsort -dictionary -index 0 $channels] {lindex $pair 1}]
if {[llength $channels] != 4} {
    error "expected four instances of $partition, found [llength $channels]"
}

set site_width     0.48
set row_height     3.78
set channel_master [[lindex $channels 0] getMaster]
set channel_width  [microns [$channel_master getWidth]]
set channel_height [microns [$channel_master getHeight]]
set margin_y       [snap $core_margin $row_height]
set strip          [snap $strip_height $row_height]
set band           [snap $north_band $row_height]
set gap            [snap $channel_gap $site_width]

set core_width  [expr {4 * $channel_width + 3 * $gap}]
set core_height [snap [expr {$strip + $channel_height + $band}] $row_height]
set die_height  [expr {$core_height + 2 * $margin_y}]

# The die's width is fixed. The core stays on whole sites, so when the
# sites left over are odd in number the east margin takes the odd one.
set spare    [expr {round(($die_width - $core_width) / $site_width)}]
set margin_x [expr {$spare / 2 * $site_width}]
if {$margin_x < $core_margin} {
    error [format "a core of %.2f um leaves margins of %.2f um in the %.2f um die, under %.2f um" \
        $core_width $margin_x $die_width $core_margin]
}

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_signal_tracks

puts [format "outline: channel %.2f x %.2f um, strip %.2f um, core %.2f x %.2f um, die %.2f x %.2f um,\
    margins %.2f um west and %.2f um east" $channel_width $channel_height $strip $core_width $core_height \
    $die_width $die_height $margin_x [expr {$die_width - $margin_x - $core_width}]]

# ---------------------------------------------------------------
# Channels in a row north of the strip, 0 to 3 from west to east
# ---------------------------------------------------------------
set channel_y [expr {$margin_y + $strip}]
set index 0
foreach inst $channels {
    set x [expr {$margin_x + $index * ($channel_width + $gap)}]
    place_macro -macro_name [$inst getName] -location [list $x $channel_y] -orientation R0
    $inst setPlacementStatus FIRM
    dict set channel_west [$inst getName] $x
    incr index
}

# ---------------------------------------------------------------
# Observation SRAMs against the south edge, under the east parts
# of their channels, pins facing north
# ---------------------------------------------------------------
foreach {prefix channel} $observe_under {
    set sram {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$prefix.*" [$inst getName]]} {
            lappend sram $inst
        }
    }
    if {[llength $sram] != 1} {
        error "expected one macro under $prefix, found [llength $sram]"
    }
    set sram  [lindex $sram 0]
    set width [microns [[$sram getMaster] getWidth]]
    set east  [expr {[dict get $channel_west $channel] + $channel_width}]
    set x     [expr {floor(($east - $width) / $site_width) * $site_width}]
    place_macro -macro_name [$sram getName] -location [list $x $margin_y] -orientation $observe_orient
    $sram setPlacementStatus FIRM
}

# ---------------------------------------------------------------
# Ports
# ---------------------------------------------------------------
# The channel's corridor is the span of its own pins on its south edge.
set corridor_west 1e9
set corridor_east -1e9
foreach term [$channel_master getMTerms] {
    if {[$term getSigType] ni {SIGNAL CLOCK RESET}} {
        continue
    }
    set box [$term getBBox]
    set corridor_west [expr {min($corridor_west, [microns [$box xMin]])}]
    set corridor_east [expr {max($corridor_east, [microns [$box xMax]])}]
}

proc ports {patterns} {
    set found {}
    foreach pattern $patterns {
        lappend found {*}[get_ports $pattern]
    }
    return $found
}

proc region {edge from to} {
    return [format "%s:%.2f-%.2f" $edge $from $to]
}

# Pickups of each channel under its corridor, in bit order
set index 0
foreach inst $channels {
    set west [dict get $channel_west [$inst getName]]
    set bits {}
    for {set bit [expr {$index * $pickup_bits}]} {$bit < ($index + 1) * $pickup_bits} {incr bit} {
        lappend bits "pu_data\[$bit\]"
    }
    set_io_pin_constraint -pin_names [ports $bits] \
        -region [region bottom [expr {$west + $corridor_west}] [expr {$west + $corridor_east}]]
    incr index
}

# Clock, reset and sample valid at the south centre
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [ports $pins_south_centre] \
    -region [region bottom [expr {$centre - $gap / 2}] [expr {$centre + $gap / 2}]]

# Marker and scan inputs west, kicks and scan outputs east, along the strip
set strip_south $margin_y
set strip_north [expr {$margin_y + $strip}]
set_io_pin_constraint -pin_names [ports $pins_west] -region [region left $strip_south $strip_north]
set_io_pin_constraint -pin_names [ports $pins_east] -region [region right $strip_south $strip_north]

# AHB at the north mouth of the channel between partitions 1 and 2,
# two tracks a pin on each pin layer
set mouth [expr {[dict get $channel_west [[lindex $channels 2] getName]] - $gap / 2}]
set north [ports $pins_north]
set span  [expr {max($gap, [llength $north] * 2 * $site_width / [llength $pin_layers])}]
set_io_pin_constraint -pin_names $north \
    -region [region top [expr {$mouth - $span / 2}] [expr {$mouth + $span / 2}]]

place_pins -hor_layers $pin_layers_side -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks

# Channels between partitions
# The placer would fill them with logic, whose wires then take the tracks
# that the AHB bus and the scan chains need there. Soft blockages leave
# them to repeaters.
for {set index 0} {$index < [llength $channels] - 1} {incr index} {
    set west [[lindex $channels $index] getBBox]
    set east [[lindex $channels [expr {$index + 1}]] getBBox]
    set blockage [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    $blockage setSoft
}

# ---------------------------------------------------------------
# Clock multiplexers (implementation document, section 8.6)
# ---------------------------------------------------------------
# Each clock port's multiplexer, found as the one load of the port's net,
# is placed here and held (FIRM), so that the placer cannot draw it up a
# channel (run 019: the clk_ahb multiplexer halfway up the plain channel
# between partitions 1 and 2, with its tree's levels strung along it).
# Both stand in the strip, where their registers are: clk_smp's above its
# pin at the south centre, halfway up the strip, where the register tree
# and the trunk to the channels' pins start; clk_ahb's on the strip's top
# rows at the foot of that plain channel, whose centre line carries its
# trunk from the north pin.
proc place_on_row {inst x y} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set row_y [expr {round($y * $dbu)}]
    set width [[$inst getMaster] getWidth]
    foreach row [$block getRows] {
        lassign [$row getOrigin] origin_x origin_y
        set box [$row getBBox]
        if {$origin_y != $row_y} {
            continue
        }
        set site [[$row getSite] getWidth]
        set row_x [expr {$origin_x + round(($x * $dbu - $origin_x) / $site) * $site}]
        if {$row_x < [$box xMin] || $row_x + $width > [$box xMax]} {
            continue
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $row_x $origin_y
        $inst setPlacementStatus FIRM
        return
    }
    error "no row at ($x, $y) um for [$inst getName]"
}

# The rows are cut at the macros first: cut_rows leaves whole a row that
# holds a placed cell (run 020: the clk_smp multiplexer's row ran on
# through both observation SRAMs, and its Metal1 rails touched their
# inner Metal1 in 2,328 places)
cut_rows
set clock_mux_places [list \
    clk_smp $centre [expr {$margin_y + $clock_mux_rows(clk_smp) * $row_height}] \
    clk_ahb $mouth  [expr {$margin_y + $strip - $clock_mux_rows(clk_ahb) * $row_height}]]
foreach {port x y} $clock_mux_places {
    set loads [[[$block findBTerm $port] getNet] getITerms]
    if {[llength $loads] != 1} {
        error "$port has [llength $loads] loads, not its multiplexer alone"
    }
    set mux [[lindex $loads 0] getInst]
    place_on_row $mux $x $y
    puts [format "%s multiplexer %s at %.2f %.2f um" $port [$mux getName] $x $y]
}
