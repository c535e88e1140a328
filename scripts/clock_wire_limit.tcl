# ---------------------------------------------------------------
# clock_wire_limit.tcl : slew at the end of a clock wire, by length
# ---------------------------------------------------------------
# Derives the top's longest clock net (implementation document, section
# 8.6) from the buffers' drive: a buffer drives straight wires of length
# L with the platform's clock wire RC, in 40 segments each, and its loads
# sit at the far ends (a leaf: eight register clock pins on one wire; a
# trunk: one buffer input; a pair: two wires of L in opposite directions,
# each to one buffer input, as the matched distribution's branches).
# Prints the slew at the far end at the slow and typical corners.
#
#   sta -no_init -no_splash -exit scripts/clock_wire_limit.tcl
# (with PDK_ROOT set; writes its netlist and parasitics under /tmp)

set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set work  /tmp/clock_wire_limit
file mkdir $work

# The platform's clock wire (setRC.tcl): kohm and pF per um
set r_um 2.48603E-03
set c_um 1.44812E-04
set segments 40
set input_slew 0.100
set drivers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set lengths {100 200 300 400 500 550 600 800 1000}
set loads   {leaf {sg13g2_sdfrbpq_1 CLK 8 1} trunk {sg13g2_buf_16 A 1 1} pair {sg13g2_buf_16 A 1 2}}

proc write_case {driver load_cell load_pin count branches length} {
    global work r_um c_um segments
    set v [open $work/wire.v w]
    puts $v "module clock_wire (input in);"
    puts $v "  wire w;"
    puts $v "  $driver drv (.A(in), .X(w));"
    for {set b 0} {$b < $branches} {incr b} {
        for {set i 0} {$i < $count} {incr i} {
            if {$load_pin eq "CLK"} {
                puts $v "  $load_cell s${b}_$i (.CLK(w), .D(1'b0), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .Q());"
            } else {
                puts $v "  $load_cell s${b}_$i (.A(w), .X());"
            }
        }
    }
    puts $v "endmodule"
    close $v
    set s [open $work/wire.spef w]
    puts $s "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"clock_wire\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\""
    puts $s "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
    set step [expr {double($length) / $segments}]
    puts $s "*D_NET w [expr {$c_um * $length * $branches}]\n*CONN\n*I drv:X O"
    for {set b 0} {$b < $branches} {incr b} {
        for {set i 0} {$i < $count} {incr i} {
            puts $s "*I s${b}_$i:$load_pin I"
        }
    }
    set caps {}
    set ress {}
    for {set b 0} {$b < $branches} {incr b} {
        for {set k 1} {$k <= $segments} {incr k} {
            set node [expr {$b * $segments + $k}]
            lappend caps "w:$node [expr {$c_um * $step}]"
            set from [expr {$k == 1 ? "drv:X" : "w:[expr {$node - 1}]"}]
            lappend ress "$from w:$node [expr {$r_um * $step}]"
        }
        for {set i 0} {$i < $count} {incr i} {
            lappend ress "w:[expr {($b + 1) * $segments}] s${b}_$i:$load_pin 0.0001"
        }
    }
    puts $s "*CAP"
    set n 0
    foreach cap $caps {
        puts $s "[incr n] $cap"
    }
    puts $s "*RES"
    set n 0
    foreach res $ress {
        puts $s "[incr n] $res"
    }
    puts $s "*END\n"
    close $s
}

puts [format "%-6s %-14s %6s %9s %9s" load driver um slow_ps typ_ps]
foreach {kind load} $loads {
    lassign $load load_cell load_pin count branches
    foreach driver $drivers {
        foreach length $lengths {
            set slews {}
            foreach corner {slow_1p08V_125C typ_1p20V_25C} {
                write_case $driver $load_cell $load_pin $count $branches $length
                sta::clear_sta
                read_liberty $cells/sg13g2_stdcell_$corner.lib
                read_verilog $work/wire.v
                link_design clock_wire
                read_spef $work/wire.spef
                set_input_transition $input_slew [get_ports in]
                set pin [get_pins s0_[expr {$count - 1}]/$load_pin]
                lappend slews [expr {1000.0 * max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            }
            puts [format "%-6s %-14s %6d %9.1f %9.1f" $kind $driver $length {*}$slews]
        }
    }
}
