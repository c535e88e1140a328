=====================================================================
026 Release 1.4: the kick enable as an ECO on release 1.3's top
=====================================================================

1 Builds
========

The ECO ran on a copy of run 024's build a (release 1.3, commit 5c0104a,
whose stage outputs have run 024's MD5) in this machine's build folder,
stage by stage while its scripts were written. The figures below are those
of its build at commit 2f5d0d8. A build of commit a52ddd6, with the fixes
of section 2, and a second build of the same commit in another checkout on
a copy of the same release database, for the repeat, were stopped in
detailed routing (section 2) and are not judged. No `make signoff` of
a new checkout with `build/` empty has run for release 1.4.

2 What the builds found
=======================

The first builds of the ECO's stages failed in these ways, each fixed in
the scripts before the next.

* The detailed router stopped at 63 to 241 shorts on Metal4 with the supply
  pins of u_observe0. The global router had taken
  u_observe.counting_delay[15], which the new turn boundary reads, on
  Metal2 straight across the SRAM to a new gate north of it. New gates now
  start beside their inputs' nearest pins, and Metal1 to Metal4 over the
  SRAMs are blocked for the global router alone.
* Antenna diodes found no free site once the fill had been put back, so the
  fill is removed around every legalisation and placed again after; the
  filler names each cell by its row and site, and every untouched gap got
  its fill back unchanged.
* A release net inside a cone took up to 9 new loads, and an o21ai_1 of the
  AHB decode, loaded to 4 and routed again, cost ahb_hrdata[24] 0.39 ns
  (sign-off: -0.102 ns). Release nets now take new loads only below a
  fanout of 7, or 3 behind the smallest drive, and a loaded register output
  gets a buffer of its own.
* Sign-off's parasitics and routing checks found 292 of the ECO's own nets
  without a wire: the incremental global router routes only nets changed in
  its own session. The routing step now makes such nets again there.
* Sign-off's power check could not match the parasitics of a new flop whose
  name held bare brackets; new flops now carry the release's escaped names.
* In the build of a52ddd6 the detailed router left 4 to 12 Metal1 shorts
  between the release net _0314_, rerouted because the ECO touched it, and
  u_channel2, across which the global router had taken it; rerouting the
  marked net once did not clear them. Both builds of a52ddd6 reported the
  same marker counts up to the point where they were stopped. The channels
  are now blocked below Metal5 for the global router as the SRAMs are;
  after that change no touched net's global route crosses a macro, but no
  detailed routing of it has run.

3 Logic step
============

The logic step compares every endpoint of release 1.3's routed top with the
patched RTL's netlist, by random simulation and then by SAT, and copies the
changed cones in. On release 1.3's database the comparison finds 89
changed endpoints and 16 new ones (the 8 new flops' data and reset pins),
and fails as a check must on an unpatched database. After the patch it
finds every one of the 3,440 endpoints equal. The step's counts at
2f5d0d8 are given in the following table.

============================== ==========================================
Item                           Count
============================== ==========================================
changed endpoints              89 (68 kick pins, 12 bridge_word, 4
                               bridge_rdata, 5 AHB and bridge registers)
cells copied in                289, of them 8 scan flops and 68 pin gates
release gates removed          89
nets touched                   513
fanout buffers, placement      20
repair buffers, placement      18 on 8 of the ECO's own nets
============================== ==========================================

4 Sign-off
==========

On the ECO's configuration, `signoff run --only
lock,design,bench,mutants,coverage` passed 5 checks: the 12 bench runs
(the seven kick enable tests in one of them), throughput 1.0 slice per
cycle and latency 19 cycles, coverage with the one listed exclusion, and
the mutant draw with survivors 3 and 9 (all kinds) and 99 and 103
(control).

The whole sign-off run of the layout at 2f5d0d8 gave the following
verdicts; its DRC was stopped before it ended, when the build it judged
had been replaced.

================ ======= ==================================================
Check            Verdict Items
================ ======= ==================================================
lock, size,      PASS
design,
structure,
crossings,
corners,
antenna, grid,
placement,
equiv,
constrained,
clocks,
exceptions, sdc,
bench, coverage,
macros, rtl,
gatesim, mutants
parasitics       FAIL    305 loaded nets without parasitics, the ECO's
                         own nets unrouted
routing          FAIL    292 open nets
lvs              FAIL    the same 292 opens; no proof that the channel
                         macro is clean from this configuration
electrical       FAIL    fanout 9 at place2695/X (limit 8)
slack            FAIL    setup -0.102 ns, func, slow, ahb_haddr[12] to
                         ahb_hrdata[24]
frozen           FAIL    91 removed gates and 8 new clock sinks, before
                         the exceptions were listed
power, ir        ERROR   the parasitics named a new flop that the
                         layout named otherwise
drc              (none)  stopped
================ ======= ==================================================

The rtl check noted that one of 4,735 compare points (u_bridge.held_word[11])
rests on 20,000 random cycles rather than a proof.

The two builds of a52ddd6 gave the same file at each ECO stage that both
finished, by MD5, and the same 77 marker counts in detailed routing up to
where the first was stopped:

=============== ===========
Stage           Both builds
=============== ===========
1_synth.v       6c350bdc...
eco_1_logic.odb 7cc46293...
eco_2_place.odb 1b2e9ed2...
=============== ===========

5 Not run
=========

No ECO build has passed sign-off, so `signoff run --release` on the ECO's
configuration, the hand-off views from the ECO's database with their
check and model check, the own checks on the ECO's final database (flat
timing, skew and insertion, hold share, view check, scan flush, four-state
reset, hold report) and the repeat of the ECO's routed stages have no
result here. The own checks ran on release 1.3's files through the ECO's paths
and on the ECO's placed database while they were written.
