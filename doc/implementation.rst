=====================================
Holyoke-IBFB implementation
=====================================

1 Design
========

Holyoke-IBFB is implemented in two levels. The partition ``ibfb_channel`` is
synthesized, placed and abstracted once, and the top ``ibfb`` places four
copies of it as hardened blocks beside its own logic and the two observation
SRAMs. Both levels use the same scripts, which read the level's settings and
constraints. The channel runs from RTL to GDS. The top runs through placement,
and its later stages wait for its own scan stitching through the channels.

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
placement      flow/place.tcl, flow/stitch.tcl    3_1_global_place.odb,
                                                  3_2_repair_design.odb, 3_place.odb
clock tree     flow/cts.tcl                       4_1_tree.odb, 4_cts.odb
global route   flow/global_route.tcl              5_1_grt.odb
detailed route flow/detail_route.tcl              5_2_route.odb
final          flow/final.tcl, flow/stream.py     6_final.odb, 6_final.def,
                                                  6_final.v, 6_final.gds
report         flow/report.tcl                    reports/STAGE.MODE.rpt
channel views  flow/views.tcl,                    views/ibfb_channel.lef,
               flow/derate_view.py,               views/ibfb_channel_CORNER.lib,
               flow/pin_access.tcl                views/ibfb_channel_shift_CORNER.lib
============== ================================== ====================================

The make targets are given in the following table. A stage reruns when the
content of one of its inputs changes (scripts, settings, constraints, RTL, kit
files and the previous database). Each stage keeps a hash of its inputs in
``build/LEVEL/stamps/``, which is rewritten only when the hash changes, so a
file touched without a change starts nothing. ``THREADS`` (8) is passed
to every OpenROAD run, whatever the caller sets, and every stage runs through
flow/stage_env.sh: a fixed environment, the checkout bound at one path, and
address space layout randomisation off. The flow's scripts order tool
objects by name, never by their handles, whose text holds addresses: the
channel's tree stage chose between two trees at random while a script
sorted handles (run 023).

=========================================== ==================================
Target                                      Runs
=========================================== ==================================
synth-channel, synth-top                    synthesis of one level
scan-channel, floorplan-channel,            the channel up to that stage
pdn-channel, place-channel, cts-channel,
grt-channel, route-channel, final-channel
views-channel                               abstract and timing views of the
                                            routed channel
hold-share-channel, scan-flush-channel,     the level's own checks of its
image-channel                               latest database (also -top)
clock-report-channel                        the channel's clock figures
antenna-gds-channel, antenna-gds-top        the antenna rules on the level's
                                            GDS (section 9)
fault-antenna-gds                           that check on its bad input
flat-timing                                 both levels timed flat
signoff                                     both levels to GDS, their
                                            sign-off runs and own checks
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
enable on ``scan_en``.

The chains are stitched after global placement, before ``repair_design``
buffers their long nets. The scan flops are ordered in a serpentine over
bands of four rows (15.12 um) and cut into eight segments of equal length
(601 or 602 flops in the channel). Chain k runs from ``scan_in[k]`` through
segment k to ``scan_out[k]``. A synchronizer's first stage is always followed
by its second stage, so that it never ends a chain and feeds nothing but its
second stage. Every scan port gets its own ``sg13g2_buf_2`` at its pin, and
the output ports leave the tie cell of the RTL.

Every register of the channel is clocked from clk_smp, directly or through a
clock gate, so its segments need no lockup latch. A latch at the end of each
segment is left to the top, because a latch that opens on the falling edge
would break the channel's functional output budget of 5.0 ns on
``scan_out``. The top's lockup latches go where its chains change clock or
level.

The top's chains are stitched on the placed top (``flow/stitch_top.tcl``),
because the placement stage is shared with the channel. The top's scan flops
are taken by clock, clk_ahb first and clk_smp second, each set ordered in a
serpentine over upright columns 60 um wide (the strip is long and low) and
cut into eight segments. Chain k then runs as the following table gives. The
lockup latches are ``sg13g2_dllrq_1`` with RESET_B tied high, each clocked by
the root net of the segment that it ends, so the next segment sees the data
change half a period after the launch. The end register is a plain
``sg13g2_dfrbpq_1`` on clk_smp.

======================================= ========================================
Element                                 Instance
======================================= ========================================
input port and buffer                   ``scan_in[k]``, ``scan_chain_k_in_buffer``
top clk_ahb flops, segment k            28 or 29 flops
lockup latch on clk_ahb                 ``scan_chain_k_lockup_to_clk_smp``
top clk_smp flops, segment k            120 or 121 flops
lockup latch, then channel segment      ``scan_chain_k_lockup_to_u_channelN``, ``u_channelN``, N = 0 to 3
lockup latch behind channel 3           ``scan_chain_k_lockup_to_end``
end register on clk_smp                 ``scan_chain_k_end``
output buffer and port                  ``scan_chain_k_out_buffer``, ``scan_out[k]``
======================================= ========================================

In ``func`` the latch that ends a clk_ahb segment feeds only the scan input
of a clk_smp flop. That path is bounded to one clk_smp period and has no hold
check, like the other crossings, since only ``shift`` reads it.

``scripts/check_floorplan.py`` reports the channel's chains as stitched once
every ``scan_in[k]`` reaches a scan input (through buffers) and no flop loops
back. At the top it walks each chain from ``scan_in[k]`` to ``scan_out[k]``
and requires the order of the table above, each flop's and latch's clock
traced to its root, no segment ending on a synchronizer's first stage, and
every top scan flop on exactly one chain. A planted fault (chain 2 made to
leave out channel 0) fails it.
``scripts/scan_flush.py LEVEL`` traces every chain in ``6_final.v`` from
``scan_in[k]`` to ``scan_out[k]``, then shifts a random pattern through all
of them in Icarus Verilog with the kit's cell and SRAM models and checks that
each chain returns it after as many cycles as it has flops. It prints SCAN
FAIL on a chain that cannot be traced or does not shift.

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
east, 39.84 um apart (83 sites, the widest within the 40 um of the
specification, section 12). The die's width is the outline committed at RTL
freeze, so the 35 sites that the row leaves go to the margins, 17 west and
18 east, because the core stays on whole sites. The strip is 302.4 um
tall (80 rows). It holds the observation SRAMs (219.77 um) with their
20 um keep-out and a band of rows above them for the sample input registers
and the kick transport. A band of 30.24 um north of the channels carries the
AHB wires from the pins into the channel between partitions 1 and 2. The
outline is given in the following table, with the cell area of run 008's
placement.

============================ ==================================================
Quantity                     Value
============================ ==================================================
channel abstract             1057.44 x 1474.20 um
core                         4349.28 x 1806.84 um, margins 8.16 um west
                             and 8.64 um east
die                          4366.08 x 1821.96 um
channels                     y = 309.96 um, x = 8.16, 1105.44, 2202.72,
                             3300.00 um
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
TopMetal1       vertical   2.2 um    73.15 um  VSS and VDD 10 um apart, one
                                               pair centred in every plain
                                               channel
TopMetal2       horizontal 2.2 um    75.6 um   VSS and VDD 37.8 um apart,
                                               supply pins
Metal5 (SRAMs)  horizontal 2.0 um    20.0 um   over each observation SRAM
=============== ========== ========= ========= ================================

The TopMetal1 pitch is the channel period (1097.28 um) divided by 15 and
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

rst_ahb_n also clears the AHB slave's flag for a transfer during reset
release (``u_ahb.release_transfer``), which no synchronizer guards. The
bound and the false hold path apply to the synchronizer's pins alone; at the
flag, rst_ahb_n carries the AHB inputs' delays (10 ns maximum, 0 ns
minimum), since the interface asks for its release in that window after a
clk_ahb edge (Holyoke-IBFB interface, section 4), and the release is timed
as recovery and removal. Up to release 1.1 the bound and the false hold path
covered the flag as well, so its release was not timed. In
shift mode only the resets need a bound (40 ns), because one clock runs.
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

The channel's timing views of run 008 were written from placement and
carried its largest gated-branch clock latency (1.14 ns at the slow corner)
as the clock tree path. Every boundary path kept more than 4.8 ns in run 008,
so the figures above stand. The views are now written from the routed
channel (run 010), whose built tree gives a clock tree path of 0.82 to
1.17 ns at the slow corner, without the port's driver.

8 Clock tree
============

8.1 Structure
-------------

``clock_tree_synthesis`` builds the channel's tree with ``sg13g2_buf_16`` at
the root and ``sg13g2_buf_4`` and ``sg13g2_buf_8`` below it. Leaves hold at
most 8 sinks within 60 um, because IHP's fanout limit of 8 binds the clock
nets too, and the H-tree gets a buffer every 250 um. The tree builder puts
the 105 clock gates on a tree of their own beside the 1,539 ungated
registers, and balances the two. After the tree an ``sg13g2_buf_16`` is
inserted at the clk_smp port, so that the port's driver sees one input
instead of the wire to the tree's root.

The SRAMs' clock pins are disconnected before the tree is built, because the
tree builder would put them on a separate macro tree. Each SRAM is then
clocked from a twin of the leaf buffer that drives its capture registers
(``read_capture``), driven from the same branch, so that the SRAM and its
capture registers see the same latency (section 13 of the specification).

After the tree the constraints are read again with ``clock_tree_built`` set,
so that the port budgets count from the built tree's mean arrival. Setup is
repaired, then hold with a margin of 0.05 ns, and the cells are legalized.
At the SRAMs' inputs the hold check gets 0.11 ns of clock uncertainty in
place of the SDC's 0.05 ns, set on the SRAMs' clock pins, and the data inputs
are repaired against an input delay 0.05 ns below the lowest of either mode.
The extra 0.06 ns at the SRAMs covers the 0.052 ns that the worst SRAM input
(``u_notch_state`` A_DIN[3]) lost from the estimate after the tree to
sign-off's extraction in run 012, and the 0.015 ns that it lost again from
the channel's own sign-off to flat timing (+0.010 against -0.005 ns, run
013). The 0.05 ns at the inputs covers the same step for the paths from the
top's registers, which the top's repair times against the channel's view.
The repair reads the functional constraints with the scan enable left free,
so that the chains get hold repair, and with the data inputs at the shift
mode's minimum delay of 0 (0.1 ns in func). Global routing repeats the
repair on its own parasitics.

The channel's setup repair takes a margin of 0.8 ns. Its estimates read
every path at +0.65 ns or better after the tree of run 014, but flat timing
on sign-off's extraction read the register read path, from the
``access_address`` decode into the ``reg_rdata`` mux, at +0.063 ns (+0.024 ns
in a clean build). Its decode reaches the mux through a tree of ``sg13g2_buf_1``,
eight deep on that path, which the placer's repair built under the fanout
limit of 8, and its ``sg13g2_nor2_1`` took 1.50 ns flat. Below the margin the repair sizes
such drivers up; the top's repair keeps no margin.

8.2 Figures
-----------

``scripts/clock_report.py ibfb_channel`` times the channel's latest
database in one session per corner and reports the late arrival at every
clk_smp sink (registers and SRAM clock pins, clock gates aside) from the
clk_smp port. It reads the flow's own extraction at nominal RC without
derates, so it reads lower than sign-off (1.149 ns mean insertion at the
slow corner against sign-off's 1.50 ns, run 010). The top's clock figures,
which include the channels' sinks, come from flat timing (section 11).
``scripts/hold_share.py LEVEL`` reports the area of the hold repair cells
(named ``hold*``) against the standard-cell area. Both exit non-zero on a
miss that ``signoff/pending`` does not hold (rows keyed SCRIPT.LEVEL.ITEM).
The targets are given in the following table.

====================== ===================== =================================
Quantity               Limit                 Source
====================== ===================== =================================
skew, each corner      0.5 ns                specification, section 13
insertion, slow corner 1.8 ns                specification, section 13
hold cells             8% of the cell area   flow target
====================== ===================== =================================

8.3 Top
-------

The top's tree is built by the same step, with the tree builder's search
for free sites turned off (``-no_obstruction_aware``), because in the long
strip it moved whole branches millimetres away from their sinks. Detailed
placement then puts each buffer on the nearest free row. Hard blockages over
the side channels between partitions, removed again before global routing,
keep the tree in the strip. The steps that follow are the top's own, and
each rewrites the tree's database.

====================== ========================================================
Step                   Action
====================== ========================================================
``top_tree_tune.tcl``  moves each leaf buffer to the nearest branch with a load
                       to spare, moves the observation SRAMs' A_CLK to the
                       nearest register leaf, replaces the tree builder's
                       branches to the channels by a matched distribution,
                       delays early register leaves and sinks into a window,
                       and delays the register tree or the channels' trunk
                       until the two sets of sinks are centred on each other
``top_route_prep.tcl`` removes the tree's blockages
``edge_diodes.tcl``    puts an antenna diode beside each channel input, each
                       gate that a channel output drives and each observation
                       SRAM input that no tie cell drives (section 9)
``top_repair.tcl``     buffers the clk_scan, scan_mode and scan_en ports, and
                       repairs slew and capacitance with margins of 50% and
                       30% and the test nets freed from case analysis
``top_shift_hold.tcl`` delays the clk_ahb tree in shift toward the mean
                       clk_scan arrival, then repairs hold in shift, with a
                       margin of 0.1 ns
``edge_diodes_again``  puts a diode wherever the repairs left a target of
``.tcl``               ``edge_diodes.tcl`` without one (section 9)
====================== ========================================================

The matched distribution takes clk_smp from the clock mux to the four
channels' pins through the same stages and the same wire. An
``sg13g2_buf_16`` beside the mux drives the wire to a trunk buffer on the
pins' centre line (x = 1874 um), which drives a repeater and a split buffer
on each side. The split buffers stand midway between channels 0 and 1 and
between channels 2 and 3, and each drives the last buffers beside its two
channels' pins, 12 um below them. Each pin is thus five ``sg13g2_buf_16``
stages and three wires of 549 um from the trunk, and the inner channels'
branches run out to the split and back. The tree builder's own branches
reached the pins through unequal stages, one of them over an unbuffered
wire of 920 um, and the pins arrived 0.15 ns apart at the slow corner (run
013).

The register tree is then held in a window. A register leaf whose earliest
sink lies more than 0.2 ns (slow, estimated) below the latest sink gets an
``sg13g2_buf_8`` ahead of it, and so does an early sink that hangs on no
leaf, for up to four passes. Last, the register tree or the channels' trunk
is delayed by ``sg13g2_buf_8`` stages until the middle of the top's sinks
meets the middle of the channels' sinks, the latter taken as the pins'
arrival plus the view's clock tree path, with the top's latest register at
most 2.8 ns (slow, estimated), under the 2.9 ns margin of section 8.4.

The top's repair gives the hold checks at the channels' inputs a clock
uncertainty of 0.10 ns at the channels' clock pins, in place of the SDC's
0.05 ns, because the views may differ from flat timing by up to 0.05 ns
(section 11.4).

The register window and the stages are decided on placement estimates,
which read the latest register 0.067 ns early and the window 0.1 ns narrow
against flat timing in run 014 (2.684 to 2.880 ns against 2.650 to
2.947 ns). A clean build then took one stage less and came to a flat skew
of 0.781 ns. ``top_clock_eco.tcl`` therefore balances the sinks once more
on the routed database. It extracts as sign-off does and, at the slow
corner, delays every register leaf or sink that arrives more than 0.55 ns
before the channels' latest sink by an ``sg13g2_buf_8``, for up to four
passes, and leaves any leaf whose latest sink would pass 2.85 ns. The skew
goal is 0.05 ns inside the 0.6 ns aim for the views' latency error (16 ps,
section 11.4); the insertion goal is 0.05 ns inside the 2.9 ns margin of
section 8.4 (up to run 018 it was 2.93 ns, 0.07 ns inside the 3.0 ns
target, because the clean build of run 015 read its latest register 0.107 ns later
flat than the step had estimated after 275 buffers). The step's estimate
leaves out each new buffer's output net, which carries no parasitics until
it is routed, so each buffer is placed at its load's pin and that net is
short (at the cell's origin until commit b8619ee, which for an SRAM lay
hundreds of um from the pin, run 023).
The new buffers are placed and routed by ``eco_route.tcl``, and the hold
ECO follows. On run 014's routed top the step placed 119 buffers and read
the register sinks at 2.777 to 2.947 ns and the skew at 0.548 ns; flat
timing then read 0.535 ns and a top insertion of 2.967 ns.

Delaying register sinks takes setup slack from the paths that they launch,
and no later step repairs setup. The step therefore repairs setup after its
edits, on the same extraction at the slow corner, with a margin of 0.1 ns
(``repair_timing -setup``). The clean build of run 015, which had no such
repair, missed setup at sign-off by 0.029 ns, and flat by 0.140 ns, on the
bridge's crossing from ``u_bridge.held_word`` to ``bridge_rdata``, whose
func bound of 8.474 ns counts no clock latency.

The same step gives every register clock pin whose slew passes 0.2 ns at
the slow corner (about 125 ps at the typical corner, against the limit of
150 ps) an ``sg13g2_buf_8`` beside its register. The tree builder can reach
a lone sink far from the strip over one wire. In run 015 a clk_ahb register
of the AHB slave, placed in the centre channel 1.2 mm north of its branch
buffer, read 274 ps at the typical corner.

Hold in shift needs its own repair because both trees then run on clk_scan,
and the clk_smp tree comes about 0.6 to 0.9 ns after the clk_ahb tree at the
slow corner, since it is balanced against the channels' latency. The
bridge's paths from clk_ahb to clk_smp registers, asynchronous in func, then
miss hold in shift, and the delay cells that the shift repair gave them count
against their func bound of 8.474 ns (the setup miss of the clean build of
run 015 ran through four ``sg13g2_dlygate4sd3_1``, 2.85 ns of the path). The
same offset sets the port skew in shift: sign-off holds every register on a
port path within 1.2 ns of the mean clk_scan arrival, and the clk_ahb
registers of ``ahb_hrdata`` read 1.07 ns from it in run 016 and 1.39 ns in
the clean build of run 015, whose clk_ahb tree came 0.26 ns earlier.

So before the shift repair, ``top_shift_hold.tcl`` puts ``sg13g2_buf_4``
stages ahead of the clk_ahb multiplexer's clk_scan input, one at a time
beside the multiplexer, until the port skew at the slow corner is at most
0.8 ns on placement estimates, or until the worst port register is no
longer a clk_ahb register before the mean. In func that input is held off by
case analysis, so the stages delay the clk_ahb tree in shift only. The port
registers are found through the netlist from the data ports to a register's
data pins and from the outputs back to a register, and their arrivals are
taken midway between early and late, as sign-off takes them; the mean is
sign-off's own (``mean_clock_arrival``). On the in-place top of commit
2cbeb83 the step placed seven stages (0.95 ns at the slow corner, on
estimates that read the skew 0.47 ns above the extraction of run 016), and
the shift repair then placed 304 hold buffers where the clean build of run
015 had placed 382.

The repair in shift is done once more on the routed database with sign-off's
extraction (``top_eco_shift.tcl``, after the hold ECO), in one session a
corner: slow, fast, typical. The output budgets count from the register
nearest the mean clock arrival, which a session picks over every corner it
has loaded. With the three corners in one session the step took a reference
register 0.06 ns earlier at the fast corner than sign-off does, and
ahb_hrdata[7] missed output hold in shift by 0.043 ns at sign-off (run 015).
The slow session first checks the port skew again, with a goal of 0.95 ns,
and adds stages ahead of the multiplexer where it is missed. There the
skew after each stage is predicted from the arrivals before the first one,
because a net that loses a pin also loses its extracted parasitics: the
clk_ahb registers move by the delay added between the end of the clk_scan
net and the multiplexer's output, and the mean by that delay times the
clk_ahb registers' share of it (236 of 1,245 registers). On run 016's routed
top two stages brought a predicted 0.938 ns, and a fresh extraction read
0.816 ns. Each session also sizes up any driver over its slew or
capacitance limit with its wires' capacitance read 3% higher, because a pin
at 300.8 fF passed the step and failed sign-off's limit of 300 fF in the
clean build of run 015 (that register's output, named with its bus index,
had not been found at all: the step now finds each pin by the timer's name).
A load whose slew its driver misses where the driver has no stronger
variant, such as a hold cell, gets an ``sg13g2_buf_4`` beside it: the clean
build of run 017's commit 2e28fe3 failed sign-off on the slew at two address
pins of an observation SRAM (0.606 and 0.603 ns against 0.595 ns, slow),
each behind an ``sg13g2_dlygate4sd3_1``.

8.4 Margins of the top's clocks
-------------------------------

Release 1.1 passed sign-off in run 018, and a rebuild of the same commit on
another machine failed it (run 019): the clock pin slew of one clk_ahb
register read 155.87 ps at the typical corner against the limit of 150 ps,
where run 018 had read 133.47 ps, and the top's insertion at the slow
corner read 2.979 ns against the 3.0 ns target (run 018: 2.891 ns). The
channel's tree step gave another tree in the rebuild, and nothing showed
that it repeats (run 019, section 3), so the top's clocks carry margins
that hold over the spread of several builds, and each release is built
clean twice. The cause was found in run 023: the flow's own script chose
an SRAM's clock leaf by the order of tool handles, whose text holds
addresses. Since commit 5c0104a two clean builds gave the same databases
at every stage (run 024); the margins stay. The margins are given in the
following table.

============================== ============ =============== ===================================
Figure                         Limit        Margin          Where it is held
============================== ============ =============== ===================================
register clock pin slew, top   150 ps       130 ps, typical wire limits of section 8.5 at every
                                                            clock net, checked at the tree
                                                            stage; the routed clock step's slew
                                                            goal of 0.2 ns slow (about 125 ps
                                                            typical)
insertion at the top's sinks   3.0 ns       2.9 ns, slow    the tree stage's goal of 2.8 ns and
                                                            the routed clock step's of 2.85 ns,
                                                            both slow
flat skew, top against         0.6 ns       0.6 ns at every the tree stage's centring and the
channels                                    corner          routed clock step's goal of 0.55 ns
============================== ============ =============== ===================================

The 20 ps under the slew limit cover the spread of the wire's extracted
load between builds; the 0.1 ns under the insertion target cover the 0.088
ns that the rebuild moved it. The margins are read from each build's
reports and given in its run record. In the two clean builds of release
1.2 (run 022) the slew read 60.1 and 67.0 ps and the flat skew 0.527 and
0.528 ns at the slow corner; the insertion read 2.927 and 2.939 ns, within
the target and over the margin. The step had estimated 2.779 ns: it placed
the delay buffer of an observation SRAM's write clock at the macro's
origin, on a new net that carried no parasitics when it read the sinks,
and routed, that buffer's two wires of 629 and 598 um made the SRAM's write
clock the top's latest sink (run 023, section 3). Since commit b8619ee the
buffer stands at the pin. In the two clean builds of release 1.3 (run 024,
the same layout) the slew read 56.0 ps, the insertion 2.776 ns and the flat
skew 0.530 ns, and the routed clock step found no pin for its slew
buffers.

8.5 Clock wire limits
---------------------

The longest clock net allowed follows from the buffers' drive.
``scripts/clock_wire_limit.tcl`` times a buffer driving straight wires with
the platform's clock wire resistance and capacitance, in 40 segments, with
its loads at the far end: a leaf drives eight register clock pins, a trunk
one buffer input, a pair two wires in opposite directions to one buffer
input each. Its slews at the far end (ps, input slew 100 ps) are given in
the following table.

============= ============= ========== ========== ========== ==========
Load          Driver        300 um     500 um     550 um     600 um
                            slow / typ slow / typ slow / typ slow / typ
============= ============= ========== ========== ========== ==========
leaf          sg13g2_buf_8  93 / 76    158 / 141  178 / 161  200 / 182
leaf          sg13g2_buf_16 72 / 63    131 / 124  150 / 143  170 / 163
trunk         sg13g2_buf_8  84 / 68    144 / 127  163 / 146  183 / 166
trunk         sg13g2_buf_16 65 / 56    119 / 111  136 / 129  155 / 148
pair          sg13g2_buf_16 85 / 68    145 / 127  163 / 146  184 / 166
============= ============= ========== ========== ========== ==========

The limits are taken as the half perimeter of a net's pins' box, which
equals the wire of a net whose loads stand at one end. A net that reaches a
register clock pin (a leaf) is held to 300 um: 76 ps typical leaves the
130 ps margin of section 8.4 for the tree builder's less regular nets and
the routed wire's detours (400 um already reads 106 ps typical). A net that
reaches buffer inputs alone (a trunk), whose slew the next buffer restores,
is held to 600 um when an ``sg13g2_buf_16`` drives it (148 ps typical, under
the 150 ps limit of every pin) and to 500 um for a smaller buffer (127 ps
for ``sg13g2_buf_8``). The tree's ``sg13g2_buf_4`` stand beside the loads
they delay, and the shift stages of section 8.3 beside the clk_ahb
multiplexer, so none drives a long wire. The repairs of section 8.6 aim 15
um inside each limit, for the moves of detailed placement.

8.6 Top clock plan
------------------

The top's clock distribution follows the floorplan of section 5 rather than
the tree builder's choice of where each buffer stands.

* **Multiplexers.** Each clock port's multiplexer, the one load of the
  port's net, is placed by the floorplan script and held (FIRM). The placer
  had drawn the clk_ahb multiplexer halfway up the plain channel between
  partitions 1 and 2, with its tree strung along it. clk_smp's stands above
  its pin at the south centre (x = 2183.04 um), 42 rows up the strip
  (y = 166.32 um), where the register tree and the channels' distribution
  start. clk_ahb's stands at the same x, at the foot of that plain channel,
  two rows under the strip's top (y = 302.40 um).
* **clk_ahb trunk.** clk_ahb enters at the north edge, at the mouth of the
  plain channel. The tree stage removes the buffers that placement's repair
  put on the port's wire and builds a trunk: an ``sg13g2_buf_16`` on the
  core's top row and repeaters down the channel's centre line at most 500
  um apart, the last one row above the multiplexer (run 020: five buffers).
* **clk_scan trunk.** clk_scan enters at the west edge. After its port
  buffer, ``sg13g2_buf_16`` repeaters at most 500 um apart carry it east
  at y = 264.6 um, between the observation SRAMs' halo and the channels'
  pin buffers; the last stands under the clk_ahb multiplexer and drives
  the clk_scan input of both multiplexers.
* **clk_ahb registers in the strip.** The AHB slave and its port registers
  belong in the strip with the bridge. The AHB ports' budgets (input delay
  10 ns and output delay 8 ns of the 20 ns period) leave about 9 ns for
  the wire between a north pin and the strip, where a repeated wire of 1.5
  mm takes well under 1 ns at the slow corner; and one local tree serves
  every clk_ahb register, which keeps their port skew small (sign-off's
  limit 0.6 ns; run 018 read 0.184 ns). Port registers at the north edge
  would each need a leaf at the end of a 1.5 mm branch of their own. The
  placer draws some input and output registers toward their pins, so the
  top's first placement step moves each clk_ahb register above the strip to
  its top rows at its own x (three rows under the top), and repair and
  detailed placement follow (run 020: 14 registers, from y = 1,460 to
  1,807 um).
* **Register trees.** The tree builder's leaves move to the nearest branch
  within 485 um that has a load to spare, and the rest to the nearest
  branch. A sink that the builder hung on a branch moves to the nearest
  leaf that stays within the leaf limit, or else to a twin of the nearest
  leaf placed at the sink (run 020: three sinks). While a leaf's net spans
  more than 285 um, its farthest sink moves to the nearest leaf that stays
  within the limit with it, or else to a twin of its own leaf placed at
  the sink. The observation SRAMs' write clocks each take a twin of the
  nearest register leaf, placed at the pin.
* **Channels.** The matched distribution of section 8.3 is built so that
  each buffer drives one straight wire, at most 549 um (a trunk of an
  ``sg13g2_buf_16``); a start buffer on each side takes the place of the
  one trunk buffer, which drove both sides' wires, 1,100 um (run 018).
* **Repair and check.** A branch of a smaller buffer over 500 um with no
  sink gets an ``sg13g2_buf_16``, and a trunk net still over its limit gets
  a repeater halfway to its farthest load, for up to eight rounds, before
  and after the balancing of section 8.3. After the hold repair in shift,
  the tree stage walks every clock net from the three clock ports through
  buffers, inverters and the multiplexers' data inputs, and stops with an
  error if one spans more than its limit (``check_clock_spans``); the
  routed clock step reports the same check on its result. A register moved
  800 um from its leaf fails the check
  (``tests/faults/clock_span_far_sink.tcl``, ``make fault-clock-span``).

9 Routing and GDS
=================

Global routing keeps part of the lower layers free in the channel (0.65 on
Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5), because crowding Metal2
and Metal3 slows detailed routing most. The top keeps 0.3, 0.2, 0.1 and 0.1,
because its strip carries every bus between the channels, the bridge and the
pins over 60 um of rows above the observation SRAMs. Soft blockages over the
gaps between the channels keep the placer's logic out of them, so that the
tracks there are left to the bus and the scan chains. A run is judged at global routing (no overflow,
setup met) before detailed routing starts. Antennas are repaired on the
detailed routes with ``sg13g2_antennanp`` diodes and a ratio margin of 30%,
each round followed by another detailed route, and only then are the rows
filled with plain fill cells (no decap cells, which break M1.b beside the
wires).

The router's antenna check reads an SRAM's or a hardened block's pins from
its abstract, which cannot stand for the layout inside it. OpenROAD writes
a block's abstract with no antenna values, so ``flow/abstract_antenna.py``
writes into each input of the channel's abstract the gate area that its net
reaches inside the channel (0.1092 to 1.4508 um2), and the top's check and
``repair_antennas`` count those gates. It gives no metal inside the channel
and no diffusion of the channel's output drivers, so the check counts no
protection from a driver that only the channel's higher metal may join.
The SRAM's LEF gives each input a gate area and the wire inside the macro,
which on B_ADDR[8] alone reads 72 of the limit of 200. The GDS check agrees
with those figures (a wire of 300 um on B_ADDR[8] reads 460.6 by the LEF
and 461.5 on the layout, section 10.3), but the router's check can pass an
SRAM input that breaks the rule on the GDS, for a cause not found.

After the clock tree, the top puts an ``sg13g2_antennanp`` beside each
input of the observation SRAMs (``flow/edge_diodes.tcl``), outside the
SRAM's halo on the edge of the pin, so that the diode joins the pin on the
lowest metal. An SRAM input driven by a tie cell gets none: floorplan.tcl
gives it a tie cell of its own at the pin, whose output diffusion protects
the net as a diode does. The same step puts a diode beside each channel
input and beside each top gate that a channel output drives. The diodes
are placed before the timing repair that follows, which therefore sees
their load. The repair splits long nets with buffers, and a buffer put
between a channel's output and the gate beside which its diode stood
leaves the new net to the channel without one, so the step runs again
after the last repair of the tree stage (``edge_diodes_again.tcl``) and
adds a diode wherever no diode of the net stands within 20 um of a gate
or 50 um beyond the halo of a pin. The channel's SRAMs have no such
diodes: the channel's GDS has no gate over the limit by the check below
(section 10.3), which runs on both levels at every sign-off.

``scripts/antenna_gds.py LEVEL`` (``make antenna-gds-channel``,
``make antenna-gds-top``) measures the antenna rules on the level's GDS,
with the metal and gates inside the SRAMs and the channels. Its deck is the
kit's antenna.drc, written to ``build/LEVEL/antenna_gds/strict.drc`` at run
time with three edits: a layer's ratio counts as protected only where a
diffusion of more than 0.16 um2 (a diode or a driver) joins the gate through
the metal up to that layer, so no gate counts as diode-protected as a whole,
and the cumulative ratios are held to 200 for metal and 20 for vias. The
kit's deck counts a diffusion that only a higher metal joins as protecting
every layer, and passes most of these nets. The script names each reported
gate by the cell or macro instance that holds it, through the channels, and
fails on any that ``signoff/pending`` does not list (rows keyed
``antenna_gds.LEVEL.INSTANCE``), on a row that covers nothing, and where
KLayout fails, exceeds two hours, or leaves a report without one of the
deck's 31 rules. ``make fault-antenna-gds`` runs it on a layout of its own
(``scripts/antenna_fault_gds.py``): the SRAM with 300 um of Metal2 on
B_ADDR[8], an inverter with 200 um of Metal1 on its input, and a second
inverter with the same wire and a diode on it. The check must report the
first two and not the third.

Hold is repaired once more on the routed database of each level
(``flow/eco.tcl``, stage 5_3_eco). The parasitics are extracted as sign-off
extracts them, in an OpenROAD session of its own (``flow/extract.tcl``),
because extraction drops the router's patch wires from the database it reads
and the router then stops on the remainder (DRT-1010). They are read for each
corner, the repair constraints with their margins at the SRAMs' and the
channels' clock pins are read, and ``repair_timing -hold`` works with a margin
of 0.02 ns. The nets of every new or moved cell lose their wires and are
routed again incrementally, antennas are repaired and the rows are filled. A
database without a hold miss within the margin passes through unchanged.

``flow/stream.py`` streams the final DEF in KLayout with the platform's
layer map and the kit's GDS of the cells and SRAMs. It names the LEFs by
absolute path, because the platform's technology file finds them relative
to the DEF and a stream from elsewhere loses its vias without an error. Each
GDS read replaces a cell of the same name, because the channel's GDS holds
the kit's cells again. It
fails on a cell without layout and on a top cell without routed vias.

The channel's abstract is written from the routed database. Its bloated
obstructions are cut back around every pin on the pin's layer by 0.3 um
(``flow/pin_access.tcl``), so that the top's router can reach each pin
without being free to use the neighbouring tracks. The clearance must exceed
the minimum spacing of 0.21 um, because a wire that leaves the pin on its
own track is as wide as the pin. The channel's timing views are described
in section 12.

10 Results
==========

10.1 Placement
--------------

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

10.2 Routed levels
------------------

Both levels of run 014 are routed without a marker of the router and without
an antenna violation. The channel's figures are given in the following
table.

================================ ==============================================
Quantity                         Value
================================ ==============================================
die                              1057.44 x 1474.20 um
standard cells                   607,788 um2 (sign-off's cell area)
utilization                      59.8% (cells, diodes and SRAMs over the core)
clock latency, slow corner       1.512 ns (sign-off's mean)
clock skew                       0.332 ns (sign-off)
hold cells                       365, 0.98% of the cell area (350 after the
                                 tree, 10 at global routing, 5 in the ECO)
================================ ==============================================

Sign-off times the routed channel on its own extraction. Its worst slacks over
both modes and all corners are +0.220 ns for setup (func, slow) and
+0.060 ns for hold (fast), and every check but the mutant draw passes (run
014). The flow's own report extracts every corner with the platform's cut
resistance and reads SRAM input hold misses of up to 0.164 ns at the slow
corner before the ECO, so its hold figures after routing are not used. The
top's figures are given in run 014's record.

10.3 Antennas on the GDS
------------------------

The antenna check on GDS (section 9) reads the following on release 1.8
(run 047), each gate named by the instance that holds it. The worst ratio
is the cumulative metal ratio of the worst rule, against 200.

=================================== ========= ==============================
Layout                              Gates     Worst
=================================== ========= ==============================
channel                             0
top, with the channels merged       0
fault layout (fault-antenna-gds)    26        461.5 at the SRAM's B_ADDR[8],
                                              273.8 at the inverter; none at
                                              the inverter with a diode
=================================== ========= ==============================

With the gate areas in the channel's abstract, the top's router finds 48
nets over the limit after its first detailed route, and ``repair_antennas``
clears them in three rounds with 101, 14 and 1 diodes. The check takes
about 6 minutes on the channel's GDS and 8 on the top's, in KLayout's deep
mode. The layouts that it failed on the way are in run 045's record.

11 Flat timing
==============

11.1 Method
-----------

The top's sign-off times each channel by its Liberty view, so it leaves out
the paths inside the channels and takes the clock arrival at their registers
from the view. ``scripts/flat_timing.py`` therefore times ``ibfb`` flat, with
the channel's final netlist linked under each of ``u_channel0`` to
``u_channel3``, in one OpenSTA session for each mode (func, shift) and corner
(slow, typ, fast). Each session loads one corner, as the sign-off does. The
inputs are given in the following table.

=================== ===========================================================
Input               Source
=================== ===========================================================
cells, SRAM         the kit's Liberty of the corner (the SRAM's fast view is at
                    -55 C)
channel netlist     build/ibfb_channel/6_final.v
top netlist         build/ibfb/6_final.v
top parasitics      build/signoff/ibfb/parasitics/CORNER.spef
channel parasitics  build/signoff/ibfb_channel/parasitics/CORNER.spef, read
                    with ``-path`` once for each instance, coupling
                    capacitors kept
constraints         constraints/ibfb.MODE.sdc, after ``set ::clock_tree_built 1``
=================== ===========================================================

The top's SPEF is read first. A channel's SPEF read after it joins each net
that crosses a channel port into one network, whereas a top SPEF read last
replaces the joined network with its own half. The channel's SPEF is read
with ``-keep_capacitive_coupling``. Read under ``-path`` without it, OpenSTA
grounds each coupling capacitor as it reads it but drops those on a port
node, because it takes the port's hierarchical pin for a node of the net
outside. That lost 0.012 pF of the 0.242 pF at u_channel3/reg_rdata[5] (slow
corner), and the flat sessions up to run 041 read every boundary net light.
A kept coupling capacitor is grounded at its full value by the delay
calculator. After the last read, each net that crosses a channel pin must
carry the total of its top D_NET and of the channel D_NET behind every pin
on it, as the two SPEF files give them, within 0.1%. ``scripts/joined_parasitics.tcl``
holds the read and this check, which the block models (section 12.2) and
the model check (section 12.3) use as well. The SDC places the port budgets
at the mean clock arrival at the top's own registers (specification, section
9.1), so the parasitics are read before it. Flat, the register list that the
SDC's helper reads would also hold the channels' registers and the SRAMs'
clock pins, which moved the reference about 0.6 ns later in run 013 and made
every output hold budget of scan_out and ahb_hrdata miss. The script therefore
cuts that list to the top's own registers while the SDC is read, as the top's
sign-off takes it with the channels and SRAMs as blocks. The parasitics are
read again after the SDC, because its port loads reach the delay calculation
only on a fresh read. The channel's own SDC is not read. Its paths are timed under the top's
clocks, which reach it through its clk_smp pin. Clocks are propagated, the
analysis is on-chip variation with the SDC's 5% derates, and recovery, removal
and clock gating checks are enabled.

Every net with a load must be annotated. A driver that
``report_parasitic_annotation`` lists counts only when its net has a load,
which leaves out the clock tree's dummy loads and unused SRAM outputs.

11.2 Items
----------

The setup figure covers every late check (setup, recovery, set_max_delay and
output delay), and the hold figure every early one. A boundary path passes
through a channel port other than clk_smp, scan_mode and scan_en, which are
the clock and two constants. It starts in the top and ends in a channel,
starts in a channel and ends in the top, or runs from one channel to the next
through a lockup latch of the top.

The clk_smp figures are taken in func from the arrival of the port's rising
edge at every register clock pin and SRAM clock pin that clk_smp reaches, clock
gates aside, with the SDC's derates applied. The latest insertion and the skew
use the late arrival, and the earliest insertion uses the early arrival. Skew
is the spread of the late arrivals among all sinks of the block, and among the
sinks of each channel. report_clock_skew is not used.

The items, their limits and their keys are given in the following table. MODE
is func or shift, and CORNER is slow, typ or fast.

======================================= =============== ===========================
Item                                    Limit           Key
======================================= =============== ===========================
worst setup slack, all paths            at least 0      setup_MODE_CORNER
worst hold slack, all paths             at least 0      hold_MODE_CORNER
worst setup slack, boundary paths       at least 0      boundary_setup_MODE_CORNER
worst hold slack, boundary paths        at least 0      boundary_hold_MODE_CORNER
clk_smp skew, all sinks (func)          0.7 ns          skew_flat_CORNER
clk_smp skew, worst channel (func)      0.5 ns          skew_channel_CORNER
clk_smp insertion, top's sinks          3.0 ns, slow    insertion_top
clk_smp insertion, channels' sinks      5.1 ns, slow    insertion_channel
======================================= =============== ===========================

A miss stands open in ``signoff/pending`` under ``flat_timing.ibfb.KEY``. The
script exits non-zero on a miss without such a row, on a row of a judged item
that covers no miss, and on a missing file, an STA error, a warning while the
SDC is read, an unannotated net, a joined net whose capacitance differs from
its SPEF files, or a missing report section. Its last line is
``FLAT TIMING PASS`` or ``FLAT TIMING FAIL`` with the reasons.

11.3 Use
--------

``python3 scripts/flat_timing.py`` runs every session on the final files,
three at a time (``--jobs``, ``--threads``), and writes to ``build/flat/``.
Each session leaves ``MODE_CORNER.rpt`` (figures, with each channel's clock
pin arrival, pin slew, skew and latest sink), ``MODE_CORNER.paths`` (the four
worst paths in full) and ``MODE_CORNER.log`` (with the slack at every channel
pin), and ``summary.rpt`` holds the table of all of them. ``--modes`` and ``--corners`` select sessions, and
pending rows of items left out are not judged. ``--top-netlist``,
``--channel-netlist``, ``--top-parasitics`` and ``--channel-parasitics`` (a
folder of ``CORNER.spef``) point at other files. Before the top is routed,
``--no-top-spef`` leaves the top's nets unannotated, and such a run always
fails.

11.4 Views against flat timing
------------------------------

``python3 scripts/view_check.py`` (``make view-check``) times the top in each
mode and corner with the channel's timing view in place of its netlist, on the
same top netlist, top parasitics and SDC, and compares the result with the
flat sessions that ``flat_timing.py`` left in ``build/flat/``. For each
channel it compares the clock latency behind the pin (the view's minimum and
maximum clock tree path against the flat early and late arrival at the
channel's sinks less the arrival at its root buffer) and, at every channel pin
but the clock and the two test constants, the worst setup and hold slack.
Both sessions read a pin's slack as that of the worst path through it
(``find_timing_paths -through``, one path a group); flat, the path is taken
through the cells behind the pin. OpenSTA's own slack property of a pin is
not used on either side. At a view output, which has an early and a late
arc, it can lie above every hold path through the pin (by 0.138 ns at
u_channel2/reg_rdata[16], typical corner). In shift mode, where the channels
and the registers that read them share clk_scan up to the clock
multiplexers, it lies below every path, as it carries only part of the clock
reconvergence pessimism removal: run 017's flat session read 1.962 ns at the
driver of u_channel1/reg_rdata[16] (slow corner), whose worst hold path,
to bridge_rdata[16], has 2.070 ns after a removal of 0.176 ns. Up to run 017
the flat side used that property, and the three optimistic shift items of
that run (hold 0.080 and 0.041 ns, setup 0.075 ns, all at reg_rdata) came
from it; read by paths, the same pins are pessimistic by 0.028 ns (hold)
and 0.033 ns (setup, u_channel1/reg_rdata[6]) at the slow corner.

A pin slack is held to the tolerances of section 12.3 and to the same rule:
a view slack above the flat one by more than the tolerance is optimistic and
fails, even where the pending file lists it, and one below it by more is a
residue, which must stand in
``signoff/pending`` under ``view_check.ibfb_channel.CHECK_pessimistic_MODE_CORNER``
with its figure and cause. The clock latency may differ by 0.05 ns either
way. A pin timed in one session only fails. rst_smp_n is left out, because
flat timing bounds it by the top's ``set_max_delay`` and the view by the
channel's, so there is no register check to compare. The last line is
``VIEW CHECK PASS`` or ``VIEW CHECK FAIL``.

12 Timing views and models
==========================

12.1 Channel views
------------------

The top is placed, repaired and signed off with each channel timed by its
Liberty view of the mode and corner (``views/ibfb_channel_CORNER.lib`` and
``views/ibfb_channel_shift_CORNER.lib``). ``flow/views.tcl`` writes each view
in an OpenROAD session of its own with one corner loaded, because with
several corners loaded every view gets the slow corner's clock-to-output.
The session reads the routed database, the channel's constraints without
drivers, and parasitics extracted as sign-off extracts them: the kit's
nominal rules, the technology LEF's cut resistances (22 ohm on Cont, 20 ohm
on Via1 to Via4, 4 and 2.2 ohm on the top vias) and capacitance scaled by
1.12 at the slow corner and 0.88 at the fast one. The platform's
``set_layer_rc`` leaves 2 ohm on every cut in the database, and views
extracted with it (runs 010 to 013) gave a clock tree path 0.42 to 0.65 ns
shorter than flat timing at the slow corner.

``write_timing_model`` gives the cell, its pins with their capacitance, its
bus types and the arcs that exist. Its figures are replaced, because they
left the views optimistic against flat timing in run 014. Each check was one
scalar taken at a zero input slew, whereas the top's nets bring up to 1.50 ns
to a channel pin (reg_addr[1], slow corner). Each output had only its latest
clock-to-output, which then served the hold check at the receiving register
as well. The checks and the clock tree path lacked the SDC's derates.

The script therefore measures every figure in the same session, with zero
port budgets and no clock uncertainty, since the top adds both, and
``flow/derate_view.py`` writes the figures into the view. They are given in
the following table.

=========================== ============================================ ========= ==========
Figure                      Measured as                                  Derates   clk_smp
                                                                                   slew
=========================== ============================================ ========= ==========
setup check of an input     the clock period less the worst setup slack  the SDC's low
                            from the pin, with the data at the pin at
                            the clock edge, at each input slew
hold check of an input      the worst hold slack from the pin, negated,  the SDC's high
                            at each input slew
clock to output, latest     the latest arrival at the pin, and the       none      high
                            transition there, at each load
clock to output, earliest   the earliest arrival at the pin, and the     none      low
                            transition there, at each load
clock tree path             the earliest (min) and latest (max) clock    the SDC's low, high
                            arrival at the channel's registers
=========================== ============================================ ========= ==========

A check taken as the period less the slack gives the top, for data at the
pin at a given time and slew, the slack that the channel's own timing gives,
whichever register the path ends at, once the top adds the clock's arrival
at the pin. The input slews are 0, 0.1, 0.2, 0.4, 0.7, 1.0, 1.5 and 2.0 ns,
so the top interpolates between them and never extrapolates. The checks
carry the SDC's derates because the top derates only a model's delay arcs,
and the clock-to-output is nominal for the same reason.

The earliest clock-to-output is a second ``rising_edge`` arc beside the
latest, so that a timer takes the later for setup and the earlier for hold.
OpenSTA keeps only the first of two identical arcs between the same pins,
so the early arc carries ``sdf_cond : "early"``, which tells the two apart
and changes no delay (a ``when`` condition also kept both, but moved the
late arc's delay by 0.04 ns). An output pin's capacitance holds the wire inside the channel
(0.204 pF at reg_rdata[5]), which the timer adds to the load outside it. The
arrivals were measured with that wire in the parasitics, so each output table
is indexed at the measured load plus the pin's capacitance. Its transitions
are those at the pin, after that wire.

Each output figure is measured with the load lumped at the pin, whereas the
top's timer drives the boundary net's resistance and capacitance from the
arc. A table over load cannot carry that net. In run 043 the view's hold
slack at u_channel3/reg_rdata[6] lay 0.005 ns below flat timing at the slow
corner with the early guard below, which makes up 0.024 ns of it after the
derate, so the view without it would be about 0.019 ns optimistic there.
The setup slack at the same pin lay 0.010 ns above flat timing at the fast
corner with the late guard, and would lie about 0.031 ns above without it.
``derate_view.py`` therefore writes each early clock-to-output 0.025 ns
earlier and each late one 0.020 ns later than measured. These guards keep
both items within the tolerances of section 11.4 (0.010 ns for hold,
0.050 ns for setup), add as much to the pessimistic
residues, and cost the top's hold repair and setup at most those figures on
the paths from a channel's outputs.

clk_smp arrives from the last buffer of the top's matched distribution, 12 um
from the pin. Its slew there is taken as a window, given in the following
table, that holds what flat timing measures at the four channels' pins. Each
figure is measured at the end of the window that is worse for it, so that a
top whose tree gives the pin any slew in the window is timed pessimistically.
The model itself is written at the high end.

====== ====================== ===============================
Corner Window (ns)            Flat, four pins (ns, run 014)
====== ====================== ===============================
slow   0.030 to 0.060         0.036 to 0.039
typ    0.020 to 0.045         0.024 to 0.026
fast   0.015 to 0.035         0.017 to 0.018
====== ====================== ===============================

The channel's SDC bounds rst_smp_n with ``set_max_delay -ignore_clock_latency``
to one period, so its view gives that bound as a setup check with no clock
latency credited. This is pessimistic against the recovery check behind the
pin.

12.2 Block models
-----------------

``make handoff`` writes the block's Liberty models (``lib/ibfb_MODE_CORNER.lib``)
with ``scripts/handoff_views.tcl``, one OpenSTA session for each mode and
corner. The block is timed flat, with the channel's final netlist and its
hand-off parasitics under each of the four instances, read and checked as in
section 11.1, and with the hand-off
SDC of the mode without drivers. The model's figures are measured as in
section 12.1, so its checks carry the derates and end at the block's real
registers, the channels' included, and its clock tree paths run from the
clock port to every register and SRAM clock pin of the block. The clock ports
have no slew of their own here, as the chip's driver is not known. The
channel's models in the hand-off are copies of its views, written by
``flow/views.tcl``, which the top is built with. The six block sessions take
about half an hour each, so ``make -j 7 handoff`` runs them side by side.

12.3 Model check
----------------

``make model-check`` (``scripts/model_check.py``) times each hand-off Liberty
model, placed alone in a netlist, against the level it models, at every mode
and corner. The channel is timed from its final netlist, hand-off parasitics
and SDC, the block flat as in section 12.2. Both sides get zero port budgets,
no uncertainty and no drivers. The channel is timed at both ends of the
clk_smp slew window, and each figure is compared at the end where its view
took it. Each figure is the model's less the level's: the slack
for setup and hold at each input, the arrival at each output at the latest
and earliest, and the clock tree paths against the earliest and latest
register. Ports that the SDC times by a path exception are left out.

The tolerances are given in the following table. Each is a fifth of the
smallest clock uncertainty that the SDCs of both levels give the check that
the figure feeds, so that a model within it uses up at most a fifth of the
margin that the top keeps for the path.

====================================================== =========
Figure                                                 Tolerance
====================================================== =========
setup slack, latest clock to output, longest clock     0.050 ns
tree path (0.25 ns setup uncertainty of clk_smp)
hold slack, earliest clock to output, shortest clock   0.010 ns
tree path (0.05 ns hold uncertainty)
====================================================== =========

The check is judged with the SDC's derates on both sides. A difference beyond
the tolerance that makes the check look better than the level's own timing
(a larger slack, a later earliest or an earlier latest arrival, a shorter
longest or a longer shortest clock tree path) is a miss, and the check fails.
A difference beyond it on the other side is a residue, which must stand in
``signoff/pending`` under ``model_check.MODEL.FIGURE`` with its figure, its
side and its cause. A pending row that covers no residue fails the check.
The record ends in ``MODEL CHECK PASS`` or ``MODEL CHECK FAIL``.

13 Release 1.4: the kick enable ECO
===================================

Release 1.4 added KICK_ENABLE (specification, section 4.4) as an ECO on
release 1.3's routed top. Release 1.6 carries the change in the sources and
lays the top out afresh (section 15), so the ECO's stages are no longer
built. Its patches (``eco/*.patch``), scripts (``eco/flow``) and make
fragments (``mk/eco.mk``, ``mk/eco_checks.mk``) stay in the tree, outside
the Makefile and CI, and run at release 1.4's commit 7126e99, as described
below. There ``make`` builds release 1.3 to run 024's databases, and the ECO
starts from its ``build/ibfb/6_final.odb``. The channel is not touched, and
the ECO's top reads release 1.3's channel views and abstract. The RTL,
model and testbench changes are patches in ``eco/``, which ``make
eco-source`` applies to a copy under ``build/eco/source``. The constraints are release 1.3's: the held access
into clk_smp and the access result back into clk_ahb are bounded by the
existing maximum delays, which cover KICK_ENABLE's flops and the new read
data, and no crossing, multicycle path or false path is added.

13.1 Stages
-----------

The ECO is a staged flow of its own in ``build/ibfb_eco``. Each stage saves
its database, and ``make`` reruns a stage when its inputs' content changes.
The stages are given in the following table.

=============== ======================================================
Stage           Work
=============== ======================================================
1_synth.v       the patched RTL, synthesised as the top is
eco_1_logic     endpoints compared with the new netlist, the changed
                cones copied in, dead gates and their diodes removed
eco_2_place     new cells placed with every release cell locked,
                fanout split, new flops on clk_smp leaves and in scan
                chains, the ECO's own gates repaired and sized
eco_3_global    every touched net made again and routed globally, with
                the nets that go round routed once more
eco_3_route     detailed routing of the touched nets with every kept
                wire frozen, antennas, fill (section 13.6)
eco_4_setup     setup repair of the ECO's gates on sign-off's
                extraction, and the changed nets routed again
5_3_eco         hold and electrical repair on sign-off's extraction,
                with release cells locked
6_final         the top's own final step, GDS and reports
=============== ======================================================

The logic step reads both netlists as graphs of cells with their Liberty
functions, with registers, ports and macro pins as shared leaves (scan held
off). Each endpoint (a register's D or reset pin, a macro input, an output
port through its buffers) is compared by random simulation of 262,144
vectors and, where those agree, by a SAT miter (yices-sat), so the change
list is exact. A changed endpoint's cone is copied from the new netlist
gate by gate, down to a net that already exists in the release database
with the same function, proved by SAT; the candidates nearest the endpoint
are tried first, and the nets between an endpoint and its attach pin are
never reused, because they take the new function. An input port's own net
is never reused either, so that every new load reads the release's input
buffer, as sign-off's port buffer check requires. The new cone joins behind
the endpoint's single-load buffers, so that release 1.3's hold and wire
buffers stay in front of the register or port. The step ends by comparing
every endpoint again, which must find none changed. Run on release 1.3's
database against the new netlist, the same comparison finds 89 changed
endpoints and 16 new ones, and fails.

13.2 Patch and targets
----------------------

The patch's cones were counted at the logic step, before layout. A release
net inside a cone is reused only below a fanout of 7, or of 3 where a cell
of the smallest drive drives it, because an o21ai_1 of the AHB decode,
loaded to 4 and routed again, cost the ahb_hrdata path 0.39 ns in a first
build. A register, port or macro output that is loaded to the limit gets a
buffer of its own. The endpoints and cells are given in the following table.

================================== ================================================
Item                               Count
================================== ================================================
changed endpoints                  89: kick_data and kick_valid ports (68),
                                   bridge_word (12), bridge_rdata[3:0] (4),
                                   ahb_hresp, bridge_access, bridge_write,
                                   u_ahb.state[3], u_bridge.result_error
new registers                      8: KICK_ENABLE and the enables in force
cells copied in                    289: 8 scan flops, 68 pin gates, 26 buffers
                                   that tap loaded release nets, 187 gates of
                                   the AHB decode, the bridge's read data and
                                   the turn boundary
gates removed                      89, dead after the cones were replaced
fanout buffers                     20, at most 7 loads each
repair buffers at placement        2, on 1 of the ECO's own nets (run
                                   030)
setup taps                         1 (run 030; 3 in the dev build of
                                   bb77f3f)
================================== ================================================

The sign-off configuration of release 1.4 holds the ECO to the following
goals on sign-off's figures. The fill cells under new cells are placed
again by row and site and are not counted as moved or removed.

=============== ====== ===================================================
Figure          Goal   Derivation
=============== ====== ===================================================
cells_added     350    289 + 20 + 18 repair buffers (first build) + about
                       20 diodes and hold buffers, rounded up
cells_removed   100    89 gates, with room for their diodes
cells_moved     0      every release cell is locked in every legalisation
cells_resized   0      no release cell is sized
nets_rerouted   650    513 nets touched by the logic and placement steps,
                       with room for the hold and antenna repairs
=============== ====== ===================================================

13.3 Clock, scan and placement
------------------------------

The register tree's leaves all carry 8 sinks near the kick registers, so
each new flop goes to the clk_smp register leaf with room whose driver is
nearest its loads, and is placed among that leaf's sinks. Each then enters
its scan chain just ahead of the nearest scan flop on the same leaf, so its
shift paths see no skew of their own. A cone's last gate stays beside the
release cell that it drives. Every other new gate goes, in eight rounds,
to the mean of one point for each input and one for its output. An
input's point is its new driver, or the nearest pin of a release net,
which that net's wire already reaches. The output's point is the mean of
its loads. Placed towards its inputs alone, the copied bridge decode
spread along the bottom strip in a zigzag, and its single-drive gates
drove 50 to 115 fF of routed wire, so that bridge_rdata[3:0] missed setup
by 1.29 ns in sign-off of the build of e335a61. A gate that lands in a
column between the channels goes to the nearer strip, because those
columns carry release 1.3's wires between the strips. The new gates settle
once more after the new flops have joined their leaves, because the clock
step moves each new flop by 170 to 430 um, and the o21ai_1 at
kick_enable[1]'s D was left driving 116 fF in the build of 271f75d.

The ECO's own nets are then repaired for slew and capacitance, and
repair_timing sizes the ECO's own gates with every release cell and net
held. It adds no buffer, since the cells added are a goal. Its margin is
3 ns, because the placement estimate reads the routed wires short: the
bridge decode read +1.9 ns on the estimate where sign-off's extraction of
the routed layout read -1.36 ns. In the build of 271f75d it sized 56 gates
up, and the decode then read +2.5 ns on the estimate. In the dev build of
bb77f3f it sized 53. Release cells are locked in every legalisation and
antenna repair. Fill cells under new cells are removed, and every other
fill cell stands where it was with its name.

13.4 Routing
------------

Each touched net loses its wires and is made again under its own name,
type and pins in the global routing session, because the incremental
global router takes up only the nets created in its own session. A pin
taken off and put back, as a first build did, left 169 release nets on
their old guides, and the detailed router took _0314_ on Metal1 across
u_channel2. The global router also counts Metal1 to Metal4 over an SRAM or
a channel as free between the macro's own shapes. It took
u_observe.counting_delay[15], which the enables now read, on Metal2
straight across u_observe0, and the detailed router stopped at 65 to 241
shorts with the macro's supply pins. Metal1 to Metal4 over the SRAMs and
channels, clear of their pin edges, are therefore blocked for the global
router alone.

Where the touched nets overflow, the global router rips up other nets and
destroys their wires. In the build of 271f75d, 18 release nets lost their
wires so, among them a clk_smp leaf and the D net of scan chain 0's lockup
into u_channel2, which detailed routing then took round with 0.8 pF (slew
3.93 ns against 2.507 ns at sign-off). Once the router has read the
layout, every kept wire is therefore detached until it ends, and the stage
stops if a net that had wires before has none after. Run on that build's
databases, the check fails with those 18 nets.

The global router takes every kept wire as a blockage, wider than it is,
and reads them only when it starts. In the strip over u_observe0 it found
no room for 40 of the touched nets in the build of e335a61, and took
two-pin nets of 330 um round 7 mm. A net whose guides are longer than
twice its pins' span plus 100 um is therefore routed again at the start of
the routing step, with every other net's wires detached until the global
router has read the layout. The routing step stops if any pin lies outside
its net's guides. Detailed routing keeps release 1.3's wires of every
untouched net. Each net that a marker names is routed again, up to three
rounds, and then the antenna repair and fill follow.

13.5 Setup repair
-----------------

The setup stage reads sign-off's extraction of the routed layout, because
the placement estimate reads the ECO's routed wires short. In the build of
271f75d the copied bridge decode read +2.5 ns on the estimate, and the
release path from u_bridge.held_word[3] to bridge_rdata[8] read -0.186 ns
on sign-off's extraction, since eco_72 loads the release net of _2390_ (a
nand4_1) with 410 um of new wire. Likewise the logic step's new loads on
input807, the input buffer of ahb_haddr[12], slowed a release path to
ahb_hrdata[24].

Where setup misses by more than 0.1 ns, every release driver on a failing
path whose net runs to a new gate more than 100 um away gets a buffer
(sg13g2_buf_4) beside it for those new loads, and repair_timing then sizes
the ECO's own gates with every release cell held. The resizer's own
buffering cannot serve here, because it routes by the global router's
guides of nets that the session has not routed. The new and changed cells
are legalised with every release cell locked, and the nets on them are
made again and routed as in section 13.4. Every kept wire is held away
from the global router, and the stage stops if one is lost or a pin lies
outside its guides.

13.6 Kept wires
---------------

The reroute goal counts every net whose wires differ from release 1.3's,
with the nets added and removed. The patch alone accounts for 639 of them
(236 touched release nets, 314 new nets and 89 removed), against the goal
of 650. In the dev build of bb77f3f the detailed router also edited 432
release nets that the patch does not touch, and the goal failed at 1071.
Marking their wires FIXED changed nothing: the database was the same to
the byte. The router's markers in that build showed two causes. New cells
sat on release wires: after the router's second pass, 641 of its 1792
markers lay between a kept wire and a new cell's Metal1 or its supply
pins, and most of the rest between a kept wire and a new net beside a new
cell's pins. The router repairs such a marker by routing both nets again,
and so edits the kept one.

Each new cell therefore takes a site clear of kept wires at the placement
step, after the legaliser, and again for the diodes of each antenna round
and the cells of the setup stage: no kept Metal1 within 0.2 um of the
cell, and no kept Metal2 within 0.3 um of one of its signal pins, where
the router needs a via. A cell that breaks either goes to the nearest
free site, within 40 rows and 300 um, that breaks neither, and the stage
stops if one is left. In the dev build of fd1d0f8 this moved 236 of the
311 new cells, by 14.7 um on average, and the legaliser left them there.

Detailed routing then runs with every kept wire frozen: each kept net
becomes, for the router, a special net whose segments, vias and patches
are special wires, with its pins taken off; its wire, guides and pins are
put back after, unchanged, in their order. The router keeps special wires
and routes round them. Each run of the router is a session of its own
(``eco/flow/route_step.tcl``), because a second ``detailed_route`` in one
session, after wires had been frozen and given back, stopped with signal
11 in the router's marker report. The steps are as follows:

* the first routing, frozen, up to the router's fourth pass, since its
  later passes run on one thread for five to nine minutes each while the
  markers stay near 26;
* up to two rounds that route the ECO nets that markers name again,
  globally and then frozen;
* two passes with every wire free, which repair the ECO's nets and edit no
  kept wire. The one marker of the frozen runs that was examined
  (align[1] beside channel_a[18]) lies at a jog of the kept wire, and
  such markers may be artefacts of the freezing, since the router sees a
  kept wire's segments and vias as separate shapes;
* if markers are still left, a run with every wire free to the router's
  end, whose edits of kept nets the goal counts;
* up to five antenna rounds, each followed by the same steps, and the
  fill.

In the dev build of fd1d0f8 (run 029, section 3) the markers went from
2,961 to 55 in the first step, to 39 and 30 in the two rounds, to 4 in the
free passes and to none in the last run; 6 kept nets had been edited, all
by that last run. The first antenna round added 32 diodes (19 moved off
kept wires); its frozen routing left 33 markers, the two rounds 49 and 52,
the free passes 19, and the last run none, with 8 kept nets edited in all.
The rounds thus helped the first routing and not the antenna rounds.

In the clean build of 5962898 (run 030) the ECO's sign-off counted 645
rerouted nets against the goal of 650, with 312 cells added, 89 removed
and none moved or resized. The goals check failed only on the pending
row of the reroute goal, which was then removed, and every other check
passed. Setup has the thinnest margin of the release, +0.211 ns at
sign-off and +0.038 ns flat at the slow corner, both at ahb_haddr[12] to
ahb_hrdata[24]. A second build of the ECO's stages from the same release
databases gave the same database at every stage and step.

14 Release 1.5: the 128 MHz grade
=================================

Release 1.5 is the block at a clk_smp period of 7.8125 ns (specification,
section 17), built afresh from the RTL of the 118 MHz part at its top's
floorplan.
Its levels are ``ibfb_channel_g128`` and ``ibfb_g128``, which hold the
designs ``ibfb_channel`` and ``ibfb`` in build folders of their own. The
flow's scripts are the releases'. The grade's settings are in ``flow/g128``,
each file the release's with the grade's own values after it, and the
stages find them through ``FLOW_DIR``; the grade's functional constraints
are in ``constraints/g128``, written by ``scripts/grade_files.py`` from the
release's, and found through ``SDC_DIR``. Both grade levels read rtl/, as
the release's levels do, and the grade's top reads the release top's
floorplan settings. The figures of sections 14.1 to 14.6 are those of the
grade's runs 032 to 037, on release 1.4's RTL at release 1.3's floorplan.

14.1 Release paths at 7.8125 ns
-------------------------------

The budget of the grade was read from release 1.3's channel and release
1.4's top (run 030's databases and sign-off parasitics), timed at the
grade's constraints with the kit's cell library, the channel alone and the
top flat. A path between registers of clk_smp loses the whole 0.66 ns,
and so does a port path whose budget is fixed in ns (the kicks, the marker
and the channel's ports, whose 5.0 ns budgets are kept). The sample inputs
lose 0.24 ns, because their budget shrinks by 0.42 ns with the period, and
scan_out in the functional mode loses 0.39 ns. The half-cycle paths into
and out of the lockup latches lose 0.33 ns. clk_ahb paths lose nothing.
The worst path of each kind is given in the following table, setup at the
slow corner and hold at the fast one.

============================== ======== ======================================= ======== =====================================
Path                           Setup    Setup endpoint                          Hold     Hold endpoint
============================== ======== ======================================= ======== =====================================
channel register read          -0.039   access_address[5] to a weight clock     --
                                        gate (nor2_1, 8 loads, 1.25 ns slew)
channel read data              -0.028   access_address[1] to reg_rdata[7]       --
history SRAM read              +0.171   B_DOUT[27] to read_capture[27]          +2.239   through B_DOUT
notch state SRAM read          +0.215   B_DOUT[30] to read_capture[30]          +2.243   through B_DOUT
channel SRAM inputs            +5.79    u_history A_MEN                         +0.098   u_notch_state A_DIN[8]
combiner product               +0.637   sample_valid to product_sum[110]        --
notch update and forward       +1.227   shift_select[10] to state_operand[29]   --
gain                           +1.418   product_carry[8] to scaled[23]          --
channel inputs                 +0.790   pu_b[1]                                 +0.204   scan_in[7]
channel outputs                +0.530   taps[177] to scan_out[6]                +0.161   reg_rdata[14]
channel, typical corner        +1.360   taps[177] to scan_out[6]                --
channel, whole                 -0.039   as above                                +0.037   inside u_coeff (weight_a1_word
                                                                                         to a scan input)
samples into u_align           +0.280   pu_data[49] (budget 5.08 ns)            +0.551   pu_data[9]
revolution marker              +2.019   rev_marker                              +0.406   rev_marker
kick outputs                   +0.426   kick_data[12]                           +0.271   kick_valid[3]
into a top lockup latch        +0.175   kick_data[61] to scan chain 7's latch   +0.126   held_wdata[27] to chain 5's latch
                                                                                         (clk_ahb)
into a lockup latch, channel   +0.268   u_channel0 taps[177] to chain 6's latch --
from a lockup latch            +1.500   chain 3's latch to u_channel1           --
held access into clk_smp       +0.749   held_word[3] to bridge_rdata[8]         --
                                         (bound 7.8125 ns)
observation SRAM inputs        +4.67    u_observe1 A_MEN                        +0.057   u_observe0 A_ADDR[4]
AHB (clk_ahb, unchanged)       +0.038   ahb_haddr[12] to ahb_hrdata[24]         +0.330   ahb_haddr[10]
============================== ======== ======================================= ======== =====================================

Only the channel's register read paths fail, on weak drivers that the
repair after the tree sizes once it sees the grade's period. The SRAM reads
keep positive slack, but with no logic between macro and register the flow
can only win them back from the clock (section 14.3). The top's thinnest
paths are the AHB path at +0.038 ns, which the grade does not change, the
lockup latch at +0.175 ns and the sample inputs at +0.280 ns. In release
1.3 the top lost 1.34 ns from its placement estimate to routed sign-off, so
these margins are kept by the top's gate (section 14.4), not by its
placement figures.

The channel's port budgets stay at 5.0 ns, so the channel keeps 2.56 ns of
the 7.5625 ns left after uncertainty for its side of each port, against
3.22 ns in the 118 MHz part; its worst port path has +0.53 ns at that
budget. scan_out is captured at the top by a lockup latch at the half
period, which the channel's own sign-off does not see; flat timing's
boundary check times it (+0.268 ns above).

14.2 Flow by stage
------------------

The grade changes no step of the release flow; it adds one step after the
channel's tree and a gate before each level's detailed routing. What each
stage does about the paths of section 14.1 is given in the following table.

=============== ================================================================
Stage           Grade
=============== ================================================================
synthesis       the period is 7.8125 ns; ABC's script maps for delay without
                a target, so both netlists equal the releases' (run 032)
placement       timing-driven at the grade's constraints
clock tree      the release's tree settings; the SRAMs' clocks one tree level
                ahead of their capture registers (section 14.3)
repair          the release's margins: setup 0.8 ns in the channel over the
                placement estimates, hold 0.05 ns, the SRAM inputs' hold
                uncertainty 0.11 ns. The SRAM captures can never reach the
                0.8 ns margin, so the repair reports them as left over on
                every build; the gate reads the real slack
gate            before detailed routing (section 14.4)
top             the release's steps, with the grade channel's views
=============== ================================================================

14.3 SRAM read
--------------

The SRAM read is the floor of the grade. At the slow corner the macro's
clock to DOUT is 6.92 ns (6.59 ns at the pin's load and the clock's slew,
with the 5% derate), the capture register's setup 0.32 ns
(``sg13g2_sdfrbpq_1``, DOUT slew 0.055 ns), and the uncertainty 0.25 ns, so
0.32 ns are left for the skew between the SRAM's clock and its capture
register's. The specification's round figure of about 0.24 ns (section
17.3) leaves a little of that for the skew. The release's tree step hangs
each SRAM's clock pins on a twin of a leaf buffer of its capture registers.
On release 1.3's tree that twin hung one level below the leaf that drives
the worst capture register, so the SRAM's clock came 0.148 ns after that
register's (net of reconvergence credit), and the read read +0.171 ns at
7.8125 ns.

In the grade a step after the tree (``flow/g128/sram_clock_ahead.tcl``)
drives each twin from the net one level up, the input of the leaf buffer it
copied, so the SRAM is clocked one tree buffer ahead. The amount is the
delay of that leaf buffer less the longer wire to the twin, about 0.1 ns
at the slow corner. The step fails if the read's setup on placement
estimates falls under 0.1 ns, which covers the 0.025 ns that the read lost
from the tree's estimates to the routed extraction in run 032, or its hold
under 0.5 ns. On the grade's first tree (run 032) the step gave the
following estimates.

================ ============== ============== ============== ============== ==============
SRAM             Read setup,    Read setup,    Read hold,     Input hold,    Input hold,
                 before         after          after          before         after (A, B)
================ ============== ============== ============== ============== ==============
u_history        +0.245         +0.338         +2.189         +0.057         +0.081, +0.082
u_notch_state    +0.252         +0.359         +2.161         +0.051         +0.101, +0.241
================ ============== ============== ============== ============== ==============

An earlier SRAM clock helps the hold of the SRAM inputs and costs their
setup, which has over 5 ns. The read's hold keeps over 2 ns at the fast
corner. The step runs after the tree stage's repair, because the tree stage
is the releases' own, so the hold buffers that the repair placed at the
SRAM inputs for the later clock stay. Among the channel's sinks the SRAM's
clock pins move from the middle of the spread to near its early end, so the
skew among the channel's sinks grows by at most the amount moved, against
the 0.5 ns limit and the 0.257 ns that the grade's first tree showed at the
slow corner. Flat, the channel SRAMs' clock pins lie inside the block's
spread.

14.4 Gates
----------

``scripts/grade_gate.py`` stops each level before detailed routing, as an
order-only prerequisite of the routing stage. The channel goes on only
when its placed setup slack at the slow corner, with scan, clock gates,
on-chip variation and uncertainty in, is within 5% of the period (above
-0.391 ns) and global routing left no overflow. The top goes on only when,
after its tree and its steps, on the database with the chains stitched,
clocks propagated and the grade channel's views, setup and hold meet at the
slow, typical and fast corners in both modes, and global routing left no
overflow. Each gate is made to fail once in each sign-off run by a fault of
the grade's configuration (a placed slack of -0.5 ns, a hold miss in shift
at the fast corner).

14.5 Flat timing against sign-off
---------------------------------

Release 1.4's thinnest path, ahb_haddr[12] to the ahb_hrdata[24] register
(func, slow), reads +0.211 ns at sign-off and +0.038 ns in flat timing.
Both timers were compared part by part on run 030's databases and
sign-off's parasitics. The whole 0.173 ns comes from the cell library. The
sign-off tool times with its default copy of the slow library, from the
flow scripts' platform (revision 0.1.3), while the flow and flat timing
read the kit's own (revision 0.1.4). The two have the same delay and setup
tables on every cell of this path, but in 0.1.4 392 of the 412 input
capacitance ranges are real ranges of about 7% around nominal, where 0.1.3
gives one value. The timer takes the top of a range on late paths and the
bottom on early ones. The parts are given in the following table (ns of
slack lost in flat timing).

======================================================= ======== ======== ========
Part                                                    Sign-off Flat     Lost
======================================================= ======== ======== ========
launch: input delay reference (ahb_hrdata[13] clock),   1.9132   1.9311   0.0179
late arrival
port driver sg13g2_buf_2                                0.0173   0.0177   0.0004
cell delays, 19 stages                                  7.9147   8.0451   0.1304
net delays (same parasitics)                            0.3813   0.3853   0.0040
capture clock, early                                    1.7060   1.6863   0.0197
library setup time                                      0.6681   0.6688   0.0007
total                                                   +0.2113  +0.0384  0.1731
======================================================= ======== ======== ========

The input delay reference, the derates, the parasitics (no loaded net
unannotated in either session) and the reconvergence credit (none, for a
path from a port) are the same in both. With either library in both
timers the two figures agree: sign-off's session with the kit's library
reads +0.0384 ns, and with the ranges of that library set to nominal
+0.2113 ns; flat timing with the platform's library reads +0.2113 ns. Run
030's record gave the channel's views and the port budget reference as the
cause, which this comparison rules out.

The flat figure, +0.038 ns, is the right one: it is timed with the library
that the design was synthesised, placed and repaired with, and the ranges
are characterisation data that the timer is meant to bound. The same cause
moves every path. Across sign-off's 2,870 setup endpoints of release 1.4
(func, slow) the kit's library lowers the slack by 0.030 ns on average and
by up to 0.177 ns, and hold by 0.020 ns on average and up to 0.067 ns.
Releases 1.3 and 1.4 keep their signed-off configurations, and their flat
figures stand beside them. The grade's sign-off configurations name the
kit's library at each corner, so that sign-off, flat timing and the flow
read the same cells. The typical and fast corners and shift mode carry the
same ranges; their paths were not compared part by part.

14.6 Results
------------

The grade was closed in runs 032 to 036 (runs/032_grade.rst). The
channel's first build (run 032) met timing with the release's steps alone,
at +0.227 ns on the SRAM read; the SRAM clock step took the read to
+0.336 ns (run 033). The channel's sign-off then found a register output at
310.8 fF against 300 on its scaled extraction, which the flow's nominal
reports had missed, and the top's found two clock branches over the fanout
limit, left by the routed clock step; a step on each level's routed
database mends each (``flow/g128/electrical_eco.tcl``,
``flow/g128/clock_fanout.tcl``). The top's first tree read +0.054 ns at an
AHB read path and +0.076 ns into scan chain 7's lockup latch, and the top
repairs with a setup margin of 0.2 ns and stronger scan hops since (run
035). The figures of run 036's databases against release 1.4 are given in
the following table (slow corner for setup, fast for hold).

================================ ================ ================
Figure                           Release 1.4      Grade, run 036
                                 (8.474 ns)       (7.8125 ns)
================================ ================ ================
channel setup, sign-off          +0.736           +0.336
channel hold, sign-off           +0.061           +0.034
SRAM read, channel (flat)        +0.83            +0.336 / +0.371
top setup, sign-off              +0.211           +0.163
top hold, sign-off               +0.078           +0.075
setup, flat                      +0.038           +0.163
hold, flat                       +0.037           +0.034
flat skew, slow                  0.532            0.566
insertion at top sinks           2.778            2.723
insertion at channel sinks       3.159            3.093
AHB ahb_haddr to ahb_hrdata      +0.038           +1.273
into scan chain 7's lockup latch +0.505           +0.726
samples into u_align             +0.280 (a)       +0.411
kick outputs                     +1.087           +0.163
held access into clk_smp         --               +1.049
hold share, channel and top      0.98%, 5.77%     0.89%, 5.66%
power at the workload            188.0 mW         207.6 mW
IR drop, channel and top         0.081%, 0.149%   0.109%, 0.156%
================================ ================ ================

(a) release 1.4's layout timed at the grade's constraints (section 14.1).

The grade's thinnest setup is the kick output from computed_data[25] to
kick_data[25], whose 3.8 ns budget is fixed in ns: +0.163 ns flat and at
sign-off, which now read the same cells. Release 1.4's sign-off figures
were taken with the tool's default library (section 14.5), so its top
setup of +0.211 ns compares with the grade's +0.163 ns only through the
flat figures.

15 Release 1.6: the bridge mend in a new top
============================================

Release 1.6 carries the kick enable of release 1.4 and the mended register
bridge (specification, section 10) in rtl/, and lays the top out afresh from
them with release 1.3's channel. The channel's inputs are unchanged, so its
stages give run 024's databases. The top differs from release 1.3's in its
RTL, in the plain channels of 39.84 um (section 5.1), and in three settings
that the 128 MHz grade found on its first tops (section 14): scan hops of
``sg13g2_buf_8``, a setup margin of 0.2 ns in the repair after the tree, and
a step after the routed hold repair that splits clock nets over the fanout
limit of 8 over twins of their drivers (``flow/clock_fanout.tcl``). Both
sign-off configurations now name the kit's cell library at each corner
(section 14.5).

15.1 Bridge
-----------

Release 1.6's bridge carried one request line and two acknowledge lines.
Release 1.7 replaced it, and section 16.1 describes the present one.

16 Release 1.7: the bridge mended again
=======================================

Release 1.7 mends the register bridge for an answer that the clk_smp side
gave, on leaving its reset, to a request that the clk_ahb side had already
completed or withdrawn, and that then completed the next access
(specification, section 10). The change is confined to ``ibfb_bridge``, so
the channel's inputs are unchanged and its stages give run 024's databases.
The top is laid out afresh from the new RTL with release 1.6's floorplan and
settings.

16.1 Bridge
-----------

The clk_ahb side raises each request on the line of its tag,
``request[1:0]``, and the clk_smp side answers on ``acknowledge[1:0]`` or
``decline[1:0]`` of the same tag. The request lines cross in the two-bit
``u_request_sync`` and the four answer lines in ``u_answer_sync``. The held
access loads on one edge and its line rises on the next, from ``raising``,
which rst_ahb_n clears. The tag changes on the rising edge of a line, not at
the load, so lines alternate strictly even where rst_ahb_n stops a raise.
``pending`` marks the access that owns the raised line, and only it ends on
an answer. A line falls on an answer of its tag, or on the synchronized
clk_smp reset where ``raised``, the record of the last two raises, is clear.
``raised`` and ``quiet`` take no reset, so that rst_ahb_n can't hide a line
that has just risen or fallen.

The clk_smp side's sequence is one flop a step (``waiting``, ``idle``,
``channel_busy``, ``answering``), each cleared by the reset, with the
two-bit ``settle`` ahead of the first decision after the reset. The access
result takes no reset and is written only with an acknowledge. held_tag is no
longer read in clk_smp, so it left the held-access exception of the
constraints. The bridge has 205 flops in a generic Yosys synthesis, 14 more
than release 1.6's, and a bridge access takes the same number of wait states
(six for a KICK_ENABLE write in the kick_enable run).
