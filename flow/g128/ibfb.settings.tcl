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
