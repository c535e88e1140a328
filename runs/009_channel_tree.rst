=====================================
009 Channel scan chains and clock tree
=====================================

1 Run
=====

The channel was placed again from RTL 9dd82190 with its scan chains
stitched after global placement (``flow/stitch.tcl``), and taken through the
clock tree, the SRAM clock hookup and timing repair with ``make cts-channel``.
Every tree was built from the same placement. The figures come from
``scripts/clock_report.py`` (late arrival at every clk_smp sink, registers and
SRAM clock pins, from the clk_smp port) and ``flow/report.tcl``.

2 Scan chains
=============

The 4,809 scan flops are ordered in a serpentine over bands of four rows and
cut into eight segments of 601 or 602 flops. The reset synchronizer's first
stage is followed by its second stage, so no chain ends on it. Every scan
input port and output port gets its own ``sg13g2_buf_2``, and the eight
output ports leave the tie cell that the RTL's ``scan_out = '0`` left behind.
The floorplan check now passes every item::

    PASS  scan chains: 8 of 8 stitched, 0 scan inputs looped back
    13 passed, 0 failed, 0 open

``scripts/scan_flush.py`` shifted a random pattern through all eight chains of
the tree's netlist in Icarus Verilog with the kit's models (SCAN PASS, 25 s).
With the first flop of chain 3 given a scan enable that is low in shift, it
fails as it must::

    SCAN FAIL  1 of 8 chains do not shift

No lockup latch is needed inside the channel, because every register is
clocked from clk_smp, directly or through a clock gate.

3 Insertion delay
=================

The first tree (buffers every 100 um) met the skew and missed the insertion
target by 0.63 ns::

    slow       4813   2.136   2.307   2.428   0.292
    FAIL  insertion_slow 2.428 ns, limit 1.8 ns

The clock path of a late register showed where the delay went. The port's
driver charged the wire to the tree's root (0.38 ns), two delay buffers
balanced the register tree against the clock gates' tree (0.45 ns), and the
register tree had eleven levels, because the H-tree's long segments got a
repeater every 100 um::

    2    0.159    0.506    0.382    0.382 ^ clk_smp (in)
    1    0.062    0.068    0.287    0.669 ^ delaybuf_40_clk_smp/X (sg13g2_buf_16)
    1    0.061    0.043    0.167    0.835 ^ delaybuf_41_clk_smp/X (sg13g2_buf_16)
    ...
    8    0.038    0.050    0.160    2.308 ^ clkbuf_leaf_37_clk_smp_regs/X (sg13g2_buf_8)

Buffers every 250 um took the latest sink to 2.051 ns (400 um gave the same),
and an ``sg13g2_buf_16`` at the port, inserted after the tree, took the root
stage from 0.42 to 0.19 ns. Buffering the port before the tree does not
work, because the tree builder then sees one buffer as the only sink.

The figures before and after are given in the following table, with the
late arrivals at the slow corner.

============================ =========== =========== ============= ===========
Tree                         Earliest    Mean        Latest        Skew
============================ =========== =========== ============= ===========
100 um                       2.136 ns    2.307 ns    2.428 ns      0.292 ns
250 um                       1.782 ns    1.919 ns    2.051 ns      0.269 ns
250 um and port buffer       1.548 ns    1.687 ns    1.820 ns      0.272 ns
============================ =========== =========== ============= ===========

The final tree's skew is 0.182 ns at the typical and 0.157 ns at the fast
corner. Its latest sink stays 20 ps above 1.8 ns on the estimated wires of
this stage. The platform's clock wire resistance is pessimistic: on the
extracted wires of the routed channel (run 010) the latest sink is at
1.319 ns and the target is met.

4 Electrical limits
===================

The third tree was checked against the Liberty limits before routing, and
two misses were found::

    scan_en_buffer935/X                     2.51   99.76  -97.25 (VIOLATED)
    clkbuf_0_u_coeff.history_offset_clock/X      8     16     -8 (VIOLATED)

The scan enable drove all 4,914 scan and clock-gate test inputs from one
port buffer (a slew of 99.8 ns), because placement reads the functional
constraints, which hold ``scan_en`` at 0, and ``repair_design`` leaves a
constant net alone. ``repair_design`` now runs after the tree with the scan
enable free, and built it a tree of 872 buffers. The tree builder left the
root buffers of the two largest gated trees (``notch_offset_clock`` and
``history_offset_clock``, 64 and 80 sinks) with 16 loads each, over the
fanout limit of 8. Their loads are now split, west to east, over two twins
of the root buffer. Neither change moved the insertion delay or the skew by
more than 3 ps.

5 Hold in shift mode
====================

The first tree's repair left ``reg_wdata[13]`` 1 ps short of hold at the fast
corner in shift mode, whose data inputs have a minimum delay of 0, against
0.1 ns in func. The flow now repairs against the shift mode's minimum input
delay as well, with the scan enable free so that the chains get their hold
repair too.

6 Timing after the tree
=======================

The timing after repair is given in the following table (propagated clocks,
5% derates, uncertainty, estimated wires).

====== ======= ============ =========== ============
Mode   Corner  Setup WNS    Hold WNS    Failing
====== ======= ============ =========== ============
func   slow    +0.650 ns    +0.066 ns   0
func   typ     +1.779 ns    +0.056 ns   0
func   fast    +2.233 ns    +0.046 ns   0
shift  slow    +20.790 ns   +0.066 ns   0
shift  typ     +21.555 ns   +0.056 ns   0
shift  fast    +22.009 ns   +0.046 ns   0
====== ======= ============ =========== ============

Hold repair inserted 298 ``sg13g2_dlygate4sd3_1`` (4,866 um2, 0.80% of the
cell area of 606,285 um2). No slew or capacitance limit is missed.
Each SRAM is clocked from a twin of the leaf buffer of its capture registers,
driven from the same branch (``clkbuf_leaf_203`` for the history SRAM,
``clkbuf_leaf_123`` for the notch SRAM).
