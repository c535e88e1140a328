=====================================================================
039 Release 1.6: the mended bridge in a new top
=====================================================================

This record holds runs 039 and 040, the builds of release 1.6 at the levels
``ibfb_channel`` and ``ibfb``. Both ran ``make signoff`` in a checkout of
their own under /var/cache with a plain ``build/`` folder, HOME empty and the
locked limits beside it, on the flow's 8 threads. The channel's stages were
built at commit 2501555 and the checkout was then brought forward with
``git pull``; no input of a channel stage changed, so every later ``make``
reused them. Run 040 is the build of the release.

1 Channel
=========

The channel's RTL, settings and constraints are release 1.3's, and every
stage gave run 024's databases.

============= ============
Stage         MD5
============= ============
1_synth.v     9825ade0
3_place.odb   f729c0a2
4_cts.odb     432f5dcb
5_2_route.odb 15ef4b22
5_3_eco.odb   97203487
6_final.odb   97203487
============= ============

Its sign-off now names the kit's cell library at each corner (implementation
document, section 14.5). The same database then reads 0.113 ns less setup
and 0.024 ns less hold than with the tool's default library::

    SIGNOFF PASS ibfb_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
    setup_slack_ns=0.62286 hold_slack_ns=0.036671 power_mw=44.351

============== ================= =================
Figure         Default library   Kit's library
============== ================= =================
setup (slow)   +0.736 ns         +0.623 ns
hold (fast)    +0.061 ns         +0.037 ns
power          43.7 mW           44.4 mW
============== ================= =================

2 First top (run 039, RTL of commit 7b75465)
============================================

The first top carried the bridge as first mended (tags, the request kept
through rst_ahb_n, the result written with its acknowledge) with plain
channels of 39.84 um and the grade's three top settings. Global routing
read setup +0.550 ns and hold +0.051 ns on estimates, detailed routing ended
with no marker, and the clock fanout step split two branches that the routed
clock step had left at 9 loads::

    clock fanout: clknet_3_4_0_ahb_clock, 4 of 9 loads on clkbuf_3_4_0_ahb_clock_fanout_1
    clock fanout: clknet_5_31_0_smp_clock_regs, 4 of 9 loads on clkbuf_5_31_0_smp_clock_regs_fanout_1

The hold report failed on the top, because the routed hold ECO found no
miss and printed ``eco: no hold miss``, a line that the report no longer
took for a repair after the ECO level was taken out (commit 34d38a3 mends
it; the report then read 4.71% in 381 cells). The sign-off run had passed
its first 19 checks when a review of the mended bridge found four faults
(design review, section 6), and the run was stopped.

3 Bridge after review
=====================

The review's faults were shown on a bridge-only scratch testbench. After
the changes of commit 5bedf55 the same testbench gave the following.

==================================== ============== =============
Case                                 Before         After
==================================== ============== =============
timeout with only an acknowledge     10 of 10 stuck none stuck
left (restart 20,404 to 20,440 ns)   blocked
stopped clk_ahb at completion        result changed result kept,
(restart 30.6 to 32 ns)              (assertion)    OKAY
flush timeout, rst_smp_n with        write twice at none twice
clk_ahb stopped (42 points)          11 to 13 ns
==================================== ============== =============

The project's testbench carries the three cases as timeout_unblock,
stopped_completion and refused_flush. All twelve runs pass on the mended
bridge (29.0 s of processor time), and on the RTL before it those tests
failed in 9 of 16, 32 of 32 and 13 of 23 trials. The bridge proof passes in
12 s. The top's mutant draw and coverage on the mended RTL are given in
section 5.

4 Second top (run 040, commit 794c30d)
======================================

The top was built from the reviewed bridge (commit 5bedf55) at commit
794c30d, whose later commits changed only the testbench and documents, and
the checkout was brought to 794c30d before the top's sign-off started.
Global routing read setup +0.492 ns and hold +0.026 ns on estimates,
detailed routing ended with no marker, the routed hold ECO found no miss
within its margin, and the clock fanout step split two clk_smp branches of
9 loads::

    clock fanout: clknet_5_26_0_smp_clock_regs, 4 of 9 loads on clkbuf_5_26_0_smp_clock_regs_fanout_1
    clock fanout: clknet_5_30_0_smp_clock_regs, 4 of 9 loads on clkbuf_5_30_0_smp_clock_regs_fanout_1

``make signoff`` ended with ``19 passed, 0 failed`` after 112 minutes, on a
machine shared with other runs::

    SIGNOFF PASS ibfb_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ibfb: 31 passed; not applicable: frozen, rebuilt, record
    FLAT TIMING PASS
    VIEW CHECK PASS with 10 items open in signoff/pending
    SCAN PASS  8 chains of 2555, 2555, 2555, 2556, 2555, 2555, 2555, 2561 cycles, 20439 flops
    RESET-X PASS 1800 cycles
    HOLD REPORT ibfb: 6.09% in 514 cells
    LEVEL FIGURES PASS

``signoff run --release`` on the same build gave ``SIGNOFF PASS
ibfb_channel: 31 passed`` and ``SIGNOFF PASS ibfb: 32 passed``, with the
record rows that the sign-off runs wrote (committed in runs/signoff.csv).
The figures against release 1.4 (run 030) are given in the following
table. Release 1.4's sign-off used the tool's default cell library and its
flat timing the kit's; run 040 uses the kit's in both.

================================ ================ ================
Figure                           Release 1.4      Release 1.6
================================ ================ ================
channel setup, sign-off          +0.736           +0.623
channel hold, sign-off           +0.061           +0.037
top setup, sign-off              +0.211           +0.122
top hold, sign-off               +0.078           +0.021
setup, flat                      +0.038           +0.122
hold, flat                       +0.037           +0.021
across the boundary, setup/hold  +0.599 / +0.233  +0.733 / +0.209
flat skew, slow / typ / fast     0.532 / 0.422 /  0.578 / 0.452 /
                                 0.336            0.359
insertion, top / channel sinks   2.778 / 3.159    2.831 / 3.151
hold share, channel / top        0.98% / 5.77%    0.98% / 6.09%
IR drop, channel / top           0.081% / 0.149%  0.082% / 0.144%
power at the workload            188.0 mW         190.8 mW
top cells at synthesis           3,079            3,127
================================ ================ ================

On the same build ``make -j 4 handoff`` read back all 20 views (HANDOFF
PASS), ``make handoff-check`` passed, and ``make model-check`` gave MODEL
CHECK PASS with 0 misses and 12 listed residues (0.026 to 0.029 ns).

The top's thinnest setup is now the kick output from the enable in force
of channel 1 to kick_data[23], whose 3.8 ns budget is fixed, and its
thinnest hold the observation SRAM's write data at the fast corner. The
AHB read path reads +0.202 ns at sign-off.

5 Checks not run
================

- No ``make signoff`` was started from an empty ``build/`` at 794c30d. The
  channel's stages were built at 2501555 with the same inputs (section 1).
- The grade's levels were not signed off on the present sources. A build
  of them at 794c30d reached the top's routed clock step and was stopped to
  give the release its processors.
- The stricter antenna deck of the closing notes was not run on this GDS.
