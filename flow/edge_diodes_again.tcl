# ---------------------------------------------------------------
# edge_diodes_again.tcl : antenna diodes at block and SRAM edges, again
# ---------------------------------------------------------------
# The top's second pass of edge_diodes.tcl, after its last repair of the
# tree stage: a diode for each target that the repairs left without one.

source [file join [file dirname [file normalize [info script]]] edge_diodes.tcl]
