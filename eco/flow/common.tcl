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

# Fill cells taken out for a legalisation, and put back with their names
# where no new cell stands, so that only the fill under new cells changes
proc remove_fills {} {
    set fills {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            lappend fills [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
    }
    remove_fillers
    return $fills
}

proc restore_fills {fills} {
    set block [ord::get_db_block]
    set rows [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set removed {}
    foreach fill $fills {
        lassign $fill name master location orient
        set cell [[ord::get_db] findMaster $master]
        lassign $location x0 y0
        set x1 [expr {$x0 + [$cell getWidth]}]
        set covered 0
        foreach span [expr {[dict exists $rows $y0] ? [dict get $rows $y0] : {}}] {
            if {[lindex $span 0] < $x1 && $x0 < [lindex $span 1]} {
                set covered 1
                break
            }
        }
        if {$covered} {
            lappend removed $name
            continue
        }
        set inst [odb::dbInst_create $block $cell $name]
        $inst setOrient $orient
        $inst setLocation $x0 $y0
        $inst setPlacementStatus PLACED
    }
    return $removed
}
