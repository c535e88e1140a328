=====================================================================
020 and 021 The top's clock plan: two clean builds of each commit
=====================================================================

Runs 020 and 021 build the top's clock plan of release 1.2 (implementation
document, sections 8.4 to 8.6). Each is two clean ``make signoff`` of one
commit, side by side on this machine, each in a new clone with ``build/``
and HOME empty (builds a and b). Both runs failed; what they found was
fixed in the next commit.

1 Run 020, commit 1a8bc23
=========================

Both builds ran from 11:52 UTC and ended with exit 2 after 41 minutes
(``9 passed, 9 failed``): the channel was built and signed off (SIGNOFF
PASS, 30 checks), and the top's tree stage stopped at its span check::

    clock tree: clock net clknet_3_5_0_ahb_clock (sg13g2_buf_8, sinks) spans 361.9 um, limit 300.0 um
    clock tree: clock net clknet_3_3_0_ahb_clock (sg13g2_buf_8, sinks) spans 334.7 um, limit 300.0 um
    clock tree: 366 clock nets, longest span 559.4 um, 2 over their limit

The tree builder had hung two clk_ahb registers (``u_bridge.held_word[3]``
and ``ahb_hrdata[16]``) on level-3 branches beside their leaf buffers, so
that those branch nets reached sinks over more than the leaf limit. Commit
c0f52c5 moves each sink on a branch to a leaf within the limit, or to a
twin leaf at the sink.

Both builds gave the same databases at every stage that they reached, at
both levels (MD5, first ten digits):

============== ================= =================
Stage          ibfb_channel      ibfb
============== ================= =================
2_1_scan.odb                     3aa99e2274
3_place.odb    f729c0a2da        3cbb9261f2
4_1_tree.odb   3632d1d00e        b6605fe305
4_cts.odb      9d73ced47e
5_2_route.odb  68e66dd470
6_final.odb    56a519e3ef
6_final.v      8ec82c18c0
============== ================= =================

The channel's tree is the one that flow/stage_env.sh gave five times on
run 018's placement (run 019, section 3), and not the rebuild's. The top's
``2_1_scan.odb`` equals the rebuild's, so the top's scan stage does not
follow the channel's tree.

The top step that moves the clk_ahb registers into the strip moved 14 of
them, from y = 1,459 to 1,807 um to y = 298.6 um: eight ``ahb_hrdata``
output registers and six ``u_ahb.release_*`` input registers.

Build a's top was then rebuilt from its tree stage with commit c0f52c5's
flow (``make final-top``, 10 minutes). Its span check passed (366 clock
nets, longest 559.4 um), and ``signoff run`` on it failed two checks,
which run 021 met again (section 2). The span check's fault script ran on
this build: a register moved 800 um from its leaf stops the check at a
leaf net of 868.2 um.

2 Run 021, commit c0f52c5
=========================

Both builds ran from 12:56 UTC; each took 67 minutes and ended with exit
2 (``17 passed, 1 failed``). Every stage output of both levels is the
same in both builds (top: ``4_cts.odb`` 8326af9942, ``5_2_route.odb``
567069ec5b, ``6_final.odb`` 37798400ea, ``6_final.v`` 30c61187fb;
channel as in run 020).

The channel passed sign-off (30 checks). The top's sign-off failed three
items:

- LVS, macro edge: 2,328 faults, "a wire touches its inner Metal1" along
  y = 166.3 to 170.1 um inside both observation SRAMs; DRC: 2,112 M1.b
  and 8 M1.e markers along the same line. The floorplan placed the clk_smp
  multiplexer on row 42 (y = 166.32 um) before ``cut_rows``, which then
  left that row whole (``ROW_42 contains 1 placed instances and will not
  be cut``), so its Metal1 rails ran through both SRAMs. Commit 5de33f5
  cuts the rows before the multiplexers are placed, each on the row
  segment that holds it.
- SDC, input delay in func: rst_ahb_n has the AHB inputs' delays, which
  no port budget of the sign-off configuration named. Commit 5de33f5 gives
  rst_ahb_n the ahb_* ports' budget, [0, 10] ns.

Every other check passed. The clock figures of the plan, from build a
(build b gives the same):

================================= ============= ====================================
Figure                            Margin        Run 021
================================= ============= ====================================
register clock pin slew, typical  130 ps        62.9 ps (bridge_rdata[13]), was
                                                133.5 ps in run 018
insertion, top sinks, slow (flat) 2.9 ns        2.782 ns
flat skew slow / typ / fast       0.6 ns        0.522 / 0.414 / 0.330 ns
insertion, channel sinks, slow    5.1 ns        3.156 ns
                                  (target)
port skew clk_ahb, slow           0.6 ns        0.122 ns
                                  (sign-off)
port skew in shift, slow          1.2 ns        0.315 ns
                                  (sign-off)
================================= ============= ====================================

The routed clock step found no register clock pin over 0.2 ns at the slow
corner (its slew repair had nothing to do), placed 93 delay buffers, and
read its latest register at 2.775 ns against its goal of 2.85 ns. Its span
check read 459 clock nets, the longest 559.4 um, none over its limit.
Sign-off's worst setup slack of the top was +0.183 ns (func, slow,
``pu_valid`` to ``u_align.valid_pin``) and its hold +0.038 ns (fast);
flat timing read setup +0.112 ns (func, slow) and hold +0.025 ns (fast).
The top's hold share was 5.24%.
