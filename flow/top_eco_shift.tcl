# ---------------------------------------------------------------
# top_eco_shift.tcl : hold repair of the routed top in shift
# ---------------------------------------------------------------
# The register tree of clk_smp comes later than the clk_ahb tree, and in
# shift both run on clk_scan, so the output budgets of ahb_hrdata, counted
# from the mean arrival over both trees, missed hold by up to 0.048 ns flat
# at the fast corner after the shift repair on placement estimates. The
# repair is done again here on sign-off's extraction in shift, after an
# electrical repair on the same parasitics.
#
# Runs on the top after eco.tcl (5_3_eco) and writes it back.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl
source $::env(FLOW_DIR)/top_clock.tcl

# One session a corner, each on the database the last wrote: slow first,
# whose session also moves the clk_ahb tree in shift for port skew and
# sizes for the slow corner's capacitance, then fast and typical
# The port budgets count from the register nearest the mean clock
# arrival, which a session picks over every corner it has loaded. With
# three loaded it took one 0.06 ns early at the fast corner, where
# sign-off and flat timing, one corner a session, took a later one, and
# ahb_hrdata missed hold flat by 0.040 ns after the repair.
if {![info exists ::env(ECO_CORNER)]} {
    foreach corner {slow fast typ} {
        exec env ECO_CORNER=$corner openroad -no_init -threads $::env(THREADS) -exit \
            $::env(FLOW_DIR)/top_eco_shift.tcl >@ stdout 2>@ stderr
    }
    exit
}
set corners [list $::env(ECO_CORNER)]

set timing_mode shift
load_stage 5_3_eco
set block [ord::get_db_block]

# Parasitics as sign-off extracts them, in a session of its own
set ::env(STAGE) 5_3_eco
exec openroad -no_init -threads $::env(THREADS) -exit $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
proc read_corner_parasitics {} {
    foreach corner $::corners {
        read_spef -corner $corner $::result_dir/parasitics/5_3_eco.$corner.spef
    }
}
read_corner_parasitics
set ::clock_tree_built 1
read_constraints shift
read_corner_parasitics
report_worst_slack -min -digits 3

# Slew and capacitance as sign-off reads them
# Three long nets to channel 0's reg_wdata pins, driven by sg13g2_buf_1,
# read up to 310 fF against 300 on sign-off's extraction at the slow corner,
# which the repair on placement estimates, with a margin of 30%, had missed.
# repair_design estimates the routed nets afresh and sees none of it, so
# each driver over its limit is sized up within its family. The check
# reads the parasitics with their capacitance raised by the margin, for
# the step from this extraction to sign-off's.
proc read_margin_parasitics {} {
    foreach corner $::corners {
        set file $::result_dir/parasitics/5_3_eco.$corner.spef
        set raw [open $file]
        set text [read $raw]
        close $raw
        if {![regexp {\*C_UNIT ([0-9.]+) PF} $text -> scale]} {
            error "no C_UNIT line in $file"
        }
        set raised [expr {$scale / $::electrical_eco_margin}]
        set margin_file $::result_dir/parasitics/5_3_eco.$corner.margin.spef
        set out [open $margin_file w]
        puts -nonewline $out [string map [list "*C_UNIT $scale PF" "*C_UNIT $raised PF"] $text]
        close $out
        read_spef -corner $corner $margin_file
        file delete $margin_file
    }
}
read_margin_parasitics
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [sta::redirect_string_end]
set sized {}
# A load whose slew its driver misses, where the driver has no stronger
# variant (a hold cell), gets this buffer beside it
set load_buffer_cell sg13g2_buf_4
set load_buffers {}
foreach line [split $violators \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    # The pin is found by the timer's name, since the database's names
    # carry escapes before brackets (a register's output, named with its
    # bus index, was left unsized at 300.8 fF in the clean build of run 015)
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
        # A port's limit is its driver's, which is listed too
        if {[llength [get_ports -quiet $pin_name]]} {
            continue
        }
        error "eco: no pin or port $pin_name"
    }
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || $term eq ""} {
        continue
    }
    set inst [$term getInst]
    set name [$inst getName]
    # A slew limit missed at a load is the driver's
    set load_term ""
    if {[[$term getMTerm] getIoType] ne "OUTPUT"} {
        set load_term $term
        set inst ""
        foreach other [[$term getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set inst [$other getInst]
            }
        }
        if {$inst eq ""} {
            continue
        }
        set name [$inst getName]
    }
    if {[lsearch -exact $sized $name] >= 0} {
        continue
    }
    set master [[$inst getMaster] getName]
    set bigger "NULL"
    if {[regexp {^(.*_)(\d+)$} $master -> family strength]} {
        foreach stronger {2 4 8 16} {
            set bigger [[ord::get_db] findMaster $family$stronger]
            if {$stronger > $strength && $bigger ne "NULL"} {
                break
            }
            set bigger "NULL"
        }
    }
    if {$bigger ne "NULL"} {
        lappend sized $name
        lappend resize $inst $bigger
    } elseif {$load_term ne ""} {
        # A driver with no stronger variant, such as a hold cell
        # (u_observe0.u_macro/A_ADDR[5] read 0.607 ns against 0.595 behind an
        # sg13g2_dlygate4sd3_1 on the in-place top of 2e28fe3), gets a
        # buffer beside the load whose slew it misses
        lappend sized "$pin_name (buffered)"
        lappend load_buffers $pin_name
    } else {
        puts "eco: no remedy for $pin_name, driven by $name ($master)"
    }
}
set electrical [llength $sized]
puts "eco: drivers over their slew or capacitance limit, with [format %.0f [expr {100 * (1 - $electrical_eco_margin)}]]% of margin: [join $sized {, }]"
read_corner_parasitics

# Port skew in shift, at the slow corner (top_clock.tcl)
set port_skew_miss 0
if {$corners eq "slow"} {
    lassign [shift_port_skew slow] skew pin
    puts [format "eco: shift port skew %.3f ns at %s, goal %.3f ns" $skew $pin $shift_port_skew_eco_goal]
    set port_skew_miss [expr {$skew > $shift_port_skew_eco_goal}]
}
proc eco_edits {} {
    set index 0
    foreach pin_name $::load_buffers {
        set load [get_pins $pin_name]
        set term [sta::sta_to_db_pin $load]
        set name eco_slew_[lindex $::corners 0]_[incr index]
        insert_buffer -buffer_cell $::load_buffer_cell -load_pins $load \
            -buffer_name $name -net_name net_$name
        set buffer [driver_of [$term getNet]]
        lassign [$term getAvgXY] found x y
        if {!$found} {
            error "eco: no location for $pin_name"
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "eco: $pin_name buffered by $name"
    }
    if {$::port_skew_miss} {
        set count [delay_shift_ahb_clock $::shift_port_skew_eco_goal slow shift_ahb_eco_delay]
        puts "eco: $count delay buffers ahead of $::shift_ahb_mux_pin"
    }
}

# Nothing to repair: the database stands
set margin 0.02
if {[sta::worst_slack -min] >= $margin && !$electrical && !$port_skew_miss} {
    puts "eco: no hold miss in shift within the margin"
    exit
}

source $::env(FLOW_DIR)/eco_route.tcl
report_worst_slack -min -digits 3
save_stage 5_3_eco
