=====================================
011 Top scan chains, clock tree and global routing
=====================================

1 Run
=====

The top was taken from the placement of run 008 through its scan chains, its
clock tree and global routing, in a series of trials on the routed channel's
views of run 010 (``make cts-top``, then ``flow/global_route.tcl`` on copies
of the clock tree database). Each trial changed one cause that the one before
had shown. The machine that ran these trials was replaced before they were
committed, and their logs were lost with it; the figures below are those
noted from the logs at the time, and the tool's lines that are quoted come
from the final run (run 012), which repeats the last trial's settings.

2 Scan chains
=============

``flow/stitch_top.tcl`` stitches the eight chains on the placed top, since
the placement stage is shared with the channel. Each chain holds 28 or 29
``clk_ahb`` flops and 120 or 121 ``clk_smp`` flops of the top, six lockup
latches (``sg13g2_dllrq_1``) and a rising-edge end register
(``sg13g2_dfrbpq_1``) beside ``scan_out[k]``, and runs through segment k of
the four channels, about 2,555 cycles in all. The floorplan check walks each
chain and requires the order that the implementation document, section 3,
gives. With chain 2 made to leave out channel 0 (``tests/faults/
top_chain_skip.py``), it fails as it must, as sign-off's faults check
shows in every whole run (this line from run 013)::

    FAIL  scan chain 2: 2 next elements after scan_chain_2_lockup_to_u_channel0

``scripts/scan_flush.py ibfb`` shifted a random pattern through all eight
chains on the clock tree's netlists of both levels together in Icarus
Verilog with the kit's models (SCAN PASS, about 9 minutes).

3 Clock tree
============

The trials and their figures at the slow corner (placement parasitics,
late arrival from the ``clk_smp`` port) are given in the following table.

================================= ======================================= ===================================
Trial                             Cause found                             Figure
================================= ======================================= ===================================
stock tree, H-tree over the strip  a branch point that fell on an SRAM     150 sinks 0.6 to 0.75 ns behind the
                                   moved 600 um up a side channel          rest
hard blockages over the side       the tree stays in the strip; leaves     spread of the top's register sinks
channels during the tree           hang on branches up to 1 mm away        0.69 ns
leaves moved to the nearest        the top's registers arrive before the   spread 0.39 ns; top registers 0.3 ns
branch (``top_tree_tune.tcl``)     channels' sinks                         ahead of the channels' middle
two ``sg13g2_buf_8`` at the        none left at this stage                 top registers 2.395 to 2.782 ns,
register tree's root                                                       channel sinks 2.305 to 2.882 ns,
                                                                           flat spread about 0.58 ns
================================= ======================================= ===================================

The channels' sinks are read as the arrival at the channel's ``clk_smp`` pin
plus the latency that its timing view gives. Setup after the tree was
+0.40 ns at the slow corner and hold +0.008 ns at the fast corner after
repair (placement parasitics).

4 Global routing
================

The first global route overflowed 1,016 times in the gaps between the
channels, where the placer had put AHB logic, whose wires took the tracks of
the bus and the scan chains. Soft placement blockages over the three gaps
(``flow/ibfb.floorplan.tcl``) left 56 overflows, all in the strip above the
observation SRAMs, where only 60 um of rows is free. Layer adjustments of
0.3, 0.2, 0.1 and 0.1 on Metal2 to Metal5, in place of the channel's 0.65,
0.5, 0.15 and 0.15, left none in a trial global route, and are the top's
setting from run 012 on.

Antenna diodes (``sg13g2_antennanp``) were put beside each channel input
and each gate that a channel drives (604 diodes), since the channel's
abstract has no antenna values.
