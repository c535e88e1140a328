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

**Status: release 1.1, signed off at both levels.** One `make signoff` of
commit 4abd95b, in a new checkout with `build/` empty (run 018), gave
SIGNOFF PASS for `ibfb_channel` and `ibfb`, and `signoff run --release`
passed at both levels on that build. Flat timing passes in both modes at the
slow, typical and fast corners, with the flat clk_smp skew at 0.537 / 0.397
/ 0.298 ns (slow / typ / fast) against the aim of 0.6 ns. The channel's
views are nowhere optimistic against flat timing beyond the tolerance, and
the hand-off models pass the model check; both list only pessimistic
residues (section "Open items"). The RTL was frozen at commit 4d7ec3b and
changed once since, in the bridge, for two faults that new directed tests
found (commit 1d344c6, run 014).

## Targets and measured results

The targets are those of the specification and the locked limits. Each figure
names the commit and the run that measured it; the run records are in runs/.
All figures are from run 018 (runs/018_release.rst): one `make signoff` of
4abd95b from an empty `build/`, whose databases equal those of run 017's
final build byte for byte. Sign-off figures are from the whole sign-off run of each level on its routed
database (extracted parasitics, 5% OCV, uncertainty; the top with the
channel by its timing views). Flat figures are from `scripts/flat_timing.py`
on the final netlists and sign-off's parasitics of both levels.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Throughput | 1 slice per cycle per channel | 1.0 (bench_slices_per_cycle, channel bench and top bench) | 4abd95b, run 018 (signoff, both levels) |
| Latency, pin to pin at alignment 3 | 20 cycles (170 ns) | 19 cycles (161.0 ns), top bench; the channel alone 12 cycles | 4abd95b, run 018 (signoff) |
| Setup, channel, routed, both modes, three corners | 0 ns | +0.678 ns (func, slow), TNS 0 | 4abd95b, run 018 (signoff) |
| Hold, channel, routed, both modes, three corners | 0 ns | +0.056 ns (fast) | 4abd95b, run 018 (signoff) |
| Setup, top, routed, both modes, three corners | 0 ns | +0.491 ns (func, slow, kick_data[60] to a scan lockup latch), TNS 0 | 4abd95b, run 018 (signoff) |
| Hold, top, routed, both modes, three corners | 0 ns | +0.105 ns (output hold at scan_out[3], func, fast) | 4abd95b, run 018 (signoff) |
| Setup, flat, both modes, three corners | 0 ns | +0.464 ns (func, slow); across the channel boundary +0.627 ns | 4abd95b, run 018 (flat_timing.py) |
| Hold, flat, both modes, three corners | 0 ns | +0.031 ns (func and shift, fast); across the boundary +0.252 ns (fast) | 4abd95b, run 018 (flat_timing.py) |
| Hold-buffer share, channel | under 8% | 0.98% (365 cells, 5,960 um2) | 4abd95b, run 018 (hold_share.py) |
| Hold-buffer share, top | under 8% | 6.18% (508 cells, 8,295 um2) | 4abd95b, run 018 (hold_report.py) |
| clk_smp skew in a channel | 0.5 ns, every corner | 0.352 / 0.229 / 0.157 ns slow / typ / fast (flat); 0.328 ns (channel sign-off) | 4abd95b, run 018 (flat_timing.py, signoff) |
| clk_smp skew flat, all sinks | 0.7 ns, every corner (aim 0.6) | 0.537 / 0.397 / 0.298 ns slow / typ / fast (aim met at every corner) | 4abd95b, run 018 (flat_timing.py) |
| clk_smp insertion at top sinks, slow | 3.0 ns from the block port | 2.891 ns | 4abd95b, run 018 (flat_timing.py) |
| clk_smp insertion at channel sinks, slow | 5.1 ns from the block port | 3.237 ns | 4abd95b, run 018 (flat_timing.py) |
| Port skew in shift, slow | 1.2 ns (sign-off) | 0.340 ns (ahb_hrdata[16] against the mean clk_scan arrival) | 4abd95b, run 018 (signoff) |
| Clock pin slew, typical | 150 ps (sign-off) | 133.5 ps (top), 50.3 ps (channel) | 4abd95b, run 018 (signoff) |
| Channel views against flat timing | 0.050 ns setup, 0.010 ns hold, beyond only pessimistic | latency within 0.017 ns; no optimistic item beyond the tolerance (worst 0.027 ns setup, 0.008 ns hold); pessimistic residues up to 0.071 ns setup and 0.047 ns hold at reg_rdata, listed | 4abd95b, run 018 (view_check.py) |
| Hand-off models against their levels | as above | MODEL CHECK PASS: 0 misses, 12 residues, all the earliest clock-to-output of a model 0.025 to 0.027 ns early (the views' guard), listed; every other figure within 0.000 ns flattering and 0.024 ns pessimistic in the derated pass (its report equals run 017's, runs/017_model_check.rst) | 4abd95b, run 018 (model_check.py) |
| Static IR drop, channel | 2% | 0.081% (fed over every TopMetal1 strap) | 4abd95b, run 018 (signoff) |
| Static IR drop, top | 1% | 0.142% (VDD and VSS pins on TopMetal2) | 4abd95b, run 018 (signoff) |
| Cells at first synthesis, channel | estimate 18,000 (TAPS set nearest) | 28,371 at TAPS = 3 (31,087 at 4) | 4bcf45f, runs 006, 007 |
| Cells at first synthesis, top | estimate 9,000 | 2,893 | 4bcf45f, run 008 |
| Channel utilization | 54% at the floorplan | 59.8% of the core, routed, fill aside | 4abd95b, run 018 (signoff) |
| Channel outline | 1.4:1, upright; goal 1,559,000 um2 | die 1057.44 x 1474.20 um (1,558,878 um2) | 4abd95b, run 018 |
| Die outline | goal 7,955,000 um2 | 4366.08 x 1821.96 um (7,954,823 um2) | 4abd95b, run 018 (signoff) |
| Scan chains | 8, through every channel, shifted on the final netlists | 8 chains of 2,553 to 2,559 cycles, 20,425 flops, SCAN PASS; channel alone 8 chains of 601 to 602 cycles, 4,809 flops, SCAN PASS | 4abd95b, run 018 (scan_flush.py) |
| Four-state reset, final netlists | no X after reset | RESET-X PASS, 1,800 cycles | 4abd95b, run 018 (check_reset_x.sh) |
| Sign-off, channel | SIGNOFF PASS | SIGNOFF PASS, 30 checks | 4abd95b, run 018 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 31 checks | 4abd95b, run 018 |
| Release bars, both levels | `signoff run --release` passes | channel SIGNOFF PASS, 31 checks; top SIGNOFF PASS, 32 checks; both on the clean build at the commit that built it | 4abd95b, run 018 |

## Release 1.0 and release 1.1

Release 1.0 is commit 2d5d2b9, from run 014's databases. It is not signed
off. A clean `make signoff` of it did not give run 014's figures, for the
reasons recorded in run 015.

Release 1.1 is commit 4abd95b (run 018). One `make signoff` of it in a new
checkout, with `build/` empty and an empty HOME, gave SIGNOFF PASS for
`ibfb_channel` (30 checks) and `ibfb` (31 checks), with `--record`, which
left runs/signoff.csv unchanged. `signoff run --release` then passed on that
build at the same commit: `SIGNOFF PASS ibfb_channel: 31 passed` and
`SIGNOFF PASS ibfb: 32 passed`, each with an `--out` of its own. Every own
check of `make signoff` passed (`18 passed, 0 failed`): flat timing in both
modes at three corners, the view check with only pessimistic residues
listed, hold shares, floorplans, scan flush of both levels and the
four-state reset. `make -j 6 handoff` built the hand-off views from that
build and read all 20 back (HANDOFF PASS), and `make model-check` passed
with 12 listed residues. Every database, netlist and timing view of both
levels equals that of run 017's final build byte for byte, and the GDS files
differ only in the time stamps of their library and structure records, so
the channel's tree step repeated again.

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
which took 3 h 37 min for run 018 on a machine shared with the hand-off
build for its last hour. Every stage runs on 8 threads, whatever the caller
sets. The channel's tree step did not repeat exactly at that count in run
015, and did in runs 017 and 018, so each figure above is given with the
build that measured it.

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
  tolerance at reg_rdata: setup by up to 0.071 ns (slow) and hold by up to
  0.047 ns (fast), listed as residues. No pin is optimistic beyond the
  tolerance since both sides of the check read a pin by its worst path (run
  018); run 017's three optimistic shift items came from the flat side's
  slack property, which lacks part of the clock reconvergence pessimism
  removal in shift.
- The hand-off models carry the views' guard on every earliest
  clock-to-output (0.025 to 0.027 ns pessimistic against the levels' own
  timing, beyond the 0.010 ns hold tolerance), listed as residues.
- The clock tree step did not repeat at a fixed thread count once (run 015,
  section 2); it did in runs 017 and 018. Placement and the hold ECO repeat
  exactly.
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
  the buffer placed at its load, also in flow/top_clock_eco.tcl); they were
  left so, because release 1.1 was built from that code. It also lists
  older pairs in the RTL (the coefficient bank's slices, the filter's and the
  combiner's pipelines) and between the two testbenches.
- A stricter copy of the kit's antenna deck, which does not count a diode
  that only a higher metal joins, finds three nets in release 1.1's GDS
  (the hand-off GDS with the channels merged, run 018): one in the top's
  strip just south of channel 0, near (207, 304) um, at a cumulative ratio
  of 200.9 against 200, and two near (1803, 214) um at 211.5 and 206.9
  (Metal1 to Metal3). Sign-off's antenna check passes them, and the kit's
  own deck, run on the same GDS, reports nothing.
