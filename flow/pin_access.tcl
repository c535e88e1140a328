# ---------------------------------------------------------------
# pin_access.tcl : abstract obstructions cut back from the pins
# ---------------------------------------------------------------

# The bloated obstruction of a layer covers the block's own pins on it,
# which leaves the top's router no access point. Each layer's obstruction
# is rebuilt as the block's box less a window around every pin on that
# layer, the pin grown by a clearance that keeps the next track covered.
# The clearance must exceed the layers' minimum spacing (0.21 um), since a
# wire that leaves the pin on its own track is as wide as the pin: at
# 0.2 um the top's router found no access point on any pin (DRT-0073).
proc open_pin_access {source target {clearance 0.3}} {
    set lines [split [read [set file [open $source]]] "\n"]
    close $file

    # Pin shapes by layer
    set pins {}
    set layer ""
    set in_pin 0
    foreach line $lines {
        if {[regexp {^\s*PIN\s} $line]} { set in_pin 1 }
        if {[regexp {^\s*END\s+\S+\s*$} $line] && $in_pin && ![regexp {^\s*END\s*$} $line]} { set in_pin 0 }
        if {[regexp {^\s*OBS\y} $line]} { set in_pin 0 }
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} { set layer $name }
        if {$in_pin && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
            dict lappend pins $layer [list $x0 $y0 $x1 $y1]
        }
    }

    # Obstructions rebuilt around the windows
    set out [open $target w]
    set in_obs 0
    foreach line $lines {
        if {[regexp {^\s*OBS\y} $line]} { set in_obs 1 }
        if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
        if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            puts $out $line
            continue
        }
        if {!$in_obs || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x0 y0 x1 y1]
            || ![dict exists $pins $layer]} {
            puts $out $line
            continue
        }
        set boxes [list [list $x0 $y0 $x1 $y1]]
        foreach pin [dict get $pins $layer] {
            lassign $pin px0 py0 px1 py1
            set window [list [expr {$px0 - $clearance}] [expr {$py0 - $clearance}] \
                            [expr {$px1 + $clearance}] [expr {$py1 + $clearance}]]
            set boxes [subtract_box $boxes $window]
        }
        foreach box $boxes {
            puts $out [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$box]
        }
    }
    close $out
}

# Boxes less one window, as up to four boxes each
proc subtract_box {boxes window} {
    lassign $window wx0 wy0 wx1 wy1
    set result {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$wx0 >= $x1 || $wx1 <= $x0 || $wy0 >= $y1 || $wy1 <= $y0} {
            lappend result $box
            continue
        }
        if {$wy0 > $y0} { lappend result [list $x0 $y0 $x1 $wy0] }
        if {$wy1 < $y1} { lappend result [list $x0 $wy1 $x1 $y1] }
        set top    [expr {min($y1, $wy1)}]
        set bottom [expr {max($y0, $wy0)}]
        if {$wx0 > $x0} { lappend result [list $x0 $bottom $wx0 $top] }
        if {$wx1 < $x1} { lappend result [list $wx1 $bottom $x1 $top] }
    }
    return $result
}
