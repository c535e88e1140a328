# Holyoke-IBFB

Holyoke-IBFB is the four-channel intra-bunch transverse feedback processor of a
hadron-synchrotron damper ASIC in IHP SG13G2. Each channel takes two pickups'
14-bit samples at the 118 MHz sample clock, one bunch slice per cycle, and
drives a 16-bit kick through a per-slice combiner, a polyphase fractional-delay
filter, a turn-recursive orbit notch and a saturating gain. A 32-bit AHB-Lite
port loads coefficients, which are swapped at the revolution marker, and reads
an observation buffer that holds one turn of all four kicks. The block has two
levels: four copies of the hardened partition `ibfb_channel` under the top
`ibfb`, with ten two-port 512x32 SRAMs.

![Block layout](runs/img/ibfb.png)

The block's final GDS of release 1.8, from run 047 (commit 7b1be07), drawn
by `make image-top`.

**Status: release 1.8, signed off.** Release 1.8 is release 1.7's design
with the top laid out again from its clock tree stage, so that its GDS
meets the kit's antenna rules with the metal and gates inside the SRAMs
and channels counted. Release 1.7's top broke them at 14 gates: the
observation SRAM's pin B_ADDR[8] at a cumulative ratio of 265.9 against
200, and two buffers that channel outputs drive at 209.2 and 200.9 (run
045), which the sign-off's antenna check, reading the SRAMs and channels
from their abstracts, did not see. The top now puts an antenna diode beside
each observation SRAM input, places the diodes at the channels' edges
again after the tree stage's repairs, and reads a channel abstract that
gives each input the gate area behind it, so that its router repairs the
nets to the channels (implementation document, section 9). The new own
check `make antenna-gds-channel` / `antenna-gds-top` measures the rules
on each level's GDS with a stricter copy of the kit's deck, and reports no
gate over the limit at either level. The channel partition is release
1.3's, with the same database at every stage. Run 047, a `make signoff` of
7b1be07 from an empty `build/`, gave `SIGNOFF PASS ibfb_channel: 30
passed` and `SIGNOFF PASS ibfb: 31 passed` and exited with `21 passed, 0 failed`, and on its build `signoff run
--release` passed at both levels (31 and 32 checks) (runs/045_antenna.rst). Release 1.7 (commit 04794a4, runs 041
to 044) mended the register bridge (specification, section 10) and is
superseded. Release 1.4 (commit 7126e99, run 030) was the kick enable as
an ECO on release 1.3's routed top. Its scripts and patches stay in the
tree outside make and CI and run at that commit.

**Release 1.5, the 128 MHz grade, deferred.** Release 1.5 is the block at a
clk_smp period of 7.8125 ns (specification, section 17), at the levels
`ibfb_channel_g128` and `ibfb_g128` (implementation document, section 14).
Its figures below are those of release 1.4's RTL at release 1.3's floorplan
(runs 036 and 037): both levels passed sign-off there, on a dev build and
on a clean one. The grade now builds from release 1.8's sources and has no
sign-off on them (Open items).

## Targets and measured results

The targets are those of the specification and the locked limits. Each
figure names the commit and the run that measured it; the run records are
in runs/. The figures are release 1.8's, from run 047, a `make signoff` of
commit 7b1be07 from an empty `build/` (runs/045_antenna.rst). Run 046, a
development build of the same flow, gave the same databases at every
stage. Where a figure's design is unchanged since release 1.7, its run is
named too. Sign-off figures are from the whole sign-off run of each level
on its routed database with the kit's cell library (extracted parasitics,
5% OCV, uncertainty; the top with the channel by its timing views). Flat
figures are from `scripts/flat_timing.py` on the final netlists and
sign-off's parasitics of both levels.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Throughput | 1 slice per cycle per channel | 1.0 (bench_slices_per_cycle, channel bench and top bench) | 7b1be07, run 047 (signoff, both levels) |
| Latency, pin to pin at alignment 3 | 20 cycles (170 ns) | 19 cycles (161.0 ns), top bench; the channel alone 12 cycles | 7b1be07, run 047 (signoff) |
| Setup, channel, routed, both modes, three corners | 0 ns | +0.623 ns (func, slow), TNS 0 | 7b1be07, run 047 (signoff); the channel's databases are release 1.3's |
| Hold, channel, routed, both modes, three corners | 0 ns | +0.037 ns (fast, a scan path into a shadow coefficient register) | 7b1be07, run 047 (signoff) |
| Setup, top, routed, both modes, three corners | 0 ns | +0.197 ns (func, slow, ahb_haddr[3] to ahb_hrdata[2]), TNS 0; the kick output from computed_data[19] +0.464 ns | 7b1be07, run 047 (signoff) |
| Hold, top, routed, both modes, three corners | 0 ns | +0.070 ns (func and shift, fast, u_observe1.read_enable_pin to u_observe1.u_macro/B_REN) | 7b1be07, run 047 (signoff) |
| Setup, flat, both modes, three corners | 0 ns | +0.197 ns (func, slow, the same path as at sign-off); across the channel boundary +0.864 ns | 7b1be07, run 047 (flat_timing.py) |
| Hold, flat, both modes, three corners | 0 ns | +0.037 ns (func and shift, fast); across the boundary +0.255 ns (fast) | 7b1be07, run 047 (flat_timing.py) |
| Hold-buffer share, channel | under 8% | 0.98% (364 cells) | 7b1be07, run 047 (hold_share.py, hold_report.py) |
| Hold-buffer share, top | under 8% | 4.98% (419 cells, 6,842 um2) | 7b1be07, run 047 (hold_share.py, hold_report.py) |
| clk_smp skew in a channel | 0.5 ns, every corner | 0.352 / 0.231 / 0.158 ns slow / typ / fast (flat) | 7b1be07, run 047 (flat_timing.py) |
| clk_smp skew flat, all sinks | 0.7 ns, every corner (margin 0.6) | 0.555 / 0.437 / 0.350 ns slow / typ / fast | 7b1be07, run 047 (flat_timing.py) |
| clk_smp insertion at top sinks, slow | 3.0 ns from the block port (margin 2.9) | 2.766 ns | 7b1be07, run 047 (flat_timing.py) |
| clk_smp insertion at channel sinks, slow | 5.1 ns from the block port | 3.116 ns | 7b1be07, run 047 (flat_timing.py) |
| Port skew in shift, slow | 1.2 ns (sign-off) | 0.348 ns; clk_ahb port skew in func 0.088 ns (0.6 ns) | 7b1be07, run 047 (signoff) |
| Clock pin slew, typical | 150 ps (sign-off; margin 130 ps at the top) | 61.7 ps (top), 53.0 ps (channel) | 7b1be07, run 047 (signoff) |
| Plain channels between the partitions | at most 40 um | 39.84 um (83 sites), die outline unchanged | 7b1be07, run 047 (check_floorplan.py) |
| Channel views against flat timing | 0.050 ns setup, 0.010 ns hold, beyond only pessimistic | VIEW CHECK PASS: optimistic at most 0.009 ns for setup and nowhere for hold; pessimistic residues up to 0.052 ns for setup (u_channel0/reg_rdata[12], slow) and 0.049 ns for hold (fast), listed | 7b1be07, run 047 (view_check.py) |
| Hand-off models against their levels | as above | MODEL CHECK PASS: 0 misses, 12 residues, all the earliest clock-to-output of a model (the views' guard, 0.026 to 0.030 ns), listed | 7b1be07's databases, run 046 (model_check.py) |
| Static IR drop, channel | 2% | 0.082% | 7b1be07, run 047 (signoff) |
| Static IR drop, top | 1% | 0.144% (VDD and VSS pins on TopMetal2) | 7b1be07, run 047 (signoff) |
| Power at the workload | (reported) | 190.8 mW (channel alone 44.4 mW) | 7b1be07, run 047 (signoff) |
| Cells at first synthesis, channel | estimate 18,000 (TAPS set nearest) | 28,371 at TAPS = 3 (31,087 at 4) | 4bcf45f, runs 006, 007 |
| Cells at first synthesis, top | estimate 9,000 | 3,137 | 7b1be07, run 047 (signoff) |
| Channel utilization | 54% at the floorplan | 59.8% of the core, routed, fill aside | 7b1be07, run 047 (level_figures.py) |
| Channel outline | 1.4:1, upright; goal 1,559,000 um2 | die 1057.44 x 1474.20 um (1,558,878 um2) | 7b1be07, run 047 |
| Die outline | goal 7,955,000 um2 | 4366.08 x 1821.96 um (7,954,823 um2) | 7b1be07, run 047 (signoff) |
| Scan chains | 8, through every channel, shifted on the final netlists | 8 chains of 2,557 to 2,562 cycles, 20,453 flops, SCAN PASS; channel alone 8 chains of 601 to 602 cycles, 4,809 flops, SCAN PASS | 7b1be07, run 047 (scan_flush.py) |
| Four-state reset, RTL and final netlists | no X after reset | RESET-X PASS, 1,800 cycles, both | 7b1be07, run 047 (check_reset_x.sh) |
| Bridge handshake under stopped and paused clocks | every answer completes only its own request | proof PASS (66 s); reset_sweep's 341 trials pass (89 fail on release 1.6's bridge) | 04794a4, `make formal`; dfb7163, tb/run.sh |
| Sign-off, channel | SIGNOFF PASS | SIGNOFF PASS, 30 checks | 7b1be07, run 047 (clean build) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 31 checks | 7b1be07, run 047 (clean build); run 046's development build of the first flow state, 31 checks |
| Release bars | `signoff run --release` passes | channel SIGNOFF PASS, 31 checks; top SIGNOFF PASS, 32 checks, the lock comparison and record included | 7b1be07, run 047 (clean build) |
| Antenna rules on the GDS, metal and gates inside SRAMs and channels counted | cumulative ratio 200 (metal), 20 (vias), no diode counted that only a higher metal joins | no gate over the limit, channel and top (release 1.7's top: 14 gates, worst 265.9 at u_observe0.u_macro, run 045) | 7b1be07, run 047 (antenna_gds.py) |
| Repeatability | one commit, one layout | runs 046 and 047 gave the same MD5 sums at every stage of both levels; the channel's equal run 024's | 7b1be07, run 047; run 046 |

### The 128 MHz grade (release 1.5)

The grade's targets are the specification's at 7.8125 ns (section 17) and
the locked limits of `ibfb_channel_g128` and `ibfb_g128`. Its figures are
from run 036 (runs/032_grade.rst), the dev build of e05a276: sign-off of
each level with the kit's cell library, and flat timing on both levels'
final netlists and sign-off parasitics.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup, channel, routed, both modes, three corners | 0 ns | +0.336 ns (func, slow, the notch state SRAM read) | e05a276, run 036 (signoff) |
| Hold, channel, routed | 0 ns | +0.034 ns (fast) | e05a276, run 036 (signoff) |
| SRAM read, channel | positive | +0.336 ns (notch state), +0.371 ns (history), with the SRAM clocked one tree level ahead | e05a276, runs 033 and 036 (flat sta) |
| Setup, top, routed | 0 ns | +0.163 ns (func, slow, computed_data[25] to kick_data[25]) | e05a276, run 036 (signoff) |
| Hold, top, routed | 0 ns | +0.075 ns (fast) | e05a276, run 036 (signoff) |
| Setup, flat | 0 ns | +0.163 ns (the same path); across the boundary +0.830 ns | e05a276, run 036 (flat_timing.py) |
| Hold, flat | 0 ns | +0.034 ns (fast); across the boundary +0.176 ns | e05a276, run 036 (flat_timing.py) |
| clk_smp skew in a channel | 0.5 ns | 0.335 / 0.241 / 0.183 ns slow / typ / fast (flat); 0.310 ns (channel sign-off) | e05a276, run 036 |
| clk_smp skew flat | 0.7 ns (margin 0.6) | 0.566 / 0.448 / 0.364 ns | e05a276, run 036 (flat_timing.py) |
| Insertion at top sinks, slow | 3.0 ns (margin 2.9) | 2.723 ns | e05a276, run 036 (flat_timing.py) |
| Insertion at channel sinks, slow | 5.1 ns | 3.093 ns | e05a276, run 036 (flat_timing.py) |
| Hold-buffer share | under 8% | channel 0.89%, top 5.66% (482 cells) | e05a276, run 036 (hold_share.py) |
| Static IR drop | 2% channel, 1% top | 0.109%, 0.156% | e05a276, run 036 (signoff, level_figures.py) |
| Power at the workload | (reported) | 207.6 mW at 128 MHz (channel alone 48.1 mW) | e05a276, run 036 (signoff) |
| Latency, throughput | 20 cycles, 1 slice per cycle | 19 cycles (148.4 ns), 1.0 | e05a276, run 036 (signoff) |
| Channel views against flat timing | as for release 1.4 | pass, with six hold-pessimistic residues of 0.028 to 0.046 ns listed | e05a276, run 036 (view_check.py) |
| Sign-off | SIGNOFF PASS | `ibfb_channel_g128` 30 checks, `ibfb_g128` 31 checks | e05a276, run 036 |
| Clean build | SIGNOFF PASS and every own check | SIGNOFF PASS at both levels (30, 31 checks); top setup +0.239 ns, hold +0.041 ns; flat setup +0.239 ns, hold +0.035 ns, flat skew 0.541 ns, insertion 2.787 / 3.148 ns; hold share 0.89% and 6.04%; IR drop 0.109% and 0.166%; 206.2 mW. View check failed at that commit for want of its rows, and passes with them | e05a276, run 037 |
| Release bars | `signoff run --release` passes | SIGNOFF PASS, 31 checks (channel) and 32 (top), on run 036's build | a087a66, run 036 |

## Releases

Release 1.8 is built from design commit 7b1be07 (run 047), and its release
commit is the head of the landing that adds this paragraph: release 1.7's RTL
and release 1.3's channel, with the top laid out again from its clock tree
stage with antenna diodes at the observation SRAMs' inputs and, after the
tree stage's repairs, at the channels' edges, and with a channel abstract
that gives each input the gate area behind it (implementation document,
section 9). Run 047's `make signoff`, from an empty `build/`, gave
`SIGNOFF PASS ibfb_channel: 30 passed` and `SIGNOFF PASS ibfb: 31 passed`
and exited with `21 passed, 0 failed`, the antenna checks on GDS of both
levels included. On its build `signoff run --release` gave `SIGNOFF PASS
ibfb_channel: 31 passed` and `SIGNOFF PASS ibfb: 32 passed`, the lock
comparison and record included. Run 046's build, with the same databases,
took the hand-off: `make -j 3 handoff` and `make handoff-check` each read
back all 20 views (HANDOFF PASS), and `make model-check` gave MODEL CHECK
PASS with 0 misses and 12 listed residues. Later commits change comments
of flow/edge_diodes.tcl, after which the top's clock tree stage gave the
same database, and documents. Release 1.7's GDS breaks the antenna rules at 14
gates of the top (run 045), and release 1.8 supersedes it.

Release 1.7 is built from design commit 04794a4 (runs 041 and 042), and its
release commit is the one that adds run 044 to this paragraph: the bridge
mended again in the RTL, a top laid out afresh with release 1.6's floorplan
and settings, and release 1.3's channel. Run 042's `make signoff`, from an
empty `build/`, gave `SIGNOFF PASS ibfb_channel: 30 passed` and `SIGNOFF
PASS ibfb: 31 passed` and exited with `18 passed, 1 failed`, the failure
being the view check. Run 041, which reused run 040's channel stages, gave
the same databases and the same result. On run 041's build, with its
checkout brought forward over the later commits of the testbench and
documents, `signoff run --release` gave `SIGNOFF PASS ibfb_channel: 31
passed` and `SIGNOFF PASS ibfb: 32 passed`. Run 043 is a `make signoff` of
5129c2c on run 041's build, whose flat sessions, block models and model
check read the channel's parasitics with its coupling capacitors kept
(implementation document, section 11.1). Only the top's synthesis ran
again, for a comment in the bridge, and gave the same netlist. It gave
`SIGNOFF PASS ibfb_channel: 30 passed` and `SIGNOFF PASS ibfb: 31 passed`
and exited with `19 passed, 0 failed`. On the same build `make -j 3
handoff` read back all 20 views (HANDOFF PASS) and `make model-check` gave
MODEL CHECK PASS with 0 misses and 12 listed residues. Run 044 is a `make
signoff` of e88a2b8 from an empty `build/`, which gave the same databases,
the same sign-off and `19 passed, 0 failed`. On its build `signoff run
--release` gave `SIGNOFF PASS ibfb_channel: 31 passed` and `SIGNOFF PASS
ibfb: 32 passed`, `make -j 3 handoff` and `make handoff-check` each read
back all 20 views (HANDOFF PASS), and `make model-check` gave MODEL CHECK
PASS with 0 misses and 12 listed residues. Every later change is to
documents and run records.

Release 1.6 is commit 6943862, built from design commit 794c30d (run
040): the kick enable and the bridge as first mended in the RTL, a new top
with plain channels of 39.84 um, and release 1.3's channel. Its `make
signoff` gave `SIGNOFF PASS ibfb_channel: 30 passed` and `SIGNOFF PASS
ibfb: 31 passed`, and every own check passed (`19 passed, 0 failed`).
`signoff run --release` gave `SIGNOFF PASS ibfb_channel: 31 passed` and
`SIGNOFF PASS ibfb: 32 passed` on the same build. On that build `make -j 4
handoff` read back all 20 views (HANDOFF PASS), `make handoff-check`
passed, and `make model-check` gave MODEL CHECK PASS with 0 misses and 12
listed residues. Its bridge can complete an access with another access's
answer after rst_smp_n with clk_ahb stopped (verification document,
section 7, W9), and release 1.7 supersedes it.

Release 1.0 is commit 2d5d2b9, from run 014's databases. It is not signed
off. A clean `make signoff` of it did not give run 014's figures, for the
reasons recorded in run 015.

Release 1.1 is commit 4abd95b (run 018). One `make signoff` of it gave
SIGNOFF PASS at both levels and `signoff run --release` passed on that
build. A rebuild of the same release (commit 5613f0e) on another machine of
the same kind failed the top's sign-off on one clock pin's slew, 155.87 ps
against 150 ps, with the insertion at the top's sinks at 2.979 ns against
3.0 ns (run 019): the channel's clock tree step had given another tree, and
the top's margins were smaller than the spread between builds. Release 1.1
is superseded by release 1.2 and should not be used.

Release 1.2 is commit bb47398 (run 022). It differs from release 1.1 in the
top's flow and floorplan (the clock plan of the implementation document,
sections 8.4 to 8.6), in the top's constraints and sign-off configuration
for rst_ahb_n (its release timed at the AHB slave's flag, Holyoke-IBFB
interface, section 4), and in documents; the RTL and the channel's flow are
unchanged. Two `make signoff` of commit 5de33f5, each in a new checkout with
`build/` and HOME empty, gave SIGNOFF PASS for `ibfb_channel` (29 checks)
and `ibfb` (30 checks) and `18 passed, 0 failed` in both; their lock
comparison was not applicable there, as the locked limits were not beside
those checkouts. `signoff run --release` on build a, at bb47398 with the
locked limits beside it, gave `SIGNOFF PASS ibfb_channel: 31 passed` and
`SIGNOFF PASS ibfb: 32 passed`. `make -j 6 handoff` read all 20 views back
(HANDOFF PASS), and `make model-check` passed with 12 listed residues.
Its top's insertion, 2.927 and 2.939 ns, missed the margin of 2.9 ns, and
its two builds were two layouts; release 1.3 supersedes it.

Release 1.3 is commit 6ba0273 (run 024). It differs from release 1.2 in
the routed clock step, which places each delay buffer at its load's pin
(commit b8619ee), and in the flow's choice of each SRAM's clock leaf and
its stage wrapper, which make a build repeat (commit 5c0104a, run 023);
the RTL, constraints and floorplans are unchanged. Two `make signoff` of
5c0104a, each in a new checkout with `build/` and HOME empty and the
locked limits beside it, gave SIGNOFF PASS for `ibfb_channel` (30 checks)
and `ibfb` (31 checks) and the same databases; each exited with `17
passed, 1 failed`, the failure being the channel's hold report, whose
fault commit 075cf10 corrects (run 024, section 4). A second `make
signoff` in build b's checkout at 075cf10 reran no stage and exited 0 with
`18 passed, 0 failed`. `signoff run --release`
on build a at 6ba0273 gave `SIGNOFF PASS ibfb_channel: 31 passed` and
`SIGNOFF PASS ibfb: 32 passed`, the lock comparison included. On the same build `make -j 6 handoff` built
and read back all 20 views (HANDOFF PASS), `make handoff-check` passed on
20 views, and `make model-check` gave MODEL CHECK PASS with 0 misses and 12
listed residues.

Release 1.4 is commit 7126e99 (run 030), the kick enable (specification,
section 4.4; interface, section 3.3) made as an ECO on release 1.3's
routed top (implementation document, section 13). At that commit `make`
builds release 1.3, then the ECO's stages in `build/ibfb_eco` from the patches
in `eco/`, which `make eco-source` applies to a copy of the frozen sources
under `build/eco/source`. The channel is not touched, and its views and
abstract are release 1.3's. Release 1.4 differs from the design commit
5962898 only in the pending list, from which commit 64e4ffd removes the
reroute goal's row, and in the ECO's rows of runs/signoff.csv. A clean
`make signoff` of 5962898, in a new checkout with `build/` and HOME empty
and the locked limits beside it (run 030), ran 178 minutes and exited with
`28 passed, 1 failed`. It gave `SIGNOFF PASS ibfb_channel: 30 passed` and
`SIGNOFF PASS ibfb: 31 passed`, with every stage of both levels at run
024's MD5, and every own check of both top databases passed. Its sign-off
of the ECO passed 31 checks, every goal among them (312 cells added, 89
removed, none moved or resized, 645 nets rerouted), and failed only on the
pending row, which the goal no longer needed. On the same build, at
7126e99, `signoff run --release signoff/ibfb_eco.toml` gave `SIGNOFF PASS
ibfb_eco: 33 passed`, the lock comparison and the record check included.
`make -j 6 handoff` built and read back all 20 views from the ECO's
database (HANDOFF PASS), `make handoff-check` passed on 20 views, and
`make model-check` gave MODEL CHECK PASS with 0 misses and 12 listed
residues. A second build of the ECO's stages from the same release
databases gave the same MD5 at every stage and step, and a GDS that
differs only in its dates (run 030, section 2). A
clean `make signoff` of 64e4ffd (run 031) gave run 030's databases at
every stage of both levels and the ECO, and SIGNOFF PASS for
`ibfb_channel` (30 checks) and `ibfb` (31 checks). `signoff run
signoff/ibfb_eco.toml --record` on its build, started as the ECO's build
ended, gave `SIGNOFF PASS ibfb_eco: 32 passed`. The run's own sign-off of
the ECO and the ECO's own checks had not ended when the session landed,
so that `make signoff` has no exit line (run 030, section 8).

The ECO's earlier builds are recorded in runs 026 to 029. Run 026's
sign-off of commit 2f5d0d8 failed on faults of the ECO's scripts, since
corrected (unrouted ECO nets, a reused release net, a fanout of 9, the
frozen table's exceptions). Run 027's build of e335a61 failed setup, one
port buffer and LVS. Run 028 passed every check but the reroute goal
(1071 nets against 650), and run 029 kept release 1.3's wires frozen
through detailed routing, which brought the count to 645 (commits 5305dc4
and fd1d0f8).

## Using the repository

Required tools: the `signoff` command (the project's sign-off, version 1.6d),
Yosys with read_slang, SymbiYosys with ABC, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
KLayout, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT` with
OpenROAD-flow-scripts' IHP platform files in `$FLOW_HOME`. `build/` may be a
link to a folder elsewhere; a stage reruns when the content of its inputs
changes.

| Command | What it does |
|---|---|
| `make ci` | the test command: every check of a landing (below), ending in `N passed, N failed` |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off run of each, and the own checks below on both levels |
| `make final-channel views-channel` | the channel to GDS, with the hold ECO on the routed database, and its abstract and timing views |
| `make final-top` | the top to GDS with the channel's views, the hold ECO in both modes included |
| `make flat-timing`, `make view-check` | the whole block timed flat in both modes at three corners; the channel's views against those sessions |
| `make hold-report-channel`, `make hold-report-top` | hold cells of each level by repair step, mode and cause, with their share against 8% |
| `make clock-report-channel`, `make hold-share-channel`, `make hold-share-top` | the channel's clock figures, and the hold-cell share of each level |
| `make scan-flush-channel`, `make scan-flush-top` | a pattern shifted through every chain of the final netlists |
| `make antenna-gds-channel`, `make antenna-gds-top` | the antenna rules measured on each level's GDS, with the metal and gates inside its SRAMs and channels, by a stricter copy of the kit's deck (`scripts/antenna_gds.py`; 6 minutes for the channel and 8 for the top in run 047) |
| `make fault-antenna-gds` | that check on a small layout of its own, which it must fail (in CI) |
| `make reset-x` | the four-state reset simulation |
| `make formal` | the proof of the register bridge's handshake with both clocks free, and its covers (SymbiYosys, about a minute) |
| `make -j 7 handoff`, `make handoff-check`, `make model-check` | the hand-off views into build/handoff and their read-back (the block's six models take about half an hour each, so they run side by side); the block's and the partition's Liberty models against their own timing |
| `make signoff-g128` | the 128 MHz grade's two levels from a clean checkout to GDS, the sign-off run of each, and the own checks above on the grade's levels (`scripts/signoff_g128.sh`, logs in build/signoff-g128) |
| `make -j 7 handoff-g128`, `make handoff-check-g128`, `make model-check-g128` | the same hand-off views and checks for the grade, in build/handoff-g128 (or `HANDOFF_LEVEL=ibfb_g128`) |
| `tb/run.sh` | builds the top's testbench with Verilator and runs the twelve runs of the top's sign-off (`tb/run.sh TEST ...` runs single tests or runs) |
| `BENCH=channel tb/run.sh` | builds the channel partition's own testbench and runs its ten runs, all of which the channel's sign-off takes |
| `python3 scripts/integration_figures.py build` | prints the integration notes' pin, timing, hold-cell, scan, supply, IR-drop, power and wire figures from a finished build |
| `python3 model/generate_cases.py` | rewrites both testbenches' cases (tests/cases, tests/channel_cases) from the reference model |

`make ci` runs `scripts/ci.sh`: the model's checks and the cases against their
generator, `signoff run --only lock,design,bench,mutants,coverage` at both
levels (line and branch coverage at 90% each, since RTL freeze), the
four-state reset simulation, the bridge proof, the antenna check's fault, the channel's flow through placement with the
floorplan check, the top's synthesis, and `signoff run --early` on the placed
channel and the top's netlist. `make signoff` runs `scripts/signoff_all.sh`.
Every stage runs on 8 threads, whatever the caller sets, in
a fixed environment at a fixed path with address randomisation off
(flow/stage_env.sh). The channel's clock tree step gave one of two trees at
random until commit 5c0104a (run 023); the two builds of run 024 gave the
same databases at every stage. A release is still built clean twice.

`make handoff` builds, from the final databases of the block and the
channel, the block's GDS with the four channels merged, the LEF of the block and of the partition, Liberty models of
both for `func` and `shift` at the slow, typical and fast corners, the final
netlists, SPEF of both levels at each RC corner (equal to sign-off's) and the
SDC of each level and mode as read, and then reads each view back with the
tool that consumes it. `make handoff-g128` builds the grade's views into
`build/handoff-g128`. None of these outputs is committed. The integration
notes are in doc/integration.rst.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the specification: arithmetic, slots, priming, swap, pipeline, memories, clocks, resets, floorplan and clocking |
| doc/interface.rst | ports, channel port timing, register map, AHB responses |
| doc/design_review.rst | review findings on the plan and their tests |
| doc/verification.rst | the testbench's runs and what each covers |
| doc/implementation.rst | floorplan, grid, pin plan, budgets, clock trees, ECO stages, flat timing and the view check |
| doc/integration.rst | integration notes for the chip: pins, clocks, port budgets, resets, scan, power, views, open items |
| runs/README.rst | the table of runs and a record of each run that decided something |

## RTL freeze

The RTL was frozen at commit 4d7ec3b (state 9dd82190, the start of
`sha256sum *.sv | sha256sum` in rtl/), as the specification, section 15,
records. It changed since in the bridge (commit 1d344c6, run 014), when
release 1.4's kick enable moved from its patches in eco/ into rtl/
(commit 4515800), in the bridge's mend of release 1.6 (commits 92cb50d
and 5bedf55), and in its mend of release 1.7 (commit 04794a4), each for
failing tests or review findings (verification
document, section 7, and design review, section 6). An RTL change needs such a
reason from a report, a review finding or a failing test.

## Open items

The following are open. Each miss that a check reports stands in
signoff/pending with its figure and cause.

- Release 1.5, the 128 MHz grade, is not released and its work is
  deferred. Its figures (runs 036 and 037) are those of release 1.4's RTL
  at release 1.3's floorplan. The grade's levels now build from release
  1.7's RTL and floorplan and release 1.8's antenna diodes and abstract,
  and no build of them was run on these sources, so the grade has no
  sign-off on them and no antenna check on its GDS. Its bench list holds reset_sweep
  inside reset_smp_bridge, as the release's does. Its dev and clean builds of e05a276
  differed from the channel's tree stage repair on, for a cause not found.
  Its flat timing and view check (run 036) read the channel's parasitics
  with the port nodes' coupling capacitors lost, and were not run again
  with the mended read.
- The bridge proof (verification document, section 2.7) models the
  synchronizers' metastability by a free choice of the old or new level,
  leaves out the real AHB slave and the registers behind the bridge, and
  checks no liveness. That an access ends within the timeout is left to the
  testbench.
- The bridge's faults found in review (design review, section 6) are
  covered by tests in zero-delay simulation and by the bridge proof. The
  hazard of rst_ahb_n asserted at the held access's load (B4) is mended by
  reasoning only, since no simulation here shows it.
- stale_restart caught release 1.4's fault in only 9 of its 700 trials, at
  one restart point for each stop position; the whole grid (21,280 trials)
  takes minutes and ran only outside the bench.
- The ECO scripts and patches of release 1.4 (eco/, mk/eco.mk,
  mk/eco_checks.mk) stay in the tree outside make and CI, and run at
  commit 7126e99. `duplicates` found five pairs in them (release 1.4's
  records), left so.
- The channel's views are pessimistic against flat timing beyond the
  tolerance at reg_rdata (setup up to 0.052 ns, hold up to 0.049 ns, run
  047), listed as residues; the hand-off models carry the views' guard on
  every earliest clock-to-output (about 0.025 ns), listed as residues.
- The top's mutant draw leaves three survivors (28 of 30 and 19 of 20
  caught, the release runs of runs 041, 044 and 047), and the channel's draw
  leaves survivors 3, 5 and 17 undecided; each is argued equivalent in the
  verification document, section 6, where some rest on reasoning alone.
- ahb_power_up fails from a random start of the simulator state, because
  the outputs stay unknown until the first clk_ahb edge in simulation; it
  passes from zero and all-ones starts.
- The channel has 28,371 cells at TAPS = 3 against the estimate of 18,000,
  and the top about 3,100 against 9,000. Nothing was padded or cut.
- `scripts/clock_report.py` reads the flow's own extraction at nominal RC
  without derates, lower than sign-off; the top's clock figures are taken
  from flat timing only.
- `duplicates` finds like lines in the clock code (flow/top_clock.tcl,
  flow/top_clock_eco.tcl, flow/top_ahb_strip.tcl against flow/cts.tcl, and
  flow/clock_fanout.tcl's net walk and preamble against flow/cts.tcl and
  flow/top_eco_shift.tcl), in the RTL (the coefficient bank's slices, the
  filter's and the combiner's pipelines), between the two testbenches, in
  the set-up of the bridge tests' trials and reset_sweep's count of each
  sweep's trials in tb/ibfb_tb.sv, and between the proof's model of
  ibfb_sync and the RTL's, left so.
- The antenna check on GDS (`scripts/antenna_gds.py`) names each gate over
  the limit by the cell or macro instance that holds it, not by its net.
  The kit's own antenna.drc, from which its deck is made, was not run on
  release 1.8's GDS. The block's hand-off LEF and the channel's abstract
  give each input the gate area behind it, but no metal inside the block
  and no diffusion of its output drivers (integration notes, open items).
