=====================================================================
041 Release 1.7: the bridge mended again
=====================================================================

This record holds runs 041 and 042, the builds of release 1.7 at the levels
``ibfb_channel`` and ``ibfb``, both of commit 04794a4. Both ran ``make
signoff`` in a checkout of their own under /var/cache with a plain
``build/`` folder, HOME empty and the locked limits beside it, on the flow's
8 threads. Run 041 started from a copy of run 040's channel stages, whose
inputs are unchanged, so only the top was built. Run 042 started from an
empty ``build/`` and built both levels. The two runs gave the same
databases at every stage, and run 042 is the build of the release.

1 Bridge
========

Release 1.6's clk_smp side answered a request that it found raised on
leaving reset on the line of the tag then held. With clk_ahb stopped
through rst_smp_n, or clk_smp paused or slow, that request could be a stale
level of an access already completed, and the tag that of the next access,
which the answer then completed with the old result. Release 1.7 raises
each request on its tag's own line and answers it on that tag's acknowledge
or decline line (specification, section 10, and implementation document,
section 16.1).

The new test reset_sweep and the bridge proof gave the following.

================================= ====================== ===============
Check                             Release 1.6's bridge   Release 1.7
================================= ====================== ===============
reset_sweep, 341 trials           89 failed, result      all pass
                                  assertion fired
reset_sweep, same wait states on  (not run)              pass
both request lines
bridge proof, free clocks and     (harness of release    PASS in 66 s
resets                            1.6 held clk_ahb       
                                  running)
three weaker drafts of the        \                      fail at steps
present bridge                                           29, 42 and 50
================================= ====================== ===============

The twelve runs pass on the new bridge. The top's mutant draw before
reset_sweep compared wait states caught 28 of 30 and 18 of 20, and left
one survivor in the bridge, request[0] inverted in the slave's selection of
the raised line. It completes an access on line 0 one cycle late with its
own result, and reset_sweep now catches it (verification, section 6).
Coverage reached every point of the bridge.

2 Top (runs 041 and 042, commit 04794a4)
========================================

The top was built with release 1.6's floorplan and settings. Global
routing read setup +0.586 ns on estimates, detailed routing ended with no
marker, and the clock fanout step split three clk_smp branches of 9 loads::

    clock fanout: clknet_5_13_0_smp_clock_regs, 4 of 9 loads on clkbuf_5_13_0_smp_clock_regs_fanout_1
    clock fanout: clknet_5_27_0_smp_clock_regs, 4 of 9 loads on clkbuf_5_27_0_smp_clock_regs_fanout_1
    clock fanout: clknet_5_3_0_smp_clock_regs, 4 of 9 loads on clkbuf_5_3_0_smp_clock_regs_fanout_1

Run 041's ``make signoff`` took 100 minutes and ended with ``18 passed, 1
failed``. Run 042 took 151 minutes from an empty ``build/``, on a machine
shared with run 041 and the testbench work, and gave the same databases at
every stage, some of whose MD5 sums are given in the following table, the
same sign-off and own-check results and the same record rows.

============= ============ ============
Database      Channel      Top
============= ============ ============
1_synth.v     9825ade0     d4b8f4f5
3_place.odb   f729c0a2     f4650a1d
4_cts.odb     432f5dcb     1706525c
5_2_route.odb 15ef4b22     aeadaa85
6_final.odb   97203487     a29779be
============= ============ ============

The sign-off and own checks read::

    SIGNOFF PASS ibfb_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ibfb: 31 passed; not applicable: frozen, rebuilt, record
    FLAT TIMING PASS
    VIEW CHECK FAIL hold_optimistic_func_slow 0.010 ns, limit 0.01 ns; hold_optimistic_shift_slow 0.010 ns, limit 0.01 ns
    SCAN PASS  8 chains of 2557, 2557, 2557, 2557, 2557, 2557, 2557, 2562 cycles, 20453 flops
    RESET-X PASS 1800 cycles
    HOLD REPORT ibfb: 4.74% in 399 cells
    LEVEL FIGURES PASS

The view check failed on one pin. At u_channel3/reg_rdata[5] the channel's
view gives a hold slack at the slow corner 0.010 ns above flat timing (3.099
against 3.088 ns), just beyond the tolerance of 0.010 ns, in both modes.
Release 1.6 read 0.009 ns on the same output of channel 0. The channel and
its views are unchanged, so the change comes from the top's new capture
logic of the register read data, and the path has 3.09 ns of hold slack
both ways. The check is kept as it is and counts as failed.

The figures against release 1.6 (run 040) are given in the following
table.

================================ ================ ================
Figure                           Release 1.6      Release 1.7
================================ ================ ================
channel setup, sign-off          +0.623           +0.623
channel hold, sign-off           +0.037           +0.037
top setup, sign-off              +0.122           +0.101
top hold, sign-off               +0.021           +0.061
setup, flat                      +0.122           +0.101
hold, flat                       +0.021           +0.037
across the boundary, setup/hold  +0.733 / +0.209  +0.846 / +0.219
flat skew, slow / typ / fast     0.578 / 0.452 /  0.599 / 0.476 /
                                 0.359            0.380
insertion, top / channel sinks   2.831 / 3.151    2.776 / 3.148
hold share, channel / top        0.98% / 6.09%    0.98% / 4.74%
IR drop, channel / top           0.082% / 0.144%  0.082% / 0.144%
power at the workload            190.8 mW         191.1 mW
top cells at synthesis           3,127            3,137
================================ ================ ================

The top's thinnest setup is now the AHB read, ahb_haddr[3] to
ahb_hrdata[4], at the slow corner. The kick output from the enable in
force reads +0.591 ns, and the thinnest hold is the observation SRAM's
write data at the fast corner.

3 Release bars and hand-off
===========================

Run 041's checkout was then brought to c7b1270, whose later commits change
only the testbench (reset_sweep's check of both request lines), documents,
CI and the record rows, so no stage ran again. ``signoff run --release``
gave::

    SIGNOFF PASS ibfb_channel: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS ibfb: 32 passed; not applicable: frozen, rebuilt

The top's mutant draw there caught 28 of 30 and 19 of 20, with the three
equivalent survivors of release 1.6. At d723782 ``make -j 3 handoff`` read
back all 20 views (HANDOFF PASS), ``make handoff-check`` passed, and ``make
model-check`` gave MODEL CHECK PASS with 0 misses and 12 residues (0.026 to
0.030 ns, each the guard on the earliest clock-to-output of a model). The
top model rows of the pending list now give these figures, and the check
passes with them.

4 Checks not run
================

- The grade's levels (``ibfb_channel_g128``, ``ibfb_g128``) were not built
  or signed off on the present sources. ``ibfb_g128`` holds the bridge, and
  its bench list carries reset_sweep, as the release's does.
- The stricter antenna deck of the closing notes was not run on this GDS.
- The view check's miss (section 2) was not investigated past the pin and
  its two slacks here. Run 043 traced it to the flat sessions, which lost
  the coupling capacitors on the channel's port nodes.
