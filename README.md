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

![Channel layout](runs/img/ibfb_channel.png)

**Status: not signed off.** The channel is routed, streamed to GDS and
through a whole sign-off run (SIGNOFF OPEN, one open item). The top is placed
at full size on the designed floorplan; its scan chains, clock tree, routing
and GDS are still open (see Open items).

## Targets and measured results

The targets are those of the specification and the locked limits. Each figure
names the commit and the run that measured it; the run records are in runs/.
Channel figures are from its whole sign-off run on the routed database
(extracted parasitics, 5% OCV, uncertainty); top figures are after placement,
with ideal clocks.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Throughput | 1 slice per cycle per channel | 1.0 (bench_slices_per_cycle) | 1544674, run 010 (signoff) |
| Latency, pin to pin at alignment 3 | 20 cycles (170 ns) | 19 cycles (161.0 ns) | 1544674, run 010 (signoff) |
| Setup, channel, routed, both modes, three corners | 0 ns | +0.203 ns (func, slow), TNS 0 | 1544674, run 010 (signoff) |
| Hold, channel, routed, both modes, three corners | 0 ns | +0.009 ns (fast) | 1544674, run 010 (signoff) |
| Setup, top, placed, func | WNS above -0.42 ns now, 0 at sign-off | +1.654 ns, TNS 0 | 4bcf45f, run 008 |
| Setup, top, placed, shift | no miss | +17.317 ns | 4bcf45f, run 008 |
| Hold, top | 0 ns | -0.624 ns before hold repair (observation SRAM inputs) | 4bcf45f, run 008 |
| Hold-buffer share, channel | under 8% | 0.86% (319 cells, 5,209 um2) | 1544674, run 010 |
| Hold-buffer share, top | under 8% | not measured: no hold repair yet | |
| clk_smp skew in a channel | 0.5 ns, every corner | 0.338 ns (signoff, slow); 0.345 / 0.225 / 0.151 ns slow / typ / fast (clock_report.py) | 1544674, run 010 |
| clk_smp insertion at channel sinks, slow | 5.1 ns from the block port; about 1.8 ns inside the channel | 0.974 to 1.319 ns inside the channel | 1544674, run 010 |
| clk_smp skew flat, top insertion | 0.7 ns, 3.0 ns | not measured: the top has no clock tree yet | |
| Static IR drop, channel | 2% | 0.067% (fed over every TopMetal1 strap) | 1544674, run 010 (signoff) |
| Static IR drop, top | 1% | not measured: not routed yet | |
| Cells at first synthesis, channel | estimate 18,000 (TAPS set nearest) | 28,371 at TAPS = 3 (31,087 at 4) | 4bcf45f, runs 006, 007 |
| Cells at first synthesis, top | estimate 9,000 | 2,893 | 4bcf45f, run 008 |
| Channel utilization | 54% at the floorplan | 54.4%, 59.7% routed | 1544674, run 010 |
| Channel outline | 1.4:1, upright | die 1057.44 x 1474.20 um, core 1042.08 x 1459.08 um | 1544674, run 010 |
| Die outline | | 4366.08 x 1821.96 um (7.95 mm2) | 4bcf45f, run 008 |
| Sign-off, channel | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass; open were gatesim, which passes since the testbench fix (1df8d8e, signoff --only gatesim), and the mutant draw (25 of 30, bar 26) | 1544674, run 010 |
| Sign-off, top | SIGNOFF PASS | not run whole; lock, design, bench, mutants and the early checks pass | 1544674, CI |

## Using the repository

Required tools: the `signoff` command (the project's sign-off, version 1.6d),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT` with
OpenROAD-flow-scripts' IHP platform files in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: every check of a landing (below), ending in `N passed, N failed` |
| `tb/run.sh` | builds the testbench with Verilator and runs its twelve runs |
| `make synth`, `make place` | synthesis and placement of both levels |
| `make place-channel` | the channel through placement |
| `make route-channel`, `make final-channel` | the channel's routing, and its GDS and views |
| `python3 model/generate_cases.py` | rewrites the testbench cases from the reference model |

`make ci` runs `scripts/ci.sh`: the model's checks and the cases against their
generator, `signoff run --only lock,design,bench,mutants` at both levels, the
four-state reset simulation, the channel's flow through placement with the
floorplan check, the top's synthesis, and `signoff run --early` on the placed
channel and the top's netlist.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the specification: arithmetic, slots, priming, swap, pipeline, memories, clocks, resets, floorplan and clocking |
| doc/interface.rst | ports, channel port timing, register map, AHB responses |
| doc/design_review.rst | review findings on the plan and their tests |
| doc/verification.rst | the testbench's runs and what each covers |
| doc/implementation.rst | floorplan, grid, pin plan and budgets of both levels |
| runs/README.rst | the table of runs and a record of each run that decided something |

## Open items

The following are open. Each miss that a check reports stands in
signoff/pending or tb/pending with its figure and cause.

- The top has no scan chains through the channels, clock tree, hold repair,
  routing or GDS yet, and no whole sign-off run; flat timing across the
  levels has not been run. Until then the design is not signed off.
- The channel's mutant draw catches 25 of 30 (bar 26). The five survivors are
  equal at the ports under the specification (the test plan, section 6), but
  the tool's proofs do not conclude on the channel.
- The channel has 28,371 cells at TAPS = 3 against the estimate of 18,000,
  and the top 2,893 against 9,000. Each allowed TAPS adds about 2,700 cells,
  so no value comes near the estimate; nothing was padded or cut.
- Known weaknesses of the bridge and the AHB slave, found by reasoning and not
  covered by any run, are listed in the test plan, section 7.
