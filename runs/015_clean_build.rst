=====================================================================
015 A clean build, the partition's own bench and the routed clock step
=====================================================================

1 Run
=====

A clean ``make signoff`` of release 1.0 (commit 2d5d2b9, ``build/`` empty,
8 threads) ended in exit 2 and did not give run 014's figures: the top's
sign-off failed on a scan lockup latch's clock slew, the flat clk_smp skew
was 0.781 ns at the slow corner, and the channel's register read path had
+0.024 ns of flat setup slack. This run closes those findings in the flow
and gives the channel a testbench of its own. It has two builds of the same
flow:

- an in-place build in ``build/``, stage by stage, of commit 4a74dd5 for the
  channel and the first top (the top's sign-off of it is recorded in
  section 6), and
- a clean ``make signoff`` of commit 4a74dd5 in a new checkout with
  ``build/`` empty (section 7).

2 Thread count and repeatability
================================

``scripts/signoff_all.sh`` built the top at half the thread count of the
stage-by-stage builds (``THREADS / 2``), so the clean build's top differed
from run 014's from global placement on: its tree step chose one delay stage
less, which gave the flat skew of 0.781 ns. The Makefile now pins every
stage at 8 threads, whatever the caller sets.

The channel's stages were compared cell by cell (name, master, location and
orientation of every instance) between builds from the same inputs at
8 threads. The results are given in the following table.

=============================== ================================ ===========
Stage                           Builds compared                  Cells moved
=============================== ================================ ===========
synthesis (netlist text)        in place and clean, 4a74dd5      none
``3_1_global_place``            run 014 and in place, 4a74dd5    0 of 32,007
``3_place``                     run 014 and in place, 4a74dd5    0 of 32,013
``3_place``                     in place and clean, 4a74dd5      0 of 32,013
``4_1_tree``                    run 014 and in place, 4a74dd5    0 of 33,458
``4_1_tree``                    in place and clean, 4a74dd5      5 of 33,458
``4_cts``                       in place and clean, 4a74dd5      275
``5_1_grt``                     in place and clean, 4a74dd5      280
``5_3_eco``                     in place, run twice              0 of 91,228
=============================== ================================ ===========

Placement repeats exactly at a fixed thread count, and so does the hold ECO
stage. The tree step does not: two builds of identical inputs (equal stamps)
differed in the legalized position of five cells, and the repair after the
tree then took other paths. So the clean build differs from run 014 by the
thread count of the top, and also because the tree step does not repeat at
a fixed thread count. The README's figures are therefore taken from one
build, named with each figure, and not carried from one build to another.

3 Channel
=========

3.1 Register read path
----------------------

Flat timing of run 014 read the worst setup path in ``u_channel1``::

    1.48    5.29 ^ u_channel1/_54712_/Y (sg13g2_nor2_1)
    0.90    6.20 ^ u_channel1/place7572/X (sg13g2_buf_1)
    ...     (eight sg13g2_buf_1 in series, 0.40 to 0.90 ns each)
    0.00   10.68 ^ u_channel1/reg_rdata[15]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
            0.06   slack (MET)

The decode of ``access_address`` drives the ``reg_rdata`` mux through a
fanout tree of ``sg13g2_buf_1`` that the timing-driven placer's repair
builds under the fanout limit of 8. The flow's estimates read every path
at +0.65 ns or better after the tree, so the repair never reached it.
Trials on run 014's databases settled the fix:

================================================= =========================
Trial                                             Result on the path
================================================= =========================
early sizing ratios 3 and 6 (``set_opt_config``)  no change (same 3,171
                                                  buffers, same buf_1 tree)
``repair_timing -setup_margin 0.8`` after the     2 endpoints under the
tree                                              margin; ``_54712_`` to
                                                  ``sg13g2_nor2_2``, path
                                                  slack +1.236 ns estimated
================================================= =========================

The channel's setup repair after the tree and at global routing now takes
a margin of 0.8 ns (the top's none). In the in-place build the channel's
sign-off setup slack rose from +0.220 to +0.678 ns (func, slow), and flat
timing's worst setup path of the block moved off the read path.

3.2 Partition testbench
-----------------------

The channel is now signed off by its own testbench (test plan, section 10),
with ``ibfb_channel`` as the design under test and stimulus within the port
contract of the interface document, section 6. Its ten runs take 22 s under
sign-off. The mutant draw, with the top's bench before and the channel's
after, is given in the following table.

=================== ========================= =========================
Item                Top's bench (run 014)     Channel's bench
=================== ========================= =========================
mutants, all        25 of 30, bar 26          27 of 30
control mutants     19 of 20                  18 of 20
lines, branches     (in the top's bench)      437 of 437, 138 of 138
=================== ========================= =========================

Survivors 12 (``u_reset_sync.first_stage`` stuck at 1) and 30
(``access_address[6]`` stuck at 0 in the slice 3 weight B decode) are now
caught: the reset run releases the channel one edge after the top's
synchronizer, as the contract allows, and the registers run writes and
reads all 256 words of the address field. Survivors 3, 5 and 17 stay
undecided in the tool's proof; the control draw's survivor 90 is shown to
change a port but needs a reset shorter than the contract allows, and
survivor 96's analysis did not end on the loaded machine. The bench's
latency figure is now the channel's own (12 cycles, pin to pin of the
channel) where it was the top's (19 cycles), and its power figure comes from
the channel bench's workload run (43.69 mW where run 014 recorded
35.73 mW), so the channel's record was renewed with ``--record`` in the
clean build.

4 Top clock
===========

4.1 Lockup latches
------------------

The clk_ahb-to-clk_smp lockup latch of each chain stood beside the first
clk_smp flop, far from the clk_ahb sinks, and the tree builder hung it alone
on a long branch: in run 014 four of them shared one 1.1 mm branch net
(``clknet_3_0_1_ahb_clock``), and in the clean build of 2d5d2b9 chain 7's
read 160.68 ps against 150 ps. Each latch now stands beside the last flop of
the launching clock. In the in-place build the 48 lockup latches' clock pins
read at most 0.103 / 0.065 / 0.041 ns (slow / typ / fast, both modes).

4.2 Register sinks on the routed database
-----------------------------------------

The tree step's placement estimate against flat timing, and the new clock
step on the routed database (``flow/top_clock_eco.tcl``, section 8.3 of the
implementation document) against flat timing, are given in the following
table (slow corner, register sinks of the top).

=================================== ================== ==================
Source                              Earliest, latest   Against flat
=================================== ================== ==================
tree step estimate, run 014         2.684, 2.880 ns    -0.034, +0.067 ns
flat timing, run 014                2.650, 2.947 ns
clock step before, run 014's top    2.649, 2.947 ns    -0.001, 0.000 ns
clock step after (119 buffers)      2.777, 2.947 ns
flat timing after                   2.776, 2.967 ns    -0.001, +0.020 ns
=================================== ================== ==================

The estimate cannot be trusted to 0.1 ns, the extracted figures can. On run
014's routed top the step lowered the flat skew from 0.658 / 0.472 / 0.355 to
0.535 / 0.408 / 0.317 ns (slow / typ / fast). In the in-place build the tree
step took three stages (its estimate 2.702 to 2.896 ns), the clock step read
2.622 to 2.955 ns before and placed 56 buffers, and flat timing then read a
skew of 0.545 / 0.409 / 0.312 ns and a top insertion of 2.956 ns.

5 Views and models
==================

The views and models were rewritten for the model issue (implementation
document, section 12). On run 014's databases the model check passed and the
view check failed on four optimistic hold items; the figures on this run's
databases are in section 8.

6 In-place top and its sign-off
===============================

The in-place top of commit 4a74dd5 failed two sign-off checks, both found
here before the clean build reached them::

    FAIL  slack        36 of 39 items passed
        fail output_hold/shift/fast_1p32V_m40C: -0.042819 ns (at least 0),
             ahb_hrdata[7]$_DFFE_PN0P_/Q to ahb_hrdata[7]
    FAIL  clocks       11 of 13 items passed
        fail slew/func/typ_1p20V_25C: 273.9 ps (at most 150),
             u_ahb.release_haddr[0]$_DFFE_PP_/CLK; 1 of 1245 pins over

The output budgets in shift count from the register nearest the mean clock
arrival, which a session picks over every corner it has loaded. The shift
hold ECO had all three corners loaded, so it took a reference register
0.06 ns earlier at the fast corner than sign-off, one corner a session, and
repaired ``ahb_hrdata[7]`` against too loose a requirement. The step now
runs once per corner, fast first (commit 0ffabcb); on the same routed
database flat hold in shift became +0.106 / +0.065 / +0.031 ns.

``u_ahb.release_haddr[0]`` was placed in the centre channel at
(2326, 1788) um, 1.2 mm north of the branch buffer that the tree builder
gave it. The routed clock step now buffers any register clock pin over
0.2 ns at the slow corner beside its register (commits 0ffabcb, 369e30a);
on the same routed database the worst register clock pin then read 0.159 /
0.124 ns (slow / typ).

7 Clean build
=============

The clean ``make signoff`` of commit 4a74dd5 ran from 14:10 to 17:30 UTC
with the in-place work running beside it. Its steps are given in the
following table.

======================= ====== =================================================
Step                    Result Figures
======================= ====== =================================================
build_channel           pass   4,092 s
views_channel           pass   390 s (six views side by side)
build_top               pass   2,643 s
signoff_channel         pass   ``SIGNOFF PASS ibfb_channel: 30 passed``; setup
                               +0.540 ns, hold +0.054 ns, record renewed
signoff_top             FAIL   ``SIGNOFF FAIL ibfb: 28 passed; failed: slack,
                               clocks, electrical``
flat_timing             FAIL   setup -0.140 ns (func, slow); top insertion
                               3.020 ns; skew 0.530 / 0.415 / 0.324 ns
own checks              pass   floorplan, hold shares, hold reports, scan flush,
                               level figures
======================= ====== =================================================

The top's failures, each from the sign-off log::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
         u_kick_out.transport_valid[1]$_DFF_PN0_/Q 300.8 fF (at most 300)
    fail setup/func/slow_1p08V_125C: -0.02924 ns (at least 0),
         u_bridge.held_word[9]$_SDFFCE_PP0P_/Q to bridge_rdata[8]$_DFFE_PP_/D
    fail slew/func/typ_1p20V_25C: 216.78 ps (at most 150),
         u_ahb.release_haddr[0]$_DFFE_PP_/CLK; 1 of 1245 pins over
    fail port_skew/shift/slow_1p08V_125C/clk_scan: 1.39 ns (at most 1.2),
         ahb_hrdata[17]$_DFFE_PN0P_/CLK at 1.997, mean 3.387

The clock slew is the fault of section 6, fixed after this commit. The
other three come from the clock step on a build whose tree step chose two
stages where the in-place build chose three: the step read the register
sinks at 2.598 to 2.858 ns and placed 275 buffers (56 in place), which
raised the top's latest register to 3.020 ns flat, moved the mean clock
arrival in shift 1.39 ns from the clk_ahb port registers, and left the
bridge path late, since no setup repair follows the step. The capacitance
miss (0.3%) lies under the flow's own extraction's reading. None of these
four shows in the in-place build of the fixed flow (run 016), but that is
no proof that the next clean build will not meet them.

8 Results
=========

The figures of both builds, and of the in-place top of the fixed flow
(run 016, commit 369e30a, on this run's in-place channel), are given in the
following table.

=============================== ===================== ===================== =====================
Item                            In place, 4a74dd5     Clean, 4a74dd5        Run 016, 369e30a
=============================== ===================== ===================== =====================
channel sign-off                PASS, 30              PASS, 30              (channel of column 1)
channel setup, hold             +0.678, +0.056 ns     +0.540, +0.054 ns
top sign-off                    FAIL: slack, clocks   FAIL: slack, clocks,  PASS, 31
                                                      electrical
top setup, hold                                       -0.029 ns setup       +0.244, +0.032 ns
flat setup, hold                +0.145, -0.040 ns     -0.140, +0.029 ns     +0.146, +0.031 ns
flat skew slow / typ / fast     0.545 / 0.409 / 0.312 0.530 / 0.415 / 0.324 0.545 / 0.409 / 0.312
top insertion, slow             2.956 ns              3.020 ns              2.957 ns
top hold cells                                        6.72%, 569 cells      7.31%, 600 cells
model check                                                                 PASS
view check                                                                  FAIL, 3 optimistic
=============================== ===================== ===================== =====================

``make -j 7 handoff`` built the hand-off views from run 016's databases
(``HANDOFF PASS: 20 views read back``), and ``make model-check`` passed
(``MODEL CHECK PASS: 0 misses, 0 residues``; the block's clk_smp clock tree
path is 2.341 to 3.608 ns at the slow corner). The view check failed on
three optimistic items (hold 0.016 ns at reg_rdata[30], slow; 0.010 ns,
typ; setup 0.059 ns at reg_rdata[4] in shift, fast), which stand in
signoff/pending as misses; its shift hold items of run 014's data are gone.

9 Not run or open
=================

- Release 1.1 was not made: no clean ``make signoff`` of the fixed flow has
  run. ``signoff run --release`` was run at commit e049b37, with the renewed
  runs/signoff.csv that commit bb2971a holds, on the stage-by-stage databases (channel of this run, top of run 016) and gave
  ``SIGNOFF PASS ibfb_channel: 31 passed`` and ``SIGNOFF PASS ibfb: 32
  passed``; it was not run on a clean build.
- The tree step does not repeat exactly at a fixed thread count (section 2).
- The routed clock step has no setup repair after it and no bound from the
  port skew in shift, and its insertion goal of 2.95 ns does not hold
  against the reroute of many buffers (clean build, section 7).
- The view check fails on three optimistic items (section 8).
- The capacitance check at the ECO's electrical sizing has no margin, so a
  pin at 300.8 fF against 300 passed it (clean build).
