=====================================
Holyoke-IBFB implementation
=====================================

1 Design
========

Holyoke-IBFB is implemented in two levels. The partition ``ibfb_channel`` is
synthesized, placed and abstracted once, and the top ``ibfb`` places four
copies of it as hardened blocks beside its own logic and the two observation
SRAMs. Both levels use the same scripts, which read the level's settings and
constraints. The flow runs through placement. Clock tree synthesis, routing
and GDS follow in later stages, whose numbers (4 to 6) are kept free.

The stages, their scripts and their databases are given in the following
table. Every database is written to ``build/LEVEL/``.

============== ================================== ====================================
Stage          Scripts                            Result
============== ================================== ====================================
synthesis      flow/synth.tcl, flow/abc.script    1_synth.v
scan           flow/scan.tcl                      2_1_scan.odb
floorplan      flow/floorplan.tcl,                2_2_floorplan.odb
               flow/LEVEL.floorplan.tcl
power grid     flow/pdn.tcl, flow/LEVEL.grid.tcl  2_3_pdn.odb
placement      flow/place.tcl                     3_1_global_place.odb,
                                                  3_2_repair_design.odb, 3_place.odb
report         flow/report.tcl                    reports/3_place.MODE.rpt
channel views  flow/views.tcl                     views/ibfb_channel.lef,
                                                  views/ibfb_channel_CORNER.lib,
                                                  views/ibfb_channel_shift_CORNER.lib
============== ================================== ====================================

The make targets are given in the following table. A stage reruns when the
content of one of its inputs changes (scripts, settings, constraints, RTL, kit
files and the previous database). Each stage keeps a hash of its inputs in
``build/LEVEL/stamps/``, which is rewritten only when the hash changes, so a
file touched without a change starts nothing. ``THREADS`` (default 8) is passed
to every OpenROAD run, so a run repeats exactly.

=========================================== ==================================
Target                                      Runs
=========================================== ==================================
synth-channel, synth-top                    synthesis of one level
scan-channel, floorplan-channel,            the channel up to that stage
pdn-channel, place-channel
views-channel                               abstract and timing views of the
                                            placed channel
scan-top, floorplan-top, pdn-top, place-top the top up to that stage, with
                                            the channel's views
synth, place                                both levels
=========================================== ==================================

The placement stage stops with an error on an unconstrained endpoint, on a
constraint query that matches nothing, on a macro that is not fixed, lies
outside the core, is off the manufacturing grid, is in an orientation its
master does not allow or overlaps another, and on an unconnected supply pin.
``scripts/check_floorplan.py LEVEL`` holds the floorplan and placed databases
to the targets of sections 3 to 6 and exits non-zero on any miss.

2 Synthesis
===========

Yosys reads the RTL with ``read_slang`` and synthesizes each level flat. The
top reads ``ibfb_channel`` as a black box. Multiplications use Booth encoding
and remaining adders the Kogge-Stone map shipped with Yosys, and ABC maps for
delay at the clk_smp period against the slow-corner library. Every net is split
to bits and every flip-flop is named after its output net, so that register
names survive into the netlist (``u_history.write_data_pin[21]$_SDFF_PN0_``).
A register that drives a module output takes the name of the net that it
drives in the parent. The bridge's held write data and access result therefore
appear as ``align_wdata`` and ``bridge_rdata``, which the constraints name.

The mapping buffers are removed at the floorplan and rebuilt by
``repair_design`` after global placement. Constant inputs (SRAM masks, BIST
controls, delay selects) get one tie cell each.

The cell counts of the channel at synthesis are given in the following table.
Buffers, ties and SRAMs are not counted.

====== ======== ========= =========== =======================================
TAPS   Cells    Flops     Clock gates Run
====== ======== ========= =========== =======================================
4      31,087   5,159     113         006 (RTL 81c5d7d3)
3      28,371   4,809     105         007 (RTL 9dd82190)
====== ======== ========= =========== =======================================

The two RTL states differ only in ``TAPS``. One tap costs about 2,700 cells.
``TAPS`` = 3, which the package now sets, comes nearest the planned 18,000
cells and is still 10,400 cells above it.

3 Scan
======

Scan flops replace every flip-flop before the power grid, because
``scan_replace`` fails on a database that holds one. Each scan enable (SCE) is
joined to the ``scan_en`` port. Until the chains are stitched, each scan input
(SCD) is looped back from its own flop's output, so no scan input floats and
no scan input is an unconstrained endpoint. Clock gates keep their RTL test
enable on ``scan_en``. The floorplan check reports the chains as not stitched
until every ``scan_in[k]`` reaches a scan input and no flop loops back.

4 Channel floorplan
===================

4.1 Outline
-----------

The core holds the cells and the SRAMs at 54% utilization, measured after
scan replacement and removal of the mapping buffers, as a 1.4:1 upright
rectangle. The width is rounded up to the site (0.48 um) and the height to the
row (3.78 um). A margin of 7.68 um (x) and 7.56 um (y) lies between core and
die. The figures of run 007 are given in the following table.

============================ ==================================================
Quantity                     Value
============================ ==================================================
cell area at the floorplan   519,308 um2
SRAM area                    301,300 um2 (two 685.49 x 219.77 um macros)
core                         1042.08 x 1459.08 um (1,520,478 um2), 1.400:1
die                          1057.44 x 1474.20 um
utilization at the floorplan 54.4%
utilization after placement  55.7% (546,131 um2 in 31,997 cells)
============================ ==================================================

4.2 SRAMs
---------

The SRAMs' pins are all on one long edge, so each is turned to face the logic
band between them. The placement is given in the following table. Both are
flush with the core's east edge (within one site). A placement blockage 20 um
wide around each macro keeps cells off its edges.

===================== ====== ========== =========== ===========================
Instance              Orient Corner     Pins facing Box in run 007 (um)
===================== ====== ========== =========== ===========================
u_history.u_macro     MX     south-east north       363.92, 7.56 to
                                                    1049.41, 227.33
u_notch_state.u_macro R0     north-east south       363.92, 1243.62 to
                                                    1049.41, 1463.39
===================== ====== ========== =========== ===========================

Samples enter at the south, are written to the history SRAM beside the
corridor and flow north through the combiner and filter to the notch SRAM.
The logic band between the two SRAMs (976 um after keep-outs) and the
corridor to their west (336 um wide) hold all cells.

4.3 Ports
---------

Every port is on the south edge in the corridor west of the history SRAM's
keep-out (7.68 to 343.92 um in run 007), on Metal2 and Metal4 at two tracks
spacing at least. The corridor is split in three equal parts, given west to
east in the following table.

========================== ====================================================
Part                       Ports
========================== ====================================================
west                       scan_mode, scan_en, scan_in, scan_out, reg_sel,
                           reg_write, reg_addr, reg_wdata, reg_rdata
middle                     clk_smp, rst_smp_n, slot, swap, swap_done
east, beside the SRAM      pu_a, pu_b, pu_valid, kick, kick_valid
========================== ====================================================

4.4 Power grid
--------------

The grid is given in the following table. The TopMetal1 straps are the
channel's supply pins. Metal5 straps run between two rails, so that they never
cover the stacked vias from the rails to TopMetal1. The SRAMs get their own
Metal5 stripes across their Metal4 supply pins (VDD!, VDDARRAY! and VSS!),
joined to TopMetal1 above.

=============== ========== ========= ========= ================================
Layer           Direction  Width     Pitch     Placement
=============== ========== ========= ========= ================================
Metal1          horizontal 0.44 um   3.78 um   rails on every row
Metal5          horizontal 1.2 um    83.16 um  VSS and VDD 41.58 um apart,
                                               centred between rails
TopMetal1       vertical   2.2 um    75.6 um   VSS and VDD 37.8 um apart,
                                               supply pins
Metal5 (SRAMs)  horizontal 2.0 um    20.0 um   over each SRAM
=============== ========== ========= ========= ================================

5 Top floorplan
===============

5.1 Outline
-----------

The four channels stand in a row north of the top's strip, 0 to 3 from west to
east, 40.32 um apart (84 sites, the nearest to 40 um). The strip is 302.4 um
tall (80 rows). It holds the observation SRAMs (219.77 um) with their
20 um keep-out and a band of rows above them for the sample input registers
and the kick transport. A band of 30.24 um north of the channels carries the
AHB wires from the pins into the channel between partitions 1 and 2. The
figures of run 008 are given in the following table.

============================ ==================================================
Quantity                     Value
============================ ==================================================
channel abstract             1057.44 x 1474.20 um
core                         4350.72 x 1806.84 um
die                          4366.08 x 1821.96 um
channels                     y = 309.96 um, x = 7.68, 1105.44, 2203.20,
                             3300.96 um
observation SRAMs            MX against the south edge, east edges at the
                             east edges of channels 1 and 2
cells                        104,918 um2 in 4,635 cells
============================ ==================================================

The channels keep 2 um of keep-out, which leaves rows in the plain channels
for repeaters. The SRAMs keep 20 um.

5.2 Ports
---------

The port plan is given in the following table. The corridor of a channel is
the span of its own pins along its south edge.

========================================= ==================================
Ports                                     Edge and place
========================================= ==================================
pu_data[28c+27:28c] (pickups 2c and 2c+1) south, under channel c's corridor
clk_smp, rst_smp_n, pu_valid              south centre, within the plain
                                          channel between channels 1 and 2
rev_marker, clk_scan, scan_mode, scan_en, west, along the strip
scan_in
kick_data, kick_valid, scan_out           east, along the strip
ahb_*, clk_ahb, rst_ahb_n                 north, at the mouth of the plain
                                          channel between channels 1 and 2,
                                          on Metal2 and Metal4 at two tracks
                                          a pin (43.2 um for 90 ports)
========================================= ==================================

5.3 Power grid
--------------

The top's grid repeats the channel's Metal1 rails and Metal5 straps in the
strip, the plain channels and the north band, and adds the layers in the
following table. The TopMetal2 straps are the block's supply pins and cross
every channel. A macro grid with only a TopMetal1 to TopMetal2 connection
lands them on the channels' TopMetal1 pins.

=============== ========== ========= ========= ================================
Layer           Direction  Width     Pitch     Placement
=============== ========== ========= ========= ================================
TopMetal1       vertical   2.2 um    73.185 um VSS and VDD 10 um apart, one
                                               pair centred in every plain
                                               channel
TopMetal2       horizontal 2.2 um    75.6 um   VSS and VDD 37.8 um apart,
                                               supply pins
Metal5 (SRAMs)  horizontal 2.0 um    20.0 um   over each observation SRAM
=============== ========== ========= ========= ================================

The TopMetal1 pitch is the channel period (1097.76 um) divided by 15 and
rounded to the 5 nm grid, because with the channel's own 75.6 um pitch the
rows in a plain channel may see only one net and stay unconnected.

6 Routing layers
================

Signals and clocks use Metal1 to Metal5 at both levels. The limits are stored
in each database (routing levels 1 to 5). TopMetal1 is used only by the grid,
and at the top TopMetal2 too. Ports are on Metal2 and Metal4 (north and south
edges) and Metal3 (east and west edges).

7 Clocks and constraints
========================

7.1 Clocks and modes
--------------------

The constraints are kept in one file for each level and mode under
``constraints/``. The clocks are given in the following table. Every mode
applies 5% derates, early and late, on cell and net delays. Every input is driven
by ``sg13g2_buf_2`` and every output drives 20 fF. The channel's timing views
are written without the drivers, because the model would count the clock
port's driver into every arc.

========= ========== ========= ============ ============= ====================
Clock     Level      Mode      Period       Uncertainty   Source
                                            hold / setup
========= ========== ========= ============ ============= ====================
clk_smp   both       func      8.474 ns     0.05 / 0.25   port clk_smp
clk_ahb   top        func      20 ns        0.05 / 0.6    port clk_ahb
clk_scan  top        shift     40 ns        0.05 / 1.0    port clk_scan
clk_scan  channel    shift     40 ns        0.05 / 1.0    port clk_smp
========= ========== ========= ============ ============= ====================

In ``func`` scan_mode, scan_en and, at the top, clk_scan are held at 0. In
``shift`` scan_mode and scan_en are held at 1, the clock multiplexers put
clk_scan on both trees, and clk_smp and clk_ahb are held at 0 at the top.

7.2 Port budgets of the top
---------------------------

The top's budgets are the locked limits. They count from the mean clock
arrival at the registers (``at_mean_arrival``). Scan ports are timed in
``func`` too, at 40% of the period of the clock that their first or last
register uses, so that they keep a hold check after the chains are stitched.

======================================= ========= =========== ================
Ports                                   Clock     Input       Output
                                                  min / max   min / max
======================================= ========= =========== ================
pu_data, pu_valid                       clk_smp   0.4 / 5.5
rev_marker                              clk_smp   0.0 / 3.4
kick_data, kick_valid                   clk_smp               0.0 / 3.8
ahb inputs                              clk_ahb   0.0 / 10.0
ahb_hrdata, ahb_hreadyout, ahb_hresp    clk_ahb               0.0 / 8.0
scan_in (func)                          clk_ahb   0.0 / 8.0
scan_out (func)                         clk_smp               0.0 / 3.4
every data port (shift)                 clk_scan  0.0 / 16.0  0.0 / 16.0
======================================= ========= =========== ================

7.3 Crossings and asynchronous inputs
-------------------------------------

Every crossing and asynchronous input is bounded by ``set_max_delay
-ignore_clock_latency`` at the period of its destination clock, with
``set_false_path -hold``. There is no false path between clocks and no clock
group. The exceptions are given in the following table.

=============================== ==================================== =========
From                            To                                   Bound
=============================== ==================================== =========
rst_smp_n                       reset synchronizers (top, channels)  8.474 ns
rst_ahb_n                       clk_ahb reset synchronizer           20 ns
u_bridge.request                u_bridge.u_request_sync first stage  8.474 ns
u_bridge.acknowledge            u_bridge.u_acknowledge_sync first    20 ns
                                stage
held access (u_bridge.held_*,   clk_smp registers                    8.474 ns
align_wdata)
access result (bridge_rdata,    clk_ahb registers                    20 ns
u_bridge.result_error)
synchronized clk_smp reset      u_bridge.u_smp_reset_sync first      20 ns
                                stage
=============================== ==================================== =========

In shift mode only the resets need a bound (40 ns), because one clock runs.
The observation SRAMs are written on clk_smp and read on clk_ahb, but their
timing views have no arc from one port to the other, so no exception applies
to them. Their readback is undefined during a capture by specification.

7.4 Channel port budgets
------------------------

Every channel port is registered on both sides of the boundary, so the cycle
is split between the top's register and wire and the channel's. The top is
given 5.0 ns of the 8.224 ns that the setup uncertainty leaves, because its
wires cross the strip (about 2 mm from the bridge to channel 0), and the
channel keeps 3.2 ns for its input buffer, the wire to its boundary register
and the setup. Outputs are split the same way. The budgets are given in the
following table. The minimum input delay of 0.1 ns is below the fast-corner
clock-to-output of the top's launch flops.

=========================================== ============= ====================
Ports                                       Input         Output
                                            min / max     min / max
=========================================== ============= ====================
pu_a, pu_b, pu_valid, slot, swap, reg_sel,  0.1 / 5.0
reg_write, reg_addr, reg_wdata, scan_in
reg_rdata, kick, kick_valid, swap_done,                   0.0 / 5.0
scan_out
every data port (shift)                     0.0 / 16.0    0.0 / 16.0
=========================================== ============= ====================

Runs 007 and 008 measured both sides at the slow corner with ideal clocks,
given in the following table. Each side stays well inside its share.

================= ===================================== ===============================
Direction         Top side (run 008)                    Channel side (run 007)
================= ===================================== ===============================
into the channel  2.75 ns from the top's clock to the   0.37 ns from the pin to the
                  channel's pin (slot to channel 3,     register, 2.45 ns slack
                  reg_addr to channel 0 2.50 ns)
out of the        2.99 ns from the pin to the top's     1.36 ns from the clock to the
channel           register with its setup (reg_rdata    pin (kick), 1.87 ns slack
                  to the bridge)
================= ===================================== ===============================

The channel's timing views from placement carry its largest gated-branch
clock latency (1.14 ns at the slow corner) as the clock tree path, and their
clock-to-output arcs are reduced by it. With ideal clocks at the top, channel
outputs therefore arrive up to 1.14 ns early. Every boundary path keeps more
than 4.8 ns in run 008, so the figures above stand. The offset vanishes once
the channel's tree is built and balanced.

8 Results
=========

The placed timing of both levels is given in the following table, at the slow
corner with scan flops, clock gates, 5% derates and uncertainty, and ideal
clocks. Setup meets in both modes at every corner. The goal of this stage (a
slow-corner WNS no worse than -0.42 ns in ``func`` and no setup miss in
``shift``) is met at both levels.

========= ===== ============ ============ =========== ========== =============
Level     Mode  Setup WNS    Setup TNS    Hold WNS    Hold TNS   Run
========= ===== ============ ============ =========== ========== =============
channel   func  +0.877 ns    0            -0.564 ns   -31.72 ns  007
channel   shift +21.644 ns   0            -0.564 ns   -31.72 ns  007
top       func  +1.654 ns    0            -0.624 ns   -30.29 ns  008
top       shift +17.317 ns   0            -0.624 ns   -30.29 ns  008
========= ===== ============ ============ =========== ========== =============

Hold is not repaired before the clock tree. Every miss is at an SRAM input,
whose hold time at the slow corner (0.86 to 0.89 ns on A_DIN) exceeds a pin
register's clock-to-output. The worst are ``u_history.write_data_pin[6]`` to
``u_history.u_macro/A_DIN[6]`` (-0.564 ns, run 007) and
``u_observe0.write_data_pin[0]`` to ``u_observe0.u_macro/A_DIN[0]``
(-0.624 ns, run 008). The fast corner shows -0.229 ns (channel) and
-0.254 ns (top).
