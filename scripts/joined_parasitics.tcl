# ---------------------------------------------------------------
# joined_parasitics.tcl : top and partition parasitics read flat
# ---------------------------------------------------------------

# The top's SPEF goes first, because a top SPEF read after a partition's
# replaces the nets joined across the boundary with its own half.
# The partition's coupling capacitors are kept. Grounded as they are read
# under -path, those on a port node are lost, since OpenSTA takes the
# port's hierarchical pin for a node of the net outside (0.012 pF of
# 0.242 pF at u_channel3/reg_rdata[5], slow corner). Kept, the delay
# calculator grounds each at its full value.
proc read_joined_parasitics {top_spef instances partition_spef} {
    if {$top_spef ne ""} {
        read_spef $top_spef
    }
    foreach instance $instances {
        read_spef -keep_capacitive_coupling -path $instance $partition_spef
    }
}

# ---------------------------------------------------------------
# Capacitance of the joined nets
# ---------------------------------------------------------------
# Each net that crosses a partition pin must carry the total of its top
# D_NET and of the partition's D_NET behind every pin on it, as the two
# SPEF files give them. Returns the count of nets and the largest
# difference in pF, and stops on a difference above 0.1% or on a net
# that cannot be compared.

proc spef_unescape {name} {
    string map {\\ {}} $name
}

# Unit, name map, and each D_NET's total and ports
proc read_spef_totals {path} {
    set unit ""
    set names [dict create]
    set nets [dict create]
    set section ""
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string index $line 0] ne "*"} {
            continue
        }
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            *C_UNIT {
                if {[lindex $words 2] ne "PF"} {
                    error "$path: C_UNIT in [lindex $words 2], not PF"
                }
                set unit [lindex $words 1]
            }
            *NAME_MAP { set section names }
            *D_NET {
                set net [lindex $words 1]
                dict set nets $net total [lindex $words 2]
                dict set nets $net ports {}
                set section conn
            }
            *CAP - *RES - *END - *PORTS { set section "" }
            *P {
                if {$section eq "conn"} {
                    dict lappend nets $net ports [lindex $words 1]
                }
            }
            default {
                if {$section eq "names"} {
                    dict set names [lindex $words 0] [spef_unescape [lindex $words 1]]
                }
            }
        }
    }
    close $file
    if {$unit eq "" || ![dict size $nets]} {
        error "$path: no C_UNIT line or no D_NET"
    }
    return [list $unit $names $nets]
}

proc spef_name {names name} {
    if {[dict exists $names $name]} {
        return [dict get $names $name]
    }
    return [spef_unescape $name]
}

proc check_joined_capacitance {top_spef instances partition_spef} {
    lassign [read_spef_totals $partition_spef] unit names nets
    set port_total [dict create]
    dict for {net entry} $nets {
        set ports [lmap name [dict get $entry ports] { spef_name $names $name }]
        if {[llength $ports] > 1} {
            error "$partition_spef: net [spef_name $names $net] joins the ports $ports, which is not compared"
        }
        if {[llength $ports]} {
            dict set port_total [lindex $ports 0] [expr {[dict get $entry total] * $unit}]
        }
    }

    # Expected total of each joined net, by its name in the flat design
    set expected [dict create]
    set objects [dict create]
    foreach instance $instances {
        dict for {port total} $port_total {
            set pin [sta::find_pin $instance/$port]
            if {$pin eq "NULL"} {
                error "$instance/$port is in $partition_spef but not in the netlist"
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            set name [get_full_name $net]
            dict set objects $name $net
            dict set expected $name [expr {([dict exists $expected $name] ? [dict get $expected $name] : 0.0) + $total}]
        }
    }
    lassign [read_spef_totals $top_spef] unit names nets
    dict for {net entry} $nets {
        set name [spef_name $names $net]
        if {[dict exists $expected $name]} {
            dict set expected $name [expr {[dict get $expected $name] + [dict get $entry total] * $unit}]
        }
    }

    set worst 0.0
    set scene [sta::cmd_scene]
    dict for {name total} $expected {
        set measured [expr {[[dict get $objects $name] wire_capacitance $scene max] * 1e12}]
        set difference [expr {abs($measured - $total)}]
        if {$difference > 0.001 * $total + 1e-6} {
            error "joined net $name carries [format %.5f $measured] pF of wire, its SPEF files [format %.5f $total] pF"
        }
        set worst [expr {max($worst, $difference)}]
    }
    return [list [dict size $expected] [format %.6f $worst]]
}
