=====================================================================
029 Release 1.4: a clean rebuild of release 1.3, and kept wires
=====================================================================

1 Clean build of aec536b
========================

A new checkout of aec536b, with `build/` and HOME empty and the locked
limits beside it, ran `make signoff` at the flow's 8 threads. It rebuilt
release 1.3, and the channel and the top passed sign-off::

    SIGNOFF PASS ibfb_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ibfb: 31 passed; not applicable: frozen, rebuilt, record

The record check wrote the 15 figures of each level, which equal the rows
of runs/signoff.csv. The channel's sign-off read setup +0.736 ns and hold
+0.061 ns, the top's setup +0.312 ns and hold +0.081 ns. Every stage output
of both levels had run 024's MD5, as given in the following table.

============= ============ ==========
Stage         ibfb_channel ibfb
============= ============ ==========
1_synth.v     9825ade0     460ac9a1
3_place.odb   f729c0a2     af525854
4_cts.odb     432f5dcb     750da87b
5_2_route.odb 15ef4b22     930b7279
5_3_eco.odb   97203487     a2702915
6_final.odb   97203487     a2702915
============= ============ ==========

Release 1.3's own checks in the same run all passed: both floorplan
checks (13 and 24 items), the channel's clock report (skew 0.345 ns,
insertion 1.319 ns at the slow corner), both hold shares (0.98% and
5.90%), both hold reports (the top's by databases: cts.tcl 184,
top_shift_hold.tcl 245, global_route.tcl 51, eco.tcl 1 and
top_eco_shift.tcl 0 cells), flat timing (setup +0.285 ns, hold +0.037 ns,
flat skew 0.530 ns, top insertion 2.776 ns), the view check (10 items open
in signoff/pending), the level figures, both scan flushes and the reset
check on the final netlists.

The run then built the ECO of aec536b and started its sign-off. It was
stopped there, since the ECO's routing had been changed (section 2); no
figure of that ECO build is used.

2 The reroute goal: kept wires
==============================

The second attempt at the reroute goal keeps release 1.3's wires as they
are through detailed routing (implementation document, section 13.6).
Its causes were read from the dev build of bb77f3f (run 028, build B):

* The patch alone accounts for 639 of the counted nets: 236 touched
  release nets, 314 new nets and 89 removed ones. The goal of 650 leaves
  room for 11 more.
* After the detailed router's first two passes, 1792 markers were left and
  no kept wire had changed yet. Of those markers, 980 lay between a kept
  wire and an ECO net, 372 between a kept wire and a new cell's shapes (49
  cells, all new), and 285 between a kept wire and a supply net. The
  router's later passes then edit both nets of a marker.

The changes, in commits 5305dc4 and fd1d0f8:

* New cells take sites clear of kept Metal1, and of kept Metal2 over their
  signal pins.
* Each detailed routing runs with every kept wire frozen as special wires
  of its net, with its pins taken off, and given back unchanged after.
  Two other trials, each up to the router's second pass: marking the kept
  nets dont-touch gave the same DEF as no mark, and marking them as fixed
  bumps made the router route 6,523 nets anew. With the pins left on the
  frozen nets, the router stopped with signal 11 when it wrote its access
  points.
* Each run of the router is a session of its own, since a second run in
  one session stopped with signal 11 in its marker report.
* After the frozen steps, two passes with every wire free take up the
  markers, and a last run to the router's end takes any still left.

3 Dev build of fd1d0f8
======================

The ECO stages of fd1d0f8 were built on a copy of run 028's release
databases (themselves copies of run 024's build a) at 8 threads. The
nets' wires were compared with release 1.3's by the DEF of each database
(segments, vias and patches as sets), which is not sign-off's own count.

The placement step moved 236 of the 311 new cells off kept wires, by
14.7 um on average, and the legaliser left them there. The route stage's
steps gave the markers and counts in the following table; each step is a
database of its own (eco_3_route_stepN).

==== ================== ======= ============ ========= ======== ========
Step Action             Markers Kept nets    Release   New nets Counted
                        left    edited       nets with
                                             new wires
==== ================== ======= ============ ========= ======== ========
1    first, frozen      55      -            -         -        -
2    again              39      -            -         -        -
3    again              30      -            -         -        -
4    check (free, 2)    4       0            236       311      636
5    free, to the end   0       6            242       311      642
6    antenna 1, frozen  33      -            -         -        -
7    again              49      -            -         -        -
8    again              52      -            -         -        -
9    check (free, 2)    19      -            -         -        -
10   free, to the end   0       8            244       311      644
==== ================== ======= ============ ========= ======== ========

The counted figure adds the 89 removed nets, as sign-off's count did on
run 028's build B (668 release nets with new wires, 314 new and 89
removed: 1071). A dash is a step that was not compared. The first antenna
round inserted 32 diodes, of which 19 moved off kept wires by 5.3 um on
average. The second antenna round found 3 nets and inserted 5 diodes (3
moved); its steps (11 to 15) ended with no marker, the third found no
antenna violation, and the fill ended the stage (eco_3_route). The
release nets edited by step 10 were _1266_, _1663_, ahb_hrdata[6],
bridge_blocked, net2942, net3075, net3178 and net3828.

Sign-off's frozen check was run on step 10's database alone, with
`signoff run signoff/ibfb_eco.toml --only frozen,goals -D
stage=eco_3_route_step10` and an output folder of its own. It counted the
same 644 nets, and the five goals of the ECO passed there; the three goals
of the locked limits (throughput, latency, die area) could not be judged
in that run, since it measured none of their figures::

    PASS  frozen       7 of 7 items passed, 24 s
    ERROR goals        5 of 8 items passed, 0 s

and its report.json gave the figures::

    {'cells_added': 311, 'cells_removed': 89, 'cells_resized': 0, 'cells_moved': 0, 'nets_rerouted': 644}

Sign-off's layout checks were then run on the route stage's database,
with `--only frozen,goals,placement,routing,antenna -D stage=eco_3_route`
and an output folder of its own::

    PASS  placement    3 of 3 items passed, 15 s
    PASS  antenna      1 of 1 items passed, 29 s
    PASS  frozen       7 of 7 items passed, 33 s
    PASS  routing      6 of 6 items passed, 80 s
    ERROR goals        6 of 8 items passed, 0 s

with the figures cells_added 311, cells_removed 89, cells_resized 0,
cells_moved 0, nets_rerouted 644 and router_violations 0. The goals that
failed to run are throughput and latency, which only the bench measures.

The setup stage read -0.285 ns on its extraction of the route stage, at
bridge_rdata[8] as in run 028 (where that stage's extraction read -0.426
ns). It added one tap buffer (eco_tap_1 on _0830_), sized no gate, and
read -0.201 ns after, at the same endpoint, before routing; it moved 2 of
312 ECO cells off kept wires and routed 5 nets again, in the same steps
with the kept wires frozen. The repair stage's extraction of the setup
stage's database (the flow's, made as sign-off extracts) then read setup
+0.038 ns and hold +0.057 ns, so that the repair stage added no hold cell.
Sign-off's layout checks on the setup stage's database, run as on the
route stage's (``-D stage=eco_4_setup``), gave::

    PASS  placement    3 of 3 items passed, 17 s
    PASS  antenna      1 of 1 items passed, 29 s
    PASS  frozen       7 of 7 items passed, 36 s
    PASS  routing      6 of 6 items passed, 84 s
    ERROR goals        6 of 8 items passed, 0 s

with cells_added 312, cells_removed 89, cells_resized 0, cells_moved 0,
nets_rerouted 645 (goal 650) and router_violations 0. The final stage
(GDS) was still running when the session's work stopped, and the whole
sign-off of the ECO's configuration did not run on this build, so its
slack, electrical, LVS, DRC and the other checks are not judged here;
setup at +0.038 ns on the flow's extraction is thin against sign-off's.

In the antenna cycle the two rounds that route the marked ECO nets again
raised the markers (33 to 49 and 52), where in the first cycle they had
lowered them (55 to 39 and 30). Each step took 5 to 14 minutes, most of
it in the router's single-threaded passes and in reading the database.

4 Clean build of 5305dc4
========================

A clean `make signoff` of 5305dc4 was started beside the dev build and
stopped in the channel's build, so that the dev build had the machine's
cores; it gives no figure.

5 Not run
=========

Sign-off of the ECO built with the kept wires, a clean `make signoff` of
the commit that carries them, `signoff run --release` on the ECO's
configuration, and `make handoff`, `make handoff-check` and `make
model-check` on the ECO's views did not run in this session.
