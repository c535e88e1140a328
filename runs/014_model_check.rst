=====================================
Timing models against their levels
=====================================

Written by scripts/model_check.py from the hand-off views.

1 Method
========

Each Liberty model of the hand-off was timed in OpenSTA, placed alone in a
netlist, against the level it models, timed from its final netlist,
parasitics and constraints. Both sides had zero port budgets, no uncertainty
and no boundary drivers, as the models are written, and the channel's clock
pin had the edge that the flow's view script gives it. Each figure is the
model's less the level's own, in ns, worst over the ports and both edges:
the slack for setup and hold at the inputs, and the arrival at the outputs
for clock to output. Beyond counts the arcs outside the tolerance. The ocv
rows time both sides with the SDC's derates, as the top times a model, and
the nominal rows without. Ports timed by path exceptions in the SDC
(rst_ahb_n, rst_smp_n) are left out.

The tolerance is 0.050 ns for figures that feed a setup check and 0.010 ns
for those that feed a hold check, a fifth of the smallest clock uncertainty
that the SDCs of both levels give that check. A model within it uses up at
most a fifth of the margin that the top keeps for the path. It is judged on
the ocv rows and on the nominal clock latency.

2 Figures
=========

======================= ======= ====== ====== =========== ============= ======
Model                   Pass    Setup  Hold   Out, latest Out, earliest Beyond
======================= ======= ====== ====== =========== ============= ======
ibfb_channel_func_slow  ocv     -0.032 -0.025 -0.006      +0.057        209
ibfb_channel_func_slow  nominal -0.141 -0.135 -0.006      +0.060        472
ibfb_channel_func_typ   ocv     -0.021 -0.016 -0.005      +0.045        147
ibfb_channel_func_typ   nominal -0.089 -0.085 -0.005      +0.047        472
ibfb_channel_func_fast  ocv     -0.014 -0.011 -0.005      +0.035        120
ibfb_channel_func_fast  nominal -0.059 -0.057 -0.005      +0.036        464
ibfb_channel_shift_slow ocv     -0.032 -0.025 -0.006      +0.057        209
ibfb_channel_shift_slow nominal -0.141 -0.135 -0.006      +0.060        472
ibfb_channel_shift_typ  ocv     -0.021 -0.016 -0.005      +0.045        147
ibfb_channel_shift_typ  nominal -0.089 -0.085 -0.005      +0.047        472
ibfb_channel_shift_fast ocv     -0.014 -0.011 -0.005      +0.035        120
ibfb_channel_shift_fast nominal -0.059 -0.057 -0.005      +0.036        464
ibfb_func_slow          ocv     +0.388 +0.224 -0.013      +0.246        920
ibfb_func_slow          nominal +0.000 +0.000 -0.013      +0.259        220
ibfb_func_typ           ocv     +0.232 +0.137 -0.015      +0.162        920
ibfb_func_typ           nominal +0.000 +0.000 -0.014      +0.171        220
ibfb_func_fast          ocv     +0.147 +0.089 -0.016      +0.109        920
ibfb_func_fast          nominal +0.000 +0.000 -0.015      +0.114        220
ibfb_shift_slow         ocv     +0.434 +0.293 -0.013      +0.256        920
ibfb_shift_slow         nominal +0.000 +0.000 -0.013      +0.269        220
ibfb_shift_typ          ocv     +0.264 +0.181 -0.015      +0.170        920
ibfb_shift_typ          nominal +0.000 +0.000 -0.014      +0.179        220
ibfb_shift_fast         ocv     +0.170 +0.117 -0.016      +0.115        920
ibfb_shift_fast         nominal +0.000 +0.000 -0.015      +0.121        220
======================= ======= ====== ====== =========== ============= ======

The clock latency to the registers, in ns, is the level's own earliest and
latest against the model's clock tree path.

======================= ======= ======== ======== ========= ====== =========
Model                   Pass    Clock    Earliest Model min Latest Model max
======================= ======= ======== ======== ========= ====== =========
ibfb_channel_func_slow  ocv     clk_smp  1.215    1.215     1.727  1.727
ibfb_channel_func_slow  nominal clk_smp  1.279    1.215     1.644  1.727
ibfb_channel_func_typ   ocv     clk_smp  0.778    0.778     1.117  1.116
ibfb_channel_func_typ   nominal clk_smp  0.819    0.778     1.063  1.116
ibfb_channel_func_fast  ocv     clk_smp  0.530    0.530     0.767  0.767
ibfb_channel_func_fast  nominal clk_smp  0.558    0.530     0.730  0.767
ibfb_channel_shift_slow ocv     clk_scan 1.215    1.215     1.727  1.727
ibfb_channel_shift_slow nominal clk_scan 1.279    1.215     1.644  1.727
ibfb_channel_shift_typ  ocv     clk_scan 0.778    0.778     1.117  1.116
ibfb_channel_shift_typ  nominal clk_scan 0.819    0.778     1.063  1.116
ibfb_channel_shift_fast ocv     clk_scan 0.530    0.530     0.767  0.767
ibfb_channel_shift_fast nominal clk_scan 0.558    0.530     0.730  0.767
ibfb_func_slow          ocv     clk_ahb  1.319    1.389     1.861  1.772
ibfb_func_slow          nominal clk_ahb  1.389    1.389     1.772  1.772
ibfb_func_slow          ocv     clk_smp  2.252    2.370     2.847  1.425
ibfb_func_slow          nominal clk_smp  2.370    2.370     2.711  1.425
ibfb_func_typ           ocv     clk_ahb  0.823    0.866     1.194  1.137
ibfb_func_typ           nominal clk_ahb  0.866    0.866     1.137  1.137
ibfb_func_typ           ocv     clk_smp  1.415    1.489     1.776  0.934
ibfb_func_typ           nominal clk_smp  1.489    1.489     1.692  0.934
ibfb_func_fast          ocv     clk_ahb  0.542    0.571     0.805  0.766
ibfb_func_fast          nominal clk_ahb  0.571    0.571     0.766  0.766
ibfb_func_fast          ocv     clk_smp  0.949    0.999     1.182  0.652
ibfb_func_fast          nominal clk_smp  0.999    0.999     1.125  0.652
ibfb_shift_slow         ocv     clk_scan 2.180    2.294     3.752  2.288
ibfb_shift_slow         nominal clk_scan 2.294    2.294     3.574  2.288
ibfb_shift_typ          ocv     clk_scan 1.412    1.487     2.422  1.548
ibfb_shift_typ          nominal clk_scan 1.487    1.487     2.307  1.548
ibfb_shift_fast         ocv     clk_scan 0.980    1.032     1.665  1.112
ibfb_shift_fast         nominal clk_scan 1.032    1.032     1.586  1.112
======================= ======= ======== ======== ========= ====== =========

Verdict: MODEL CHECK FAIL, 6488 figures unmatched or beyond the tolerance.
