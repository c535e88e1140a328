=====================================================================
045 Release 1.8: antenna rules measured on the GDS
=====================================================================

This record holds runs 045 to 047. Each ran in a checkout of its own under
/var/cache with HOME empty, the locked limits beside it and the flow's 8
threads. The antenna check on GDS is ``scripts/antenna_gds.py``
(implementation document, section 9): the kit's antenna deck, made
stricter so that a layer counts as protected only where a diffusion joins
the gate through the metal up to that layer, run on the level's GDS with
the metal and gates inside its SRAMs and channels, and each reported gate
named by the instance that holds it.

1 Release 1.7's GDS (run 045)
=============================

Run 045 built commit 1fef718 (release 1.7's sources) from an empty
``build/`` up to both final databases. Its channel stages and the top's
final database have run 041's MD5 sums (channel 1_synth.v 9825ade0,
5_2_route.odb 15ef4b22, 6_final.odb 97203487; top 3_place.odb f4650a1d,
6_final.odb a29779be). The antenna check on GDS read the following, the
top's with the script of commit b2f1aac and the channel's with a draft of
it that differed in its level and pending-row handling only::

    ANTENNA GDS PASS ibfb_channel: 0 gates over the limit, 0 listed
    antenna rules on build/ibfb/6_final.gds (strict deck): 58 items, 14 gates
      u_observe0.u_macro  gate at (1791.735, 175.312)  worst 265.9 (Ant.b_Metal4)
      u_observe0.u_macro  gate at (1791.735, 173.500)  worst 265.9 (Ant.b_Metal4)
      wire4020  gate at (3239.585, 303.360)  worst 209.2 (Ant.b_Metal4)   (and 5 more gates of it)
      wire4022  gate at (284.225, 303.360)  worst 200.9 (Ant.b_Metal4)    (and 5 more gates of it)
    ANTENNA GDS FAIL ibfb: 14 gates over the limit, 0 listed

The channel's GDS took 5 minutes, the top's 9. The two gates in
u_observe0.u_macro are those of its pin B_ADDR[8]: their place matches the
B_ADDR[8] gates of the fault's layout in the SRAM's mirrored orientation.
They are over the limit from Metal3 up, at 265.9 from Metal4; the issue
gives 267, and the two figures were not reconciled. wire4020 and wire4022
are buffers that the top's electrical repair put in front of channel 3's
and channel 0's reg_rdata[5] (net reg_rdata[101] and reg_rdata[5] of the
top). Read from the database, each net from the channel's pin to such a
buffer has no diode: the diodes are placed beside the loads before the
repair, which then put the buffer between the channel and them. The
buffer's gate is over the limit from Metal4 up, so the channel's output
driver does not join it through the metal up to Metal4.

2 Development builds (run 046)
==============================

Run 046 rebuilt the top, with release 1.3's channel databases copied from
run 045, from uncommitted states of the flow.

The first build put a diode beside each observation SRAM input that no
tie cell drives, as well as the channels' diodes, before the tree stage's
repairs. Its GDS read::

    u_channel1/hold10829  gate at (1353.805, 318.320)  worst 262.8 (Ant.b_Metal3)   (and 1 more gate of it)
    wire4033  gate at (3239.585, 303.360)  worst 202.0 (Ant.b_Metal4)   (and 5 more)
    wire4035  gate at (284.225, 303.360)  worst 200.9 (Ant.b_Metal4)    (and 5 more)
    ANTENNA GDS FAIL ibfb: 14 gates over the limit, 0 listed

The SRAM's gates were clear. wire4033 and wire4035 are run 045's two
buffers again. hold10829 is the first gate inside channel 1 on its input
slot[1]. The top's diode of that pin stood 10 um from it, and the gate is
over the limit from Metal3 up, so the route did not join the diode to it
through the metal up to Metal3. The top's check could not see it, because the channel's
abstract gave its inputs no gate area. That build's sign-off of the top
passed (``SIGNOFF PASS ibfb: 31 passed``).

The second build (the flow of commit 7b1be07) adds two things. The
channel's abstract gives each input the gate area behind it
(``flow/abstract_antenna.py``), and a second pass of the diode step
follows the tree stage's last repair (``edge_diodes_again.tcl``). The
first pass placed 713 diodes (372 at channel inputs, 232 at top gates
that channel outputs drive, 109 at SRAM inputs, 512 tied SRAM inputs
left to their tie cells). The second added 87 (27, 4 and 56; 857 targets
already served). The router's antenna check now saw 48 nets over the
limit after the first detailed route, and ``repair_antennas`` added 101,
14 and 1 diodes in three rounds, leaving none. Its GDS read::

    ANTENNA GDS PASS ibfb: 0 gates over the limit, 0 listed

Its ``make signoff`` (at 7b1be07, on these databases) did not run to its
end. A process kill meant for the first build's run ended the step wrapper
of its channel sign-off, which the script then counted as failed, though
the sign-off itself went on to ``SIGNOFF PASS ibfb_channel: 30 passed``.
The run was stopped during the top's DRC, since run 047 signs off the same
databases; its own checks up to then (floorplan, hold share and report,
scan flush, reset) passed.

3 Release build (run 047)
=========================

Run 047 is a ``make signoff`` of commit 7b1be07 from an empty ``build/``.
It took 78 minutes, beside run 046's sign-off and hand-off, and exited
with ``21 passed, 0 failed``: the 19 own checks of release 1.7 and the two
antenna checks on GDS. It gave the same databases as run 046 at every
stage, some of whose MD5 sums are given in the following table. The GDS
files differ in their dates only. The channel's stages are run 041's, and
its abstract differs from run 041's only in the added antenna lines; its
six timing views are the same files.

============= ============ ============
Database      Channel      Top
============= ============ ============
1_synth.v     9825ade0     d4b8f4f5
3_place.odb   f729c0a2     8cba90a6
4_cts.odb     432f5dcb     9f576474
5_2_route.odb 15ef4b22     8f99c049
6_final.odb   97203487     905bc174
============= ============ ============

The top's placement database differs from run 041's (f4650a1d) because it
holds the channel's abstract with its gate areas; read from both databases,
the two placements have the same 5,023 instances and 5,498 nets, and no
instance moved.
The sign-off and own checks read::

    SIGNOFF PASS ibfb_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ibfb: 31 passed; not applicable: frozen, rebuilt, record
    ANTENNA GDS PASS ibfb_channel: 0 gates over the limit, 0 listed
    ANTENNA GDS PASS ibfb: 0 gates over the limit, 0 listed
    FLAT TIMING PASS
    VIEW CHECK PASS with 8 items open in signoff/pending
    SCAN PASS  8 chains of 2557, 2557, 2557, 2557, 2557, 2557, 2557, 2562 cycles, 20453 flops
    RESET-X PASS 1800 cycles
    HOLD REPORT ibfb: 4.98% in 419 cells
    LEVEL FIGURES PASS

The antenna checks took 6 minutes (channel) and 8 (top). The sign-off's
own antenna check passed the top with the channel's new abstract, whose
gate areas it now reads. The figures against release 1.7 (runs 041 and
043) are given in the following table.

================================ ================ ================
Figure                           Release 1.7      Release 1.8
================================ ================ ================
top setup, sign-off              +0.101           +0.197
top hold, sign-off               +0.061           +0.070
setup, flat                      +0.101           +0.197
hold, flat                       +0.037           +0.037
across the boundary, setup/hold  +0.846 / +0.219  +0.864 / +0.255
flat skew, slow / typ / fast     0.599 / 0.476 /  0.555 / 0.437 /
                                 0.380            0.350
insertion, top / channel sinks   2.776 / 3.148    2.766 / 3.116
hold share, top                  4.74% (399)      4.98% (419)
top cell area, sign-off          141,389 um2      142,282 um2
IR drop, top                     0.144%           0.144%
power at the workload            191.1 mW         190.8 mW
view check, worst pessimistic    0.052 / 0.047    0.052 / 0.049
setup / hold
================================ ================ ================

The top's thinnest setup is still the AHB read from ahb_haddr[3], now to
ahb_hrdata[2], and its thinnest hold is now the observation SRAM's read
enable, u_observe1.u_macro/B_REN, at the fast corner. The view check's
pessimistic residues moved to other reg_rdata pins; the pending rows give
run 047's figures.

4 Release bars and hand-off
===========================

On run 047's build ``signoff run --release`` gave::

    SIGNOFF PASS ibfb_channel: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS ibfb: 32 passed; not applicable: frozen, rebuilt

The channel's mutant draw caught 27 of 30 and 19 of 20, with survivors 3,
5 and 17 and control survivor 90, as in run 044. The top's caught 28 of 30
and 19 of 20, with survivors 2 and 8 and control survivor 106, as in run
044. Each survivor is argued in the verification document, section 6.
The top's release run took 45 minutes beside the hand-off and local CI.

Run 046's build, whose databases are run 047's, took the hand-off at
7b1be07: ``make -j 3 handoff`` read back all 20 views (HANDOFF PASS, 21
minutes), ``make handoff-check`` passed (HANDOFF PASS, 20 views), and
``make model-check`` gave MODEL CHECK PASS with 0 misses and 12 residues
(0.026 to 0.030 ns, each the guard on the earliest clock-to-output of a
model). The block's earliest clock-to-output at the fast corner moved from
kick_data[10] to kick_data[15], at the same 0.026 ns, and the pending rows
give it. The block's LEF carries a gate area on 182 of its 183 inputs; the
other, ahb_htrans[0], reaches no gate. The channel's LEF carries one on all
93 inputs.

Commits b6b9642 and 13f41dc change only comments of flow/edge_diodes.tcl
and documents. With each, the top's clock tree stage ran again on run
046's databases and gave the same 4_cts.odb (9f576474), so no later stage
ran. The local ``.ci/run`` at b6b9642 gave ``17 passed, 0 failed`` in 19
minutes, fault_antenna_gds included.

5 Checks not run
================

- The grade's levels (``ibfb_channel_g128``, ``ibfb_g128``) were not built,
  signed off or checked on GDS on the present sources. They take the same
  diode steps and abstract as the release.
- The kit's own antenna.drc, the deck that the strict copy is made from,
  was not run on these layouts.
- The check names a gate by the instance that holds it, not by its net.
  The nets in sections 1 and 2 were found by reading the databases.
