# ---------------------------------------------------------------
# joined_parasitics_grounded.tcl : fault, port couplings lost
# ---------------------------------------------------------------
# Reads the top flat at the slow corner with each channel's SPEF grounded
# as it is read, which loses the coupling capacitors on its port nodes,
# and runs the joined-net check of the flat sessions on it, which must
# stop with an error.
#
#   make fault-joined-parasitics

set build     $::env(BUILD)
set instances {u_channel0 u_channel1 u_channel2 u_channel3}
set top_spef  $build/signoff/ibfb/parasitics/slow_1p08V_125C.spef
set channel_spef $build/signoff/ibfb_channel/parasitics/slow_1p08V_125C.spef

read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $build/ibfb_channel/6_final.v
read_verilog $build/ibfb/6_final.v
link_design ibfb

source [file join [file dirname [info script]] .. .. scripts joined_parasitics.tcl]
read_spef $top_spef
foreach instance $instances {
    read_spef -path $instance $channel_spef
}
puts "fault: channel parasitics read without -keep_capacitive_coupling"
puts "joined nets: [check_joined_capacitance $top_spef $instances $channel_spef]"
