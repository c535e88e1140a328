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

**Status: release 1.2, signed off at both levels.** Two `make signoff` of
commit 5de33f5, side by side in new checkouts with `build/` empty (run 022,
builds a and b), gave SIGNOFF PASS for `ibfb_channel` and `ibfb` in both
builds, with every own check passing, and `signoff run --release` passed at
both levels on build a (commit bb47398). The two builds are different
layouts, since the channel's clock tree step gave a different tree in each;
the figures below are build a's, and build b's are in runs/022_release.rst.
The top's clocks are now planned from the floorplan (implementation
document, sections 8.4 to 8.6): the worst register clock pin slew fell from
133.5 ps (run 018) to 60.1 ps. The insertion at the top's sinks meets the
3.0 ns target but misses its margin of 2.9 ns in both builds (2.927 and
2.939 ns; section "Open items"). Release 1.1 (run 018) failed the top's
sign-off when rebuilt on another machine (run 019). The RTL was frozen at
commit 4d7ec3b and changed once since, in the bridge, for two faults that
new directed tests found (commit 1d344c6, run 014).

## Targets and measured results

The targets are those of the specification and the locked limits. Each figure
names the commit and the run that measured it; the run records are in runs/.
All figures are from run 022, build a (runs/022_release.rst): one `make
signoff` of 5de33f5 from an empty `build/`. Sign-off figures are from the
whole sign-off run of each level on its routed database (extracted
parasitics, 5% OCV, uncertainty; the top with the channel by its timing
views). Flat figures are from `scripts/flat_timing.py` on the final netlists
and sign-off's parasitics of both levels.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Throughput | 1 slice per cycle per channel | 1.0 (bench_slices_per_cycle, channel bench and top bench) | 5de33f5, run 022 (signoff, both levels) |
| Latency, pin to pin at alignment 3 | 20 cycles (170 ns) | 19 cycles (161.0 ns), top bench; the channel alone 12 cycles | 5de33f5, run 022 (signoff) |
| Setup, channel, routed, both modes, three corners | 0 ns | +0.707 ns (func, slow), TNS 0 | 5de33f5, run 022 (signoff) |
| Hold, channel, routed, both modes, three corners | 0 ns | +0.062 ns (fast) | 5de33f5, run 022 (signoff) |
| Setup, top, routed, both modes, three corners | 0 ns | +0.461 ns (func, slow, u_channel2/scan_out[6] to a scan lockup latch), TNS 0 | 5de33f5, run 022 (signoff) |
| Hold, top, routed, both modes, three corners | 0 ns | +0.040 ns (func and shift, fast, at u_observe1.u_macro/A_DIN[19]) | 5de33f5, run 022 (signoff) |
| Setup, flat, both modes, three corners | 0 ns | +0.471 ns (func, slow); across the channel boundary +0.471 ns | 5de33f5, run 022 (flat_timing.py) |
| Hold, flat, both modes, three corners | 0 ns | +0.024 ns (func and shift, fast); across the boundary +0.217 ns (fast) | 5de33f5, run 022 (flat_timing.py) |
| Hold-buffer share, channel | under 8% | 0.98% (366 cells, 5,977 um2) | 5de33f5, run 022 (hold_share.py) |
| Hold-buffer share, top | under 8% | 5.18% (425 cells, 6,931 um2) | 5de33f5, run 022 (hold_report.py) |
| clk_smp skew in a channel | 0.5 ns, every corner | 0.344 / 0.224 / 0.154 ns slow / typ / fast (flat); 0.320 ns (channel sign-off) | 5de33f5, run 022 (flat_timing.py, signoff) |
| clk_smp skew flat, all sinks | 0.7 ns, every corner (aim and margin 0.6) | 0.527 / 0.426 / 0.349 ns slow / typ / fast (build b 0.528 / 0.421 / 0.339) | 5de33f5, run 022 (flat_timing.py) |
| clk_smp insertion at top sinks, slow | 3.0 ns from the block port (margin 2.9) | 2.927 ns (build b 2.939 ns): target met, margin missed | 5de33f5, run 022 (flat_timing.py) |
| clk_smp insertion at channel sinks, slow | 5.1 ns from the block port | 3.186 ns | 5de33f5, run 022 (flat_timing.py) |
| Port skew in shift, slow | 1.2 ns (sign-off) | 0.343 ns (against the mean clk_scan arrival); clk_ahb port skew in func 0.120 ns (0.6 ns) | 5de33f5, run 022 (signoff) |
| Clock pin slew, typical | 150 ps (sign-off; margin 130 ps at the top) | 60.1 ps (top, build b 67.0 ps), 52.9 ps (channel) | 5de33f5, run 022 (signoff) |
| Channel views against flat timing | 0.050 ns setup, 0.010 ns hold, beyond only pessimistic | latency within 0.019 ns; no optimistic item beyond the tolerance (worst 0.032 ns setup, 0.010 ns hold); pessimistic residues up to 0.074 ns setup and 0.047 ns hold, listed | 5de33f5, run 022 (view_check.py) |
| Hand-off models against their levels | as above | MODEL CHECK PASS: 0 misses, 12 residues, all the earliest clock-to-output of a model (the views' guard), listed | 5de33f5, run 022 (model_check.py) |
| Static IR drop, channel | 2% | 0.080% (fed over every TopMetal1 strap) | 5de33f5, run 022 (signoff) |
| Static IR drop, top | 1% | 0.142% (VDD and VSS pins on TopMetal2) | 5de33f5, run 022 (signoff) |
| Cells at first synthesis, channel | estimate 18,000 (TAPS set nearest) | 28,371 at TAPS = 3 (31,087 at 4) | 4bcf45f, runs 006, 007 |
| Cells at first synthesis, top | estimate 9,000 | 2,893 | 4bcf45f, run 008 |
| Channel utilization | 54% at the floorplan | 59.8% of the core, routed, fill aside | 5de33f5, run 022 (signoff) |
| Channel outline | 1.4:1, upright; goal 1,559,000 um2 | die 1057.44 x 1474.20 um (1,558,878 um2) | 5de33f5, run 022 |
| Die outline | goal 7,955,000 um2 | 4366.08 x 1821.96 um (7,954,823 um2) | 5de33f5, run 022 (signoff) |
| Scan chains | 8, through every channel, shifted on the final netlists | 8 chains of 2,553 to 2,559 cycles, 20,425 flops, SCAN PASS; channel alone 8 chains of 601 to 602 cycles, 4,809 flops, SCAN PASS | 5de33f5, run 022 (scan_flush.py) |
| Four-state reset, final netlists | no X after reset | RESET-X PASS, 1,800 cycles | 5de33f5, run 022 (check_reset_x.sh) |
| Sign-off, channel | SIGNOFF PASS | SIGNOFF PASS, 29 checks, in both builds | 5de33f5, run 022 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks, in both builds | 5de33f5, run 022 |
| Release bars, both levels | `signoff run --release` passes | channel SIGNOFF PASS, 31 checks; top SIGNOFF PASS, 32 checks; both on build a at bb47398 | bb47398, run 022 |

## Releases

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

## Using the repository

Required tools: the `signoff` command (the project's sign-off, version 1.6d),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
KLayout, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT` with
OpenROAD-flow-scripts' IHP platform files in `$FLOW_HOME`. `build/` may be a
link to a folder elsewhere; a stage reruns when the content of its inputs
changes.

| Command | What it does |
|---|---|
| `make ci` | the test command: every check of a landing (below), ending in `N passed, N failed` |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off run of each, and the own checks below |
| `make final-channel views-channel` | the channel to GDS, with the hold ECO on the routed database, and its abstract and timing views |
| `make final-top` | the top to GDS with the channel's views, the hold ECO in both modes included |
| `make flat-timing`, `make view-check` | the whole block timed flat in both modes at three corners; the channel's views against those sessions |
| `make hold-report-channel`, `make hold-report-top` | hold cells of each level by repair step, mode and cause, with their share against 8% |
| `make clock-report-channel`, `make hold-share-channel`, `make hold-share-top` | the channel's clock figures, and the hold-cell share of each level |
| `make scan-flush-channel`, `make scan-flush-top` | a pattern shifted through every chain of the final netlists |
| `make reset-x` | the four-state reset simulation |
| `make -j 7 handoff`, `make handoff-check`, `make model-check` | the hand-off views into build/handoff and their read-back (the block's six models take about half an hour each, so they run side by side); the block's and the partition's Liberty models against their own timing |
| `tb/run.sh` | builds the top's testbench with Verilator and runs its fifteen runs (the top's sign-off takes the first twelve) |
| `BENCH=channel tb/run.sh` | builds the channel partition's own testbench and runs its ten runs, all of which the channel's sign-off takes |
| `python3 scripts/integration_figures.py build` | prints the integration notes' pin, timing, hold-cell, scan, supply, IR-drop, power and wire figures from a finished build |
| `python3 model/generate_cases.py` | rewrites both testbenches' cases (tests/cases, tests/channel_cases) from the reference model |

`make ci` runs `scripts/ci.sh`: the model's checks and the cases against their
generator, `signoff run --only lock,design,bench,mutants,coverage` at both
levels (line and branch coverage at 90% each, since RTL freeze), the
four-state reset simulation, the channel's flow through placement with the
floorplan check, the top's synthesis, and `signoff run --early` on the placed
channel and the top's netlist. `make signoff` runs `scripts/signoff_all.sh`,
which took 80 and 84 minutes for the two builds of run 022, run side by
side. Every stage runs on 8 threads, whatever the caller sets, in a fixed
environment at a fixed path (flow/stage_env.sh). The channel's clock tree
step is not repeatable even so: the two builds of run 022 gave two trees
(runs 019 and 022), so each figure above is given with the build that
measured it, and a release is built clean twice.

`make handoff` builds, from the final databases, the block's GDS with the four
channels merged, the LEF of the block and of the partition, Liberty models of
both for `func` and `shift` at the slow, typical and fast corners, the final
netlists, SPEF of both levels at each RC corner (equal to sign-off's) and the
SDC of each level and mode as read, and then reads each view back with the
tool that consumes it. None of these outputs is committed. The integration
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
records. It changed once since, in the bridge (commit 1d344c6), because two
new directed tests failed on it: an acknowledge left over from before a
clk_ahb reset completed the next access with an old result, and a request
still high when the clk_smp side left its reset deadlocked the bridge. The
reason and the runs are recorded in run 014. An RTL change needs such a
reason from a report, a review finding or a failing test.

## Open items

The following are open. Each miss that a check reports stands in
signoff/pending with its figure and cause.

- The channel's views are pessimistic against flat timing beyond the
  tolerance at reg_rdata: setup by up to 0.074 ns (slow) and hold by up to
  0.047 ns (fast), listed as residues (run 022). No pin is optimistic beyond the
  tolerance since both sides of the check read a pin by its worst path (run
  018); run 017's three optimistic shift items came from the flat side's
  slack property, which lacks part of the clock reconvergence pessimism
  removal in shift.
- The hand-off models carry the views' guard on every earliest
  clock-to-output (0.025 to 0.027 ns pessimistic against the levels' own
  timing, beyond the 0.010 ns hold tolerance), listed as residues.
- The insertion at the top's sinks misses the margin of 2.9 ns in both
  builds of run 022 (2.927 and 2.939 ns, slow, flat), though it meets the
  3.0 ns target; run 021 had read 2.782 ns. The routed clock step estimated
  its latest register at 2.779 ns on sign-off's extraction, 0.148 ns under
  flat timing, and the cause of that difference was not found (run 022,
  section 2).
- The routed clock step placed the delay buffer of an observation SRAM's
  write clock at the macro's origin, on clock nets of 629 and 598 um against
  limits of 500 and 300 um (run 022; sign-off's slew passed). The step now
  places such a buffer at the pin (flow/top_clock.tcl, after release 1.2);
  a rebuild of build b's top from its tree stage with it read no net over
  its limit, and no clean build of it has run.
- The channel's clock tree step is not repeatable: it gave another tree
  from the same placement with a larger environment or at a longer path,
  and in run 022 two clean builds of one commit gave two trees (runs 019
  and 022). flow/stage_env.sh fixes the environment and the path; the cause
  of the remaining difference was not found. Placement repeats exactly.
- Release 1.1 failed the top's sign-off when rebuilt on another machine
  (run 019) and is superseded by release 1.2.
- The channel's mutant draw leaves survivors 3, 5 and 17 undecided in the
  tool's proof; the draw passes at 27 of 30.
- ahb_power_up (test plan, section 7) fails from a random start of the
  simulator state, because the outputs stay unknown until the first clk_ahb
  edge in simulation; it passes from zero and all-ones starts.
- The channel has 28,371 cells at TAPS = 3 against the estimate of 18,000,
  and the top 2,893 against 9,000. Each allowed TAPS adds about 2,700 cells,
  so no value comes near the estimate; nothing was padded or cut.
- `scripts/clock_report.py` reads the flow's own extraction at nominal RC
  without derates, lower than sign-off; the top's clock figures are therefore
  taken from flat timing only.
- `duplicates` finds two pairs of like lines in the clock code
  (flow/top_clock.tcl: the two netlist walks of port_register_arrivals, and
  the buffer placed at its load, also in flow/top_clock_eco.tcl), and
  release 1.2 adds two: the stage preamble of flow/top_ahb_strip.tcl, like
  that of flow/cts.tcl, and two loops of like shape in flow/top_clock.tcl
  (the end of repair_leaf_spans and upsize_long_branches). They were left
  so, because the releases were built from that code. It also lists
  older pairs in the RTL (the coefficient bank's slices, the filter's and the
  combiner's pipelines) and between the two testbenches.
- A stricter copy of the kit's antenna deck, which does not count a diode
  that only a higher metal joins, finds three nets in release 1.1's GDS
  (the hand-off GDS with the channels merged, run 018): one in the top's
  strip just south of channel 0, near (207, 304) um, at a cumulative ratio
  of 200.9 against 200, and two near (1803, 214) um at 211.5 and 206.9
  (Metal1 to Metal3). Sign-off's antenna check passes them, and the kit's
  own deck, run on the same GDS, reports nothing.
