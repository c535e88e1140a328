# ---------------------------------------------------------------
# electrical_eco.tcl : slew and capacitance on sign-off's extraction
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl

load_stage 5_3_eco
set block [ord::get_db_block]

# Parasitics as sign-off extracts them, in a session of its own
set ::env(STAGE) 5_3_eco
exec openroad -no_init -threads $::env(THREADS) -exit $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
proc read_corner_parasitics {{margin 1.0}} {
    foreach corner $::corners {
        set file $::result_dir/parasitics/5_3_eco.$corner.spef
        if {$margin == 1.0} {
            read_spef -corner $corner $file
            continue
        }
        set stream [open $file]
        set text [read $stream]
        close $stream
        if {![regexp {\*C_UNIT ([0-9.]+) PF} $text -> scale]} {
            error "no C_UNIT line in $file"
        }
        set raised $::result_dir/parasitics/5_3_eco.$corner.margin.spef
        set stream [open $raised w]
        puts -nonewline $stream [string map [list "*C_UNIT $scale PF" "*C_UNIT [expr {$scale / $margin}] PF"] $text]
        close $stream
        read_spef -corner $corner $raised
        file delete $raised
    }
}
read_corner_parasitics
set ::clock_tree_built 1
read_constraints func

# Drivers over their limits
# The limits keep 3% of margin, as in the top's shift step.
# The flow's reports extract at nominal capacitance, and sign-off at 1.12
# times it for the slow corner with the kit's pin capacitance ranges, so a
# register output read 310.8 fF against 300 at sign-off in run 033 that no
# step had seen. Each driver over its slew or capacitance limit on the
# scaled extraction, with the margin, is sized up within its family.
read_corner_parasitics 0.97
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [sta::redirect_string_end]
set resize {}
set sized  {}
foreach line [split $violators \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
        if {[llength [get_ports -quiet $pin_name]]} {
            continue
        }
        error "eco: no pin or port $pin_name"
    }
    set term [sta::sta_to_db_pin $pin]
    if {![$term isOutputSignal]} {
        set term [lindex [lmap other [[$term getNet] getITerms] {
            expr {[$other isOutputSignal] ? $other : [continue]}
        }] 0]
    }
    set inst [$term getInst]
    if {[lsearch -exact $sized [$inst getName]] >= 0} {
        continue
    }
    set master [[$inst getMaster] getName]
    set bigger NULL
    if {[regexp {^(.*_)(\d+)$} $master -> family strength]} {
        foreach stronger {2 4 8 16} {
            set candidate [[ord::get_db] findMaster $family$stronger]
            if {$stronger > $strength && $candidate ne "NULL"} {
                set bigger $candidate
                break
            }
        }
    }
    # A cell with no stronger variant (an a221oi_1 read 2.52 ns against
    # 2.51 with the margin, under its limit without it) is reported only
    if {$bigger eq "NULL"} {
        puts "eco: $pin_name, [$inst getName] ($master) has no stronger variant"
        continue
    }
    lappend sized [$inst getName]
    lappend resize $inst $bigger
    puts "eco: $pin_name, [$inst getName] from $master to [$bigger getName]"
}
read_corner_parasitics

if {![llength $resize]} {
    puts "eco: no driver over its limits with 3% of margin"
    exit
}

# Sizing, hold on the new drivers, and the touched nets routed again
set margin 0.02
source $::env(FLOW_DIR)/eco_route.tcl
report_worst_slack -min -digits 3
save_stage 5_3_eco
