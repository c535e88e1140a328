# ---------------------------------------------------------------
# ibfb.settings.tcl : flow settings of the 128 MHz grade
# ---------------------------------------------------------------
# The release's settings (flow/ibfb.settings.tcl), with the grade's own
# below. Each names the report of the grade's runs that gives its reason
# (implementation document, section 14).
source [file join [file dirname [file dirname [file normalize [info script]]]] ibfb.settings.tcl]

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
set clock_period        7.8125

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------
# Repeaters of the scan chains' long hops. On the grade's first tree
# (run 034) computed_data[51] reached scan chain 7's lockup latch, a
# half-cycle path, with +0.076 ns at the slow corner through nine
# sg13g2_buf_4 hops of 0.29 ns each.
set hop_buffer          sg13g2_buf_8

# ---------------------------------------------------------------
# Clock tree and timing repair
# ---------------------------------------------------------------
# Setup margin of the repair after the tree. On the grade's first tree
# the AHB read path to ahb_hrdata[19] read +0.054 ns at the slow corner
# through a sg13g2_nand2_2 driving 0.207 pF, which the repair at the
# release's margin of 0 leaves alone; the release top lost up to 0.2 ns
# from the tree's estimates to routed sign-off (runs 011, 013 and 024).
set setup_margin        0.2
