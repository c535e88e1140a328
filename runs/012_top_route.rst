=====================================
012 Both levels rebuilt, the top's first route
=====================================

1 Run
=====

The build folder was lost with the machine, so both levels were rebuilt
from the committed files at 8 threads (``make final-channel views-channel``,
then ``make final-top``). The channel's result differs slightly from run
010 (global route 2,252,728 um of wire against 2,252,397, and 73 + 1
antenna diodes against 70 + 8), so the channel's figures from here on are
this run's.

2 Channel
=========

The channel's whole sign-off run took 30 minutes on 6 jobs and ends OPEN
with only the mutant draw open::

    SIGNOFF OPEN ibfb_channel (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, record

Its worst slacks over both modes and all corners are +0.367 ns for setup
(func, slow) and +0.010 ns for hold (func, fast). gatesim now passes all
24 items.

3 Top clock tree
================

The tree builder's obstruction-aware search moved the branch points of the
strip's east half 2 mm west, after the floorplan's soft blockages had moved
the AHB logic, and the east registers came 1.6 ns after the west ones::

    register sinks 2.175 to 3.773 ns, channel sinks 2.411 to 2.989 ns

    clkbuf_1_1_0_smp_clock_regs  sg13g2_buf_8  ( 2003.0  249.5)  arr 0.973
    clkbuf_1_1_3_smp_clock_regs  sg13g2_buf_8  ( 1322.4  173.9)  arr 1.451
    wire3317                     sg13g2_buf_16 ( 2542.6  143.6)  arr 2.344
    clkbuf_4_10_0_smp_clock_regs sg13g2_buf_8  ( 3529.0   49.1)  arr 2.818

Built with ``-no_obstruction_aware``, so that detailed placement puts each
buffer on the nearest free row, the registers span 2.314 to 2.706 ns and the
channels' sinks 2.226 to 2.804 ns (placement parasitics, slow corner).
Global routing then had no overflow, setup +0.914 ns and hold +0.046 ns after
repair.

4 Pin access
============

The first detailed route of the top stopped at pin access::

    [ERROR DRT-0073] No access point for u_channel0/clk_smp (ibfb_channel).

The channel abstract's obstructions left a window of 0.2 um beside each
pin, under the 0.21 um that a wire leaving the pin on its track needs from
them. With 0.3 um every pin had access points in a trial ``pin_access`` run
on the placed top, and the routed top had no router marker and no antenna
violation after the third pass.

5 First sign-off of the top
===========================

The first whole sign-off run of the routed top was stopped once its quick
checks had ended, because four of them failed on causes in the flow.

============ ===================================================== ==========================================
Check        Failure                                               Cause
============ ===================================================== ==========================================
electrical   slew up to 3.13 ns on 2.51 (26 pins), capacitance up  case-analysed test nets never repaired,
             to 917 fF on 600 (16 pins), fanout 10 on 8 (3 pins)   placement estimates under extracted
                                                                   wires, leaf re-hang ignored other loads
slack        shift hold -0.552 ns (56 endpoints), output hold      clk_smp tree 1.3 ns after clk_ahb's,
             -0.078 ns (ahb_hrdata)                                timed together only in shift
sdc          scan_in and scan_out without a port budget in func    the locked budgets cover the other ports
equiv        32 channel scan inputs differ from synthesis          rewired by the chains, not listed
============ ===================================================== ==========================================

gatesim failed on both the synthesized and the final top netlist (test
ahb: channel page reads after reset return random words; test
notch_offsets, seed 1: one kick word). Its cause, a reset modelled by its
edge in the simulation, is given in the record of run 013.
crossings, structure, antenna, grid, routing, clocks, power, ir, macros,
bench and coverage passed.

``scripts/scan_flush.py ibfb`` passes on this top with the channel's final
netlist (8 chains of 2,553 to 2,559 cycles, 20,424 flops), and the
four-state reset simulation on the final netlists passes (1,800 cycles).
The hold-buffer share is 3.67% at the top (277 cells, 4,523 um2) and 0.85%
in the channel (317 cells, 5,176 um2).

6 Flat timing
=============

``scripts/flat_timing.py`` timed this top flat with the channel's netlist
and SPEF under each instance. The figures are given in the following table.

====== ====== ======== ======== =========== =========== ======== ======== ======== ========
Mode   Corner Setup    Hold     Bound. set. Bound. hold Skew     Skew ch. Ins. top Ins. ch.
====== ====== ======== ======== =========== =========== ======== ======== ======== ========
func   slow   +0.101   -0.295   +0.101      -0.109      1.997    0.360    2.781    3.568
func   typ    +1.304   -0.224   +1.627      -0.126      1.278    0.233    1.710    2.244
func   fast   +1.782   -0.174   +2.493      -0.132      0.873    0.161    1.112    1.499
shift  slow   +14.042  -0.730   +14.878     -0.109
shift  typ    +16.495  -0.499   +16.495     -0.126
shift  fast   +17.453  -0.342   +17.453     -0.132
====== ====== ======== ======== =========== =========== ======== ======== ======== ========

The flat sinks at the slow corner were grouped as follows: the observation
SRAMs' A_CLK at 1.571 to 1.667 ns, the top's registers at 2.442 to
2.781 ns, and the channels' sinks at 2.991 to 3.568 ns. The channels' clock
pins arrive at about 1.62 ns, and inside the channel the clock takes up to
1.59 ns, where its slow view gives 0.82 to 1.17 ns: the view is extracted at
nominal RC, without the 5% derate, and with a sharp edge at the pin, where
the top's last branch drives 0.415 pF with a 0.335 ns slew. The tree step
balanced the top's registers against the view, so the channels sit 0.5 to
0.8 ns later than the top's registers in flat timing. The worst boundary
hold paths are top registers into channel 0, whose capture clock is late,
and the worst hold overall is scan_out[3]'s output hold, whose budget is set
at the mean clock arrival, which in flat timing includes the channels.
