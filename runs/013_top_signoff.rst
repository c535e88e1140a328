=====================================
013 Top repairs, flat clock balance and the whole sign-off
=====================================

1 Run
=====

The top was rebuilt with the repairs that run 012's sign-off called for
(commit ec218c7) and signed off whole with ``--record``. The testbench got
a reset edge at power-on (commit e09e449). The RTL did not change.

2 Repairs
=========

Two steps after the clock tree, ``top_repair.tcl`` and
``top_shift_hold.tcl``, buffer the clk_scan, scan_mode and scan_en ports,
repair slew and capacitance with margins of 50% and 30% on every net, the
case-analysed test nets included, and repair hold in shift::

    [INFO RSZ-0034] Found 89 slew violations.
    [INFO RSZ-0036] Found 5 capacitance violations.
    [INFO RSZ-0038] Inserted 118 buffers in 79 nets.
    [INFO RSZ-0046] Found 282 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 286 hold buffers.

On a first routed database with these steps, electrical (19 of 19 items),
slack (setup +0.186 ns, hold +0.014 ns), sdc and equiv passed. The hold
cells are now 6.93% of the top's standard-cell area (555 cells, 9,063 um2),
against 3.67% in run 012.

3 Flat clock balance
====================

Run 012's flat timing showed the observation SRAMs' A_CLK 0.9 ns ahead of
the top's registers, on the macro tree with the channels' pins, and the
channels' sinks 0.5 to 0.8 ns behind them. The tree step now hangs A_CLK on
the nearest register leaf, gives the channels' branches ``sg13g2_buf_16``,
and delays the register tree as far as the top's insertion target allows
(latest register 2.8 ns, estimated). The flat figures at the slow corner
before and after are given in the following table.

=========================== ============== ==============
Quantity                    Run 012        Run 013
=========================== ============== ==============
SRAM A_CLK                  1.571-1.667 ns 2.648-2.660 ns
top registers               2.442-2.781 ns 2.193-2.771 ns
channels' sinks             2.991-3.568 ns 2.523-3.368 ns
skew flat, slow             1.997 ns       0.898 ns
skew flat, typ              1.278 ns       0.640 ns
skew flat, fast             0.873 ns       0.480 ns
boundary hold, slow         -0.109 ns      +0.147 ns
boundary hold, fast         -0.132 ns      -0.095 ns
=========================== ============== ==============

The flat skew meets 0.7 ns at the typical and fast corners and misses it by
0.198 ns at the slow one. The channels' branches arrive earlier than before
by about 0.2 ns, but the channel's own tree still takes up to 1.59 ns flat
against the 0.82 to 1.17 ns of its view, and the top's registers cannot come
later under the 3.0 ns insertion target (2.771 ns now).

4 Flat timing
=============

The flat figures of the final top are given in the following table
(``scripts/flat_timing.py``, slacks in ns).

====== ====== ======== ======== =========== =========== ======== ======== ======== ========
Mode   Corner Setup    Hold     Bound. set. Bound. hold Skew     Skew ch. Ins. top Ins. ch.
====== ====== ======== ======== =========== =========== ======== ======== ======== ========
func   slow   +0.081   -0.093   +0.394      +0.147      0.898    0.360    2.771    3.368
func   typ    +1.023   -0.129   +1.762      -0.013      0.640    0.233    1.700    2.159
func   fast   +1.567   -0.138   +2.549      -0.095      0.480    0.161    1.102    1.473
shift  slow   +14.294  -0.252   +15.391     +0.147
shift  typ    +16.727  -0.239   +16.771     -0.013
shift  fast   +17.563  -0.211   +17.563     -0.095
====== ====== ======== ======== =========== =========== ======== ======== ======== ========

In func at the fast corner 23 endpoints miss hold flat: the 11 boundary
paths below, the eight scan_out outputs, and in each channel the path
from u_notch_state.write_data_pin[3] to its SRAM's A_DIN[3] (-0.005 ns,
against +0.010 ns in the channel's own sign-off). The
worst outside the boundary is an output hold in every session, of
scan_out[3] in func and of ahb_hrdata in shift. The SDC sets the output budgets at the
mean clock arrival at the registers, and flat timing takes that mean over
the channels' registers too, about 0.6 ns later than the top's, so the
budget itself moves. The top's sign-off on the views meets these outputs.
The boundary misses are 11 paths at the fast corner, from the top's
channel_a and channel_b registers into the channels' sample registers, 8 of
them into u_channel0. The worst is channel_a[11] into
u_channel0/sample_a[11] (-0.095 ns, and -0.013 ns at the typical corner).
The channel's capture clock is later flat than its view gives, so the hold
repair on the view left these paths short. Each miss stands in the pending list.

With the kicks' output delay raised from 3.8 to 8.2 ns
(``tests/faults/flat_timing_kick_output_delay.patch``), the script fails on
setup as it must::

    FAIL  setup_func_slow -2.589 ns, limit 0.0 ns

5 Gate-level simulation
=======================

The top's gatesim in run 012 failed the ahb test at three seeds and
notch_offsets at seed 1, on both netlists. The channel is simulated there
from its RTL with random initial values. Where a channel's synchronized
reset started at 0 it never fell, so the coefficient registers, which sit on
gated clocks and which the simulator resets on the reset's edge, kept their
power-on words (0xf8d952a7 read back where 0 was written by reset). Silicon
resets them by level. The bench now holds scan_mode high for the first
nanosecond with both resets asserted and every clock low, so every
synchronized reset falls once. The top's gatesim then passes all 24 items,
and the channel's all 24 with the same bench.

6 Sign-off
==========

The whole run took 50 minutes on 10 jobs, 33 of them in drc, and ends OPEN::

    SIGNOFF OPEN ibfb (not signed off): 30 passed; open: levels; not applicable: frozen, rebuilt, record

Every check passes but levels, which is open because the channel's own run
is open on its mutant draw. Sign-off times the top with the channel by its
timing views. Its slacks are given in the following table.

====== ======= ============ ============
Mode   Corner  Setup WNS    Hold WNS
====== ======= ============ ============
func   slow    +0.203 ns    +0.109 ns
func   typ     +1.397 ns    +0.098 ns
func   fast    +1.858 ns    +0.052 ns
shift  slow    +14.979 ns   +0.109 ns
shift  typ     +16.746 ns   +0.078 ns
shift  fast    +17.604 ns   +0.012 ns
====== ======= ============ ============

The static IR drop is 0.116% at the top and 0.183% for both levels
together (``scripts/level_figures.py``). The top's power is 154.3 mW, of
which the channels and SRAMs as macros take 142.9 mW. The faults check
plants four faults, the floorplan check's chain fault, the scan flush's
closed lockup latch, and the AHB ready flag without its reset in RTL and
in the final netlist, and each is caught.

The channel's whole sign-off was run again with the new testbench (commit
87c2aa2, 38 minutes on 8 jobs). It ends as in run 012, OPEN on the mutant
draw alone, with the same slacks; only the power from the workload moved
(35.7105 mW against 35.7102 mW).

7 Own checks
============

On the final netlists of both levels, ``scripts/scan_flush.py ibfb``
shifts a random pattern through all eight chains (2,553 to 2,559 cycles,
20,424 flops, SCAN PASS), and the four-state reset simulation passes
(1,800 cycles).

A stricter copy of the kit's antenna deck, which does not count a diode
that only a higher metal joins, was run on the top's GDS (17 minutes). It
finds one net inside channel 0, two gates near (371, 523) um, at a
cumulative ratio of 200.5 against the limit of 200 (Metal4 alone 177.6).
The kit's own deck and sign-off's antenna check pass it.
