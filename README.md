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

![Top layout](runs/img/ibfb.png)

**Status: not signed off.** Both levels are routed, streamed to GDS and
through a whole sign-off run in both modes (runs 012 and 013). The channel's
run ends OPEN on its mutant draw alone. The top's ends OPEN with only its
level check open, because the channel's run is open. Flat timing of the
whole block misses the flat clk_smp skew at the slow corner and a few hold
paths (see Open items). The RTL is frozen at commit 4d7ec3b.

## Targets and measured results

The targets are those of the specification and the locked limits. Each figure
names the commit and the run that measured it; the run records are in runs/.
Sign-off figures are from the whole sign-off run of each level on its routed
database (extracted parasitics, 5% OCV, uncertainty; the top with the
channel by its timing views). Flat figures are from `scripts/flat_timing.py`
on the final netlists and sign-off's parasitics of both levels.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Throughput | 1 slice per cycle per channel | 1.0 (bench_slices_per_cycle) | 019fc15, run 012 (signoff, channel) |
| Latency, pin to pin at alignment 3 | 20 cycles (170 ns) | 19 cycles (161.0 ns) | 019fc15, run 012 (signoff, channel) |
| Setup, channel, routed, both modes, three corners | 0 ns | +0.367 ns (func, slow), TNS 0 | 019fc15, run 012 (signoff) |
| Hold, channel, routed, both modes, three corners | 0 ns | +0.010 ns (func, fast) | 019fc15, run 012 (signoff) |
| Setup, top, routed, both modes, three corners | 0 ns | +0.203 ns (func, slow), TNS 0 | e09e449, run 013 (signoff) |
| Hold, top, routed, both modes, three corners | 0 ns | +0.012 ns (shift, fast) | e09e449, run 013 (signoff) |
| Setup, flat, both modes, three corners | 0 ns | +0.081 ns (func, slow); across the channel boundary +0.394 ns | 8d3c6e0, run 013 (flat_timing.py) |
| Hold, flat, both modes, three corners | 0 ns | -0.252 ns (output hold of ahb_hrdata in shift); across the boundary -0.095 ns (fast) | 8d3c6e0, run 013 (flat_timing.py) |
| Hold-buffer share, channel | under 8% | 0.85% (317 cells, 5,176 um2) | 019fc15, run 012 (hold_share.py) |
| Hold-buffer share, top | under 8% | 6.93% (555 cells, 9,063 um2) | e09e449, run 013 (hold_share.py) |
| clk_smp skew in a channel | 0.5 ns, every corner | 0.360 / 0.233 / 0.161 ns slow / typ / fast (flat); 0.336 ns (channel signoff) | 8d3c6e0, run 013 (flat_timing.py); run 012 |
| clk_smp skew flat, all sinks | 0.7 ns, every corner | 0.898 / 0.640 / 0.480 ns slow / typ / fast: missed at slow | 8d3c6e0, run 013 (flat_timing.py) |
| clk_smp insertion at top sinks, slow | 3.0 ns from the block port | 2.771 ns | 8d3c6e0, run 013 (flat_timing.py) |
| clk_smp insertion at channel sinks, slow | 5.1 ns from the block port | 3.368 ns | 8d3c6e0, run 013 (flat_timing.py) |
| Static IR drop, channel | 2% | 0.067% (fed over every TopMetal1 strap) | 019fc15, run 012 (signoff) |
| Static IR drop, top | 1% | 0.116% (VDD and VSS pins on TopMetal2) | e09e449, run 013 (signoff) |
| Static IR drop, in total | 3% | 0.183% (channel and top) | e09e449, run 013 (level_figures.py) |
| Cells at first synthesis, channel | estimate 18,000 (TAPS set nearest) | 28,371 at TAPS = 3 (31,087 at 4) | 4bcf45f, runs 006, 007 |
| Cells at first synthesis, top | estimate 9,000 | 2,893 | 4bcf45f, run 008 |
| Channel utilization | 54% at the floorplan | 59.7% of the core, routed, fill aside | e09e449, run 013 (level_figures.py) |
| Top strip utilization | | 32.8% of the 302.40 um strip, SRAMs included | e09e449, run 013 (level_figures.py) |
| Channel outline | 1.4:1, upright | die 1057.44 x 1474.20 um, core 1042.08 x 1459.08 um | 019fc15, run 012 |
| Die outline | | 4366.08 x 1821.96 um (7.95 mm2) | e09e449, run 013 |
| Scan chains | 8, through every channel, shifted on the final netlists | 8 chains of 2,553 to 2,559 cycles, 20,424 flops, SCAN PASS | e09e449, run 013 (scan_flush.py) |
| Four-state reset, final netlists | no X after reset | RESET-X PASS, 1,800 cycles | e09e449, run 013 (check_reset_x.sh) |
| Sign-off, channel | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass; open is the mutant draw (25 of 30, bar 26) | 019fc15, run 012 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 30 checks pass; open is levels, from the channel's open mutant draw | e09e449, run 013 |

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
| `make final-channel views-channel` | the channel to GDS, and its abstract and timing views |
| `make final-top` | the top to GDS, with the channel's views |
| `make flat-timing` | the whole block timed flat in both modes at three corners |
| `make clock-report-channel`, `make hold-share-channel`, `make hold-share-top` | the channel's clock figures, and the hold-cell share of each level |
| `make scan-flush-channel`, `make scan-flush-top` | a pattern shifted through every chain of the final netlists |
| `make reset-x` | the four-state reset simulation |
| `tb/run.sh` | builds the testbench with Verilator and runs its fifteen runs (the sign-off takes the first twelve) |
| `python3 model/generate_cases.py` | rewrites the testbench cases from the reference model |

`make ci` runs `scripts/ci.sh`: the model's checks and the cases against their
generator, `signoff run --only lock,design,bench,mutants,coverage` at both
levels (line and branch coverage at 90% each, since RTL freeze), the
four-state reset simulation, the channel's flow through placement with the
floorplan check, the top's synthesis, and `signoff run --early` on the placed
channel and the top's netlist. `make signoff` runs `scripts/signoff_all.sh`,
which should take about three and a half hours on 8 threads. Each of its
steps was run for runs 012 and 013, but the script itself has not yet been
run end to end.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the specification: arithmetic, slots, priming, swap, pipeline, memories, clocks, resets, floorplan and clocking |
| doc/interface.rst | ports, channel port timing, register map, AHB responses |
| doc/design_review.rst | review findings on the plan and their tests |
| doc/verification.rst | the testbench's runs and what each covers |
| doc/implementation.rst | floorplan, grid, pin plan and budgets of both levels |
| runs/README.rst | the table of runs and a record of each run that decided something |

## RTL freeze

The RTL is frozen at commit 4d7ec3b (state 9dd82190, the start of
`sha256sum *.sv | sha256sum` in rtl/), as the specification, section 15,
records. The runs that took both levels to GDS called for no RTL change;
the testbench changed once (e09e449), for a simulation artifact. From freeze
on, an RTL change needs a reason from a report, a review finding or a
failing test, recorded in runs/.

## Open items

The following are open. Each miss that a check reports stands in
signoff/pending with its figure and cause.

- Flat clk_smp skew is 0.898 ns at the slow corner against 0.7 ns. The
  channel's own tree takes up to 1.59 ns in flat timing, against 0.82 to
  1.17 ns in its timing view, and the top's registers cannot be delayed
  further under the 3.0 ns insertion target. Typical and fast meet it.
- Flat hold: 11 paths from top registers into the channels' sample
  registers (8 into channel 0) miss by up to 0.095 ns at the fast corner, because the hold repair of the top saw the
  channel's view, whose clock latency is shorter than flat. Output hold of
  scan_out and ahb_hrdata misses by up to 0.252 ns flat, because the SDC's
  output budgets count from the mean clock arrival at the registers, which
  flat timing takes over the channels' registers too. The top's sign-off on
  the views meets both.
- The channel's mutant draw catches 25 of 30 (bar 26). The five survivors are
  equal at the ports under the specification (the test plan, section 6), but
  the tool's proofs do not conclude on the channel.
- The channel has 28,371 cells at TAPS = 3 against the estimate of 18,000,
  and the top 2,893 against 9,000. Each allowed TAPS adds about 2,700 cells,
  so no value comes near the estimate; nothing was padded or cut.
- `scripts/clock_report.py` reads the flow's own extraction at nominal RC
  without derates, lower than sign-off; the top's clock figures are therefore
  taken from flat timing only.
- A stricter copy of the kit's antenna deck, which does not count a diode
  that only a higher metal joins, finds one net inside channel 0 (two gates
  near 371, 523 um) at a cumulative ratio of 200.5 against 200 in the top's
  GDS of run 013. Sign-off's antenna check and the kit's own deck pass it.
- Known weaknesses of the bridge and the AHB slave, found by reasoning and not
  covered by any run, are listed in the test plan, section 7.
