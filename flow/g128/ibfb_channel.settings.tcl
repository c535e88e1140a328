# ---------------------------------------------------------------
# ibfb_channel.settings.tcl : flow settings of the 128 MHz grade
# ---------------------------------------------------------------
# The release's settings (flow/ibfb_channel.settings.tcl), with the grade's own
# below. Each names the report of the grade's runs that gives its reason
# (implementation document, section 14).
source [file join [file dirname [file dirname [file normalize [info script]]]] ibfb_channel.settings.tcl]

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
set clock_period        7.8125

# ---------------------------------------------------------------
# Clock tree and timing repair
# ---------------------------------------------------------------
# Floors of the SRAM read once its clock is one tree level ahead, on
# placement estimates: the read's setup lost up to 0.025 ns from the tree
# step's estimates to the routed extraction in run 032, and its hold has
# over 2 ns at the fast corner
set sram_read_setup_floor 0.1
set sram_read_hold_floor  0.5
