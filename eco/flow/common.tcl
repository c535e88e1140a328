# ---------------------------------------------------------------
# common.tcl : helpers of the ECO's stages
# ---------------------------------------------------------------

package require json::write

set fanout_buffer sg13g2_buf_4

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_terms {net} {
    set drivers {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lappend drivers $term
        }
    }
    return $drivers
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts $channel $text
    close $channel
}

proc json_list {items} {
    return [json::write array {*}[lmap item $items {json::write string $item}]]
}

proc json_object {fields} {
    return [json::write object {*}$fields]
}

# Unchanged cells locked around a legalisation, so that only ECO cells move
proc lock_cells {keep} {
    set status [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getName] ni $keep} {
            dict set status [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    return $status
}

proc unlock_cells {status} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $status [$inst getName]]} {
            $inst setPlacementStatus [dict get $status [$inst getName]]
        }
    }
}

