=====================================================================
043 Release 1.7: flat timing with whole boundary nets
=====================================================================

This record holds runs 043 and 044. Run 043 is a ``make signoff`` of commit 5129c2c in a copy
of run 041's checkout and build under /var/cache, with HOME empty and the
locked limits beside it, on the flow's 8 threads. The commits since 04794a4
change the flat sessions' parasitics read (a16727f), the bridge's comments
and the documents, so the only stage that ran again was the top's
synthesis, whose netlist came out the same (d4b8f4f5), and every database
is run 041's. The pending list of 0954b09 was put in place before the view
check ran. The hand-off views and the model check were then run on the same
build.

1 Cause
=======

Run 041's view check failed at u_channel3/reg_rdata[5], where the view's
hold slack at the slow corner lay 0.010 ns above flat timing. The two
sessions' paths to bridge_rdata[5] agree up to the channel's pin, and the
view's arrival at the first gate outside, wire4020/A, was 0.004 ns later
with a slew 0.037 ns slower, which slowed that buffer by 0.006 ns. The
view's pin saw 0.242 pF, the model's 0.203 pF of wire inside the channel
and 0.039 pF outside. The flat session drove only 0.230 pF from the
channel's output buffer::

    view:  Pi model C2=0.20989 Rpi=0.14155 C1=0.03223, Ceff=0.24191
    flat:  Pi model C2=0.01897 Rpi=0.39566 C1=0.21111, Ceff=0.20223

With that net's D_NET alone read under ``-path u_channel3``, its reduced
total was 0.170 pF at a C_UNIT of 1 pF, against 0.181 pF in the D_NET. The missing 0.0108 pF is exactly the two coupling capacitors on the
port node (0.00554 and 0.00522 pF). OpenSTA grounds each coupling capacitor
as it reads it, but under ``-path`` it takes the port's hierarchical pin
for a node of the net outside and drops the capacitor. A ground capacitor
on the same node was kept. With ``-keep_capacitive_coupling`` the total was
0.20322 pF, the D_NET's 0.181446 pF times 1.12, and with the top's SPEF
read first the joined net carried 0.23347 pF of wire, the sum of both
D_NETs.

The channel's views are not at fault: ``flow/views.tcl`` times the channel
as the design itself, where the port node is read correctly. The flat
sessions of ``flat_timing.py``, the hand-off's block models and the model
check all read the channel's SPEF under ``-path``, so every boundary net
in them was light by its port couplings.

2 Mend
======

``scripts/joined_parasitics.tcl`` reads the top's SPEF and then the
channel's under each instance with ``-keep_capacitive_coupling``. After the
last read it checks that each net joined across a channel pin carries the
total of its top D_NET and of the channel D_NETs behind its pins, within
0.1%. The three scripts use it, and ``flat_timing.py`` and
``model_check.py`` fail a session that does not report the check. ``make
fault-joined-parasitics`` reads the channel's SPEF the old way, and the
check stops::

    fault: channel parasitics read without -keep_capacitive_coupling
    Error: joined_parasitics_grounded.tcl, 28 joined net reg_rdata[7] carries 0.26592 pF of wire, its SPEF files 0.26657 pF

With the mend every flat session reads::

    Nets joined across the channel pins: 547, wire capacitance within 0.000001 pF of the totals in both SPEF files

The channel's views were written again from run 041's database with the
changed comment in ``flow/derate_view.py`` and came out the same at every
file.

3 Results
=========

Run 043's ``make signoff`` took 99 minutes, on a machine shared with the
hand-off, the model check and a local CI run, and ended with ``19 passed,
0 failed``. Every database kept run 041's MD5 (top 1_synth.v d4b8f4f5,
6_final.odb a29779be, channel 6_final.odb 97203487), and the sign-off rows
that it recorded equal run 041's::

    SIGNOFF PASS ibfb_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ibfb: 31 passed; not applicable: frozen, rebuilt, record
    FLAT TIMING PASS
    VIEW CHECK PASS with 8 items open in signoff/pending
    SCAN PASS  8 chains of 2557, 2557, 2557, 2557, 2557, 2557, 2557, 2562 cycles, 20453 flops
    HOLD REPORT ibfb: 4.74% in 399 cells
    LEVEL FIGURES PASS

Every item of flat timing reads the same to the picosecond as in run 041.
The worst hold at the fast corner is the same scan path into the shadow
coefficient bank, now in channel 1 at +0.037 ns, where run 041 named the
one of channel 2. The view check against the two flat readings is given in
the following table, in ns, as the view's slack less the flat one.

=============================== ======================= =======================
Item                            Run 041                 Run 043
=============================== ======================= =======================
hold, optimistic, slow          +0.010 (u_channel3/     none
                                reg_rdata[5]), fails
hold, least pessimistic output, +0.010                  -0.005 (u_channel3/
slow                                                    reg_rdata[6])
hold, pessimistic, slow / typ / -0.027 / -0.037 /       -0.027 / -0.037 /
fast                            -0.047                  -0.047
setup, pessimistic, slow        -0.075 (u_channel1/     -0.052 (u_channel0/
                                reg_rdata[5])           reg_rdata[10])
setup, pessimistic, typ         -0.055, a residue       -0.042, within 0.050
setup, optimistic, fast         +0.010                  +0.010
=============================== ======================= =======================

The flat hold slack at u_channel3/reg_rdata[5] went from 3.088 to
3.122 ns, against the view's 3.099 ns. The two typical-corner setup rows
of the pending list covered no miss any more and were removed, and the
other eight give run 043's figures.

On the same build ``make -j 3 handoff`` took 35 minutes and read back all
20 views (``HANDOFF PASS: 20 views read back``), and ``make model-check``
gave ``MODEL CHECK PASS with 12 residues open in signoff/pending: 0
misses, 12 residues`` with the figures of run 041. Every block session of
both reported ``547 0.000001`` for the joined nets. Against run 041's, the
block's models of the typical corner (func and shift) each changed in one
value, a clock tree path, by 0.00001 ns, and the other four are the same
files.

4 Run 044, a clean build
========================

Run 044 is a ``make signoff`` of commit e88a2b8, the last of the mend and
its records, in a fresh clone under /var/cache with an empty ``build/``,
HOME empty and the locked limits beside it, on the flow's 8 threads. It
took 91 minutes, the first 22 of them beside a local CI run, and ended
with ``19 passed, 0 failed``. Each database in run 041's table of MD5
sums (synthesis, placement, tree, route and final, at both levels) came
out the same (channel 6_final.odb 97203487, top 6_final.odb a29779be), the
sign-off rows that it wrote left runs/signoff.csv unchanged, and each
figure of flat timing and of the view check that this record and the
README give reads as in run 043 (run 043's full reports are gone with its
build)::

    SIGNOFF PASS ibfb_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ibfb: 31 passed; not applicable: frozen, rebuilt, record
    FLAT TIMING PASS
    VIEW CHECK PASS with 8 items open in signoff/pending

On run 044's build the following were then run from the same checkout:

- ``signoff run signoff/ibfb_channel.toml --release -j 4`` and ``signoff
  run signoff/ibfb.toml --release -j 8``, side by side, in 10 and 34
  minutes::

      SIGNOFF PASS ibfb_channel: 31 passed; not applicable: frozen, rebuilt, levels
      SIGNOFF PASS ibfb: 32 passed; not applicable: frozen, rebuilt

  The channel's mutant draw caught 27 of 30 and 19 of 20 (survivors 3, 5,
  17 and control 90), and the top's 28 of 30 and 19 of 20 (survivors 2, 8
  and control 106), the survivors of run 041's release run, each argued in
  the verification document, section 6.
- ``make -j 3 handoff``, 28 minutes: ``HANDOFF PASS: 20 views read back``.
  Every block session reported ``547 0.000001`` for the joined nets.
- ``make handoff-check``, on its own, 40 seconds: ``HANDOFF PASS: 20 views
  read back``, with the block's own sessions at setup +0.101 ns (slow)
  and hold +0.061 ns (fast), and the partition's at +0.623 ns and
  +0.037 ns.
- ``make model-check``, 10 minutes: ``MODEL CHECK PASS with 12 residues
  open in signoff/pending: 0 misses, 12 residues``, every residue at the
  figure that its row gives.

5 Checks not run
================

- The grade's flat timing and view check (run 036) were not run again with
  the mended read, and the grade's levels were not built on the present
  sources.
- Run 044's hand-off views were not compared file by file with run 043's,
  whose build is gone; the model check and the read-back judge them.
- The stricter antenna deck of the closing notes was not run on this GDS.
