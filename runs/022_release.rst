=====================================================================
022 Release 1.2: two clean builds of one commit, both signed off
=====================================================================

1 Builds
========

``make signoff`` of commit 5de33f5 ran twice, side by side on this
machine, each in a new clone with ``build/`` and HOME empty (builds a and
b), from 14:28 UTC. Both ended with exit 0 and ``18 passed, 0 failed``:
build a after 79 min 43 s, build b after 83 min 31 s. The clones had no
copy of the locked limits beside them when the runs started, so both
sign-off runs gave the lock comparison as not applicable; the release runs
of section 3 compared it.

================================= ============================= =============================
Figure                            Build a                       Build b
================================= ============================= =============================
ibfb_channel                      SIGNOFF PASS, 29 checks       SIGNOFF PASS, 29 checks
channel setup / hold              +0.707 / +0.062 ns            +0.726 / +0.061 ns
channel cell area                 607,704 um2                   607,770 um2
ibfb                              SIGNOFF PASS, 30 checks       SIGNOFF PASS, 30 checks
top setup, func, slow             +0.461 ns (u_channel2/        +0.425 ns (kick_data[62] to
                                  scan_out[6] to a lockup       a lockup latch)
                                  latch)
top hold, fast                    +0.040 ns                     +0.039 ns
top cell area                     137,825 um2                   138,649 um2
register clock pin slew, top,     60.1 ps (bridge_rdata[13])    67.0 ps (bridge_rdata[11])
typical (margin 130 ps)
port skew clk_ahb, slow           0.120 ns                      0.072 ns
port skew in shift, slow          0.343 ns                      0.354 ns
flat setup, func, slow            +0.471 ns                     +0.400 ns
flat hold, fast                   +0.024 ns                     +0.023 ns
flat skew slow / typ / fast       0.527 / 0.426 / 0.349 ns      0.528 / 0.421 / 0.339 ns
(margin 0.6 ns)
insertion, top sinks, slow        2.927 ns                      2.939 ns
(margin 2.9 ns, target 3.0 ns)
insertion, channel sinks, slow    3.186 ns                      3.187 ns
hold share, channel / top         0.98% / 5.18%                 0.98% / 5.51%
view check                        PASS, 10 items open           PASS, 10 items open
scan flush, four-state reset      SCAN PASS both levels,        SCAN PASS both levels,
                                  RESET-X PASS                  RESET-X PASS
================================= ============================= =============================

The two builds are not the same layout. The channel's tree step gave
3632d1d0... in build a, as in every build of runs 020 and 021, and
9ed1fc4d... in build b, the tree of the rebuild of release 1.1 (run 019);
every later stage of both levels differs in consequence. Both builds
passed every check, with the spread between them given in the table.

2 Margins
=========

The clock pin slew (60.1 and 67.0 ps against the margin of 130 ps) and
the flat skew (0.528 ns at most against 0.6 ns) hold their margins in both
builds. The top's insertion misses its margin of 2.9 ns in both builds
(2.927 and 2.939 ns), though it meets the target of 3.0 ns. Run 021 had
read 2.782 ns. The routed clock step read its latest register at 2.779 ns
(build a) on sign-off's extraction at the slow corner; flat timing reads
the latest top sink 0.148 ns later. A timing session on build a's final
database with placement parasitics put the scan lockup latches ahead of
u_channel0 (``GATE_N``, 2.930 ns) next after u_observe1.u_macro/A_CLK
(3.061 ns) among the top's clock sinks; which sink sets the flat figure,
and why the step's estimate differs from flat timing by 0.148 ns where it
differed by 0.007 ns in run 021, was not found.

The routed clock step's report of clock spans found nets over their limit
in both builds: the delay buffer that the step put ahead of
u_observe1.u_macro/A_CLK stands at the macro's origin, so that the SRAM's
write leaf reaches it over 629 um and it reaches its pin over 598 um
(build b: two such buffers, four nets). The step places each delay buffer
at its load's cell, which for a macro is its origin, not its pin.
Sign-off's clock pin slew passes, but the check is over its limit. The
step's placement at the pin itself is written in flow/top_clock.tcl after
this release and was not part of these builds.

3 Release
=========

``signoff run --release`` ran on build a at commit bb47398 (5de33f5 with
the documents of runs 019 to 021, the CI change and this run's sign-off
record), each level with an ``--out`` of its own, in a clone with the
locked limits beside it::

    SIGNOFF PASS ibfb_channel: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS ibfb: 32 passed; not applicable: frozen, rebuilt

Commit bb47398 is release 1.2.

Both compared the locked limits (lock, 2 of 2) and the record (17 of 17).
``make -j 6 handoff`` built the hand-off views from build a and read all 20
back (``HANDOFF PASS: 20 views read back``), and ``make model-check`` gave
``MODEL CHECK PASS with 12 residues open in signoff/pending: 0 misses, 12
residues``. ``make image-top`` drew runs/img/ibfb.png from build a's GDS.
The integration notes' figures from build a are in
runs/022_integration_figures.txt.
