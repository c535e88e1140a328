=====================================================================
032 Release 1.5: the 128 MHz grade
=====================================================================

This record holds runs 032 to 037, the first implementation of the 128 MHz
grade (clk_smp 7.8125 ns, specification section 17) at the levels
``ibfb_channel_g128`` and ``ibfb_g128``. Every build ran on the flow's 8
threads in /work/main's build folder, from the commits named below; the
clean build of the grade is run 037.

1 Release paths at the grade's constraints
==========================================

Run 030's channel and ECO top, with their sign-off parasitics, were timed at
the grade's constraints with the kit's cell library, one corner a session
(``sta``). The worst paths of each kind are in implementation section 14.1.
The channel read -0.039 ns at the slow corner, on the register read path
into a weight clock gate, and +0.171 and +0.215 ns at the two SRAM reads;
the top flat read +0.038 ns (AHB, unchanged), +0.175 ns into scan chain 7's
lockup latch and +0.280 ns at the sample inputs. Hold kept +0.037 ns flat at
the fast corner.

2 Channel without the SRAM step (run 032, commit ba73604)
=========================================================

Synthesis at 7.8125 ns gave the release's netlist byte for byte (ABC's
script maps without a delay target), 32,982 cells. The stages read as
follows (slow corner, func; the flow's estimates up to the tree, its own
extraction after routing).

=================== ========= ========= ========= ===============================
Stage               Setup     Hold      Cells     Note
=================== ========= ========= ========= ===============================
placement           +0.310    -0.568    32,060    ideal clocks, before repair
clock tree          +0.245    +0.027    34,705    60 SRAM captures under the 0.8
                                                  ns repair margin
global route        +0.226    +0.046              overflow 0, 2,262,067 um
routed (flat sta)   +0.227    +0.028              the 30 worst setup paths are
                                                  SRAM reads
=================== ========= ========= ========= ===============================

The read path gave up only 0.025 ns from the tree's estimates to the routed
extraction, and the register read paths, which the repair had left at
+0.826 ns on estimates, did not come near the reads once routed.

3 Channel with the SRAM clock one level ahead (run 033, commit cc0cd68)
=======================================================================

``flow/g128/sram_clock_ahead.tcl`` moved each SRAM's clock twin one tree
level up. Up to the tree the databases equal run 032's, MD5 for MD5. The
step's log:

.. code-block:: text

   u_history.u_macro clocked from clknet_4_3_0_clk_smp_regs ahead of clkbuf_6_12__f_clk_smp_regs (5 loads)
   u_notch_state.u_macro clocked from clknet_4_10_0_clk_smp_regs ahead of clkbuf_6_42__f_clk_smp_regs (5 loads)
   u_history.u_macro read setup 0.338 ns, read hold 2.189 ns, input hold A 0.081 ns, B 0.082 ns
   u_notch_state.u_macro read setup 0.359 ns, read hold 2.161 ns, input hold A 0.101 ns, B 0.241 ns

Routed, the reads read +0.371 and +0.336 ns (history, notch state) against
+0.246 and +0.227 ns in run 032. The channel's sign-off passed 28 checks at
setup +0.336 ns and hold +0.034 ns (fast), power 48.1 mW and IR drop 0.109%.
It failed two. Electrical read u_coeff.access_data[0]'s output at 310.8 fF
against 300 at the slow corner, which the flow's reports, extracted at
nominal capacitance, had not seen. The faults could not run, since the
own checks did not yet take the grade's levels (review finding G2).

4 Top, first tree (run 034, commit cc0cd68)
===========================================

The top's netlist equals release 1.4's ECO synthesis byte for byte (3,085
cells). After the tree and its steps the gate's reports read the following.

=========== ======== ======== ======== ======== ======== ========
Mode        Setup,   Setup,   Setup,   Hold,    Hold,    Hold,
            slow     typ      fast     slow     typ      fast
=========== ======== ======== ======== ======== ======== ========
func        +0.054   +1.127   +1.576   +0.289   +0.175   +0.102
shift       +14.813  +16.686  +17.385  +0.296   +0.172   +0.101
=========== ======== ======== ======== ======== ======== ========

The gate would pass, but with +0.054 ns at ahb_hrdata[19] (a
sg13g2_nand2_2 driving 0.207 pF, left alone by the repair at the release's
margin of 0) and +0.076 ns from computed_data[51] into scan chain 7's
lockup latch, a half-cycle path through nine sg13g2_buf_4 hops of 0.29 ns.
Both were taken to the next run before routing.

5 Top with its margins, channel with the electrical step (run 035, commit 6f44783)
===================================================================================

The grade top repairs with a setup margin of 0.2 ns and hops of
sg13g2_buf_8. After the tree the worst setup read +0.326 ns (slow, the
sample input pu_data[75]), hold at least +0.101 ns in both modes, and the
gate passed with no overflow. The channel's routed database got
``flow/g128/electrical_eco.tcl``, which sized u_coeff.access_data[0] to
sg13g2_sdfrbpq_2 and routed 5 nets again; two a221oi_1 outputs over the
slew limit only with the step's 3% margin were left, as it reports.

The top's sign-off of run 035 failed electrical on fanout: the routed clock
step had left two clk_smp branches with 10 and 9 loads against the kit's
limit of 8, through its span buffers and leaf twins. Its lvs check could not
judge the channel inside while the channel's own sign-off was running.
``flow/g128/clock_fanout.tcl``, a step after the top's routed repairs,
splits such nets over twins of their driver (run 036).

6 The grade signed off on the dev build (run 036, commit e05a276)
==================================================================

With the clock fanout step, the top was built again from its hold ECO. On
these databases both levels passed sign-off, the kit's cell library at
every corner.

.. code-block:: text

   SIGNOFF PASS ibfb_channel_g128: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS ibfb_g128: 31 passed; not applicable: frozen, rebuilt, record

Every own check of the grade passed: floorplan, hold share and hold report
of each level, scan flush of each level, four-state reset on the RTL and
on the final netlists, the channel's clock report (skew 0.345 ns, insertion
1.320 ns at the slow corner), flat timing in both modes at three corners
(FLAT TIMING PASS) and level figures (LEVEL FIGURES PASS). The view check
passed with six hold-pessimistic residues of 0.028 to 0.046 ns, which
signoff/pending lists as the release's are listed. Flat timing read the
following.

.. code-block:: text

   mode   corner    setup     hold  b.setup   b.hold    skew skew ch ins top  ins ch
   func   slow      0.163    0.217    0.830    0.717   0.566   0.335   2.723   3.093
   func   typ       1.190    0.102    1.935    0.393   0.448   0.241   1.710   2.031
   func   fast      1.631    0.034    2.534    0.176   0.364   0.183   1.144   1.415
   shift  slow     14.460    0.217   16.189    0.717
   shift  typ      17.261    0.102   17.298    0.393
   shift  fast     17.884    0.034   17.887    0.176

The before-and-after table against release 1.4 is in implementation
section 14.6. The stage checksums of the dev build are not those of a
clean build (section 7).

7 Clean builds (runs 037 and 038)
=================================

Run 037 is a clean ``make signoff-g128`` of e05a276 in a new checkout,
with ``build/`` and HOME empty and the locked limits beside it. Its
channel matched the dev build's MD5 up to the tree's own database
(``4_1_tree.odb``, 65a9e8c2) and differed from the tree stage's repair on
(``4_cts.before_sram_clock_ahead.odb`` bb7bdcdc against ecaef6b4 in runs
032 and 033, which agreed with each other). The dev build ran in a
checkout whose ``build/`` is a link to another folder, the clean one in a
plain folder; the cause was not found in this run.

Run 038 is a clean ``make signoff`` of a6a6757, the commit that made the
own checks take the grade's levels, run at the lowest CPU priority beside
the grade's runs. Its channel and release 1.3 top matched run 030's MD5 at
every stage (channel 9825ade0 to 97203487, top 460ac9a1 to a2702915), and
its channel's sign-off passed (``SIGNOFF PASS ibfb_channel: 30 passed``).

Run 037 took 109 minutes and exited with ``18 passed, 1 failed``: SIGNOFF
PASS at both levels and every own check but the view check, which failed
on eight pessimistic residues that had no rows at e05a276 (hold 0.028 to
0.050 ns, setup 0.053 ns at the slow corner). With the rows of a later
commit the same check passed on run 037's build (``VIEW CHECK PASS with 8
items open``). Run 037's figures: channel setup +0.338 ns and hold +0.035
ns, top setup +0.239 ns and hold +0.041 ns at sign-off; flat setup +0.239
ns, hold +0.035 ns, flat skew 0.541 ns, insertion 2.787 and 3.148 ns; hold
share 0.89% (331 cells) and 6.04% (505 cells); IR drop 0.109% and 0.166%;
power 206.2 mW. Stage MD5 of run 037 (channel, top): 1_synth.v 9825ade0,
6c350bdc; 3_place 4520c34e, 5747e463; 4_cts 04ee4c7a, 3fc37a7f; 5_2_route
e6f0c92a, 41b0c4fe; 6_final 2b6ddf94, ecafa1a2.

Run 038's top sign-off passed too (``SIGNOFF PASS ibfb: 31 passed``); the
run was in the ECO's build when the session ended, so release 1.4 was not
rebuilt at a6a6757.

8 Release bars and hand-off on the dev build
============================================

On run 036's build at a087a66, whose record rows are that build's:
``SIGNOFF PASS ibfb_channel_g128: 31 passed`` and ``SIGNOFF PASS ibfb_g128:
32 passed`` under ``--release``; ``make -j 4 handoff-g128`` HANDOFF PASS, 20
views read back; ``make handoff-check-g128`` HANDOFF PASS; ``make
model-check-g128`` MODEL CHECK PASS with 0 misses and 12 residues, each the
views' guard on an earliest clock to output (0.025 to 0.029 ns), listed in
signoff/pending. None of these ran on run 037's build.
