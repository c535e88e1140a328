=====================================================================
028 Release 1.4: the ECO's setup, its lost wires and its sign-off
=====================================================================

1 Builds
========

Every ECO build of this run starts from release 1.3's databases of run
024's build a (copied, so the top's stages carry run 024's MD5), in a
folder of its own at the flow's 8 threads. Two builds are recorded:

* Build A, of the working tree of 271f75d (the port rule, placement between
  inputs and loads, sizing on the placement estimate). Its ECO databases
  were eco_2_place 52c7546b, eco_3_global d772c2d9, and eco_3_route,
  5_3_eco and 6_final 003196be.
* Build B, of bb77f3f (kept wires held away from the global router, the
  gates settled again after the clock step, and the setup stage).

A clean `make signoff` of 271f75d was started in a new checkout and
stopped after 19 minutes, in the channel's detailed routing, once build A
showed that the ECO still missed setup. No clean run of this session
reached the ECO.

2 Causes and fixes
==================

Run 027's three failures were followed up on build A.

* The logic step no longer reuses an input port's own net. Sign-off's
  port buffer check passes on both builds.
* The LVS error about the channel macro came from the dev build itself.
  Its channel GDS had been written again when the checkout was laid anew,
  because flow/stream.py was newer than the GDS, and its date records then
  no longer matched the checksum in the channel's sign-off report
  (ecf4307c against 603da83c). With the signed-off GDS restored, LVS passed
  11 of 11 on both builds. A build from an empty folder writes the GDS once
  and is not affected.
* Setup. The ECO's gates now sit between their inputs and their loads, and
  repair_timing sizes them on the placement estimate (56 gates on build A).
  Build A still missed by 0.118 ns at sign-off, on a release path that the
  ECO had slowed (held_word[3] to bridge_rdata[8], through _2390_, a
  nand4_1 that eco_72 loads with 410 um of new wire). Two kick_enable D
  inputs were within 0.16 ns.

Build A's sign-off showed a fault of the global stage: the clock pin slew
of scan_chain_0_lockup_to_u_channel2 was 3.93 ns against 2.507 ns. Where
the touched nets overflow, the incremental global router rips up other
nets and destroys their wires. 18 release nets had lost theirs, among them
clknet_leaf_48_smp_clock_regs and the lockup's D net, which detailed
routing took round with 0.8 pF. The global stage now detaches every kept
wire once the router has read the layout and stops if one is lost. Run on
build A's databases, that check fails with the 18 nets::

    check_wires: eco: 18 kept nets lost their wires: _1096_ _1180_ _1187_ _1191_ _1201_ ...

The new setup stage (eco_4_setup) reads sign-off's extraction. On build B
it found -0.426 ns, at the same release path and at ahb_hrdata[24], which
the new loads on input807 had slowed. It put a buffer beside three release
drivers for their distant new loads (eco_tap_1 on _0830_, eco_tap_2 on
net807, eco_tap_3 on _0316_) and routed 6 nets again. The resizer's own
buffering there first failed on a crash in the global router's pin grid,
and then with RSZ-0075 for want of guides. The repair stage then read
setup +0.169 ns and hold +0.055 ns and added no hold cell.

3 Sign-off
==========

`signoff run signoff/ibfb_eco.toml` ran on both builds without `--record`,
so the record check is not judged here.

=========== ============================ ===================================
Check       Build A (271f75d)            Build B (bb77f3f)
=========== ============================ ===================================
slack       FAIL, setup -0.118 ns (func, PASS, 39 of 39
            slow) at bridge_rdata[8]
electrical  FAIL, slew 3.93 ns at the    PASS, 19 of 19
            chain 0 lockup's D
lvs         PASS, 11 of 11               PASS, 11 of 11
drc         PASS, 3 of 3                 PASS, 3 of 3
goals       FAIL, nets_rerouted 1110     FAIL, nets_rerouted 1071
            (at most 650)                (at most 650)
the rest    PASS                         PASS (30 checks in all)
=========== ============================ ===================================

Build B's verdict was ``SIGNOFF FAIL ibfb_eco (not signed off): 30 passed;
failed: goals, record; not applicable: lock, rebuilt``. The lock was not
beside its folder, and the record check wants a row from a run with
``--record``. Its figures against release 1.3's top (run 024, build a) are
given in the following table.

========================= ================= =================================
Figure                    Release 1.3       Build B
========================= ================= =================================
setup, func, slow         +0.312 ns         +0.338 ns (ahb_haddr[13] to
                                            ahb_hrdata[24])
setup, func, typ / fast   (run 024)         +1.414 / +1.868 ns
setup, shift, slow        (run 024)         +13.570 ns
hold, func, slow/typ/fast (run 024)         +0.284 / +0.159 / +0.075 ns
hold, shift, slow/typ/fast (run 024)        +0.329 / +0.161 / +0.075 ns
hold, sign-off            +0.081 ns         +0.075 ns
cells added               -                 314 (goal 350)
cells removed             -                 89 (goal 100)
cells moved, resized      -                 0, 0 (goals 0)
nets rerouted             -                 1071 (goal 650)
clock slew                56.0 ps           56.1 ps
power                     (run 024)         188.0 mW
========================= ================= =================================

The own checks of signoff_all.sh's ECO part were run on build B, one by
one with `make`, as given in the following table.

================== ======= ==================================================
Check              Verdict Figures
================== ======= ==================================================
floorplan-eco      PASS    24 passed; 8 scan chains through 6 lockups each
hold-share-eco     PASS    5.77% (limit 8%), 481 cells, 7,855 um2
hold-report-eco    FAIL    the top's copies before its shift steps are
                           missing, since build B's top databases were
                           copied from a build made before commit 8497933
flat-timing-eco    PASS    setup +0.173 / +1.365 / +1.828 ns (func, slow,
                           typ, fast), hold +0.037 ns (shift, fast) at
                           worst, flat skew 0.530 / 0.416 ns (slow, typ,
                           margin 0.6 ns), top insertion 2.805 ns (margin
                           2.9 ns)
view-check-eco     PASS    10 items open in signoff/pending, release 1.3's
level-figures-eco  PASS    top IR drop 0.149%, strip utilisation 33.4%
scan-flush-eco     PASS    8 chains of 2,553 to 2,559 cycles, 20,433 flops
reset-x-eco,       PASS    1,800 cycles each
reset-x-final-eco
================== ======= ==================================================

4 The reroute goal
==================

The goal of 650 rerouted nets was derived from the 513 nets that the logic
and placement steps touch. Sign-off counts 1110 on build A. A comparison of
the routed nets of release 1.3 and build B (the DEF that the frozen check
writes) finds 684 release nets with other wires and 314 new nets; 448 of
those release nets were touched by no ECO step, so detailed routing has
changed them while clearing its markers around the new wires.
The changed release nets carry real edits (a jog or a via moved where a new
wire passes); only 16 differ in the order of their segments alone. Setting
the wire type of every kept net to FIXED for detailed routing, as a trial
on a copy of build B, left the routed database byte-identical (eco_3_route
1994bcf5), so the router does not read that type. The goal stays as
derived and its miss is listed in signoff/pending.

5 Hold report
=============

The Makefile now keeps a copy of a stage's database before each of its
extra steps, and the hold report names each step's hold cells from them
(commit 8497933). The top's tree and ECO stages were rebuilt from the dev
build's databases with the copies, and the rebuilt databases had the same
MD5 as before. The report by databases gave cts.tcl 184, top_shift_hold.tcl
245, global_route.tcl 51, eco.tcl 1 and top_eco_shift.tcl 0 hold cells,
the same as the old split by log counts on this build. It fails when a
copy is missing or older than the stage's first log, as a deleted copy
showed. It was not run at the ECO level, whose builds of this run lack the
top's copies.

6 Repeat
========

Build B's ECO stages were built a second time from the same inputs in
another folder (same release databases, same commit, 8 threads). Every
stage had the same MD5 in both builds, as given in the following table.

=============== ==========
Stage           MD5
=============== ==========
1_synth.v       6c350bdc
eco_1_logic     aae7594b
eco_2_place     4407ad16
eco_3_global    58b2599a
eco_3_route     1994bcf5
eco_4_setup     91e71c0a
5_3_eco         91e71c0a
6_final         91e71c0a
=============== ==========

The repair stage found no hold miss within its margin, so 5_3_eco is the
setup stage's database. The picture runs/img/ibfb_eco.png is build B's
final GDS.

7 Not run
=========

A clean `make signoff` at one commit, `signoff run --release` on the ECO's
configuration, `make handoff`, `make handoff-check` and `make model-check`
on the ECO's views did not run in this session.
