=====================================
Holyoke-IBFB design review
=====================================

1 Findings on the plan
======================

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each finding is given in the following table with
its failing case, severity, the fix now in the specification, and the test or
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Insertion of 3.0 ns at top sinks and 5.1 ns at channel sinks put
       boundary registers 2.1 ns apart against a 0.7 ns skew limit, with no
       corner stated. The offset cost hold buffers on 320 boundary bits and
       broke scan_out setup in shift.
     - high
     - Insertion delays are slow-corner maxima from the clk_smp port. Skew is
       0.5 ns within a channel and 0.7 ns over all clk_smp sinks flat, at every
       corner, so the channel's own tree stays under about 1.8 ns.
     - clock skew and insertion script per level and flat, each corner;
       hold-buffer share per level
   * - R2
     - Latency was counted in edges, not pin to pin, so N = 19 (173.8 ns)
       would have passed a limit of 20. The alignment output register was
       missing from the budget.
     - high
     - Latency is N + 2 cycles pin to pin, at most 20. The budget is N = 17
       (specification, section 5.2).
     - testbench run latency (impulse at alignment 3) and FIGURE
       latency_cycles of the workload run
   * - R3
     - After reset the notch read random SRAM state and fed it back, so kicks
       stayed unknown in simulation and saturated for about 2^15 turns in
       silicon.
     - high
     - A priming turn after every slot sequence break zeroes notch reads and
       last-turn samples, with kick_valid low (specification, section 4.1).
     - testbench runs reset_smp and markers; gate-level runs from random and
       all-ones starts; four-state reset simulation
   * - R4
     - An AHB write raised the request, rst_smp_n pulsed, and the sample side
       then executed the write that the slave had answered with ERROR. A
       clk_ahb reset cleared the held address mid-request. A stopped sample
       clock hung the bus.
     - high
     - Held address and data take no reset. Each side waits for the other's
       line after its own reset. ERROR while clk_smp is in reset and after a
       1,024-cycle timeout (specification, section 10).
     - testbench runs reset_smp and reset_ahb
   * - R5
     - With registers at the pins, offset -3 read last turn's state and -4
       read and wrote one address in one cycle.
     - high
     - The notch read returns the newest state of its slot, from the write
       pipeline where the write has not reached the SRAM.
     - testbench run notch_offsets (-16 to +15, and -1 to -6 on every slice);
       SRAM wrapper assertion
   * - R6
     - Last turn's slot (s + h) at s = 510 and h = 5 is 1,019 slots old,
       while the memory already holds this turn's slot 3.
     - medium
     - A'(n) is the newest stored sample of slot (s + h) mod 512.
     - testbench run history (h = 15 across wraps)
   * - R7
     - Offsets were loaded at the combiner but used earlier, so the first
       slots of a turn mixed old offsets with new weights.
     - medium
     - Each field loads when slot 0 reaches the stage that first uses it
       (specification, section 6.2).
     - testbench run swap (every field of every slice changed)
   * - R8
     - The armed flag cleared before the late stages loaded, so a retried
       shadow write reached the gain stage's shadow before it was copied.
     - medium
     - SWAP_ARMED and its ERROR response last until every channel reports
       that its gain stage has loaded.
     - testbench run swap (arm at every count of the last 16, shadow writes
       around the boundary)
   * - R9
     - A marker restart made a new read address equal an in-flight write
       address in the history SRAM, which has no collision logic.
     - medium
     - The SRAM wrapper compares addresses in its pin registers and returns
       the write data on a match.
     - testbench run markers with the wrapper's assertion on
   * - R10
     - SRAM pin timing was misread: 0.85 ns was the address hold time, and
       clock to DOUT of 6.62 ns leaves about 0.9 ns.
     - medium
     - Registers at the pins, hold delay budgeted, each SRAM clocked from its
       capture registers' branch.
     - placed and routed timing at slow and fast corners; hold-buffer share
   * - R11
     - The last lockup latch drove scan_out with about -0.5 ns of slack in
       shift.
     - medium
     - Every chain ends in a rising-edge register in the top beside its
       scan_out pin.
     - shift-mode timing at the top; scan shift simulation
   * - R12
     - 3,500 coefficient scan flops alone took 224,000 um2, so the channel
       would have started near 56%.
     - medium
     - Estimate of 451,000 um2 and a first outline of about 1,000 x 1,400 um,
       replaced by the first synthesis.
     - cell and area count at first synthesis; floorplan check in CI

2 Second review of the plan
===========================

A second reading of the plan found the cases in the following table. Each is
now settled in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Reset ends mid-turn and the first marker restarts the counter at count
       200. A fixed 512-cycle priming then ends with slots 311 to 511 never
       written, and the next reads return power-up data with kick_valid high.
     - high
     - Every slot sequence break restarts priming, which ends only after 512
       consecutive slots. The priming flag travels with the slot
       (specification, sections 3.3 and 4.1).
     - testbench run markers (marker right after priming started)
   * - S2
     - After a bridge timeout the slave loads a new access while the sample
       side still holds the old one. When clk_smp restarts, the old access's
       acknowledge completes the new one with OKAY, and the new write is lost.
     - high
     - After a timeout the request and held data are kept, and every bridge
       access gets ERROR until the acknowledge has risen and fallen or a
       clk_smp reset was seen (specification, section 10).
     - testbench run reset_smp (stopped clock, then a new access)
   * - S3
     - With pickup A at alignment 0 and B at 3, one valid bit delayed with A
       marks B's bad sample valid. The effect of an invalid slice on the notch
       was open.
     - medium
     - A valid copy is delayed with each pickup and the two are ANDed. An
       invalid slice counts as zero in combiner and history, writes r back
       unchanged and gives kick_valid low (specification, section 4.2). Since
       channels can then differ, kick_valid has one bit per channel.
     - testbench run invalid
   * - S4
     - A swap armed before an early marker waited for the next wrap, and two
       markers per turn blocked it for good.
     - medium
     - Every slot 0 is a turn boundary, whether a wrap or a marker caused it,
       and the swap decision is taken in the cycle the counter restarts
       (specification, sections 3.2 and 6.2).
     - testbench run markers (swap armed before an early marker)

3 Findings on the implementation
================================

A clean build of release 1.0 (commit 2d5d2b9, ``make signoff`` with
``build/`` empty), run 014's model check, the builds of runs 015 to 017, the
rebuild of release 1.1 (run 019) and the builds of runs 020 to 024 found
the cases in the following table. Each is closed in the flow, the
constraints, the testbench or the project's own checks, and the run or
test that closes it is given.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Closed by
   * - I1
     - ``make signoff`` built the top at half the thread count of a
       stage-by-stage build, so a clean build did not give run 014's
       databases: the top's sign-off failed and its figures differed.
     - high
     - Every stage runs on 8 threads, whatever the caller sets. Placement
       and the clock tree of the channel were rebuilt at 8 threads and
       equal run 014's cell for cell.
     - run 015 (clean ``make signoff``)
   * - I2
     - The tree step chose the register tree's delay on placement estimates
       that sat on the 0.7 ns line. One stage less in the clean build gave
       a flat clk_smp skew of 0.781 ns at the slow corner.
     - high
     - A clock step on the routed top delays the early register sinks on
       sign-off's extraction, against the channels' latest sink less
       0.55 ns and under 2.93 ns (implementation document, section 8.3).
     - run 015 (flat timing); trial on run 014's top, skew 0.535 ns; run
       017, final build (flat skew 0.537 ns at the slow corner)
   * - I3
     - A scan lockup latch's clock pin read 160.68 ps against 150 ps at the
       typical corner (``scan_chain_7_lockup_to_clk_smp/GATE_N``), because
       the latch stood beside the next clock's first flop and hung alone on
       a long branch of the launching clock's tree.
     - high
     - Each lockup latch between the top's clocks is placed beside the last
       flop of the launching clock, among that clock's sinks.
     - run 015 (top sign-off, clocks)
   * - I4
     - The channel's register read path (``access_address`` decode into the
       ``reg_rdata`` mux) had a ``sg13g2_nor2_1`` driving 1.50 ns into a
       tree of ``sg13g2_buf_1``, +0.024 ns in flat timing, while the flow's
       estimates read it over 0.65 ns.
     - medium
     - The channel's setup repair after the tree and at global routing
       takes a margin of 0.8 ns, under which it sizes such drivers up.
     - run 015 (flat timing)
   * - I5
     - Two mutants of the channel's draw (reset synchronizer first stage
       stuck at 1, and bit 6 of the slice 3 weight B decode stuck at 0)
       change the channel's ports, but the channel was tested behind the
       top's AHB slave and sequencer, which never reach them.
     - medium
     - The channel has a testbench of its own within its port contract
       (interface document, section 6), which writes and reads every word
       of the address field and releases reset with the tolerated skew.
     - channel testbench runs reset and registers; mutants 27 of 30
   * - I6
     - The block's Liberty models left out the SDC's 5% derates (setup slack
       at the inputs up to 0.434 ns and hold up to 0.293 ns better than the
       block's own timing) and gave clk_smp's latency as the path to the
       channels' clock pins (1.425 ns at the slow corner, against registers
       clocked at 2.25 to 2.85 ns).
     - high
     - The block is timed flat for its models, with the channel's netlist
       and parasitics under each instance, and every figure is measured
       with the derates to the block's real registers (implementation
       document, section 12.2).
     - ``make model-check`` (run 015's records)
   * - I7
     - The partition's models were 0.025 ns optimistic for hold against a
       tolerance of 0.010 ns, and their earliest clock-to-output was up to
       0.057 ns late, since each output had only its latest arc.
     - high
     - Each view carries an early and a late clock-to-output arc, measured
       at each load, and its checks are measured in the same session
       (implementation document, section 12.1).
     - ``make model-check`` and ``make view-check`` (run 015's records)
   * - I8
     - 819 of 1,180 of the partition's pin slacks differed from flat timing
       by more than 0.05 ns at the slow corner, because the views' checks
       were scalars taken at zero input slew, while the top's nets bring up
       to 1.50 ns to a pin.
     - medium
     - Each check is a table over input slews from 0 to 2.0 ns, so the top
       interpolates at the slew its net gives.
     - ``make view-check`` (run 015's records)
   * - I9
     - The clean build of run 015 missed setup at sign-off by 0.029 ns (flat
       0.140 ns) from ``u_bridge.held_word[9]`` to ``bridge_rdata[8]``: the
       shift hold repair had put four delay cells (2.85 ns) on the bridge's
       crossing, whose func bound of 8.474 ns counts no clock latency, and
       no setup repair followed the routed clock step.
     - high
     - The clk_ahb tree is delayed in shift toward the clk_smp tree before
       the shift hold repair, and the routed clock step repairs setup after
       its edits with a margin of 0.1 ns (implementation document, section
       8.3).
     - run 017 (clean ``make signoff``)
   * - I10
     - Port skew in shift read 1.39 ns against 1.2 ns at the slow corner in
       the clean build of run 015 (``ahb_hrdata[17]`` 1.39 ns before the mean
       clk_scan arrival), since the clk_ahb tree came 0.26 ns earlier than in
       run 016 and nothing bounded it.
     - high
     - Stages ahead of the clk_ahb multiplexer's clk_scan input bring the
       port skew to 0.8 ns on placement estimates, and again to 0.95 ns on
       sign-off's extraction in the shift ECO (implementation document,
       section 8.3).
     - run 017 (top sign-off, clocks)
   * - I11
     - ``u_kick_out.transport_valid[1]`` read 300.8 fF against 300 fF at
       sign-off in the clean build of run 015; the ECO's sizing took only
       drivers over their limit on its own extraction.
     - medium
     - The shift ECO finds each pin over its limit by the timer's name (the
       register, named with its bus index, had not been found at all) and
       sizes drivers with their wires' capacitance read 3% higher.
     - run 017, final build (top sign-off, electrical)
   * - I12
     - The routed clock step of the clean build of run 015 placed 275
       buffers and estimated its latest register at 2.913 ns, which flat
       timing read at 3.020 ns against the 3.0 ns insertion target: each
       buffer's new output net carried no parasitics and ran to where the
       buffer had been put.
     - medium
     - Each delay buffer is placed at its load, and the step's insertion goal
       is 2.93 ns.
     - run 017 (flat timing, insertion)
   * - I13
     - The channel's views read three pin slacks optimistic against flat
       timing in run 016, beyond the tolerances (hold 0.016 ns at
       reg_rdata[30], slow; 0.010 ns, typical; setup 0.059 ns at
       reg_rdata[4] in shift, fast). The view's output tables are measured at
       a load lumped at the pin, which a table over load cannot turn into the
       boundary net that the top drives from it.
     - medium
     - Each early clock-to-output arc is written 0.025 ns earlier and each
       late one 0.020 ns later than measured (implementation document,
       section 12.1).
     - run 017 (``make view-check``): the three items read within the
       tolerance; see I15
   * - I14
     - The clean build of commit 2e28fe3 failed the top's sign-off on the
       slew at u_observe0.u_macro/A_ADDR[5] and A_ADDR[2] (0.606 and
       0.603 ns against 0.595 ns, slow), each behind an
       ``sg13g2_dlygate4sd3_1`` hold cell, which the shift ECO's sizing
       skipped because the cell has no stronger variant.
     - high
     - A load whose slew such a driver misses gets an ``sg13g2_buf_4``
       beside it (commit 91fd8c5).
     - run 017, final build (top sign-off, electrical)
   * - I15
     - The channel's views read three pin slacks optimistic in shift in run
       017, beyond the tolerances: hold 0.080 ns at reg_rdata[16] (slow) and
       0.041 ns at reg_rdata[7] (fast), setup 0.075 ns at reg_rdata[6]
       (slow). They appeared with the top that delays the clk_ahb tree in
       shift.
     - medium
     - The cause lay in the flat side of the check, which read OpenSTA's
       slack property of the pin. In shift, where the channels and the
       registers that read them share clk_scan up to the clock
       multiplexers, that property carries only part of the clock
       reconvergence pessimism removal (1.962 ns at the driver of
       u_channel1/reg_rdata[16], whose worst hold path has 2.070 ns). Both
       sessions now read each pin by its worst path (commit e5ecfeb).
     - run 018 (``make view-check``): no optimistic item beyond the
       tolerance; a view made 0.060 ns late in its early arcs fails
   * - I16
     - A rebuild of release 1.1 on another machine failed the top's
       sign-off: a clk_ahb register drawn north of the strip read a clock
       pin slew of 155.87 ps against 150 ps (typical), and the top's
       insertion read 2.979 ns against 3.0 ns. Run 018 had passed with
       margins of 16.5 ps and 0.109 ns, no larger than the spread between
       builds.
     - high
     - The top's clocks are planned from the floorplan: multiplexers placed
       by the floorplan, clk_ahb and clk_scan trunks of ``sg13g2_buf_16``
       repeaters, the clk_ahb registers held in the strip, and every clock
       net held to a wire limit derived from the buffers' drive, with
       margins of 130 ps slew (typical), 2.9 ns insertion (slow) and
       0.6 ns flat skew (implementation document, sections 8.4 to 8.6).
     - run 021 (two clean builds): clock pin slew 62.9 ps, insertion
       2.782 ns, flat skew 0.522 ns; run 022 (two clean builds, both
       signed off): slew 60.1 and 67.0 ps, flat skew 0.527 and 0.528 ns,
       the insertion 2.927 and 2.939 ns over its margin, from a delay
       buffer that the routed clock step put at an SRAM's origin (placed
       at the pin since commit b8619ee, run 023); run 024 (two clean
       builds of 5c0104a, the same layout): slew 56.0 ps, insertion
       2.776 ns, flat skew 0.530 ns, no slew buffer in the routed clock
       step
   * - I17
     - The channel's clock tree step gave another tree from the same
       placement with a larger environment, in a checkout at a longer path,
       and in a full build from empty, at the same thread count (run 019,
       section 3), so one commit can give two layouts.
     - high
     - The flow's own script that hangs each SRAM's clock pin on a leaf
       took the first of two leaves of equal load in the order of the
       tool handles' text, which holds their addresses, and so chose at
       random between two trees (run 023: two trees in six runs of the
       stage from one placement). It now chooses by load, distance and
       name, the top's tree step removes buffers by name, and every stage
       runs in a fixed environment at a fixed path with fixed addresses
       (flow/stage_env.sh, commit 5c0104a). Each release is still built
       clean twice.
     - run 023 (six runs of the fixed stage, one tree); run 024 (two clean
       builds, the same databases at every stage of both levels)
   * - I18
     - rst_ahb_n also clears the AHB slave's flag for a transfer during
       reset release (``u_ahb.release_transfer``) without a synchronizer,
       and the constraints bounded that path with ``set_max_delay`` and a
       false hold path, so its release was not timed there.
     - medium
     - The interface asks for the release in the AHB inputs' window after a
       clk_ahb edge (Holyoke-IBFB interface, section 4); rst_ahb_n carries
       the AHB inputs' delays, and the bound and the false hold path apply
       to the synchronizer alone.
     - run 021: recovery and removal at the flag are timed from rst_ahb_n
       (probe on the routed top, placement parasitics: slack 7.87 and
       0.64 ns); sign-off of run 022
   * - I19
     - The tree builder hung two clk_ahb registers on level-3 branches, whose
       nets then reached sinks over 362 and 335 um against the leaf limit
       of 300 um (run 020).
     - medium
     - Each sink on a branch moves to a leaf within the limit or to a twin
       leaf at the sink (commit c0f52c5); the tree stage's span check
       stops the build on any net over its limit.
     - run 021 (span check: 366 clock nets, none over; a register moved
       800 um away fails it)
   * - I20
     - The floorplan placed the clk_smp multiplexer on its row before the
       rows were cut at the macros, and ``cut_rows`` left that row whole
       through both observation SRAMs: sign-off's LVS found 2,328 faults at
       their edge and DRC 2,120 Metal1 spacing markers (run 021).
     - high
     - The rows are cut before the multiplexers are placed, each on the row
       segment that holds it (commit 5de33f5).
     - run 022 (top sign-off, LVS and DRC)
   * - I21
     - The channel's hold report failed on both builds of run 024: it
       splits hold cells between steps by the count in each repair's log,
       and the ECO's log counted 4 hold buffers where the database had
       gained 7 cells from that one repair.
     - low
     - Where one step alone writes a database's new cells (the channel's
       tree and ECO stages), the databases name them and a log count that
       differs is printed beside them (commit 075cf10). At the top, the
       Makefile keeps a copy of the stage's database before each extra
       step, and the report reads each step's cells from the copies
       (commit 8497933).
     - run 024 (hold report on both builds at 075cf10); run 028 (the top's
       tree and ECO stages rebuilt with the copies); run 029 (the top's
       report by databases in a clean `make signoff` of aec536b: 184, 245,
       51, 1 and 0 cells by step); run 030 (the same on release 1.3's
       top and on the ECO's, with 0 cells in every ECO step)

4 Review of the release 1.4 change
==================================

Release 1.4 adds KICK_ENABLE, a per-channel enable of the kicks at the pins
(specification, section 4.4), as an ECO on release 1.3's routed top. The
plan's change was reviewed before its RTL against the requirements and the
plan alone. The change and each finding are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K0
     - The change itself: a register at 0x001C in the clk_smp group, enables
       in force loaded at the turn boundary of the kick stream, each kick pin
       the AND of its output register and its channel's enable, and the
       observation buffer still fed from the output registers.
     - (change)
     - Specification, sections 4.3, 4.4, 9.3, 10.1 and 11; interface,
       sections 3.1 and 3.3.
     - testbench run kick_enable (seven tests, specification section 4.4);
       model tests; ECO sign-off (SIGNOFF PASS, run 030)
   * - K1
     - The plan's port table gives kick_valid one bit, so KICK_ENABLE = 0xE
       could not drive channel 0's valid low alone.
     - high
     - None needed in the design: release 1.3 already has one kick_valid a
       channel, as the specification's kick output table and the interface's
       port table give. The plan's width was a fault of the plan.
     - testbench run kick_enable (a disabled channel's valid low while the
       others kick)
   * - K2
     - A write strobe raised after the start edge would load KICK_ENABLE one
       edge late, so a write started on B - 1 would miss the turn at B.
     - medium
     - The strobe is decoded in the cycle before the start edge and
       KICK_ENABLE loads on that edge W, as ALIGN does. The specification
       states W against B exactly.
     - enable_boundary (W = B - 3, B - 2, B - 1 and B); a planted one-edge
       delay fails it
   * - K3
     - The plan loaded the enables in force on the marker delay line alone,
       so a turn that ends by a wrap at slot 511, with no marker, never took
       a pending write.
     - medium
     - The enables load on every edge that returns the kick-slot count to 0,
       after a marker or a wrap (eco/rtl.patch).
     - enable_wrap and enable_markers; the marker-only RTL fails both
   * - K4
     - Each enable in force drives 17 gates against the kit's fanout limit
       of 8.
     - medium
     - The ECO's placement step splits every new driver's loads over
       buffers, at most 7 loads each, by position (20 buffers).
     - ECO sign-off (electrical check, run 030)
   * - K5
     - Set asynchronously by rst_smp_n in mid-turn, a disabled channel's
       enable would show the output and transport registers' kicks with
       valid high until the next edges.
     - low
     - No fault: the transport and output registers take the same
       asynchronous reset, so every kick pin is low from the assertion on.
     - enable_reset_smp; four-state reset simulation of the ECO

5 Review of the 128 MHz grade plan
==================================

Release 1.5 is the block at a clk_smp period of 7.8125 ns (specification,
section 17). Its plan (implementation document, sections 14.1 to 14.4) was
reviewed before the grade's first routed top, against the requirements and
the plan alone. The plan and each finding are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G0
     - The plan itself: release 1.4's RTL at the grade's period and budgets,
       release 1.3's floorplan, the release flow with the SRAMs clocked one
       tree level ahead, and a gate before each level's detailed routing.
     - (change)
     - Specification, section 17; interface, section 7; implementation,
       section 14.
     - grade sign-off of both levels; the grade's own checks
   * - G1
     - The gates before detailed routing were written in the plan but not
       enforced by the flow.
     - high
     - ``scripts/grade_gate.py``, an order-only prerequisite of each grade
       level's routing stage (implementation, section 14.4).
     - faults gate_placed_setup and gate_tree_hold of the grade's
       configurations; gate reports of runs 033 and 035
   * - G2
     - The project's own checks refused the grade's level names, so none of
       the grade's own figures could be measured and the grade's faults
       would fail.
     - high
     - The levels table gives each level's design, partition, settings and
       constraints, and every own check takes the grade's levels.
     - ``make signoff-g128``; the faults of both grade configurations
   * - G3
     - The SRAM clock step had no floor and measured neither the read's hold
       nor the read port's input hold, and it runs after the tree stage's
       repair, so hold buffers placed for the later clock stay.
     - medium
     - Floors of 0.1 ns setup and 0.5 ns hold on the read, both ports'
       input hold reported, the step seen to fail at a floor of 0.5 ns. The
       buffers stay, because the tree stage is the releases' own.
     - the step's log in runs 033 and later; hold share of the grade
       channel
   * - G4
     - The repair at the tree left the channel's register read paths alone
       (+0.826 ns on estimates, above the 0.8 ns margin), and the estimates
       read that path 0.6 ns high in run 014.
     - medium
     - None needed: routed, with the flow's extraction, the SRAM reads are
       the channel's 30 worst setup paths (run 032); sign-off times the
       rest.
     - grade channel sign-off, slack (run 033)
   * - G5
     - The channel's 5.0 ns port budgets were kept without saying so, and
       scan_out is captured at the top by a lockup latch at the half period,
       which the channel's own sign-off does not see.
     - medium
     - Implementation, section 14.1 states the budgets and the channel's
       2.56 ns share; the half-cycle boundary path is flat timing's.
     - flat timing of the grade, boundary setup
   * - G6
     - The thinnest top path, ahb_haddr to ahb_hrdata (+0.038 ns flat on
       release 1.4), had no stage assigned.
     - medium
     - The top's gate covers every path; the grade top repairs with a setup
       margin of 0.2 ns after the tree (run 034 read +0.054 ns there).
     - gate report of run 035; grade top sign-off
   * - G7
     - The grade's sign-off configurations name the kit's cell library
       without a stated reason, and cite a section that did not exist.
     - medium
     - The two libraries compared part by part (implementation, section
       14.5); the releases keep their configurations.
     - implementation, section 14.5
   * - G8
     - The plan's account of the lost 0.66 ns was wrong for port paths, and
       the held access crossing and the paths from the lockup latches were
       missing.
     - low
     - Implementation, section 14.1 gives the loss by kind of budget and the
       missing rows.
     - implementation, section 14.1
   * - G9
     - Several rows of the plan's path table named the wrong endpoint or
       corner.
     - low
     - The table gives setup and hold endpoints apart.
     - implementation, section 14.1

6 Review of the register bridge mend
====================================

Release 1.6 mends the register bridge (specification, section 10) for an
acknowledge that completed a later access after rst_ahb_n with clk_smp
stopped, and for the access result rewritten during rst_smp_n while the
clk_ahb side read it. The mended bridge was reviewed against the
specification, sections 9.3, 10 and 10.1, and its RTL, with a bridge-only
scratch testbench of the reviewer's own whose stopped clocks restart with a
rising edge. The change and each finding are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B0
     - The change itself: a raised request kept through rst_ahb_n until it
       is acknowledged, a tag on each request answered on the acknowledge
       line of that tag, and the result written only on the edge on which
       its acknowledge rises.
     - (change)
     - Specification, sections 9.3 and 10. Release 1.7 raises each request
       on its tag's own line and adds a decline line for each tag.
     - stale_restart, reset_completion; the bridge proof (verification,
       section 2.7)
   * - B1
     - A write is acknowledged, rst_ahb_n falls and clk_smp stops. The next
       access waits for the old acknowledge to fall, clk_smp restarts so
       that it falls within two cycles of the 1,024-cycle timeout, and the
       bridge is left blocked with no request or acknowledge to end it, so
       every later access gets ERROR.
     - fault
     - The block ends once no request, raise or acknowledge is left.
     - timeout_unblock
   * - B2
     - A read's synchronized acknowledge is high, rst_smp_n falls and
       clk_ahb stops before it completes the read. Back from reset, the
       clk_smp side finds the request raised and answered it with ERROR,
       rewriting the result near the restarting clk_ahb edge, which can
       split the slave's state and hang it.
     - fault
     - Release 1.7: such a request is declined on its own tag's decline
       line and the result is left as it is. The clk_ahb side completes on
       the earlier answer or ends the transfer with ERROR.
     - stopped_completion; the bridge proof of the result assertion
   * - B3
     - A flush request times out with clk_smp stopped, rst_smp_n falls and
       clk_ahb stops just after seeing it. Back from reset, the clk_smp
       side's answer to the old request arrived after the clk_ahb side had
       cleared the tag and raised a new request of the same tag, so that
       answer completed the new request, and a later ALIGN write was
       performed twice and read back its own data.
     - fault
     - Release 1.7: each request line has its own acknowledge and decline
       lines, and the lines alternate strictly, so the old request's answer
       names its own line and completes nothing else.
     - refused_flush
   * - B4
     - rst_ahb_n asserted within the setup time of the edge that raises a
       request and loads the held access: the request, which takes no
       clk_ahb reset, could rise over a held access that loaded in part.
     - hazard (reasoned)
     - The held access loads one edge before the request rises, from a
       flop that rst_ahb_n clears.
     - reasoning only; a zero-delay simulation can't show it
   * - B5
     - A request raised in the last cycles of rst_smp_n reaches the clk_smp
       side after it has left its reset wait and is performed, while the
       specification said such a request is not performed.
     - note
     - Section 10 says which requests are performed after a clk_smp reset.
     - request_at_release
