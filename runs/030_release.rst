=====================================================================
030 Release 1.4: the kick enable ECO signed off
=====================================================================

This record holds runs 030 and 031. Run 030 is a clean `make signoff` of
5962898 with a second build of the ECO's stages beside it, the release
bars and the hand-off on its build; run 031 is a clean `make signoff` of
64e4ffd, the commit that removed the reroute goal's pending row.

1 Clean build of 5962898 (run 030)
==================================

A new checkout of 5962898, with `build/` and HOME empty and the locked
limits beside it, ran `make signoff` at the flow's 8 threads. It took
177 min 41 s and exited with ``28 passed, 1 failed``. The steps took the
times in the following table (seconds, from the step lines of
scripts/signoff_all.sh; sign-off runs went beside the builds).

================== ======= =====================================
Step               Seconds Verdict
================== ======= =====================================
build_channel      1282    pass
views_channel      216     pass
build_top          736     pass
signoff_channel    1014    SIGNOFF PASS ibfb_channel: 30 passed
build_eco          4350    pass
signoff_top        1266    SIGNOFF PASS ibfb: 31 passed
signoff_eco        1743    SIGNOFF FAIL ibfb_eco, on goals alone
release 1.3 checks 962     13 own checks, all pass
ECO checks         1093    9 own checks, all pass
================== ======= =====================================

Release 1.3 was rebuilt to run 024's databases: every stage output of both
levels had run 024's MD5, as given in the following table.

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

The sign-off lines of the two levels of release 1.3 were::

    SIGNOFF PASS ibfb_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ibfb: 31 passed; not applicable: frozen, rebuilt, record

with the channel at setup +0.736 ns and hold +0.061 ns, and the top at
setup +0.312 ns and hold +0.081 ns, as in run 024. Release 1.3's own
checks all passed: both floorplan checks (13 and 24 items), the channel's
clock report (skew 0.345 ns, insertion 1.319 ns at the slow corner), both
hold shares (0.98% and 5.90%), both hold reports, flat timing (setup
+0.285 ns, hold +0.037 ns, flat skew 0.530 ns, top insertion 2.776 ns), the
view check (10 items open in signoff/pending), the level figures, both
scan flushes and the reset check on the final netlists.

The ECO's sign-off passed 31 checks and failed one, goals, where every
goal passed and the failing item was the pending row that run 029 had
left for the reroute goal::

    FAIL  goals        8 of 9 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ibfb_eco (not signed off): 31 passed; failed: goals; not applicable: rebuilt, record

The goal items read cells_moved 0 (at most 0), cells_resized 0 (at most
0), cells_added 312 (at most 350), cells_removed 89 (at most 100) and
nets_rerouted 645 (at most 650), with the pending item ``nothing fails
under the pending row ibfb_eco:goals:nets_rerouted: remove the row``. The
row was removed in commit 64e4ffd, and the 15 figures that the run wrote
were committed to runs/signoff.csv in commit 7126e99.

2 The ECO's stages built twice
==============================

Once run 030 had built the top, its release databases of both levels were
copied into a second checkout of 5962898, where `make final-eco` built the
ECO's stages again at the flow's 8 threads, beside run 030's own ECO
build. Every stage database had the same MD5 in both builds, as given in
the following table, and so had each of the 16 step databases of the
route stage and the 6 of the setup stage.

================ ==========
Stage            MD5
================ ==========
1_synth.v        6c350bdc
eco_1_logic.odb  aae7594b
eco_2_place.odb  e6e3a1de
eco_3_global.odb f594ca1b
eco_3_route.odb  35639e76
eco_4_global.odb be4e6bdd
eco_4_setup.odb  79cc480c
5_3_eco.odb      79cc480c
6_final.odb      79cc480c
================ ==========

The two 6_final.gds files (run 030's 8bf8538c, the second build's
98be4096) differ in 500 bytes, all in the dates of the 250 BGNLIB and
BGNSTR records. With those dates set to zero, both hash to
06cd8198deefa8fdb15d155d2d30881e by the following one-off script, which
is not part of the flow::

    import sys, hashlib, struct
    def digest(path):
        h = hashlib.md5(); data = open(path, 'rb').read(); i = 0
        while i < len(data):
            ln, rt = struct.unpack('>HH', data[i:i+4])
            if ln == 0: break
            rec = data[i:i+ln]
            if rt in (0x0102, 0x0502):      # BGNLIB, BGNSTR: dates only
                rec = rec[:4] + b'\0' * (ln - 4)
            h.update(rec); i += ln
        return h.hexdigest()
    for p in sys.argv[1:]: print(digest(p), p)

The repair stage found no hold miss within its margin (``eco: no hold miss
within the margin``), so 5_3_eco and 6_final are the setup stage's
database.

3 The ECO's sign-off on the second build
========================================

`signoff run signoff/ibfb_eco.toml` was run on the second build, with an
output folder of its own and without ``--record``, while run 030 was still
in its own checks. It gave the same 31 passes and the same goals failure
as run 030, and in addition the record check's error, since
runs/signoff.csv then had no row for ibfb_eco::

    FAIL  goals        8 of 9 items passed, 0 s
            fail pending/nets_rerouted: nothing fails under the pending row ibfb_eco:goals:nets_rerouted: remove the row
    PASS  faults       4 of 4 items passed, 712 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL ibfb_eco (not signed off): 31 passed; failed: goals, record; not applicable: rebuilt

This is the result on which the row was removed, before run 030's own
sign-off of the ECO had ended.

4 Release 1.3 against release 1.4
=================================

Figures from run 030's sign-off of ibfb (release 1.3) and of ibfb_eco
(release 1.4), and from its own checks of each, are given in the
following table. Slack is sign-off's, with the channel by its timing
views; flat figures are from scripts/flat_timing.py.

=============================== ================= =================
Figure                          Release 1.3       Release 1.4
=============================== ================= =================
setup, func, slow               +0.312 ns         +0.211 ns
setup, func, typ                +1.399 ns         +1.400 ns
setup, func, fast               +1.854 ns         +1.855 ns
setup, shift, slow              +14.453 ns        +13.447 ns
setup, shift, typ               +16.859 ns        +16.933 ns
setup, shift, fast              +17.679 ns        +17.664 ns
hold, func, slow                +0.294 ns         +0.294 ns
hold, func, typ                 +0.164 ns         +0.164 ns
hold, func, fast                +0.081 ns         +0.078 ns
hold, shift, slow               +0.330 ns         +0.335 ns
hold, shift, typ                +0.169 ns         +0.166 ns
hold, shift, fast               +0.081 ns         +0.078 ns
flat setup, func, slow          +0.285 ns         +0.038 ns
flat hold (func, shift, fast)   +0.037 ns         +0.037 ns
flat skew, slow / typ / fast    0.530 / 0.414 /   0.532 / 0.422 /
                                0.331 ns          0.336 ns
top insertion, slow             2.776 ns          2.778 ns
channel insertion, slow         3.149 ns          3.159 ns
hold-cell share, top            5.90%, 481 cells  5.77%, 481 cells
cells at synthesis              3,026             3,079
placed cells                    6,884             7,144
cells added / removed           -                 312 / 89
cells moved / resized           -                 0 / 0
nets rerouted                   -                 645
wire length                     1,193,894 um      1,243,011 um
clock pin slew, typical         55.988 ps         56.209 ps
power                           187.93 mW         188.01 mW
static IR drop                  0.1495%           0.1488%
scan chains                     2,553 to 2,559    2,553 to 2,559
                                cycles, 20,425    cycles, 20,433
                                flops             flops
=============================== ================= =================

The worst setup path of release 1.4 in func at the slow corner is
ahb_haddr[12] to ahb_hrdata[24], a release path whose input buffer the
logic step loads with new gates (implementation document, section 13.5).
Flat timing reads it 0.173 ns lower than sign-off (+0.038 against +0.211
ns); sign-off times the top with the channel by its views, and flat timing
takes the block's port budgets from the top's own registers alone. Both
pass, and +0.038 ns is the thinnest margin of the release.

The hold share counts the same 481 hold cells in a standard-cell area that
the ECO's 312 new cells enlarged. The ECO's hold report names no hold cell
for any ECO step (logic, place, route, setup, repair: 0 inserted, 0
removed).

5 Setup at the kick registers
=============================

No new path of release 1.4 may eat the top's setup margin at the kick
registers (+0.312 ns in run 024, from kick_data[61]'s register to scan
chain 7's lockup latch). Flat sessions of
release 1.3 and release 1.4 at func and the slow corner, read as
scripts/flat_timing.tcl reads them, were asked for the worst setup paths
into the D pins of the 68 kick registers (kick_data and kick_valid), from
those registers, to the kick pins, and from and into the 8 new enable
registers, by a query written for this record (find_timing_paths with
-from or -to and one path a group). The results are given in the
following table.

=================================== ============ ==========================
Paths (flat, func, slow)            Release 1.3  Release 1.4
=================================== ============ ==========================
into the kick registers' D          +5.819 ns    +5.762 ns
from the kick registers             +0.285 ns    +0.505 ns
to the kick pins                    +1.260 ns    +1.087 ns
from the enables in force           -            +1.431 ns (to kick_data[33])
into KICK_ENABLE                    -            +1.539 ns (from
                                                 u_bridge.held_word[8])
=================================== ============ ==========================

The paths from the kick registers still end at scan chain 7's lockup
latch, and gained 0.220 ns. The paths into their D pins start at the
transport registers in both releases. The kick pins are now the AND of
each output register and its channel's enable in force, which cost the
paths to the pins 0.173 ns (sign-off's output check read +1.263 and
+1.094 ns). No path through the new logic comes within 0.7 ns of the
margin of +0.312 ns.

6 Own checks of the ECO
=======================

The ECO's own checks in run 030 all passed, as given in the following
table.

================== ======= ==================================================
Check              Verdict Figures
================== ======= ==================================================
floorplan-eco      PASS    24 passed; 8 scan chains through 6 lockups each
hold-share-eco     PASS    5.77% (limit 8%), 481 cells, 7,855 um2
hold-report-eco    PASS    5.77% in 481 cells; by step cts.tcl 184,
                           top_shift_hold.tcl 245, global_route.tcl 51,
                           eco.tcl 1, top_eco_shift.tcl 0, every ECO step 0
flat-timing-eco    PASS    setup +0.038 / +1.350 / +1.814 ns (func, slow,
                           typ, fast), hold +0.037 ns (fast), flat skew
                           0.532 / 0.422 / 0.336 ns (margin 0.6 ns), top
                           insertion 2.778 ns (margin 2.9 ns)
view-check-eco     PASS    10 items open in signoff/pending, release 1.3's
level-figures-eco  PASS
scan-flush-eco     PASS    8 chains of 2,553 to 2,559 cycles, 20,433 flops
reset-x-eco,       PASS    1,800 cycles each
reset-x-final-eco
================== ======= ==================================================

The picture runs/img/ibfb_eco.png is run 030's final GDS of the ECO,
drawn by `make image-eco`.

7 Release bars and hand-off
===========================

In run 030's checkout, brought to commit 7126e99 (the pending row removed
and the ECO's record rows committed, no file of the flow changed), `signoff
run --release signoff/ibfb_eco.toml` ran in 28 min 31 s and passed, the
lock comparison and the record check included::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       4 of 4 items passed, 700 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ibfb_eco: 33 passed; not applicable: rebuilt

On the same build, `make -j 6 handoff` built the hand-off views from the
ECO's database in 23 min 0 s and read all 20 back (HANDOFF PASS). `make
handoff-check` passed on the 20 views, and `make model-check` gave MODEL
CHECK PASS with 0 misses and 12 residues open in signoff/pending, the
views' guard on the earliest clock to output (0.025 to 0.026 ns), in 10
min 22 s. Read back, the block's netlist and SPEF gave setup +0.038 ns at func and
the slow corner, as flat timing does. The
integration figures of the ECO's build are in runs/030_integration_figures.txt.

8 Clean build of 64e4ffd (run 031)
==================================

A new checkout of 64e4ffd, with `build/` and HOME empty and the locked
limits beside it, ran `make signoff` at the flow's 8 threads from 01:35
UTC. For its first 90 minutes it shared the machine with run 030's
release run, hand-off and model check, and with a local CI run. Its ECO
build took 101 minutes against run 030's 73, and its routing steps were
slower also once the machine was otherwise idle, for a cause that was not
traced. Every stage of both levels and of the ECO had run 030's MD5,
as had all 22 step databases of the ECO's routing, and its GDS hashed to
run 030's with the dates set to zero. The sign-off lines of release 1.3
were the same as in run 030::

    SIGNOFF PASS ibfb_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ibfb: 31 passed; not applicable: frozen, rebuilt, record

As soon as the ECO's build had ended, `signoff run signoff/ibfb_eco.toml
--record` was started on the same build with an output folder of its own,
beside the run's own checks of release 1.3, so that its verdict came
before the session had to land. It gave::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       4 of 4 items passed, 921 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ibfb_eco: 32 passed; not applicable: rebuilt, record

It took 34 min 18 s, with the goals at run 030's figures (312 cells
added, 89 removed, none moved or resized, 645 nets rerouted). The run's
own check steps of release 1.3 had all passed by then, and its own
sign-off of the ECO and the ECO's own checks were still running when the
session had to land, so `make signoff` of 64e4ffd has no exit line here.
The ECO's own checks ran on the same databases in run 030.
