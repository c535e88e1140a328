=====================================================================
024 Release 1.3: two clean builds of one commit, the same layout
=====================================================================

1 Builds
========

``make signoff`` of commit 5c0104a (the fix of run 023 on top of release
1.2 and commit b8619ee) ran twice, side by side on this machine, each in a
new clone with ``build/`` and HOME empty and the locked limits beside it
(builds a and b), from 18:02 UTC, with build a of run 023 running beside
them until 20:35 UTC. Build a took 190 min 40 s and build b 188 min 1 s,
three builds sharing 15 cores; each exited 2 with ``17 passed, 1 failed``.
The one failure in each was the channel's hold report (section 4), not the
design. Sign-off passed at both levels in both builds.

Every stage output of both levels is the same file in both builds, by MD5,
from ``1_synth.v`` to ``6_final.odb``:

=============== ====================== ======================
Stage           ibfb_channel           ibfb
=============== ====================== ======================
1_synth.v       9825ade0...            460ac9a1...
3_place.odb     f729c0a2...            af525854...
4_1_tree.odb    ed67e4e1...            58f962cf...
4_cts.odb       432f5dcb...            750da87b...
5_1_grt.odb     65b4b3eb...            a47d77a2...
5_2_route.odb   15ef4b22...            930b7279...
6_final.odb     97203487...            a2702915...
=============== ====================== ======================

The channel's placement is that of every build since run 018; its tree is
the one that run 023's fix gives. The figures, the same in both builds:

================================= =====================================
Figure                            Builds a and b
================================= =====================================
ibfb_channel                      SIGNOFF PASS, 30 checks
channel setup / hold              +0.736 / +0.061 ns
channel cell area                 607,742 um2
ibfb                              SIGNOFF PASS, 31 checks
top setup, func, slow             +0.312 ns (kick_data[61] to
                                  scan_chain_7_lockup_to_u_channel0)
top hold, fast                    +0.081 ns (u_observe0.write_address_
                                  pin[3] to the SRAM's A_ADDR[3])
top cell area                     137,053 um2
register clock pin slew, top,     56.0 ps (u_kick_out.transport_kick[1])
typical (margin 130 ps)
port skew, slow                   clk_smp 0.063 ns, clk_ahb 0.072 ns
                                  (func); clk_scan 0.308 ns (shift)
routed clock step                 no register clock pin over its slew
                                  goal, so no slew buffer; 83 delay
                                  buffers; 427 clock nets, longest
                                  594.5 um, none over its limit
flat setup, func, slow            +0.285 ns (the same path as
                                  sign-off's); across the boundary
                                  +0.605 ns
flat hold, fast                   +0.037 ns; across the boundary
                                  +0.236 ns
flat skew slow / typ / fast       0.530 / 0.414 / 0.331 ns
(margin 0.6 ns)
skew in one channel, flat         0.352 / 0.231 / 0.158 ns
insertion, top sinks, slow        2.776 ns
(margin 2.9 ns, target 3.0 ns)    (u_kick_out.transport_kick[11])
insertion, channel sinks, slow    3.149 ns
hold share, channel / top         0.98% (364 cells) / 5.90% (481 cells)
view check                        PASS, 10 items open (the pessimistic
                                  residues of signoff/pending, up to
                                  0.076 ns setup and 0.044 ns hold); no
                                  optimistic item beyond its tolerance
                                  (at most 0.026 ns setup, 0.008 ns hold)
floorplans, level figures         PASS
scan flush, four-state reset      SCAN PASS both levels, RESET-X PASS
hold report, channel              FAIL (section 4); top PASS
================================= =====================================

2 Margins
=========

Every margin of the top's clocks holds in both builds: clock pin slew
56.0 ps against 130 ps, insertion at the top's sinks 2.776 ns against
2.9 ns, flat skew at most 0.530 ns against 0.6 ns, and the routed clock
step found no clock pin for its slew buffers. The insertion falls from
2.927 ns (run 022, build a) because the routed clock step now places each
delay buffer at its load's pin (commit b8619ee; run 023, section 3). The
top's setup slack is smaller than in run 022 (+0.312 against +0.461 ns),
on a kick_data register to the scan lockup latch ahead of u_channel0.

3 Repeatability
===============

With the fix of run 023 (commit 5c0104a) the two builds gave the same
databases at every stage of both levels, where the builds of run 022 and
the rebuild of run 019 had parted at the channel's tree step. Two builds
on one machine at the pinned thread count are what was shown; a build on
another machine of the same kind, or with another kernel, was not run.

4 The hold report's failure
===========================

scripts/hold_report.py assigns each hold cell to the step that inserted
it, and at the channel it failed where the ECO's log and its database
disagreed: the routed database gained 7 hold cells in the ECO
(hold11016 to hold11023, less hold11019), each on its own path, while the
tool's message read ``Inserted 4 hold buffers`` after finding 7
endpoints. eco.tcl runs one ``repair_timing -hold`` and nothing else that
inserts cells, so all 7 are that repair's. Commit 075cf10 lets the
databases name the cells where one step alone writes them (the channel's
tree and ECO stages) and prints the log's count beside them where the two
differ. At the top, where two steps write one database, the split still
rests on the first step's count, so a count like this one would move cells
from one step's row to the other's there; the top's report passed. The
report at 075cf10 on both builds prints::

  Note: eco.tcl: 7 hold cells in its database, where its log counts 4; the database's cells are counted.
  HOLD REPORT ibfb_channel: 0.98% in 364 cells, written to build/handoff/hold_ibfb_channel.rpt

``make signoff`` then ran again in build b's checkout at 075cf10, from
21:16 UTC; every stage's inputs were unchanged, so no stage ran again, and
sign-off and the own checks ran on the same databases. It exited 0 after
100 min 57 s with ``18 passed, 0 failed``: SIGNOFF PASS for
``ibfb_channel`` (30 checks) and ``ibfb`` (31 checks), FLAT TIMING PASS,
VIEW CHECK PASS with 10 items open, both hold reports passing, and
runs/signoff.csv unchanged.

5 Release
=========

``signoff run --release`` ran on build a at commit 6ba0273 (5c0104a with
the sign-off record of this run) with the locked limits beside it, from
20:56 UTC: ``SIGNOFF PASS ibfb_channel: 31 passed; not applicable: frozen,
rebuilt, levels`` and ``SIGNOFF PASS ibfb: 32 passed; not applicable:
frozen, rebuilt``, with the lock and the record passing at both levels.

On build a at 5c2e3cf (6ba0273 with the hold report's fix and documents; no
view's input changed), ``make -j 6 handoff`` built all 20 views and read
them back (``HANDOFF PASS: 20 views read back``, 26 min 25 s),
``make handoff-check`` passed on 20 views, and ``make model-check`` gave
``MODEL CHECK PASS with 12 residues open in signoff/pending: 0 misses, 12
residues`` (41 min), each residue an earliest clock-to-output of a model
0.025 to 0.027 ns before the level's own, the views' guard.
``scripts/integration_figures.py`` on the same build wrote
runs/024_integration_figures.txt, and ``make image-top`` the layout picture
runs/img/ibfb.png.
