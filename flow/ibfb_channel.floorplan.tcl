# ---------------------------------------------------------------
# ibfb_channel.floorplan.tcl : channel outline, SRAMs and ports
# ---------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------
# Outline from the synthesized area
# ---------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set site_width  0.48
set row_height  3.78
set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width  [expr {ceil(sqrt($core_area / $core_aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $core_aspect / $row_height) * $row_height}]
set margin_x    [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y    [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

make_signal_tracks

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

# ---------------------------------------------------------------
# SRAMs at the east corners, pins towards the logic band
# ---------------------------------------------------------------
proc find_macro {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$prefix.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro under $prefix, found [llength $found]"
    }
    return [lindex $found 0]
}

set core_right [expr {$margin_x + $core_width}]

lassign $sram_south_east history_prefix history_orient
lassign $sram_north_east notch_prefix notch_orient

set history [find_macro $history_prefix]
set width   [expr {double([[$history getMaster] getWidth]) / $dbu}]
set height  [expr {double([[$history getMaster] getHeight]) / $dbu}]
set sram_x  [expr {floor(($core_right - $width) / $site_width) * $site_width}]
place_macro -macro_name [$history getName] -location [list $sram_x $margin_y] -orientation $history_orient

set notch   [find_macro $notch_prefix]
set sram_y  [expr {$margin_y + floor(($core_height - $height) / $row_height) * $row_height}]
place_macro -macro_name [$notch getName] -location [list $sram_x $sram_y] -orientation $notch_orient

foreach inst [list $history $notch] {
    $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------
# Ports on the south edge of the corridor west of the SRAMs
# ---------------------------------------------------------------
set corridor_west $margin_x
set corridor_east [expr {double([[$history getBBox] xMin]) / $dbu
                         - [dict get $macro_halos [[$history getMaster] getName]]}]
set group_width   [expr {($corridor_east - $corridor_west) / [llength $pin_groups]}]
set group_west    $corridor_west
foreach group $pin_groups {
    set ports {}
    foreach pattern $group {
        lappend ports {*}[get_ports $pattern]
    }
    set group_east [expr {$group_west + $group_width}]
    set_io_pin_constraint -pin_names $ports -region [format "bottom:%.2f-%.2f" $group_west $group_east]
    set group_west $group_east
}
place_pins -hor_layers Metal3 -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks
