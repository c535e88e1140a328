Written by scripts/hold_report.py from build/ibfb/6_final.odb and the hold repair logs.

Hold cells of ibfb in 6_final.odb: 611 cells of 9,974 um2, 7.52% of the
standard-cell area of 132,578 um2, within the 8% limit. The shares are of
the whole standard-cell area. Mode func is the repair on the functional
constraints with the scan enable free, which covers the paths of both modes,
and mode shift the top's own repair in shift.

===== ========================== ===== ========== =========
Mode  Cause                      Cells Area (um2) Share (%)
===== ========================== ===== ========== =========
func  SRAM pins                  27    441        0.33
func  input ports                120   1,960      1.48
func  shift paths between levels 0     0          0.00
func  other                      60    980        0.74
shift SRAM pins                  179   2,919      2.20
shift input ports                105   1,715      1.29
shift shift paths between levels 0     0          0.00
shift other                      120   1,960      1.48
all   all                        611   9,974      7.52
===== ========================== ===== ========== =========

================== ===== ========
Step               Mode  Inserted
================== ===== ========
cts.tcl            func  164
top_shift_hold.tcl shift 399
global_route.tcl   func  43
eco.tcl            func  0
top_eco_shift.tcl  shift 5
================== ===== ========

===================== =====
Other cells end at    Cells
===================== =====
channel pin           6
output port           4
output port, register 1
register              169
===================== =====
