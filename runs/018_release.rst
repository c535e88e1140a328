=====================================================================
018 Release 1.1: one clean build, and the view check read by paths
=====================================================================

1 View check
============

Run 017's view check failed on three optimistic items in shift, all at the
channels' reg_rdata outputs: hold 0.080 ns (slow) at u_channel1/reg_rdata[16]
and 0.041 ns (fast) at u_channel2/reg_rdata[7], setup 0.075 ns (slow) at
u_channel1/reg_rdata[6]. The flat side read each pin by OpenSTA's slack
property of the cell behind it, the view side by the worst path through the
pin. Path reports of both sessions at u_channel1/reg_rdata[16], shift, slow
corner, on run 017's final build::

    flat, property of u_channel1/output908/X     hold 1.9616   setup 35.8882
    flat, worst path through it                  hold 2.0698   setup 35.6756
    view, worst path through the pin             hold 2.0419   setup 35.6429
    clock reconvergence pessimism (both paths)   0.1762

Both worst paths run from the channel's reg_rdata register to the top's
bridge_rdata[16] register, and both take clk_scan through the same port
buffers to the clk_smp multiplexer, which gives 0.176 ns of reconvergence
pessimism removal. The flat property carries only part of it and reads
0.108 ns below the path, so the view looked optimistic by 0.080 ns where it
is pessimistic by 0.028 ns. In func the property lay above every path
instead, by up to 0.267 ns at reg_rdata (setup, slow), which made the views
look more pessimistic than they are.

Commit e5ecfeb makes both sessions read a pin by its worst path
(``find_timing_paths -through``, one path a group; flat, through the cells
behind the pin). A flat session takes about 4.5 minutes longer. Run on run
017's final build, the check gave the following worst figures (ns; a
positive difference is optimistic).

====== ====== ============================ ========================= =========
Mode   Corner Optimistic, worst            Pessimistic, worst        Latency
====== ====== ============================ ========================= =========
func   slow   setup 0.008, hold 0.008      setup 0.071, hold 0.028   0.017
func   typ    setup 0.009                  setup 0.053, hold 0.033   0.013
func   fast   setup 0.027                  setup 0.041, hold 0.047   0.009
shift  slow   setup 0.008, hold 0.008      setup 0.071, hold 0.028
shift  typ    setup 0.009                  setup 0.053, hold 0.033
shift  fast   setup 0.027                  setup 0.040, hold 0.047
====== ====== ============================ ========================= =========

No item is optimistic beyond the tolerance. Ten pessimistic items remain
beyond it and are listed in signoff/pending: setup at the slow and typical
corners (0.071 and 0.053 ns, u_channel1/reg_rdata[5]) and hold at all three
(0.028 to 0.047 ns). The hold residues are mostly the early guard of
0.025 ns that the views carry (implementation document, section 12.1).
The view check of the clean build of section 2 gave the same figures, pin
for pin.

A damaged copy of the shift slow view, with every early clock-to-output
arc 0.060 ns later (tests/faults/view_early_arc_late.py), fails the check::

    FAIL  hold_optimistic_shift_slow            0.065 ns   limit 0.01
    VIEW CHECK FAIL hold_optimistic_shift_slow 0.065 ns, limit 0.01 ns

2 Clean build
=============

``make signoff`` of commit 4abd95b ran in a new checkout with ``build/``
empty and an empty HOME, from 00:23 UTC. An earlier start at 2025477
(23:52) was stopped during the channel's routing once the view check's
change was ready, so that the build and its own checks come from one commit.
Its steps are given in the following table. It ended with exit 0 at 04:00
UTC (3 h 37 min; the hand-off build and both ``--release`` runs shared the
machine for its last 80 minutes).

======================= ====== ===================================================
Step                    Result Figures
======================= ====== ===================================================
build_channel           pass   to GDS with the hold ECO
views_channel           pass   LEF and six Liberty views
signoff_channel         pass   ``SIGNOFF PASS ibfb_channel: 30 passed``; setup
                               +0.678 ns, hold +0.056 ns; record unchanged
build_top               pass   to GDS with both hold ECO stages and the routed
                               clock step
signoff_top             pass   ``SIGNOFF PASS ibfb: 31 passed``; setup +0.491 ns,
                               hold +0.105 ns; record unchanged
floorplans, clock,      pass   hold share 0.98% (channel, 365 cells), 6.18%
hold shares and reports        (top, 508 cells)
flat_timing             pass   ``FLAT TIMING PASS``: setup +0.464 ns (func,
                               slow), hold +0.031 ns (fast); skew 0.537 / 0.397
                               / 0.298 ns; insertion 2.891 ns (top), 3.237 ns
                               (channels)
view_check              pass   ``VIEW CHECK PASS with 10 items open in
                               signoff/pending``, the figures of section 1
level_figures           pass   ``LEVEL FIGURES PASS``
scan flush, reset-X     pass   SCAN PASS: channel 8 chains of 601 to 602 cycles
                               (4,809 flops), top 8 chains of 2,553 to 2,559
                               cycles (20,425 flops); RESET-X PASS, 1,800
                               cycles
======================= ====== ===================================================

The run ended in ``18 passed, 0 failed``. Both ``--record`` runs left
``runs/signoff.csv`` unchanged, so the release runs used the same commit.

Every database, netlist and timing view of both levels equals that of run
017's final build byte for byte (``4_1_tree.odb`` to ``6_final.odb``,
``6_final.v``, the channel's views). The GDS files differ only in the time
stamps of their BGNLIB and BGNSTR records (249 records of the top's,
243 of the channel's). Both levels' sign-off reports agree item for item
with run 017's. The channel's tree step therefore repeated a third time at
8 threads; run 015's clean build remains the one case where it did not.

3 Release
=========

``signoff run --release`` ran on this build at 4abd95b, each level with an
``--out`` of its own, from 03:38 UTC::

    SIGNOFF PASS ibfb_channel: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS ibfb: 32 passed; not applicable: frozen, rebuilt

Commit 4abd95b is release 1.1.

``make -j 6 handoff`` built the hand-off views from this build and read all
20 back (``HANDOFF PASS: 20 views read back``). ``make model-check`` gave
``MODEL CHECK PASS with 12 residues open in signoff/pending: 0 misses, 12
residues``, and its report equals run 017's (runs/017_model_check.rst)
line for line but for the pending file's path. The twelve residues are the
views' early guard of 0.025 ns on every earliest clock-to-output.

``python3 scripts/integration_figures.py build`` gave the figures of the
integration notes, sections 2, 4.3, 6, 7 and 8, from this build
(runs/018_integration_figures.txt); they are the same as run 017's final
build gives.

4 Not checked
=============

- The stricter antenna deck of the kit (diodes joined only by a higher
  metal not counted) was run on the hand-off GDS with the channels merged,
  in 22 minutes. It finds three nets over the cumulative ratio of 200: one
  near (207, 304) um at 200.9 (six gate shapes), and two near (1803, 214) um
  at 211.5 and 206.9 (Metal1 to Metal3). Sign-off's antenna check passes
  them, and the kit's own deck, run on the same GDS (21 minutes), reports
  nothing. They were not repaired.
- Metal density, dynamic IR drop and capture timing, as in the integration
  notes, section 10.
