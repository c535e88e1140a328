=====================================
007 Channel placement
=====================================

1 Run
=====

The channel was synthesized, scan-replaced, floorplanned, given its grid and
placed from RTL 9dd82190 (``TAPS`` = 3) with ``make place-channel
views-channel``. The floorplan figures are in the implementation document,
section 4.

2 Figures
=========

The placed timing is given in the following table (ideal clocks, 5% derates,
uncertainty).

====== ======= ============ ============ =========== ===========
Mode   Corner  Setup WNS    Setup TNS    Hold WNS    Hold TNS
====== ======= ============ ============ =========== ===========
func   slow    +0.877 ns    0            -0.564 ns   -31.72 ns
func   typ     +2.350 ns    0            -0.347 ns   -20.14 ns
func   fast    +2.639 ns    0            -0.229 ns   -13.94 ns
shift  slow    +21.644 ns   0            -0.564 ns   -31.72 ns
shift  typ     +22.126 ns   0            -0.347 ns   -20.14 ns
shift  fast    +22.415 ns   0            -0.229 ns   -13.94 ns
====== ======= ============ ============ =========== ===========

The area figures are given in the following table.

=============================== ==========================================
Quantity                        Value
=============================== ==========================================
cells at synthesis              28,371 (buffers and ties aside), 4,809 flops,
                                105 clock gates
cells after placement           31,997, 546,131 um2 (5,467 buffers and
                                inverters)
utilization                     54.4% at the floorplan, 55.7% placed
=============================== ==========================================

``check_setup`` reports nothing in either mode. All 100 hold misses are SRAM
inputs (61 A_DIN, 36 address, 3 read enables), left for hold repair after the
clock tree. The scan loops meet hold with 0.17 ns at least.

3 Checks
========

``scripts/check_floorplan.py ibfb_channel`` passes 12 checks and reports the
scan chains as not stitched (4,809 scan inputs looped back), so it exits 1.
With a copy of the settings in which ``u_history`` is R0 it also fails the
SRAM check::

    FAIL  u_history.u_macro MX (settings R0) at the south-east corner yes, pins facing north, target north
    11 passed, 2 failed

``signoff run --early`` on ``build/ibfb_channel/3_place.odb`` fails its sdc
check with the present configuration, because no ``[[timing.port]]`` entry
gives the channel's port budgets, drivers and loads::

    fail input_delay/func: pu_a[0], pu_a[10], pu_a[11] and 78 more: no [[timing.port]] gives input_ns

With entries for the budgets of the implementation document, section 7.4,
added to a copy of the configuration, every check that an early run makes
passes (SIGNOFF PARTIAL).

4 Open
======

Clock tree, hold repair, routing and IR drop were not run.
