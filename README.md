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

**Status: signed off at both levels; release 1.1 not made.** Both levels
give SIGNOFF PASS, and pass `signoff run --release`, in one build (run 017):
a clean `make signoff` of commit 2e28fe3 with `build/` empty, which signed
off the channel and failed the top on one check (the slew at two SRAM
address pins behind a hold cell), and then `make signoff` at commit 91fd8c5
in the same checkout, which reran the top from its hold ECO stage with that
fixed and signed off both levels again. Release 1.1 needs one `make signoff`
from an empty `build/` at a single commit, which this build is not (section
"Release 1.0 and release 1.1"). Flat timing passes in both modes at the
slow, typical and fast corners, with the flat clk_smp skew at 0.537 / 0.397
/ 0.298 ns (slow / typ / fast) against the aim of 0.6 ns. The channel's
views are optimistic against flat timing at three pin slacks in shift
(section "Open items"). The RTL was frozen at commit 4d7ec3b and changed
once since, in the bridge, for two faults that new directed tests found
(commit 1d344c6, run 014).

## Targets and measured results

The targets are those of the specification and the locked limits. Each figure
names the commit and the run that measured it; the run records are in runs/.
All figures are from the final build of run 017 (runs/017_release.rst): the
channel and the top up to the routed clock step built by a clean `make
signoff` of 2e28fe3, and the top's hold ECO stage onward rebuilt by `make
signoff` at 91fd8c5 in the same checkout, with both levels signed off there.
Sign-off figures are from the whole sign-off run of each level on its routed
database (extracted parasitics, 5% OCV, uncertainty; the top with the
channel by its timing views). Flat figures are from `scripts/flat_timing.py`
on the final netlists and sign-off's parasitics of both levels.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Throughput | 1 slice per cycle per channel | 1.0 (bench_slices_per_cycle, channel bench and top bench) | 91fd8c5, run 017 (signoff, both levels) |
| Latency, pin to pin at alignment 3 | 20 cycles (170 ns) | 19 cycles (161.0 ns), top bench; the channel alone 12 cycles | 91fd8c5, run 017 (signoff) |
| Setup, channel, routed, both modes, three corners | 0 ns | +0.678 ns (func, slow), TNS 0 | 2e28fe3 (built), 91fd8c5 (signed off), run 017 (signoff) |
| Hold, channel, routed, both modes, three corners | 0 ns | +0.056 ns (fast) | 2e28fe3 (built), 91fd8c5 (signed off), run 017 (signoff) |
| Setup, top, routed, both modes, three corners | 0 ns | +0.491 ns (func, slow, kick_data[60] to a scan lockup latch), TNS 0 | 91fd8c5, run 017 (signoff) |
| Hold, top, routed, both modes, three corners | 0 ns | +0.105 ns (output hold at scan_out[3], func, fast) | 91fd8c5, run 017 (signoff) |
| Setup, flat, both modes, three corners | 0 ns | +0.464 ns (func, slow); across the channel boundary +0.627 ns | 91fd8c5, run 017 (flat_timing.py) |
| Hold, flat, both modes, three corners | 0 ns | +0.031 ns (func and shift, fast); across the boundary +0.252 ns (fast) | 91fd8c5, run 017 (flat_timing.py) |
| Hold-buffer share, channel | under 8% | 0.98% (365 cells, 5,960 um2) | 2e28fe3 (built), 91fd8c5 (signed off), run 017 (hold_share.py) |
| Hold-buffer share, top | under 8% | 6.18% (508 cells, 8,295 um2) | 91fd8c5, run 017 (hold_report.py) |
| clk_smp skew in a channel | 0.5 ns, every corner | 0.352 / 0.229 / 0.157 ns slow / typ / fast (flat); 0.328 ns (channel sign-off) | 91fd8c5, run 017 (flat_timing.py, signoff) |
| clk_smp skew flat, all sinks | 0.7 ns, every corner (aim 0.6) | 0.537 / 0.397 / 0.298 ns slow / typ / fast (aim met at every corner) | 91fd8c5, run 017 (flat_timing.py) |
| clk_smp insertion at top sinks, slow | 3.0 ns from the block port | 2.891 ns | 91fd8c5, run 017 (flat_timing.py) |
| clk_smp insertion at channel sinks, slow | 5.1 ns from the block port | 3.237 ns | 91fd8c5, run 017 (flat_timing.py) |
| Port skew in shift, slow | 1.2 ns (sign-off) | 0.340 ns (ahb_hrdata[16] against the mean clk_scan arrival) | 91fd8c5, run 017 (signoff) |
| Clock pin slew, typical | 150 ps (sign-off) | 133.5 ps (top), 50.3 ps (channel) | 91fd8c5, run 017 (signoff) |
| Channel views against flat timing | 0.050 ns setup, 0.010 ns hold, beyond only pessimistic | latency within 0.017 ns; func: no optimistic item beyond the tolerance; shift: three optimistic items, hold 0.080 ns (slow) and 0.041 ns (fast), setup 0.075 ns (slow), at reg_rdata (VIEW CHECK FAIL, listed); pessimistic residues up to 0.308 ns at reg_rdata, listed | 91fd8c5, run 017 (view_check.py) |
| Hand-off models against their levels | as above | MODEL CHECK PASS: 0 misses, 12 residues, all the earliest clock-to-output of a model 0.025 to 0.027 ns early (the views' guard), listed; every other figure within 0.000 ns flattering and 0.024 ns pessimistic in the derated pass (runs/017_model_check.rst) | 91fd8c5, run 017 (model_check.py) |
| Static IR drop, channel | 2% | 0.081% (fed over every TopMetal1 strap) | 2e28fe3 (built), 91fd8c5 (signed off), run 017 (signoff) |
| Static IR drop, top | 1% | 0.142% (VDD and VSS pins on TopMetal2) | 91fd8c5, run 017 (signoff) |
| Cells at first synthesis, channel | estimate 18,000 (TAPS set nearest) | 28,371 at TAPS = 3 (31,087 at 4) | 4bcf45f, runs 006, 007 |
| Cells at first synthesis, top | estimate 9,000 | 2,893 | 4bcf45f, run 008 |
| Channel utilization | 54% at the floorplan | 59.8% of the core, routed, fill aside | 2e28fe3 (built), 91fd8c5 (signed off), run 017 (signoff) |
| Channel outline | 1.4:1, upright; goal 1,559,000 um2 | die 1057.44 x 1474.20 um (1,558,878 um2) | 2e28fe3 (built), 91fd8c5 (signed off), run 017 |
| Die outline | goal 7,955,000 um2 | 4366.08 x 1821.96 um (7,954,823 um2) | 91fd8c5, run 017 (signoff) |
| Scan chains | 8, through every channel, shifted on the final netlists | 8 chains of 2,553 to 2,559 cycles, 20,425 flops, SCAN PASS; channel alone 8 chains of 601 to 602 cycles, 4,809 flops, SCAN PASS | 91fd8c5, run 017 (scan_flush.py) |
| Four-state reset, final netlists | no X after reset | RESET-X PASS, 1,800 cycles | 91fd8c5, run 017 (check_reset_x.sh) |
| Sign-off, channel | SIGNOFF PASS | SIGNOFF PASS, 30 checks, in the clean build of 2e28fe3 and again at 91fd8c5 | 2e28fe3 (built), 91fd8c5 (signed off), run 017 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 31 checks; the clean build of 2e28fe3 failed electrical only (run 017, section 3) | 91fd8c5, run 017 |
| Release bars, both levels | `signoff run --release` passes | channel SIGNOFF PASS, 31 checks, at 91fd8c5; top SIGNOFF PASS, 32 checks, at 736485d | 91fd8c5, run 017; the top's at 736485d, whose record commit holds the top's renewed runs/signoff.csv |

## Release 1.0 and release 1.1

Release 1.0 is commit 2d5d2b9, from run 014's databases. It is not signed
off. A clean `make signoff` of it did not give run 014's figures, for the
reasons recorded in run 015.

Release 1.1 has not been made. Its bar is one `make signoff` from a clean
checkout with `build/` empty, at one commit, giving SIGNOFF PASS at both
levels, and then `signoff run --release` on each. Run 017 came one step
short of it:

- the clean `make signoff` of commit 2e28fe3 (19:05 to 21:51 UTC) signed off
  the channel and failed the top only on electrical: the slew at
  u_observe0.u_macro/A_ADDR[5] and A_ADDR[2], 0.606 and 0.603 ns against
  0.595 ns at the slow corner, behind hold cells that the shift ECO's sizing
  skipped, since they have no stronger variant;
- the fix (commit 91fd8c5, a buffer beside such a load) changes only
  `flow/top_eco_shift.tcl`, so `make signoff` at 91fd8c5 in the same
  checkout kept every stage up to the top's routed clock step by its stamps,
  reran the top's hold ECO stage and all after it, and gave SIGNOFF PASS at
  both levels (channel 30 checks, top 31);
- `signoff run --release` then passed for the channel (31 checks, at
  91fd8c5) and for the top (32 checks, at 736485d, which commits the top's
  renewed runs/signoff.csv).

The databases of that build are the ones to integrate, and the hand-off
views of section "Using the repository" were built and read back from them
(HANDOFF PASS, 20 views). A clean `make signoff` of 91fd8c5 or later from an
empty `build/` is what remains for release 1.1.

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
which took 2 h 46 min for run 017's clean build on a machine shared with
other runs. Every stage runs on 8 threads, whatever the caller sets. The
channel's tree step did not repeat exactly at that count in run 015 and did
in run 017 (whose clean channel equals run 015's in-place channel byte for
byte), so each figure above is given with the build that measured it.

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

- Release 1.1 has not been made: the signed-off build of run 017 is a clean
  `make signoff` of 2e28fe3 followed by `make signoff` at 91fd8c5 in the same
  checkout, not one `make signoff` from an empty `build/` (section "Release
  1.0 and release 1.1").
- The channel's views are optimistic against flat timing beyond the
  tolerance at three pin slacks, all in shift and all at reg_rdata outputs:
  hold 0.080 ns (slow) and 0.041 ns (fast), setup 0.075 ns (slow, on a slack
  of 35 ns). They appeared in run 017, whose top delays the clk_ahb tree in
  shift; their cause is not found. The func items of run 016 are gone with
  the views' guards. The pessimistic residues at the reg_rdata outputs reach
  0.308 ns.
- `make signoff` ends in exit 2 on the final build, because its view check
  step read the pending rows of the commit it ran at, which still listed run
  016's items; rerun with the rows that this landing commits, the view check
  fails only on the three shift items above.
- The hand-off models carry the views' guard on every earliest
  clock-to-output (0.025 to 0.027 ns pessimistic against the levels' own
  timing, beyond the 0.010 ns hold tolerance), listed as residues.
- The clock tree step does not always repeat at a fixed thread count (run
  015, section 2); placement and the hold ECO repeat exactly.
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
- `duplicates` finds two pairs of like lines in the new clock code
  (flow/top_clock.tcl: the two netlist walks of port_register_arrivals, and
  the buffer placed at its load, also in flow/top_clock_eco.tcl); they were
  left so, because the builds of run 017 ran from that code.
- A stricter copy of the kit's antenna deck, which does not count a diode
  that only a higher metal joins, finds one net of the top's strip (six gates
  near (178, 304) um, just south of channel 0) at a cumulative ratio of 200.8
  against 200 in run 014's GDS (run 013's showed another net at 200.5).
  Sign-off's antenna check and the kit's own deck pass it; run 017's GDS was
  not checked with it.
