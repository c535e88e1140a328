=====================================
008 Top placement
=====================================

1 Run
=====

The top was synthesized with the channel as a black box and placed with the
abstract and timing views of run 007 (``make place-top``), from RTL 9dd82190.
The floorplan figures are in the implementation document, section 5.

2 Figures
=========

The placed timing is given in the following table (ideal clocks, 5% derates,
uncertainty, channels by their placement views).

====== ======= ============ ============ =========== ===========
Mode   Corner  Setup WNS    Setup TNS    Hold WNS    Hold TNS
====== ======= ============ ============ =========== ===========
func   slow    +1.654 ns    0            -0.624 ns   -30.29 ns
func   typ     +2.360 ns    0            -0.385 ns   -18.64 ns
func   fast    +2.491 ns    0            -0.254 ns   -12.28 ns
shift  slow    +17.317 ns   0            -0.624 ns   -30.29 ns
shift  typ     +19.452 ns   0            -0.385 ns   -18.64 ns
shift  fast    +20.614 ns   0            -0.254 ns   -12.27 ns
====== ======= ============ ============ =========== ===========

The top holds 2,893 cells at synthesis (buffers and ties aside) with 1,188
flops, and 4,635 cells (104,918 um2) after placement. ``check_setup`` reports
nothing in either mode. All 56 hold misses are inputs of the observation
SRAMs.

The boundary paths to and from the channels keep at least 4.8 ns of setup
slack. The worst into a channel is ``slot[5]`` to ``u_channel3`` (arrival
2.75 ns, slack 4.85 ns), out of a channel ``u_channel0/reg_rdata[6]`` to
``bridge_rdata[6]`` (slack 4.92 ns).

3 Checks
========

``scripts/check_floorplan.py ibfb`` passes 23 checks and reports the scan
chains as not stitched, so it exits 1. ``signoff run signoff/ibfb.toml
--early build/ibfb/3_place.odb`` passes every check that an early run makes
(SIGNOFF PARTIAL).

4 Open
======

The channel views come from the placed channel, with the clock-to-output
offset that the implementation document, section 7.4, describes. The top's
abstract of a channel obstructs Metal1 to TopMetal1 over the whole block,
which suits placement but must come from the routed channel before the top is
routed.
