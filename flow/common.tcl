# ---------------------------------------------------------------
# common.tcl : libraries, corners and stage helpers
# ---------------------------------------------------------------

set design      $::env(DESIGN)
set result_dir  $::env(RESULT_DIR)
set report_dir  $::env(REPORT_DIR)
set platform    $::env(PLATFORM_DIR)
set corners     {slow typ fast}
set timing_mode func

set_thread_count $::env(THREADS)

# Physical views, read once from the netlist and kept in every database
proc read_physical_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}

# Timing views by corner, and the hardened blocks' views of one mode
proc read_timing_views {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        set libs [concat $::env(CELL_LIB_[string toupper $corner]) \
                      $::env(MACRO_LIBS_[string toupper $corner])]
        set view [expr {$::timing_mode eq "func" ? $corner : "shift_$corner"}]
        foreach views $::env(BLOCK_VIEWS) {
            lappend libs {*}[glob $views/*_$view.lib]
        }
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
}

# Wire parasitics before extraction, from the platform's correlation
proc set_wire_parasitics {} {
    source $::platform/setRC.tcl
}

# Tracks on the cells' grid, which the platform's own pitches miss
proc make_signal_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc load_stage {name} {
    read_timing_views
    read_db $::result_dir/$name.odb
    set_wire_parasitics
    set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {name} {
    write_db $::result_dir/$name.odb
}

# Constraints of one mode. A get_* query that matches nothing stops the
# run, because a constraint on nothing is silently dropped otherwise.
proc read_constraints {mode} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$command ::flow_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set options  {}
            set patterns {}
            for {set i 0} {$i < [llength $args]} {incr i} {
                set word [lindex $args $i]
                if {$word in {-of_objects -filter -hsc}} {
                    lappend options $word [lindex $args [incr i]]
                } elseif {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            if {"-quiet" ni $options && "-of_objects" ni $options} {
                foreach pattern $patterns {
                    if {[llength [::flow_COMMAND -quiet {*}$options [list $pattern]]] == 0} {
                        error "COMMAND $pattern matches nothing"
                    }
                }
            }
            return [::flow_COMMAND {*}$args]
        }]
    }
    set status [catch {read_sdc $::env(SDC_DIR)/$::design.$mode.sdc} message]
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$command {}
        rename ::flow_$command ::$command
    }
    if {$status} {
        error "constraints of mode $mode: $message"
    }
}

# Constraints for repair after the tree: the functional mode, with the
# scan enable left free so that shift paths get hold repair, and the data
# inputs at the shift mode's minimum delay, which is below the functional one
proc read_repair_constraints {} {
    set ::clock_tree_built 1
    read_constraints func
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}$::outside -min [expr {-$::input_hold_extra}] [get_ports $::shift_hold_inputs]

    # Hold margin at the SRAMs' inputs, taken as clock uncertainty at
    # their clock pins, in place of the clock's own
    set pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ RM_*"] \
                  -filter "name =~ *_CLK"]
    if {[llength $pins]} {
        set_clock_uncertainty -hold $::sram_hold_uncertainty $pins
    }

    # Hold margin at a hardened block's inputs, likewise at its clock pin
    if {[info exists ::partition]} {
        set pins [get_pins -of_objects [get_cells -filter "ref_name == $::partition"] \
                      -filter "name == $::scan_block_clock"]
        set_clock_uncertainty -hold $::partition_hold_uncertainty $pins
    }
}

# Every supply pin of every instance on a net
proc check_supply_pins {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin [$inst getITerms] {
            if {[$pin getSigType] ni {POWER GROUND}} {
                continue
            }
            if {[$pin getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$pin getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected: [lrange $open 0 9]"
    }
}

# Every macro placed and fixed, inside the core, on the manufacturing
# grid, in an orientation its master allows, and clear of the others
proc check_macros {} {
    set block  [ord::get_db_block]
    set grid   [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set core   [$block getCoreArea]
    set faults {}
    set boxes  {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set name   [$inst getName]
        set box    [$inst getBBox]
        set orient [$inst getOrient]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            lappend faults "$name is off the manufacturing grid"
        }
        set allowed {R0}
        if {[$master getSymmetryX]} { lappend allowed MX }
        if {[$master getSymmetryY]} { lappend allowed MY }
        if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
        if {[$master getSymmetryR90]} { lappend allowed R90 R270 MXR90 MYR90 }
        if {$orient ni $allowed} {
            lappend faults "$name is $orient, which its master does not allow"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $faults]} {
        error "macro placement: [join $faults {; }]"
    }
    puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}
