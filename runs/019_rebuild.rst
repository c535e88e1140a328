=====================================================================
019 Rebuild of release 1.1: one commit, two layouts
=====================================================================

1 The rebuild
=============

A clean ``make signoff`` of commit 5613f0e (release 1.1 with documents
only) ran on another machine of the same kind, in a new checkout with
``build/`` and HOME empty and the flow's pinned 8 threads. It ended with
exit 2 after 1 h 44 min. Its figures, against run 018's clean build of
4abd95b (same RTL, constraints and flow), are given in the following
table; they are those filed with the rebuild, not measured again here.

=============================== =================================== ===================================
Figure                          Run 018                             Rebuild of 5613f0e
=============================== =================================== ===================================
ibfb_channel                    SIGNOFF PASS, setup +0.678 ns,      SIGNOFF PASS, setup +0.726 ns,
                                hold +0.056 ns, 607,748 um2         hold +0.061 ns, 607,770 um2
ibfb                            SIGNOFF PASS, setup +0.491 ns,      SIGNOFF FAIL (clocks): slew
                                hold +0.105 ns                      155.87 ps (at most 150) at
                                                                    u_ahb.release_haddr[0] in func
                                                                    and shift, typical; setup
                                                                    +0.193 ns, hold +0.061 ns
clock pin slew, top, typical    133.5 ps                            155.87 ps
flat setup, func, slow          +0.464 ns                           +0.143 ns
flat skew slow / typ / fast     0.537 / 0.397 / 0.298 ns            0.557 / 0.416 / 0.319 ns
insertion, top sinks, slow      2.891 ns                            2.979 ns (limit 3.0)
insertion, channel sinks, slow  3.237 ns                            3.315 ns
hold share, top                 6.18%, 508 cells                    5.52%, 462 cells
=============================== =================================== ===================================

Flat timing, the view check, hold shares, floorplans, scan flush of both
levels and the four-state reset passed (17 passed, 1 failed). The top's
worst setup path ran from ``kick_data[59]`` to
``scan_chain_7_lockup_to_u_channel0/D``.

2 Where the builds part
=======================

The rebuild's stage checksums (MD5), as filed, against run 018's build,
read on that build before its folder was cleared:

- ibfb_channel: every stage up to ``3_place.odb`` (f729c0a2dadc8905...)
  is the same in both. The first stage that differs is the clock tree
  step, ``4_1_tree.odb``: 9ed1fc4d14f74f1a... in the rebuild, 25e4837d...
  in run 018. Only these leading digits of run 018's sum were kept.
- ibfb: the top's stages differ from ``2_1_scan.odb`` on. The top's
  ``2_1_scan.odb`` of runs 020 and 021, built on another channel tree,
  equals the rebuild's, so the channel's tree does not decide that stage;
  why run 018's differs was not found. No later top stage was compared on
  equal inputs.

So the two layouts come from one stage that did not repeat, the channel's
clock tree step (``clock_tree_synthesis`` and the flow's steps after it),
run at 8 threads on equal inputs.

3 Tests of the tree step
========================

The channel's tree step was run again on run 018's ``3_place.odb`` in
several ways. Each result is the MD5 of ``4_1_tree.odb``:

========================================================== ==================
Run of the tree step                                        4_1_tree.odb
========================================================== ==================
8 threads, four runs in one shell and environment           04be9987... (all four)
8 threads, address space layout randomisation off           04be9987...
1 thread, three runs                                        2d3802..., 2d3802...,
                                                            4f872879...
8 threads, one extra variable of 3,000 characters           c581d8a8...
8 threads, a fixed environment, two runs                    25e4837d... (run 018)
8 threads, a fixed environment, a longer checkout path      9392c0df...
8 threads, flow/stage_env.sh (five runs: two checkouts,     3632d1d0... (all five)
extra variables, other HOME, longer path, build/ a link)
``make final-channel`` from empty in a new clone with       9ed1fc4d... (= the
flow/stage_env.sh (commit 47ebd85)                          rebuild)
========================================================== ==================

The step's result follows the environment's size and the checkout's path,
which shift the process's memory layout; flow/stage_env.sh (commit 47ebd85)
gives each stage a fixed environment and binds the checkout at one path,
and with it five runs in differing checkouts and environments gave one
tree. A full build from empty with the same wrapper gave another tree,
that of the rebuild, whose ``4_cts.odb`` (bc85faef...) and
``5_2_route.odb`` (ee934edb...) then equal the rebuild's. The cause of
this last difference was not found; the tree step was seen to depend on
what the process did before it, not only on its inputs. The step cannot
be shown to repeat, so the design's margins have to hold over the spread
of several builds (release 1.2, runs 020 onwards).

4 Cause of the failure
======================

The failing pin is the clock pin of ``u_ahb.release_haddr[0]``, a clk_ahb
register that the placer drew north of the strip toward its input pin at
the north edge, away from the strip's clk_ahb tree, so that one long leaf
net clocked it. In run
018 the same pin read 133.47 ps, the worst of the top, so the margin to
150 ps was 16.5 ps, and the rebuild's other channel views moved the top's
placement enough to take it over. The insertion at the top's sinks
(2.891 ns in run 018, 2.979 ns in the rebuild, limit 3.0) had a margin of
the same size as the spread. Release 1.2 designs the top's clocks from
the floorplan with margins on both (implementation document, section 8.6).

5 Development build of the clock plan
=====================================

The plan of release 1.2 was first built on run 018's channel views, with
the top's stages run one by one outside ``make``; the build did not reach
sign-off before the session ended, and its folder is gone. What it read,
and what the flow's comments cite as run 019:

- Run 018's placement, rebuilt from the same inputs: the clk_ahb
  multiplexer halfway up the plain channel between partitions 1 and 2,
  with its tree's levels strung along it, and clk_ahb registers up that
  channel and in the north band, one of them clocked over a wire of
  1,130 um.
- The tree builder's first tree on the planned floorplan: a lockup latch
  390 um from the rest of its leaf, a register 400 um from seven others,
  and a branch buffer 680 um from two leaves at the east edge.
- With the plan's repairs, the tree stage read 320 clock nets, the longest
  559.4 um, none over its limit, and on placement estimates at the slow
  corner register sinks at 2.52 to 2.72 ns and channel sinks at 2.75 to
  3.29 ns.
