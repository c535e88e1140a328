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

**Status: not signed off.** The channel partition is signed off: a clean
`make signoff` of commit 4a74dd5 (run 015) gave `SIGNOFF PASS ibfb_channel`,
and so did the stage-by-stage build of the same commit. The channel is now
judged by a testbench of its own at its ports, which catches 27 of its 30
mutants. The top of that clean build is not signed off (section "Release
1.1" below): the same top built in place failed two sign-off checks, a shift
output hold at ahb_hrdata[7] and the clock slew at one register, whose
causes were fixed in the flow (commits 0ffabcb and 369e30a). The top of
commit 369e30a, built stage by stage on run 015's channel (run 016), gives
SIGNOFF PASS for the top as well, so both levels of that build are signed off, and `signoff run --release` passes on it at both levels (31 checks for the channel, 32 for the top). A clean `make signoff` of the fixed flow, which the release
needs, has not been run. Flat timing of run 016 passes in both modes at the slow, typical and fast corners, with the flat clk_smp skew at 0.545 / 0.409 / 0.312 ns (slow / typ / fast) against the aim of 0.6 ns. The RTL was
frozen at commit 4d7ec3b and changed once since, in the bridge, for two
faults that new directed tests found (commit 1d344c6, run 014).

## Targets and measured results

The targets are those of the specification and the locked limits. Each figure
names the commit and the run that measured it; the run records are in runs/.
Sign-off figures are from the whole sign-off run of each level on its routed
database (extracted parasitics, 5% OCV, uncertainty; the top with the
channel by its timing views). Flat figures are from `scripts/flat_timing.py`
on the final netlists and sign-off's parasitics of both levels. Run 015's
channel and run 016's top are one stage-by-stage build (the top reads that
channel's views); the clean build of run 015 is given where it differs.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Throughput | 1 slice per cycle per channel | 1.0 (bench_slices_per_cycle, channel bench and top bench) | 4a74dd5, run 015 (signoff, channel); 369e30a, run 016 (signoff, top) |
| Latency, pin to pin at alignment 3 | 20 cycles (170 ns) | 19 cycles (161.0 ns), top bench | 369e30a, run 016 (signoff, top) |
| Setup, channel, routed, both modes, three corners | 0 ns | +0.678 ns (func, slow), TNS 0; clean build +0.540 ns | 4a74dd5, run 015 (signoff) |
| Hold, channel, routed, both modes, three corners | 0 ns | +0.056 ns (fast); clean build +0.054 ns | 4a74dd5, run 015 (signoff) |
| Setup, top, routed, both modes, three corners | 0 ns | +0.244 ns (func, slow), TNS 0 | 369e30a, run 016 (signoff) |
| Hold, top, routed, both modes, three corners | 0 ns | +0.032 ns (shift, fast) | 369e30a, run 016 (signoff) |
| Setup, flat, both modes, three corners | 0 ns | +0.146 ns (func, slow), at the bridge's held_word to reg_wdata; across the channel boundary +0.515 ns | 369e30a, run 016 (flat_timing.py) |
| Hold, flat, both modes, three corners | 0 ns | +0.031 ns (func and shift, fast); across the boundary +0.215 ns (fast) | 369e30a, run 016 (flat_timing.py) |
| Hold-buffer share, channel | under 8% | 0.98% (365 cells, 5,960 um2) | 4a74dd5, run 015 (hold_share.py) |
| Hold-buffer share, top | under 8% | 7.31% (600 cells, 9,798 um2) | 369e30a, run 016 (hold_report.py) |
| clk_smp skew in a channel | 0.5 ns, every corner | 0.352 / 0.229 / 0.157 ns slow / typ / fast (flat); 0.328 ns (channel sign-off) | 369e30a, run 016 (flat_timing.py); 4a74dd5, run 015 |
| clk_smp skew flat, all sinks | 0.7 ns, every corner (aim 0.6) | 0.545 / 0.409 / 0.312 ns slow / typ / fast (aim met at every corner) | 369e30a, run 016 (flat_timing.py) |
| clk_smp insertion at top sinks, slow | 3.0 ns from the block port | 2.957 ns | 369e30a, run 016 (flat_timing.py) |
| clk_smp insertion at channel sinks, slow | 5.1 ns from the block port | 3.292 ns | 369e30a, run 016 (flat_timing.py) |
| Scan lockup latches' clock pins | 150 ps (sign-off, typical) | 103 / 65 / 41 ps slow / typ / fast, 48 latches | 4a74dd5, run 015 (in-place top, report in its record) |
| Channel views against flat timing | 0.050 ns setup, 0.010 ns hold, beyond only pessimistic | latency within 0.016 ns; three optimistic items beyond the tolerance: hold 0.016 ns (slow) and 0.010 ns (typ) at reg_rdata[30], setup 0.059 ns in shift at fast at reg_rdata[4] (VIEW CHECK FAIL, listed); pessimistic residues up to 0.287 ns at reg_rdata, listed | 369e30a, run 016 (view_check.py) |
| Hand-off models against their levels | as above | MODEL CHECK PASS: 0 misses, 0 residues; every model within 0.003 ns in the derated pass, every mode and corner | 369e30a, run 016 (model_check.py) |
| Static IR drop, channel | 2% | 0.081% (fed over every TopMetal1 strap) | 4a74dd5, run 015 (signoff) |
| Static IR drop, top | 1% | 0.142% (VDD and VSS pins on TopMetal2) | 369e30a, run 016 (signoff) |
| Cells at first synthesis, channel | estimate 18,000 (TAPS set nearest) | 28,371 at TAPS = 3 (31,087 at 4) | 4bcf45f, runs 006, 007 |
| Cells at first synthesis, top | estimate 9,000 | 2,893 | 4bcf45f, run 008 |
| Channel utilization | 54% at the floorplan | 59.8% of the core, routed, fill aside | 4a74dd5, run 015 (signoff) |
| Channel outline | 1.4:1, upright; goal 1,559,000 um2 | die 1057.44 x 1474.20 um (1,558,878 um2) | 4a74dd5, run 015 |
| Die outline | goal 7,955,000 um2 | 4366.08 x 1821.96 um (7,954,840 um2) | 369e30a, run 016 |
| Scan chains | 8, through every channel, shifted on the final netlists | 8 chains of 2,553 to 2,559 cycles, 20,425 flops, SCAN PASS; channel alone 8 chains of 601 to 602 cycles, 4,809 flops | 369e30a, run 016 (scan_flush.py) |
| Four-state reset, final netlists | no X after reset | RESET-X PASS, 1,800 cycles | 369e30a, run 016 (check_reset_x.sh) |
| Sign-off, channel | SIGNOFF PASS | SIGNOFF PASS, 30 checks (clean `make signoff` and stage-by-stage build) | 4a74dd5, run 015 |
| Release bars, both levels | `signoff run --release` passes | SIGNOFF PASS at both levels on the stage-by-stage databases (channel 31 checks, top 32); not run on a clean build | 4a74dd5, run 015 (channel); 369e30a, run 016 (top); release runs at e049b37 with the record that bb2971a commits |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 31 checks (run 016, stage-by-stage); the clean build of 4a74dd5 failed electrical, slack and clocks (run 015) | 369e30a, run 016; 4a74dd5, run 015 (clean) |

## Release 1.0 and release 1.1

Release 1.0 is commit 2d5d2b9, from run 014's databases. It is not signed
off. A clean `make signoff` of it did not give run 014's figures, for the
reasons recorded in run 015.

Release 1.1 has not been made. It needs one clean `make signoff` at one
commit that gives SIGNOFF PASS at both levels, and then `signoff run
--release` on each. The clean build of run 015 (commit 4a74dd5) signed the
channel off but failed the top. The stage-by-stage databases of runs 015
and 016 pass `signoff run --release` at both levels (run at commit e049b37
with the renewed runs/signoff.csv that commit bb2971a holds),
and `make -j 7 handoff` builds and reads back their 20 views, but they do
not come from one clean build. The next clean run is of the fixed flow,
after the clock step's open items below.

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
| `python3 model/generate_cases.py` | rewrites both testbenches' cases (tests/cases, tests/channel_cases) from the reference model |

`make ci` runs `scripts/ci.sh`: the model's checks and the cases against their
generator, `signoff run --only lock,design,bench,mutants,coverage` at both
levels (line and branch coverage at 90% each, since RTL freeze), the
four-state reset simulation, the channel's flow through placement with the
floorplan check, the top's synthesis, and `signoff run --early` on the placed
channel and the top's netlist. `make signoff` runs `scripts/signoff_all.sh`,
which took 3 h 20 min for run 015 on a machine shared with other runs. Every
stage runs on 8 threads, whatever the caller sets. The tree step does not
repeat exactly at that count (run 015), so each figure above is given with
the build that measured it.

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

- Release 1.1 has not been made. Both levels are signed off, and pass
  `signoff run --release`, only in the stage-by-stage build of runs 015 and
  016; the clean `make signoff` of run 015 (commit 4a74dd5) signed the
  channel off and failed the top. A
  clean `make signoff` of the fixed flow is the next run, then `signoff run
  --release` on each level.
- The routed clock step (flow/top_clock_eco.tcl) has no setup repair after
  it and no bound from the shift port skew. On the clean build it placed
  275 buffers, and the top then missed setup (-0.029 ns at sign-off,
  -0.140 ns flat, u_bridge.held_word to bridge_rdata), the shift port skew
  (1.39 ns against 1.2) and the 3.0 ns insertion target (3.020 ns flat).
  The in-place build of the same flow placed 56 and met all three.
- The ECO's electrical sizing has no margin: a pin at 300.8 fF against
  300 fF passed it on the flow's extraction and failed sign-off (clean build
  of run 015).
- The clock tree step does not repeat exactly at a fixed thread count: two
  builds of identical inputs differed in five cells' positions after it, and
  repair and routing then diverge (run 015, section 2). Placement and the
  hold ECO repeat exactly.
- The channel's views differ from flat timing beyond the tolerance on the
  optimistic side at three items (hold 0.016 ns at reg_rdata[30] at the slow
  corner, 0.010 ns at the typical, and setup 0.059 ns at reg_rdata[4] in
  shift at the fast corner, run 016). The pessimistic residues at the
  reg_rdata outputs reach 0.287 ns, because the view splits each long
  boundary net at the pin.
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
- A stricter copy of the kit's antenna deck, which does not count a diode
  that only a higher metal joins, finds one net of the top's strip (six gates
  near (178, 304) um, just south of channel 0) at a cumulative ratio of 200.8
  against 200 in run 014's GDS (run 013's showed another net at 200.5).
  Sign-off's antenna check and the kit's own deck pass it.
