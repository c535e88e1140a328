=====================================
010 Channel routing and GDS
=====================================

1 Run
=====

The channel of run 009 was routed and streamed with ``make final-channel``,
its views were written with ``make views-channel``, and the whole sign-off
run was made on the result (``signoff run signoff/ibfb_channel.toml``).

2 Global routing
================

Global routing had no overflow, so detailed routing was started::

    Total          1014121        217763           21.47%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2252397 um

On the global routes setup kept +0.180 ns and hold read -0.105 ns. Hold
repair inserted 21 more delay cells, after which setup was +0.111 ns and
hold +0.027 ns at the slow corner (estimated parasitics).

3 Detailed routing and antennas
===============================

The router's markers fell from 11,097 after the first pass to 0 after the
seventh (about 22 minutes on 8 threads). ``check_antennas`` then found 47
nets over the ratio::

    [INFO ANT-0002] Found 47 net violations.
    [INFO GRT-0015] Inserted 70 diodes.

Each round of diodes was followed by another detailed route (about 8
minutes, most of it pin access). The second round left 3 nets, which 8 more
diodes repaired.

Rows were then filled with plain fill cells (56,528), and the final
database was streamed. The stream found every cell's layout and all five
kinds of via on the routed nets::

    vias of routed nets: 5 kinds, 0 lost
    build/ibfb_channel/6_final.gds: 242 cells, 0 errors

Streamed without the technology LEF, as a DEF read from another folder
would be, the same check fails as it must::

    vias of routed nets: 5 kinds, 5 lost
    ERROR: vias lost: ['Via1_XY', 'Via1_YY', 'Via2_YX', 'Via3_XY', 'Via4_YX']

4 Figures
=========

The layout figures are given in the following table.

================================ ==============================================
Quantity                         Value
================================ ==============================================
die                              1057.44 x 1474.20 um
core                             7.68, 7.56 to 1049.76, 1466.64 um
standard cells                   34,647 cells, 606,628 um2 (fill and diodes
                                 aside)
clock tree                       1,296 tree buffers, 26 delay buffers, one
                                 port buffer
hold cells                       319 (5,209 um2, 0.86% of the cell area)
antenna diodes                   78
utilization                      59.7% (cells, diodes and SRAMs over the core)
wire length (global routing)     2,252,397 um, no overflow
router markers                   0
antenna violations               0
================================ ==============================================

The clock tree on the extracted wires is given in the following table
(``scripts/clock_report.py``, late arrival from the clk_smp port). The
estimates of run 009 were about 0.5 ns longer at the slow corner, because
the platform's wire resistance for clocks is pessimistic.

====== ========= ========= ========= =========
Corner Earliest  Mean      Latest    Skew
====== ========= ========= ========= =========
slow   0.974 ns  1.149 ns  1.319 ns  0.345 ns
typ    0.620 ns  0.735 ns  0.845 ns  0.225 ns
fast   0.426 ns  0.501 ns  0.577 ns  0.151 ns
====== ========= ========= ========= =========

``scripts/scan_flush.py ibfb_channel`` passes on ``6_final.v`` (8 chains,
4,809 flops, 40 s), and fails on the fault that the sign-off configuration
plants (``scan_chain_cut``)::

    SCAN FAIL  1 of 8 chains do not shift

5 Sign-off
==========

The first whole sign-off run took 31 minutes on 8 jobs, half of it in drc. Every
layout, timing and deck check passed: placement, macros, grid, routing (no
marker, open or short), antenna, power (35.7 mW), ir, drc, lvs, parasitics,
corners, slack, clocks, electrical, sdc, constrained and exceptions, as did
equiv, rtl, structure and both faults (the floorplan check's and the scan
flush's). Sign-off's worst slacks over both modes and all corners are
+0.203 ns for setup and +0.009 ns for hold::

    figures: ... cell_area_um2=6.0705e+05 wire_length_um=1.6194e+06 power_mw=35.717
             period_ns=8.474 setup_slack_ns=0.20292 hold_slack_ns=0.008742

The first run's verdict was FAIL on three checks::

    SIGNOFF FAIL ibfb_channel (not signed off): 26 passed; failed: gatesim, crossings, record; open: mutants

crossings found the reset crossing unlisted (``rst_smp_n`` into the reset
synchronizer). It is now listed as a reset scheme for the functional mode,
and the check passes alone (3 of 3 items). gatesim fails on the synthesized
netlist exactly as on the final one: from a random start the bench reads a
non-zero kick with kick_valid low at t=0, before reset, so the bench's check
or the kick registers' reset is at fault, not the layout. It is in the
pending list. record needs a first row in ``runs/signoff.csv``, which a run
with ``--record`` writes.

The second whole run, with ``--record`` and the reset crossing listed, took
33 minutes and ends OPEN, with only the pending items left::

    SIGNOFF OPEN ibfb_channel (not signed off): 27 passed; open: mutants, gatesim; not applicable: frozen, rebuilt, levels, goals, record

Its slacks are given in the following table.

====== ======= ============ ============
Mode   Corner  Setup WNS    Hold WNS
====== ======= ============ ============
func   slow    +0.203 ns    +0.062 ns
func   typ     +2.079 ns    +0.026 ns
func   fast    +2.528 ns    +0.009 ns
shift  slow    +21.069 ns   +0.062 ns
shift  typ     +21.855 ns   +0.025 ns
shift  fast    +22.304 ns   +0.009 ns
====== ======= ============ ============

Sign-off reads a clock skew of 0.338 ns, a mean latency of 1.496 ns and a
clock slew of 52 ps, 35.7 mW, 1,619,431 um of signal wire and 247,028 vias.

The flow's own report of the routed database extracts every corner with the
same rules and reads 16 SRAM input endpoints short of hold by up to
0.188 ns at the slow corner. Sign-off, with each corner's own RC, finds none
short. The flow's report is the more pessimistic of the two, and its hold
figures after routing are not used.

6 Open
======

The top was placed again with the routed channel's views (WNS +1.652 ns at
the slow corner, the floorplan check passing but for its scan chains), and
goes no further. Its chains through the channels, with lockup latches where
the clock or the level changes and a rising-edge register beside each
``scan_out[k]``, its clock tree against the channels' latency, routing and
GDS are not done. The channel's abstract and its timing views were not
checked at the top beyond that placement. gatesim and mutants stay open in
the pending list, neither of them from the layout.
