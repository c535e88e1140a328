=====================================================================
Run 023: what makes the channel's clock tree step give two trees
=====================================================================

1 The tree step from one placement
==================================

Run 023 began as two clean ``make signoff`` of commit caecbae (release 1.2
with the delay buffer placed at its load's pin, commit b8619ee). Both
builds gave the same channel databases up to ``5_1_grt.odb``, and their
tree, ``4_1_tree.odb`` 3632d1d0..., was that of every build of runs 020
and 021 and of run 022's build a. Build b was then stopped to free its
cores for the tests below; build a ran on to the end (section 3).

The channel's tree stage (flow/cts.tcl up to ``save_stage 4_1_tree``) was
run eighteen times on build a's ``3_place.odb`` (f729c0a2..., the same as
in every build since run 018), each in a build folder of its own, one at a
time, through flow/stage_env.sh on 8 threads. Each result is the MD5 of
``4_1_tree.odb``:

======================================================= ================================
Runs of the tree stage                                  4_1_tree.odb
======================================================= ================================
commit caecbae, six runs                                9ed1fc4d... in runs 1 and 3,
                                                        3632d1d0... in runs 2, 4, 5, 6
commit caecbae, six runs under ``setarch -R`` (address  3632d1d0... in all six
space layout randomisation off)
commit 5c0104a (this run's fix), six runs without       ed67e4e1... in all six
``setarch -R``
======================================================= ================================

The two trees of caecbae are the two seen in every build since run 019:
9ed1fc4d... is the rebuild's of run 019 and run 022's build b, 3632d1d0...
that of the other builds. The logs of runs 1 and 2 are the same line for
line up to one line of the flow's own script, which hangs the SRAMs' clock
pins on the tree after the tree builder has run::

  < u_notch_state.u_macro clocked beside clkbuf_leaf_132_clk_smp_regs (branch fanout 5)
  > u_notch_state.u_macro clocked beside clkbuf_leaf_29_clk_smp_regs (branch fanout 5)

The tree builder gave the same tree in every run. The script then chose,
for each SRAM, the leaf among its capture registers' leaves whose branch
has the fewest loads, and kept the first leaf of a tie. It took the
registers in the order of ``lsort -unique`` over their tool handles, whose
text holds each object's address, and the addresses move from run to run
with address space layout randomisation. u_notch_state's capture
registers hang on two leaves whose branches both have five loads, so the
order of two addresses chose between them.

2 The fix
=========

Commit 5c0104a makes the choice rest on the design alone:

- flow/cts.tcl sorts the capture registers by name, and takes the leaf by
  branch load, then by distance to the SRAM's clock pin, then by name. It
  now gives a third tree, ed67e4e1..., in which u_notch_state hangs beside
  clkbuf_leaf_91_clk_smp_regs, the nearer of the tied leaves.
- flow/top_tree_tune.tcl removes the top's old channel-pin buffers in the
  order of their names, not of their handles. The order of removal can
  decide which records later cells reuse. This one was found by reading
  the scripts for sorts of handles; no run showed it to change a result.
- flow/stage_env.sh runs each stage under ``setarch -R``, so that an
  order which still follows an address, in the flow's scripts or in the
  tools, is the same from run to run. It says so where the system refuses.

The test of section 1 ran the tree stage only. Whether whole builds of
5c0104a repeat is run 024's question.

3 Build a of caecbae
====================

Build a ran ``make signoff`` to its end (17:32 to 20:35 UTC), with the
tests of section 1 and the two builds of run 024 beside it, and exited 2
after 17 passed and 1 failed, the view check. Its channel is that of run 022's build a (the same tree and the
same channel figures). Its top differs from run 022's build a only by
commit b8619ee, which places each delay buffer of the routed clock step
at its load's pin.

================================= =====================================
Figure                            Build a of caecbae
================================= =====================================
ibfb_channel                      SIGNOFF PASS, 30 checks, setup
                                  +0.707 ns, hold +0.062 ns
ibfb                              SIGNOFF PASS, 31 checks, setup
                                  +0.459 ns (u_channel2/scan_out[6] to
                                  a lockup latch)
register clock pin slew, top,     60.1 ps (bridge_rdata[13])
typical
routed clock step                 no register clock pin over its slew
                                  goal; 127 delay buffers; 493 clock
                                  nets, longest 559.4 um, none over its
                                  limit (run 022 build a: two nets of
                                  629 and 598 um)
flat skew slow / typ / fast       0.522 / 0.421 / 0.343 ns
insertion, top sinks, slow        2.816 ns
                                  (scan_chain_1_lockup_to_u_channel0,
                                  ``GATE_N``; run 022 build a: 2.927 ns)
insertion, channel sinks, slow    3.187 ns
u_observe1.u_macro/A_CLK, slow    2.749 ns
hold share, channel / top         0.98% / 5.16%
view check                        FAIL: hold at u_channel0/reg_rdata[5]
                                  in shift at slow, 3.045 ns by the view
                                  and 3.034 ns flat, optimistic by
                                  0.010 ns as printed, beyond the
                                  tolerance of 0.010 ns (func: 3.035 ns
                                  flat, within it)
================================= =====================================

The routed clock step estimated its latest register at 2.779 ns before
its edits, as in run 022's build a, and flat timing read the top's latest
sink 0.037 ns later (run 022's build a: 0.148 ns). The difference of run
022 came from the delay buffer of u_observe1.u_macro/A_CLK, which the step
put at the macro's origin, on a new net that carried no parasitics when
the step read the sinks; routed, its two wires of 629 and 598 um made that
write clock the top's latest sink. With the buffer at the pin the SRAM's
write clock reads 2.749 ns flat and the latest top sink is a scan lockup
latch ahead of u_channel0.

The view check's miss lies less than 1 ps beyond its tolerance on a hold slack of
3 ns, at a pin whose view is built from the same channel database as in
run 022's build a, which passed; the top's edits changed the slew and
arrival at the pin. It is a miss all the same, and this build is not a
release candidate for that reason and because its commit predates the fix
of section 2.
