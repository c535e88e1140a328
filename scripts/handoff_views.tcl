# ---------------------------------------------------------------
# handoff_views.tcl : one hand-off view of a routed level
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

set view        $::env(VIEW)
set handoff_dir $::env(HANDOFF_DIR)
set final_db    $result_dir/6_final.odb

# Parasitics as sign-off extracts them
# One extraction serves the three corners, which differ only in the
# capacitance unit, as in sign-off's own files.
if {$view eq "spef"} {
    read_db $final_db
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file \
        $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set nominal $handoff_dir/spef/$design.typ.spef
    write_spef $nominal

    set file [open $nominal]
    set text [read $file]
    close $file
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
        error "$nominal: no *C_UNIT 1 PF line to scale"
    }
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set file [open $handoff_dir/spef/$design.$corner.spef w]
        puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $file
    }
    exit
}

# Abstract of the top, opened at its pins as the channel's is
if {$view eq "lef"} {
    read_db $final_db
    set abstract $handoff_dir/lef/$design.lef
    write_abstract_lef -bloat_occupied_layers $abstract.full
    source $::env(FLOW_DIR)/pin_access.tcl
    open_pin_access $abstract.full $abstract
    file delete $abstract.full
    exit
}

# Libraries of the corners, with the partition's views of the mode
# for the top
proc read_libraries {corners mode} {
    define_corners {*}$corners
    foreach corner $corners {
        set libs [concat $::env(CELL_LIB_[string toupper $corner]) \
                      $::env(MACRO_LIBS_[string toupper $corner])]
        if {$::env(PARTITION_MODEL) ne ""} {
            lappend libs $::env(PARTITION_MODEL)_${mode}_$corner.lib
        }
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
}

# Constraints as sign-off reads them, with the three corners loaded
# The port budgets follow the register nearest the mean clock arrival
# over all corners, so the SDC is written from a session that holds the
# three with their parasitics.
if {$view eq "sdc"} {
    set mode $::env(MODE)
    read_libraries $corners $mode
    read_db $final_db
    foreach corner $corners {
        read_spef -corner $corner $handoff_dir/spef/$design.$corner.spef
    }
    set ::clock_tree_built 1
    read_constraints $mode
    write_sdc $handoff_dir/sdc/$design.$mode.sdc
    exit
}

# Timing model of the top, one mode and corner, as the flow writes the
# channel's views
set mode   $::env(MODE)
set corner $::env(CORNER)
set corners     [list $corner]
set timing_mode $mode
set timing_view 1
set spef        $handoff_dir/spef/$design.$corner.spef

read_libraries $corners $mode
read_db $final_db
read_spef $spef

# Constraints without boundary drivers
# The top's SDC drives every input, its clock ports too, and the model
# would count the clock port's driver into every arc. The drivers are
# dropped here as the channel's SDC drops them for a timing view.
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $mode
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell

# The SDC's loads reach the delays only once the parasitics are read again
read_spef $spef

write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
    $handoff_dir/lib/${design}_${mode}_$corner.lib
