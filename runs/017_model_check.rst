.. Copied from build/handoff/model_check.rst of run 017's final build (scripts/model_check.py, second run, with the pending file given by an absolute path that is written here as signoff/pending).

=====================================
Timing models against their levels
=====================================

Written by scripts/model_check.py from the hand-off views.

1 Method
========

Each Liberty model of the hand-off was timed in OpenSTA, placed alone in a
netlist, against the level it models, timed from its final netlist,
parasitics and constraints. The block was timed flat, with the partition's
netlist and parasitics under each of its instances. Both sides had zero port
budgets, no uncertainty and no boundary drivers, as the models are written.
The channel was timed at both ends of the window of clock pin slews that the
flow's view script takes its figures at, each figure at the end where the
view took it. The ocv pass times both sides with the SDC's derates, as the
top times a model, and the nominal pass without. Ports timed by path
exceptions in the SDC (rst_ahb_n, rst_smp_n) are left out.

Each difference is the model's figure less the level's, in ns: the slack for
setup and hold at the inputs, the arrival at the outputs for clock to
output, and the clock tree path against the level's earliest and latest
register. The table gives, for each figure, the worst difference that
flatters the check it feeds and the worst pessimistic one, each over the
ports and both edges.

The tolerance is 0.050 ns for figures that feed a setup check and 0.010 ns
for those that feed a hold check, a fifth of the smallest clock uncertainty
that the SDCs of both levels give that check. Only the ocv pass is judged. A
flattering difference beyond the tolerance is a miss. A pessimistic one is a
residue, which must stand in signoff/pending with its figure,
side and cause.

2 Figures
=========

Each figure is given as the worst flattering difference and the worst
pessimistic one, in ns. Misses and residues count the arcs beyond the
tolerance on each side.

======================= ======= ============= ============= ============= ============= ====== ========
Model                   Pass    Setup         Hold          Out, latest   Out, earliest Misses Residues
======================= ======= ============= ============= ============= ============= ====== ========
ibfb_channel_func_slow  ocv     0.000 / 0.000 0.000 / 0.000 0.000 / 0.021 0.000 / 0.026 0      116
ibfb_channel_func_slow  nominal 0.000 / 0.120 0.000 / 0.122 0.000 / 0.020 0.000 / 0.027 0      472
ibfb_channel_func_typ   ocv     0.000 / 0.000 0.000 / 0.000 0.000 / 0.021 0.000 / 0.026 0      116
ibfb_channel_func_typ   nominal 0.000 / 0.075 0.000 / 0.077 0.000 / 0.020 0.000 / 0.027 0      470
ibfb_channel_func_fast  ocv     0.000 / 0.000 0.000 / 0.000 0.000 / 0.021 0.000 / 0.026 0      116
ibfb_channel_func_fast  nominal 0.000 / 0.050 0.000 / 0.052 0.000 / 0.020 0.000 / 0.027 0      295
ibfb_channel_shift_slow ocv     0.000 / 0.000 0.000 / 0.000 0.000 / 0.021 0.000 / 0.026 0      116
ibfb_channel_shift_slow nominal 0.000 / 0.120 0.000 / 0.122 0.000 / 0.020 0.000 / 0.027 0      472
ibfb_channel_shift_typ  ocv     0.000 / 0.000 0.000 / 0.000 0.000 / 0.021 0.000 / 0.026 0      116
ibfb_channel_shift_typ  nominal 0.000 / 0.075 0.000 / 0.077 0.000 / 0.020 0.000 / 0.027 0      470
ibfb_channel_shift_fast ocv     0.000 / 0.000 0.000 / 0.000 0.000 / 0.021 0.000 / 0.026 0      116
ibfb_channel_shift_fast nominal 0.000 / 0.050 0.000 / 0.052 0.000 / 0.020 0.000 / 0.027 0      295
ibfb_func_slow          ocv     0.000 / 0.000 0.000 / 0.000 0.000 / 0.023 0.000 / 0.027 0      220
ibfb_func_slow          nominal 0.000 / 0.398 0.000 / 0.198 0.000 / 0.022 0.000 / 0.028 0      920
ibfb_func_typ           ocv     0.000 / 0.000 0.000 / 0.000 0.000 / 0.023 0.000 / 0.026 0      220
ibfb_func_typ           nominal 0.000 / 0.238 0.000 / 0.125 0.000 / 0.022 0.000 / 0.027 0      920
ibfb_func_fast          ocv     0.000 / 0.000 0.000 / 0.000 0.000 / 0.024 0.000 / 0.025 0      220
ibfb_func_fast          nominal 0.000 / 0.151 0.000 / 0.084 0.000 / 0.023 0.000 / 0.027 0      919
ibfb_shift_slow         ocv     0.000 / 0.000 0.000 / 0.000 0.000 / 0.023 0.000 / 0.027 0      220
ibfb_shift_slow         nominal 0.000 / 0.493 0.000 / 0.369 0.000 / 0.022 0.000 / 0.028 0      920
ibfb_shift_typ          ocv     0.000 / 0.000 0.000 / 0.000 0.000 / 0.023 0.000 / 0.026 0      220
ibfb_shift_typ          nominal 0.000 / 0.303 0.000 / 0.231 0.000 / 0.022 0.000 / 0.027 0      920
ibfb_shift_fast         ocv     0.000 / 0.000 0.000 / 0.000 0.000 / 0.024 0.000 / 0.025 0      220
ibfb_shift_fast         nominal 0.000 / 0.198 0.000 / 0.153 0.000 / 0.023 0.000 / 0.027 0      920
======================= ======= ============= ============= ============= ============= ====== ========

The clock latency to the registers, in ns, is the level's own earliest and
latest against the model's clock tree path.

======================= ======= ======== ======== ========= ====== =========
Model                   Pass    Clock    Earliest Model min Latest Model max
======================= ======= ======== ======== ========= ====== =========
ibfb_channel_func_slow  ocv     clk_smp  1.175    1.176     1.697  1.697
ibfb_channel_func_slow  nominal clk_smp  1.237    1.176     1.617  1.697
ibfb_channel_func_typ   ocv     clk_smp  0.750    0.750     1.093  1.093
ibfb_channel_func_typ   nominal clk_smp  0.789    0.750     1.041  1.093
ibfb_channel_func_fast  ocv     clk_smp  0.510    0.510     0.748  0.748
ibfb_channel_func_fast  nominal clk_smp  0.537    0.510     0.713  0.748
ibfb_channel_shift_slow ocv     clk_scan 1.175    1.176     1.697  1.697
ibfb_channel_shift_slow nominal clk_scan 1.237    1.176     1.617  1.697
ibfb_channel_shift_typ  ocv     clk_scan 0.750    0.750     1.093  1.093
ibfb_channel_shift_typ  nominal clk_scan 0.789    0.750     1.041  1.093
ibfb_channel_shift_fast ocv     clk_scan 0.510    0.510     0.748  0.748
ibfb_channel_shift_fast nominal clk_scan 0.537    0.510     0.713  0.748
ibfb_func_slow          ocv     clk_ahb  1.177    1.177     1.631  1.631
ibfb_func_slow          nominal clk_ahb  1.239    1.177     1.553  1.631
ibfb_func_slow          ocv     clk_smp  2.289    2.289     3.550  3.550
ibfb_func_slow          nominal clk_smp  2.410    2.289     3.381  3.550
ibfb_func_typ           ocv     clk_ahb  0.741    0.741     1.039  1.039
ibfb_func_typ           nominal clk_ahb  0.780    0.741     0.990  1.039
ibfb_func_typ           ocv     clk_smp  1.433    1.433     2.294  2.294
ibfb_func_typ           nominal clk_smp  1.508    1.433     2.185  2.294
ibfb_func_fast          ocv     clk_ahb  0.496    0.496     0.696  0.696
ibfb_func_fast          nominal clk_ahb  0.522    0.496     0.663  0.696
ibfb_func_fast          ocv     clk_smp  0.963    0.963     1.564  1.564
ibfb_func_fast          nominal clk_smp  1.013    0.963     1.490  1.564
ibfb_shift_slow         ocv     clk_scan 2.998    2.998     4.661  4.661
ibfb_shift_slow         nominal clk_scan 3.156    2.998     4.439  4.661
ibfb_shift_typ          ocv     clk_scan 1.983    1.983     3.115  3.115
ibfb_shift_typ          nominal clk_scan 2.087    1.983     2.966  3.115
ibfb_shift_fast         ocv     clk_scan 1.401    1.401     2.192  2.192
ibfb_shift_fast         nominal clk_scan 1.475    1.401     2.087  2.192
======================= ======= ======== ======== ========= ====== =========

OPEN  model_check.ibfb_channel_func_fast.output_earliest 0.026 ns pessimistic at kick_valid fall (pending: 0.026 ns at kick_valid fall, pessimistic (the model's earliest clock to output before the level's own): the guard that flow/derate_view.py writes into every early clock-to-output arc, 0.025 ns earlier than measured, for the boundary net that a table over load cannot carry (implementation document, section 12.1); the partition's own timing is within 0.002 ns of the model's figure without it (run 017))
OPEN  model_check.ibfb_channel_func_slow.output_earliest 0.026 ns pessimistic at swap_done fall (pending: 0.026 ns at swap_done fall, pessimistic (the model's earliest clock to output before the level's own): the guard that flow/derate_view.py writes into every early clock-to-output arc, 0.025 ns earlier than measured, for the boundary net that a table over load cannot carry (implementation document, section 12.1); the partition's own timing is within 0.002 ns of the model's figure without it (run 017))
OPEN  model_check.ibfb_channel_func_typ.output_earliest 0.026 ns pessimistic at kick_valid fall (pending: 0.026 ns at kick_valid fall, pessimistic (the model's earliest clock to output before the level's own): the guard that flow/derate_view.py writes into every early clock-to-output arc, 0.025 ns earlier than measured, for the boundary net that a table over load cannot carry (implementation document, section 12.1); the partition's own timing is within 0.002 ns of the model's figure without it (run 017))
OPEN  model_check.ibfb_channel_shift_fast.output_earliest 0.026 ns pessimistic at kick_valid fall (pending: 0.026 ns at kick_valid fall, pessimistic (the model's earliest clock to output before the level's own): the guard that flow/derate_view.py writes into every early clock-to-output arc, 0.025 ns earlier than measured, for the boundary net that a table over load cannot carry (implementation document, section 12.1); the partition's own timing is within 0.002 ns of the model's figure without it (run 017))
OPEN  model_check.ibfb_channel_shift_slow.output_earliest 0.026 ns pessimistic at swap_done fall (pending: 0.026 ns at swap_done fall, pessimistic (the model's earliest clock to output before the level's own): the guard that flow/derate_view.py writes into every early clock-to-output arc, 0.025 ns earlier than measured, for the boundary net that a table over load cannot carry (implementation document, section 12.1); the partition's own timing is within 0.002 ns of the model's figure without it (run 017))
OPEN  model_check.ibfb_channel_shift_typ.output_earliest 0.026 ns pessimistic at kick_valid fall (pending: 0.026 ns at kick_valid fall, pessimistic (the model's earliest clock to output before the level's own): the guard that flow/derate_view.py writes into every early clock-to-output arc, 0.025 ns earlier than measured, for the boundary net that a table over load cannot carry (implementation document, section 12.1); the partition's own timing is within 0.002 ns of the model's figure without it (run 017))
OPEN  model_check.ibfb_func_fast.output_earliest 0.025 ns pessimistic at kick_data[16] fall (pending: 0.025 ns at kick_data[16] fall, pessimistic (the model's earliest clock to output before the level's own): the guard that flow/derate_view.py writes into every early clock-to-output arc, 0.025 ns earlier than measured, for the boundary net that a table over load cannot carry (implementation document, section 12.1); the block's own timing is within 0.002 ns of the model's figure without it (run 017))
OPEN  model_check.ibfb_func_slow.output_earliest 0.027 ns pessimistic at kick_data[36] rise (pending: 0.027 ns at kick_data[36] rise, pessimistic (the model's earliest clock to output before the level's own): the guard that flow/derate_view.py writes into every early clock-to-output arc, 0.025 ns earlier than measured, for the boundary net that a table over load cannot carry (implementation document, section 12.1); the block's own timing is within 0.002 ns of the model's figure without it (run 017))
OPEN  model_check.ibfb_func_typ.output_earliest 0.026 ns pessimistic at kick_data[16] fall (pending: 0.026 ns at kick_data[16] fall, pessimistic (the model's earliest clock to output before the level's own): the guard that flow/derate_view.py writes into every early clock-to-output arc, 0.025 ns earlier than measured, for the boundary net that a table over load cannot carry (implementation document, section 12.1); the block's own timing is within 0.002 ns of the model's figure without it (run 017))
OPEN  model_check.ibfb_shift_fast.output_earliest 0.025 ns pessimistic at kick_data[22] fall (pending: 0.025 ns at kick_data[22] fall, pessimistic (the model's earliest clock to output before the level's own): the guard that flow/derate_view.py writes into every early clock-to-output arc, 0.025 ns earlier than measured, for the boundary net that a table over load cannot carry (implementation document, section 12.1); the block's own timing is within 0.002 ns of the model's figure without it (run 017))
OPEN  model_check.ibfb_shift_slow.output_earliest 0.027 ns pessimistic at kick_data[36] rise (pending: 0.027 ns at kick_data[36] rise, pessimistic (the model's earliest clock to output before the level's own): the guard that flow/derate_view.py writes into every early clock-to-output arc, 0.025 ns earlier than measured, for the boundary net that a table over load cannot carry (implementation document, section 12.1); the block's own timing is within 0.002 ns of the model's figure without it (run 017))
OPEN  model_check.ibfb_shift_typ.output_earliest 0.026 ns pessimistic at kick_data[16] fall (pending: 0.026 ns at kick_data[16] fall, pessimistic (the model's earliest clock to output before the level's own): the guard that flow/derate_view.py writes into every early clock-to-output arc, 0.025 ns earlier than measured, for the boundary net that a table over load cannot carry (implementation document, section 12.1); the block's own timing is within 0.002 ns of the model's figure without it (run 017))

Verdict: MODEL CHECK PASS with 12 residues open in signoff/pending, 0 misses, 12 residues.
