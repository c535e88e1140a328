=====================================================================
014 Views, matched clock distribution, hold margins and the ECO stage
=====================================================================

1 Run
=====

Both levels were rebuilt from their RTL for the closure of run 013's flat
misses. The channel was built twice. The first build (commit e4dada8) was
overwritten from placement on when the bridge's RTL changed, because the
channel's synthesis read every RTL file and Yosys numbers its internal names
over all of them. The channel now reads its own files only (commit 67cdf34),
and the second build, with the hold ECO stage, is the one recorded here.
The top was rebuilt on the second channel's views, with the bridge fixes of
commit 1d344c6.

2 Timing views
==============

The channel's views of runs 010 to 013 were extracted after the platform's
``set_layer_rc``, which leaves 2 ohm on each cut in the database, a tenth of
the technology LEF's figure. A session on the channel of run 013 at the slow
corner gave the following late arrivals at the channel's 4,813 registers.

=================================== ===================
Parasitics                          Registers, late
=================================== ===================
flow's extraction (cuts at 2 ohm)   0.974 to 1.319 ns
sign-off's SPEF                     1.424 to 1.785 ns
=================================== ===================

The views are now extracted as sign-off extracts them. ``write_timing_model``
also leaves the SDC's 5% derates out of the model, which the top's own
derates cannot add to setup and hold constraints or to the clock tree path
(0.12 ns optimistic at the slow corner), so ``flow/derate_view.py`` carries
them into those values. clk_smp gets a pin slew of 0.06 ns (slow).

The new check ``scripts/view_check.py`` compares the views with flat timing.
On run 013's views and flat sessions it fails as it should::

    func slow: 1180 pin slacks compared, 1084 beyond 0.05 ns
      latency max u_channel0        1.173    1.823   -0.650
    VIEW CHECK FAIL 1084 figures differ by more than 0.05 ns

3 Clock distribution
====================

A trial of the new ``top_tree_tune.tcl`` on run 013's placement, with run
013's views, gave the following figures at the slow corner (estimated
parasitics).

============================== ====================== ======================
Quantity                       Tree builder           Matched distribution
============================== ====================== ======================
clk_smp at the channels' pins  1.45 to 1.54 ns (flat) 1.559 to 1.571 ns
register sinks                 2.074 to 2.466 ns      2.266 to 2.455 ns
clock mux output slew          0.342 ns               0.212 ns
============================== ====================== ======================

4 Channel
=========

The channel's repair after the tree gave the hold checks at the SRAMs'
inputs 0.11 ns of clock uncertainty in place of 0.05 ns, and the data inputs
an input delay 0.05 ns below the lowest of either mode::

    [INFO RSZ-0046] Found 264 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 350 hold buffers.

The ECO stage read sign-off's extraction of the routed channel, found the
worst hold slack at -0.028 ns with those margins, and repaired it::

    worst slack min -0.028
    [INFO RSZ-0032] Inserted 5 hold buffers.
    eco: 7 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.

The first trial of the ECO stage stopped in detailed routing with
``[ERROR DRT-1010] Unsupported non-orthogonal wire``, because extraction in
the same session had dropped the router's patch wires; extraction now runs in
a session of its own. The channel's sign-off figures before and after are
given in the following table (run 012 against run 014, commit c4cc813).

============================== ============== ==============
Quantity                       Run 012        Run 014
============================== ============== ==============
verdict                        OPEN, mutants  OPEN, mutants
checks passed                  28             29
setup, worst (func, slow)      +0.367 ns      +0.220 ns
hold, worst (fast)             +0.010 ns      +0.060 ns
hold, slow                     +0.063 ns      +0.222 ns
clock latency (mean, slow)     1.501 ns       1.512 ns
clock skew                     0.336 ns       0.332 ns
IR drop                        0.067%         0.067%
hold cells                     317, 0.85%     365, 0.98%
============================== ============== ==============

The mutant draw is 25 of 30 against a bar of 26, as before. The testbench
now compares ahb_hrdata and kick_data in every cycle, checks the edge on
which kicks resume after every release, and writes a distinct word to every
coefficient field of every page with readback. None of the five survivors
changes an output in any cycle (test plan, section 6).

5 Top
=====

The tree step removed the tree builder's seven buffers to the channels'
pins and placed the matched distribution, then held the register sinks in a
window and centred them against the channels' sinks (slow, estimated)::

    matched distribution: trunk at 1874.2 um, splits at 776.4 and 2971.9 um, pins at 227.5, 1325.3, 2423.0, 3520.8
    pass 1: register sinks 2.294 to 2.678 ns, 42 leaves or sinks early
    pass 3: register sinks 2.481 to 2.678 ns, 0 leaves or sinks early
    register sinks 2.684 to 2.880 ns, channel pins 1.595 to 1.607 ns, channel sinks 2.810 to 3.334 ns
    register tree delayed by 2 stages of sg13g2_buf_8, channels' trunk by 0

The repairs after the tree, with 0.10 ns of hold uncertainty at the
channels' clock pins, and in shift::

    [INFO RSZ-0032] Inserted 164 hold buffers.
    [INFO RSZ-0032] Inserted 399 hold buffers.

The ECO stage found no hold miss in func on sign-off's extraction (worst
+0.100 ns with the margins). The first sign-off run of the routed top, and
the flat sessions on the same extraction, then showed two faults, and the
top's ECO step in shift was written for them:

- Output hold of ahb_hrdata in shift missed by up to 0.048 ns flat at the
  fast corner (-0.053 ns in the ECO's session). The output budgets count
  from the mean clk_scan arrival over both trees, and the clk_smp register
  tree now comes later. Five hold buffers mended it (+0.020 ns).
- Sign-off's electrical check failed on three long nets to channel 0's
  reg_wdata pins, driven by ``sg13g2_buf_1``, at up to 310.2 fF against
  300 fF at the slow corner. ``repair_design`` on the routed database
  re-estimated the nets and changed nothing, so the step sizes each driver
  over its limit up within its family (place3158, place3156 and place2756 to
  ``sg13g2_buf_2``).

The hold cells by step, mode and cause are given in the following table
(``scripts/hold_report.py``, shares of the top's standard-cell area of
132,578 um2).

================== ===== ======== ================================================
Step               Mode  Inserted Causes
================== ===== ======== ================================================
cts.tcl            func  164      SRAM pins 27, input ports 120, other 60 (func
global_route.tcl   func  43       steps together)
eco.tcl            func  0
top_shift_hold.tcl shift 399      SRAM pins 179, input ports 105, other 120 (shift
top_eco_shift.tcl  shift 5        steps together)
all                      611      9,974 um2, 7.52%
================== ===== ======== ================================================

The share is above run 013's 6.93%. The repairs in shift took 404 cells
against 286, because in shift both trees run on clk_scan and the clk_smp
register tree, delayed against the channels, comes about 0.5 ns after the
clk_ahb tree, so the paths between the two trees, the observation SRAMs'
pins among them, need more delay.

The top's sign-off figures before and after are given in the following
table (run 013 against run 014, commit 5308639).

============================== ============== ==============
Quantity                       Run 013        Run 014
============================== ============== ==============
verdict                        OPEN, levels   OPEN, levels
checks passed                  30             30
setup, worst (func, slow)      +0.203 ns      +0.140 ns
hold, worst (shift, fast)      +0.012 ns      +0.020 ns
IR drop                        0.116%         0.118%
IR drop of both levels         0.183%         0.185%
power (typical)                154.3 mW       154.8 mW
hold cells                     555, 6.93%     611, 7.52%
============================== ============== ==============

The level check is open because the channel's run is. The first sign-off run
of this top, before the ECO step in shift, had failed its electrical check
alone (``capacitance/func/slow_1p08V_125C: 3 pins over; worst place3158/X
310.2 fF (at most 300)``); it was stopped in its DRC step once the database
changed. Scan flush passes on the final netlists (8 chains of 2,553 to 2,559
cycles, 20,425 flops), as do the four-state reset (1,800 cycles) and both
floorplan checks.

6 Flat timing
=============

Flat timing now takes the port budgets from the mean arrival at the top's
own registers, as the top's sign-off does (specification, section 9.1). The
flat figures of the final layouts are given in the following table
(``scripts/flat_timing.py``, slacks and clock figures in ns), against run
013.

====== ====== ======== ======== =========== =========== ======== ======== ======== ========
Mode   Corner Setup    Hold     Bound. set. Bound. hold Skew     Skew ch. Ins. top Ins. ch.
====== ====== ======== ======== =========== =========== ======== ======== ======== ========
func   slow   +0.063   +0.179   +0.544      +0.758      0.658    0.356    2.947    3.308
func   typ    +1.312   +0.093   +1.873      +0.386      0.472    0.234    1.839    2.147
func   fast   +1.796   +0.034   +2.630      +0.196      0.355    0.162    1.220    1.481
shift  slow   +14.856  +0.133   +15.534     +0.758
shift  typ    +16.690  +0.073   +16.878     +0.386
shift  fast   +17.558  +0.025   +17.640     +0.196
====== ====== ======== ======== =========== =========== ======== ======== ======== ========

Every item passes. In run 013 eleven boundary paths missed hold by up to
0.095 ns and the output holds by up to 0.252 ns, and the skew at the slow
corner was 0.898 ns. The clk_smp figures of each corner are given in the
following table (late arrivals from the clk_smp port).

============================== ========== ========== ==========
Quantity                       Slow       Typical    Fast
============================== ========== ========== ==========
channels' pins                 1.562 to   1.012 to   0.693 to
                               1.597      1.043      0.723
top's sinks, SRAMs' A_CLK      2.650 to   1.675 to   1.126 to
included                       2.947      1.839      1.220
top's window                   0.297      0.164      0.095
channels' sinks, latest        3.272 to   2.115 to   1.450 to
(channel 2 to channel 0)       3.308      2.147      1.481
skew in each channel           0.356      0.234      0.162
skew over all sinks            0.658      0.472      0.355
============================== ========== ========== ==========

The skew meets 0.7 ns at every corner but misses the aim of 0.6 ns at the
slow corner by 0.058 ns. Its spread is the channel's own tree (0.356 ns)
plus the offset of the top's earliest registers below the channels'
earliest sinks. The channels' pins arrive at 1.56 to 1.60 ns at the slow
corner, five ``sg13g2_buf_16`` stages and the clock mux from the port, and
the top's registers cannot come later than 2.947 ns under the 3.0 ns
insertion target. A trial without the repeaters between the trunk and the
splits brought the pins later, not earlier (1.635 to 1.645 ns estimated,
against 1.595 to 1.607 ns), because the unbuffered arms of 1.1 mm are slower
than the stage that drives them.

The view check of the same sessions (``scripts/view_check.py``) passes on the
clock latency behind each channel pin, within 0.016 ns at every corner, and
stays open on the slack at the channel pins: 819 of 1,180 pins differ by more
than 0.05 ns at the slow corner, worst 1.712 ns at u_channel2/rst_smp_n. The
views' constraints are scalar, so they ignore the input slew of the top's long
wires (0.30 ns at pu_a[12] in the view session) and the channel's input hold
buffers, and the reset pin, bounded by ``set_max_delay`` flat, is a setup
check in the view.

7 Hand-off
==========

``make handoff`` built every view from these databases in about ten
minutes, and its read-back passed::

    PASS  gds  build/handoff/gds/ibfb.gds: top ibfb, 4 instances of ibfb_channel: 292928 shapes, 68 kinds of cells placed
    HANDOFF PASS: 20 views read back

On a Liberty view cut to 60,000 bytes the read-back failed as it should
(``HANDOFF FAIL: 1 of 20 views``). ``make model-check`` fails (run
014's record of it is 014_model_check.rst): the channel's models, which now
carry the derates, are within 0.032 ns for setup and 0.025 ns for hold, but
beyond the hold tolerance of 0.010 ns, and their earliest clock to output
is up to 0.057 ns late, because the model keeps one table for each arc. The
block's models still leave out the derates (up to 0.434 ns for setup) and
give the latency to the channels' pins as the clock tree path of clk_smp.
The hold-cell reports of both levels are 014_hold_channel.rst and
014_hold_top.rst.

8 Not run or open
=================

- The channel's mutant draw, 25 of 30 against 26, keeps both levels OPEN.
- The view check's pin slacks (section 6) and the model check (section 7).
- The flat skew aim of 0.6 ns at the slow corner (0.658 ns).
- ``make signoff`` was not run end to end from a clean checkout. Each of its
  steps was run for this record, on both levels rebuilt in place from their
  RTL.
- The stricter antenna deck of 'signoff help closing' finds one net of the
  top's strip (six gates near (178, 304) um) at a cumulative ratio of 200.8
  against 200 in this GDS; sign-off's antenna check and the kit's deck pass.
