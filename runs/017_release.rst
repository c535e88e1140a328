=====================================================================
017 Clean build of the fixed top clock steps, and a signed-off build
=====================================================================

1 Runs
======

Three builds of the same channel and top flow are recorded here.

========== ========================================== =====================
Build      What was run                               Commit
========== ========================================== =====================
in place   ``make final-top`` on run 015's in-place   2e28fe3
           channel, stage by stage, and the top's
           sign-off (``--out`` of its own)
clean      ``make signoff`` in a new checkout with    2e28fe3
           ``build/`` empty, 19:05 to 21:51 UTC
final      ``make signoff`` in a copy of the clean    91fd8c5
           build's checkout and ``build/``, checked
           out at 91fd8c5, which reran the top from
           the hold ECO stage (section 4)
========== ========================================== =====================

Between 2e28fe3 and 91fd8c5 only ``flow/top_eco_shift.tcl`` changed among
the flow's files (and ``flow/eco_route.tcl``, which b102437 changed and
91fd8c5 set back to its text at 2e28fe3). The channel's stages, its views
and the top up to the routed clock step were found up to date by their
stamps and kept; the top's hold ECO stage and everything after it were
rebuilt, and both levels were signed off again.

2 Changes
=========

The flow changes since run 016 are described in the implementation
document, sections 8.3 and 12.1, and in the review table (I9 to I15).

- The clk_ahb tree is delayed in shift, ahead of its multiplexer's clk_scan
  input, toward the mean clk_scan arrival, before the shift hold repair and
  again on sign-off's extraction in the shift ECO.
- The routed clock step repairs setup after its edits (0.1 ns margin),
  places each delay buffer at its load, and aims the latest register at
  2.93 ns.
- The shift ECO sizes drivers with their wires' capacitance read 3%
  higher, finds each pin over its limit by the timer's name (a register
  named with its bus index was never sized before), and puts a buffer
  beside a load whose slew a hold cell misses.
- The channel's views write each early clock-to-output arc 0.025 ns
  earlier and each late one 0.020 ns later than measured.

3 In-place top and the clean build of 2e28fe3
=============================================

The in-place top of 2e28fe3 passed every sign-off check but electrical::

    FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst
             u_observe0.u_macro/A_ADDR[5] 0.6072 ns (at most 0.5952)

The pin is driven by an ``sg13g2_dlygate4sd3_1`` hold cell, which has no
stronger variant, so the shift ECO's sizing skipped it without a word. Its
other figures: setup +0.440 ns, hold +0.103 ns, port skew 0.338 ns (1.070 ns
in run 016), clock slew 132.9 ps.

The clean ``make signoff`` of 2e28fe3 gave ``SIGNOFF PASS ibfb_channel: 30
passed`` and ``SIGNOFF FAIL ibfb (not signed off): 30 passed; failed:
electrical``, on the same kind of pin::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst
         u_observe0.u_macro/A_ADDR[5] 0.6062 ns (at most 0.5952),
         u_observe0.u_macro/A_ADDR[2] 0.6028 ns (at most 0.5952)

Every other finding of the clean build of run 015 was gone. Its own checks
are given in the following table, beside run 015's clean build.

=============================== ======================== ========================
Item                            Clean, 4a74dd5 (run 015) Clean, 2e28fe3
=============================== ======================== ========================
top sign-off                    FAIL: slack, clocks,     FAIL: electrical (SRAM
                                electrical               address slew)
top setup (sign-off)            -0.029 ns                (in the final build)
shift port skew, slow           1.39 ns                  0.340 ns (shift ECO's
                                                         reading)
flat setup, func slow           -0.140 ns                +0.464 ns
flat hold                       +0.029 ns                +0.031 ns (fast)
flat skew slow / typ / fast     0.530 / 0.415 / 0.324    0.537 / 0.397 / 0.298
top insertion, slow             3.020 ns                 2.891 ns
channel insertion, slow         3.336 ns                 3.237 ns
top hold cells                  569, 6.72%               508, 6.18%
=============================== ======================== ========================

The shift stages ahead of the clk_ahb multiplexer: six at the tree step
(predicted skew 1.463 to 0.815 ns on placement estimates), none needed in
the shift ECO (0.340 ns on sign-off's extraction). The routed clock step
read the register sinks at 2.612 to 2.891 ns before, placed 79 delay
buffers, and read a worst setup slack of +0.366 ns, above its margin.

The channel of the clean build is the same, byte for byte, as run 015's
in-place channel (``6_final.v`` and ``4_1_tree.odb`` have equal checksums),
whereas the clean build of run 015 differed from it after the tree step. So
the tree step repeated in this build and not in that one; it is not known
what decides it.

4 Final build
=============

``make signoff`` at 91fd8c5 ran from 21:03 to 22:54 UTC (exit 2, on the
view check step alone) in a copy of the clean
build's checkout and ``build/``. Its steps are given in the following table.

======================= ====== ===================================================
Step                    Result Figures
======================= ====== ===================================================
build_channel           pass   3 s (up to date)
views_channel           pass   2 s (up to date)
build_top               pass   488 s: the hold ECO stage (``flow/eco.tcl``, then
                               ``flow/top_eco_shift.tcl``) and all after it
signoff_channel         pass   ``SIGNOFF PASS ibfb_channel: 30 passed``; setup
                               +0.678 ns, hold +0.056 ns; record unchanged
signoff_top             pass   ``SIGNOFF PASS ibfb: 31 passed``; record renewed
floorplans, hold shares pass   hold share 0.98% (channel), 6.18% in 508 cells
and reports                    (top)
flat_timing             pass   setup +0.464 ns (func, slow), hold +0.031 ns
                               (fast); skew 0.537 / 0.397 / 0.298 ns; insertion
                               2.891 ns (top), 3.237 ns (channels)
view_check              FAIL   three optimistic items in shift (section 5), and
                               a pending row of run 016 that covers no miss
scan flush, reset-X     pass   SCAN PASS: channel 8 chains of 601 to 602 cycles
                               (4,809 flops), top 8 chains of 2,553 to 2,559
                               cycles (20,425 flops); RESET-X PASS, 1,800
                               cycles
======================= ====== ===================================================

The shift ECO's slow session found two SRAM address pins over their slew
limit with 3% of margin and buffered them (``eco_slew_slow_1`` and
``_2``, ``sg13g2_buf_4`` beside u_observe0.u_macro/A_ADDR[5] and A_ADDR[2]),
sized six drivers up, and read the shift port skew at 0.340 ns; the fast
and typical sessions found nothing to do. The top's sign-off figures are
given in the following table.

=============================== ==================================================
Figure                          Final build (91fd8c5)
=============================== ==================================================
setup                           +0.491 ns, func slow, kick_data[60] to
                                scan_chain_7_lockup_to_u_channel0/D
hold                            +0.105 ns, output hold at scan_out[3], func fast
worst clock pin slew, typical   133.5 ps
port skew                       0.340 ns, shift slow, ahb_hrdata[16] at 3.276 ns,
                                mean 3.616 ns (1.39 ns in run 015's clean build)
worst slew against its limit    u_observe0.u_macro/A_ADDR[1], 0.502 ns against
                                0.595 ns, slow
IR drop, power                  0.142%, 187.8 mW
=============================== ==================================================

``signoff run --release`` gave ``SIGNOFF PASS ibfb_channel: 31 passed`` at
91fd8c5 (its record was unchanged, so nothing was committed for it) and
``SIGNOFF PASS ibfb: 32 passed`` at 736485d, the commit of the top's renewed
``runs/signoff.csv``, each with an ``--out`` of its own.

5 Views and models
==================

``make -j 7 handoff`` built the hand-off views from the final build's
databases and read all 20 back (``HANDOFF PASS: 20 views read back``).

The view check of the final build, rerun with the pending rows that this
record's commit holds, is given in the following table (worst pin of each
side, in ns; a positive difference is optimistic).

====== ====== ============================== ============================== ===========
Mode   Corner Optimistic, worst              Pessimistic, worst             Latency
====== ====== ============================== ============================== ===========
func   slow   setup 0.008 (reg_wdata[28])    setup 0.308, hold 0.264        0.017
func   typ    setup 0.007                    setup 0.210, hold 0.182        0.013
func   fast   setup 0.027 (reg_rdata[4])     setup 0.152, hold 0.141        0.009
shift  slow   hold 0.080 (reg_rdata[16]),    setup 0.308, hold 0.303
              setup 0.075 (reg_rdata[6])
shift  typ    setup 0.050 (reg_rdata[8])     setup 0.209, hold 0.208
shift  fast   hold 0.041 (reg_rdata[7]),     setup 0.148, hold 0.154
              setup 0.027
====== ====== ============================== ============================== ===========

``VIEW CHECK FAIL`` on the three shift items beyond the tolerance (hold
0.080 and 0.041 ns, setup 0.075 ns). The guards removed run 016's func items
(hold 0.016 ns at reg_rdata[30] now reads inside the tolerance, setup 0.059 ns
in shift at the fast corner now 0.027 ns). The shift items are new in this
run's top, which delays the clk_ahb tree in shift; a path comparison of the
flat and view sessions in shift was started for u_channel1/reg_rdata[16]
and stopped after 9 minutes without a result, so their cause is not found.
The clean build of 2e28fe3 read the same figures.

The model check's first run on the final build failed on twelve residues
not yet listed, all the earliest clock-to-output of a model 0.025 to
0.027 ns before its level's own timing, which is the views' early guard
(``flow/derate_view.py`` writes the block's models as well as the
partition's). With them listed in signoff/pending it gave
``MODEL CHECK PASS with 12 residues open in signoff/pending: 0 misses, 12
residues`` (runs/017_model_check.rst). In the derated pass no figure of any
model flatters its check, and the latest clock-to-output reads 0.021 to
0.024 ns late, which is the late guard of 0.020 ns.

6 Not run or open
=================

- Release 1.1 was not made: the final build is a clean ``make signoff`` of
  2e28fe3 followed by ``make signoff`` at 91fd8c5 in the same checkout.
- The view check fails on three optimistic items in shift (section 5).
- ``make signoff`` of the final build ended in exit 2 on its view check
  step, which read the pending rows of its own commit (run 016's items).
- The in-place top of 2e28fe3 was not timed flat and had no view check.
- The strict antenna deck of the implementation document was not run on
  this run's GDS.
