# ---------------------------------------------------------------
# stitch.tcl : scan chains stitched in placement order
# ---------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster sg13g2_buf_2]

# Scan flops, in serpentine order over bands of rows
set band [expr {round($scan_band * $dbu)}]
set order {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend order [list $row $key $inst]
}
set flops {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $order]] {
    lappend flops [lindex $entry 2]
}

# A synchronizer's first stage is followed by its second stage, so that
# it never ends a chain and drives nothing else in shift
proc next_stage {inst} {
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [$load getInst] ne $inst} {
            return [$load getInst]
        }
    }
    return ""
}
foreach pattern $sync_first_stages {
    foreach inst $flops {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set second [next_stage $inst]
        if {$second eq "" || [$second findITerm SCD] eq "NULL"} {
            error "synchronizer [$inst getName] has no scan second stage"
        }
        set flops [lsearch -all -inline -not -exact $flops $second]
        set flops [linsert $flops [expr {[lsearch -exact $flops $inst] + 1}] $second]
    }
}

# Balanced segments, one a chain
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
set count [llength $flops]
set start 0
set segments {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $chains}]
    foreach pattern $sync_first_stages {
        if {[string match $pattern [[lindex $flops [expr {$end - 1}]] getName]]} {
            incr end
        }
    }
    lappend segments [lrange $flops $start [expr {$end - 1}]]
    set start $end
}

# Port buffers, placed at their pins until legalization
proc port_buffer {port name} {
    set inst [odb::dbInst_create $::block $::buffer $name]
    set box  [$port getBBox]
    $inst setLocation [$box xMin] [expr {[$box yMin] + 2 * [$::buffer getHeight]}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Stitching
set chain 0
foreach segment $segments {
    set port_in  [$block findBTerm "scan_in\[$chain\]"]
    set port_out [$block findBTerm "scan_out\[$chain\]"]

    # Input port, buffered, to the first scan input
    set net_in [$port_in getNet]
    if {$net_in eq "NULL"} {
        set net_in [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port_in connect $net_in
    }
    set head [port_buffer $port_in scan_in_${chain}_buffer]
    [$head findITerm A] connect $net_in
    set link [odb::dbNet_create $block scan_in_${chain}_buffered]
    [$head findITerm X] connect $link

    foreach inst $segment {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $link
        set link [[$inst findITerm Q] getNet]
    }

    # Last scan flop, buffered, to the output port in place of its tie
    $port_out disconnect
    set net_out [odb::dbNet_create $block "scan_out\[$chain\]"]
    $port_out connect $net_out
    set tail [port_buffer $port_out scan_out_${chain}_buffer]
    [$tail findITerm A] connect $link
    [$tail findITerm X] connect $net_out
    puts "scan chain $chain: [llength $segment] flops, [[lindex $segment 0] getName] to [[lindex $segment end] getName]"
    incr chain
}

# Ties and their nets left without a load
set ties [lsearch -all -inline -glob [lmap inst [$block getInsts] {
    expr {[string match sg13g2_tie* [[$inst getMaster] getName]] ? $inst : ""}
}] ?*]
foreach inst $ties {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$term isOutputSignal] && [llength [$net getITerms]] == 1
            && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            break
        }
    }
}
