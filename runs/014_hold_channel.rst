Written by scripts/hold_report.py from build/ibfb_channel/6_final.odb and the hold repair logs.

Hold cells of ibfb_channel in 6_final.odb: 365 cells of 5,960 um2, 0.98% of
the standard-cell area of 607,379 um2, within the 8% limit. The shares are
of the whole standard-cell area. Every hold cell comes from the repair on
the functional constraints with the scan enable free, which covers the paths
of both modes.

==== ========================== ===== ========== =========
Mode Cause                      Cells Area (um2) Share (%)
==== ========================== ===== ========== =========
func SRAM pins                  198   3,233      0.53
func input ports                80    1,306      0.22
func shift paths between levels 3     49         0.01
func other                      84    1,372      0.23
all  all                        365   5,960      0.98
==== ========================== ===== ========== =========

================ ==== ========
Step             Mode Inserted
================ ==== ========
cts.tcl          func 350
global_route.tcl func 10
eco.tcl          func 5
================ ==== ========

================== =====
Other cells end at Cells
================== =====
register           84
================== =====
