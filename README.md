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

**Status: not signed off.** Both levels are routed, streamed to GDS and
through a whole sign-off run in both modes at every corner (run 014). The
channel's run ends OPEN on its mutant draw alone (25 of 30 against a bar of
26): each survivor leaves every output the same in every cycle, as the test
plan, section 6, shows. The top's run ends OPEN with only its level check open, because the channel's run is open. Flat timing of the whole
block passes in both modes at the slow, typical and fast corners, with the
flat clk_smp skew at 0.658 ns at the slow corner (0.472 ns typical, 0.355 ns fast) against 0.7 ns. The RTL was frozen at commit
4d7ec3b and changed once since, in the bridge, for two faults that new
directed tests found (commit 1d344c6, run 014).

## Targets and measured results

The targets are those of the specification and the locked limits. Each figure
names the commit and the run that measured it; the run records are in runs/.
Sign-off figures are from the whole sign-off run of each level on its routed
database (extracted parasitics, 5% OCV, uncertainty; the top with the
channel by its timing views). Flat figures are from `scripts/flat_timing.py`
on the final netlists and sign-off's parasitics of both levels.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Throughput | 1 slice per cycle per channel | 1.0 (bench_slices_per_cycle) | c4cc813, run 014 (signoff, channel) |
| Latency, pin to pin at alignment 3 | 20 cycles (170 ns) | 19 cycles (161.0 ns) | c4cc813, run 014 (signoff, channel) |
| Setup, channel, routed, both modes, three corners | 0 ns | +0.220 ns (func, slow), TNS 0 | c4cc813, run 014 (signoff) |
| Hold, channel, routed, both modes, three corners | 0 ns | +0.060 ns (fast) | c4cc813, run 014 (signoff) |
| Setup, top, routed, both modes, three corners | 0 ns | +0.140 ns (func, slow), TNS 0 | 5308639, run 014 (signoff) |
| Hold, top, routed, both modes, three corners | 0 ns | +0.020 ns (shift, fast) | 5308639, run 014 (signoff) |
| Setup, flat, both modes, three corners | 0 ns | +0.063 ns (func, slow); across the channel boundary +0.544 ns | 5308639, run 014 (flat_timing.py) |
| Hold, flat, both modes, three corners | 0 ns | +0.025 ns (shift, fast); across the boundary +0.196 ns (fast) | 5308639, run 014 (flat_timing.py) |
| Hold-buffer share, channel | under 8% | 0.98% (365 cells, 5,960 um2) | c4cc813, run 014 (hold_report.py) |
| Hold-buffer share, top | under 8% | 7.52% (611 cells, 9,974 um2; 404 of them from the repairs in shift) | 5308639, run 014 (hold_report.py) |
| clk_smp skew in a channel | 0.5 ns, every corner | 0.356 / 0.234 / 0.162 ns slow / typ / fast (flat); 0.332 ns (channel sign-off) | 5308639, run 014 (flat_timing.py); c4cc813, run 014 |
| clk_smp skew flat, all sinks | 0.7 ns, every corner | 0.658 / 0.472 / 0.355 ns slow / typ / fast (aim 0.6 missed at slow) | 5308639, run 014 (flat_timing.py) |
| clk_smp at the channels' pins | within 0.1 ns, every corner | 0.035 / 0.031 / 0.030 ns apart, slow / typ / fast | 5308639, run 014 (flat_timing.py) |
| Top's clk_smp sinks (SRAM write clocks included) | window of 0.3 ns | 0.297 / 0.164 / 0.095 ns, slow / typ / fast | 5308639, run 014 (flat_timing.py) |
| clk_smp insertion at top sinks, slow | 3.0 ns from the block port | 2.947 ns | 5308639, run 014 (flat_timing.py) |
| clk_smp insertion at channel sinks, slow | 5.1 ns from the block port | 3.308 ns | 5308639, run 014 (flat_timing.py) |
| Channel views against flat timing | 50 ps | clock latency behind the pins within 16 ps at every corner; pin slacks differ by up to 1.712 ns (open) | 5308639, run 014 (view_check.py) |
| Static IR drop, channel | 2% | 0.067% (fed over every TopMetal1 strap) | c4cc813, run 014 (signoff) |
| Static IR drop, top | 1% | 0.118% (VDD and VSS pins on TopMetal2) | 5308639, run 014 (signoff) |
| Static IR drop, in total | 3% | 0.185% (channel and top) | 5308639, run 014 (level_figures.py) |
| Cells at first synthesis, channel | estimate 18,000 (TAPS set nearest) | 28,371 at TAPS = 3 (31,087 at 4) | 4bcf45f, runs 006, 007 |
| Cells at first synthesis, top | estimate 9,000 | 2,893 | 4bcf45f, run 008 |
| Channel utilization | 54% at the floorplan | 59.8% of the core, routed, fill aside | 5308639, run 014 (level_figures.py) |
| Top strip utilization | | 33.1% of the 302.40 um strip, SRAMs included | 5308639, run 014 (level_figures.py) |
| Channel outline | 1.4:1, upright; goal 1,559,000 um2 | die 1057.44 x 1474.20 um (1,558,878 um2) | c4cc813, run 014 |
| Die outline | goal 7,955,000 um2 | 4366.08 x 1821.96 um (7,954,840 um2) | 5308639, run 014 |
| Scan chains | 8, through every channel, shifted on the final netlists | 8 chains of 2,553 to 2,559 cycles, 20,425 flops, SCAN PASS | 5308639, run 014 (scan_flush.py) |
| Four-state reset, final netlists | no X after reset | RESET-X PASS, 1,800 cycles | 5308639, run 014 (check_reset_x.sh) |
| Sign-off, channel | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass; open is the mutant draw (25 of 30, bar 26) | c4cc813, run 014 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 30 checks pass; open is levels, from the channel's open mutant draw | 5308639, run 014 |

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its databases are those of run 014,
built from the flow of commit 5308639 (the channel from that of c4cc813,
which is the same for the channel), and `make handoff` builds its hand-off
views from them, read back with `HANDOFF PASS: 20 views read back`. It is
not signed off: both levels end SIGNOFF OPEN (the channel's mutant draw, and
the top's level check that follows from it), so `signoff run --release` was
not run, since its bars admit no open item. Its figures are those of the
table above.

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
| `make handoff`, `make handoff-check`, `make model-check` | the hand-off views into build/handoff and their read-back; the block's and the partition's Liberty models against their own timing |
| `tb/run.sh` | builds the testbench with Verilator and runs its fifteen runs (the sign-off takes the first twelve) |
| `python3 model/generate_cases.py` | rewrites the testbench cases from the reference model |

`make ci` runs `scripts/ci.sh`: the model's checks and the cases against their
generator, `signoff run --only lock,design,bench,mutants,coverage` at both
levels (line and branch coverage at 90% each, since RTL freeze), the
four-state reset simulation, the channel's flow through placement with the
floorplan check, the top's synthesis, and `signoff run --early` on the placed
channel and the top's netlist. `make signoff` runs `scripts/signoff_all.sh`,
which should take about three hours on 8 threads. Each of its steps was run
for run 014, but the script itself has not been run end to end from a clean
checkout: run 014 rebuilt both levels from their RTL in place, one stage at a
time.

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

- The channel's mutant draw catches 25 of 30 (bar 26), so neither level is
  signed off: the top's level check is open because the channel's run is.
  The five survivors leave every output the same in every cycle under the
  specification, and the sharper checks of run 014 (ahb_hrdata and kick_data
  compared in every cycle, the resume edge after each release, distinct
  words to every coefficient field) do not separate them (test plan,
  section 6).
- The channel's timing views agree with flat timing on the clock latency
  behind each pin (within 16 ps) but not on the slack at the pins: 819 of
  1,180 differ by more than 50 ps at the slow corner, up to 1.712 ns. The
  views' constraints are scalar and ignore the input slew of the top's long
  wires and the channel's input hold buffers, and the reset pin is modelled
  as a setup check. Flat timing, which judges the block, passes.
- Flat clk_smp skew is 0.658 ns at the slow corner: within 0.7 ns, but over
  the aim of 0.6 ns. The channels' pins arrive 1.56 to 1.60 ns after the
  port and the top's registers cannot come later under the 3.0 ns insertion
  target (2.947 ns).
- The top's hold cells are 7.52% of its cell area, under 8% but above run
  013's 6.93%: 404 of the 611 come from the repairs in shift, where the
  clk_smp register tree, now later, runs about 0.5 ns behind the clk_ahb
  tree on clk_scan.
- The block's Liberty models from `make handoff` leave out the 5% derates
  (write_timing_model), which the model check shows; the channel's views
  carry them (flow/derate_view.py), the block's models do not yet.
- `make signoff` has not been run end to end from a clean checkout.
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
