=====================================
Holyoke-IBFB verification
=====================================

1 Testbench
===========

The top ``ibfb`` is verified by the self-checking testbench ``ibfb_tb``,
written from the specification and the interface document. The design stands
once, as ``dut``, with no parameter override and no reference into it. Every
check is made at the block's ports: the kick pins, the AHB-Lite responses and
the register contents read back through the port. The partition
``ibfb_channel`` has a testbench of its own, which section 10 describes, and
the top's testbench still tests all four channels where they stand. The files
are listed in the following table.

========================= =====================================================
File                      Contents
========================= =====================================================
tb/ibfb_tb.sv             clocks, pins, case player, checks, channel model,
                          tests
tb/ahb_master.sv          AHB-Lite master, bus HREADY, protocol monitor
tb/run.sh                 Verilator build and runs, four at a time
tb/ibfb_bridge_formal.sv  harness of the proof of the bridge handshake
                          (section 2.7)
tb/ibfb_bridge_formal.sby SymbiYosys script of that proof and its covers
tb/ibfb_sync_formal.sv    the proof's model of ibfb_sync
tests/cases/NAME/         case files written by model/generate_cases.py
========================= =====================================================

1.1 Clocks, resets and pins
---------------------------

The clocks and resets are applied as given in the following table.

============ ================================================================
Port         Stimulus
============ ================================================================
clk_smp      period from ``+period_ns`` (8.474 ns); can be stopped low
clk_ahb      20 ns; one low phase can be stretched to place a rising edge,
             or by 400 ns to stop the clock in request_at_release; can be
             stopped low and restarted on a chosen rising edge in
             stopped_completion and refused_flush
clk_scan     held at 0, with scan_mode, scan_en and scan_in
rst_smp_n    low from time 0, released with rst_ahb_n after eight clk_ahb
             cycles; pulsed alone in reset_smp, request_at_release,
             reset_completion, stopped_completion and refused_flush
rst_ahb_n    low from time 0; pulsed alone for four or five clk_ahb cycles
             in reset_ahb, stale_acknowledge, stale_restart,
             timeout_unblock and refused_flush
============ ================================================================

Edge i is the clk_smp rising edge that captures stim line i. The testbench
drives pu_data, pu_valid and rev_marker at the falling edge before it, and
reads kick_data and kick_valid at the falling edge after edge j as kick line
j. Pickup data is random in the tests that do not play a case.

1.2 AHB master
--------------

The master runs queues of transfers, pipelined, and changes its outputs 1 ns
after the rising edge of clk_ahb. It takes the slave's outputs at the falling
edge and accepts any number of wait states up to 1,200 cycles, which is beyond
the bridge timeout. The bus HREADY into the slave is what an interconnect
gives: the slave's own HREADYOUT in its data phase and high otherwise. A queue
can hold HREADY low for its first cycles, as another slave's wait states
would, and can cancel the next transfer in the first cycle of an ERROR. A
reset of clk_ahb abandons the queue, as the master's own reset would.

1.3 Cases
---------

A case holds a stimulus, the expected kicks and a register program, all
written by the reference model's generator. Its files are read with
``$readmemh`` and are given in the following table.

========= ===================================================================
File      Contents
========= ===================================================================
meta.hex  lines S, program entries R, capture flag, first compared kick
          line, alignment of pickups 0 to 7
stim.hex  S lines: rev_marker (bit 113), pu_valid (bit 112), pu_data
kick.hex  S + 24 lines: kick_valid (bits 67:64), kick_data
regs.hex  R entries: line, operation, byte address, data
obs.hex   OBS0 words 0 to 511, then OBS1 words 0 to 511
========= ===================================================================

A case starts from a reset of both domains. The preamble entries run, the
pins stay at zero for at least 1,100 cycles after the release, and one line
with rev_marker high is driven just before line 0. The marker of line 0 then
restarts the count at slot 0 and starts priming. After line S - 1 the pins
are driven to zero. The program's operations start in file order, each when
its line is driven, and are given in the following table.

========= ===================================================================
Operation Action
========= ===================================================================
0         write, OKAY expected
1         write, then poll STATUS until SWAP_ARMED reads 0
2         read, OKAY and the given data expected
3         write, ERROR expected
4         poll STATUS until CAPTURE_DONE reads 1, then read both observation
          buffers back to back and compare with obs.hex
========= ===================================================================

A missing or short file, or a line count that differs from meta.hex, fails
the run.

The align, markers, invalid and observe cases set their alignments from one
pattern, rotated by two pickups from one case to the next, so that together
they play every pickup at every alignment from 0 to 3. The generator refuses
a set of cases that leaves some pickup without some alignment.

1.4 Checks in every run
-----------------------

The checks in the following table run in every run. A failure prints one line
(the first ten of each kind), and the run ends with ``BENCH FAIL`` or
``BENCH PASS``. A watchdog of simulated time ends a run that hangs.

================================ ============================================
Check                            Rule
================================ ============================================
kicks of a case                  every kick line from meta word 3 on equals
                                 kick.hex, all 68 bits; earlier lines have
                                 kick_valid low and kick zero
kick zero when invalid           each channel's kick is zero whenever its
                                 kick_valid is low, in every cycle
kicks in reset                   kick_valid low and kicks zero from the
                                 second clk_smp falling edge of rst_smp_n on
slave in reset                   HREADYOUT high and HRESP low while
                                 rst_ahb_n is asserted
ERROR response                   two cycles, HRESP high in both and
                                 HREADYOUT low in the first
idle slave                       no wait state and no ERROR outside the
                                 slave's data phase
IDLE and BUSY                    zero-wait OKAY
read data bus                    ahb_hrdata zero from the second clk_ahb
                                 falling edge of rst_ahb_n on, unchanged
                                 except in the last cycle of an OKAY
                                 transfer, and after a write the value of
                                 the specification's read data table
register program                 responses, read data and STATUS polls of
                                 the case; SWAP_ARMED clears within 2,200
                                 cycles, CAPTURE_DONE sets within 3,000
================================ ============================================

2 Runs
======

There are twelve runs, each selected by ``+test=NAME``, and the sign-off tool
takes all of them. A run carries one test or several in turn, and each test
can also be selected alone by its name. The tests of one run start four
clk_ahb cycles apart, so that each finds the bridge idle, as at the start of
a run. The runs are given in the following table.

================ =============================================================
Run              Tests, in order
================ =============================================================
workload         workload, which plays the workload and the latency case
align            align
notch_offsets    notch_offsets
history          history
swap             swap, with the arm race
markers          markers
invalid          invalid
saturation       saturation
power_up_ahb     ahb_power_up, ahb
reset_smp_bridge reset_completion, request_at_release, reset_smp,
                 stopped_completion, reset_sweep
reset_ahb_bridge stale_restart, stale_acknowledge, reset_ahb,
                 timeout_unblock, refused_flush
kick_enable      enable_register, enable_boundary, enable_wrap,
                 enable_markers, enable_observe, enable_reset_ahb,
                 enable_reset_smp
================ =============================================================

What each test plays and checks, and what it covers, is given in the
following table. Sections refer to the specification unless the interface
document is named, and the last column names the design-review finding,
second-review case or weakness of section 7.

.. list-table::
   :header-rows: 1
   :widths: 13 22 41 12 12

   * - Test
     - Stimulus
     - Checks
     - Sections
     - Review
   * - workload
     - workload case, then latency case
     - five turns of random samples on a random set; kicks; FIGURE
       slices_per_cycle and latency_cycles
     - 2, 5
     - R2
   * - latency
     - latency case
     - impulse at alignment 3 on every pickup, first changed kick on line
       700 + 17; FIGURE latency_cycles
     - 5.1, 5.2
     - R2
   * - align
     - align case
     - alignments 0 to 3 mixed over the pickups, invalid lines
     - 7, 4.2
     -
   * - notch_offsets
     - notch_offsets case
     - notch offsets -16 to -1 in channel 0 and 0 to 15 in channel 1, -1 to
       -6 on every slice of channel 2, notch shifts up to 15 swapped in each
       turn
     - 2.3, 5.3, 8
     - R5
   * - history
     - history case
     - history offset 15 on every slice across wraps without a marker
     - 2.1, 3.2
     - R6
   * - swap
     - swap case, then the arm race (section 2.1)
     - every field of every slice changed at one swap, every word of the new
       set distinct within and across the pages and read back before the
       case; ARM_SWAP while armed; refused shadow write and its readback; arm
       race
     - 6
     - R7, R8
   * - markers
     - markers case
     - early, late, missing and repeated markers; MARKER_FAULT set and
       cleared; marker restart during priming; swap armed before an early
       marker
     - 3, 4.1, 6.2
     - R9, S1, S4
   * - invalid
     - invalid case
     - single and runs of invalid lines, pickups at different alignments
     - 4.2, 4.3
     - S3
   * - saturation
     - saturation case
     - y at 65,536 and -65,534, f at -2^19 and 524,272, kicks clamped both
       ways in every channel
     - 2
     -
   * - ahb
     - own random traffic (section 2.2)
     - register map, responses, observation capture against the kick pins
     - interface 3 to 5; 11
     -
   * - reset_smp
     - own random traffic, then the observe case (section 2.3)
     - edge on which kicks resume after both resets and after rst_smp_n
       alone, stopped clk_smp, first marker after a release, then a whole
       case with its capture
     - 3.1, 4.3, 9.3, 10, 11
     - R3, R4, S2
   * - reset_ahb
     - workload case (section 2.4)
     - rst_ahb_n alone four times, kicks of the case throughout, a capture
       through a pulse
     - 9.3, 10, 11
     - R4
   * - stale_acknowledge
     - own traffic (section 2.5)
     - clk_smp stopped under a channel read, rst_ahb_n pulsed, then the next
       access with the clock restarted under it
     - 9.3, 10
     - W1
   * - request_at_release
     - own traffic (section 2.5)
     - rst_smp_n pulsed while clk_ahb is stopped with a request high
     - 9.3, 10
     - W2
   * - ahb_power_up
     - none (section 2.5)
     - HREADYOUT and HRESP from the end of the scan_mode pulse at power-up,
       before the first clk_ahb edge
     - interface 4
     - W3
   * - stale_restart
     - own traffic (section 2.5)
     - a page access cut by clk_smp stopping at every nanosecond of it and
       by rst_ahb_n, then a KICK_ENABLE access in the first cycle after the
       release with clk_smp restarted 0 to 8 clk_ahb cycles later
     - 9.3, 10, 10.1
     - W1
   * - reset_completion
     - own traffic (section 2.5)
     - rst_smp_n falling at every quarter nanosecond of the completing cycle
       of an ALIGN read and write
     - 9.3, 10; interface 4
     - W5
   * - timeout_unblock
     - own traffic (section 2.5)
     - a read after rst_ahb_n held behind an old acknowledge with clk_smp
       stopped, and clk_smp restarted so that the acknowledge falls around
       the 1,024-cycle timeout; the bridge must serve again
     - 9.3, 10
     - W6
   * - stopped_completion
     - own traffic (section 2.5)
     - rst_smp_n after the synchronized acknowledge of an ALIGN read, with
       clk_ahb stopped and restarted at every quarter nanosecond around the
       clk_smp side's renewed acknowledge
     - 9.3, 10
     - W7
   * - reset_sweep
     - own traffic (section 2.6)
     - an access cut by rst_smp_n with clk_ahb stopped at each of its
       cycles, then a second access taken right after it ends, with
       clk_ahb and clk_smp restarted in sub-cycle steps at clk_smp periods
       of 8.474 to 60 ns
     - 9.3, 10, 10.1
     - none
   * - refused_flush
     - own traffic (section 2.5)
     - a timed-out flush handshake, then rst_smp_n with clk_ahb stopped and
       restarted 10 to 21 ns after the clk_smp side leaves reset, then an
       ALIGN write
     - 9.3, 10, 10.1
     - W8
   * - enable_register to enable_reset_smp
     - cases and own writes of KICK_ENABLE, each placed so that the clk_smp
       side starts it on a chosen edge, from the bridge's request rising two
       clk_ahb edges after the slave takes the transfer
     - the enables at the kick pins against the turn boundary, a wrap, a
       marker, the capture and both resets
     - 4.4, 9.3; interface 3.3
     - design review, section 4

2.1 Arm race
------------

After the swap case the testbench resets the block, loads a random set,
sets mixed alignments and swaps once. It then drives random valid samples
without further markers, so that every turn ends in a wrap. A model of the
channel in the testbench follows the specification's arithmetic slice by
slice. Because the turn in which a late arm lands is not known ahead, each
turn is replayed twice at its end, under the old set and under the armed set,
and must match one of them in every kick of every channel.

Before each arm, slice 0 and the gain of every channel, and in channel 0 also
the weights, a tap, the notch shift and the limit, are rewritten to new
values. A clk_ahb rising edge is placed a chosen number of clk_smp cycles
before a restart, and ARM_SWAP is sampled on it (written twice on even
distances). Shadow writes then follow on every free bus cycle until two are
taken, and the refused ones must leave the shadow unchanged when read back.
SWAP_ARMED must read 0 after the first write taken. The distance sweeps from
15 cycles above the bridge round trip down by one cycle per turn, so that the
arm lands on every count of the last 16 before the restart, and stops once
three arms have waited a turn. The swap must move from the targeted restart
to the next one exactly once along the sweep, and at least 16 distances must
have been taken at the targeted restart.

2.2 Register port
-----------------

The ahb run reads the reset value of ID, CONFIG, LINK, CONTROL, STATUS, ALIGN
and of every field word of the four coefficient pages. It writes random words
to every field word and reads them back through the field masks of the
interface document, and does the same for ALIGN. It then checks that each of
the following gets ERROR and changes nothing.

* byte, halfword and larger sizes, read and write, at ID, ALIGN, a coefficient
  word, CONTROL, STATUS and an observation word,
* misaligned addresses,
* unmapped addresses in the window and in every page, and tap words with k of
  TAPS or more,
* writes to ID, CONFIG, LINK, OBS0 and OBS1.

IDLE and BUSY transfers with write data and bad addresses, a transfer that
does not select the slave, and transfers held by HREADY low must not act.
Two queues of back-to-back reads and writes across both domains, with an
ERROR in the middle, are run with and without cancelling the next transfer.
A final readback of every page then shows that no refused access and no
pipelined access wrote a wrong word.

With random samples running, an early marker must set MARKER_FAULT, a write of
0 or of ones elsewhere must leave it set, a write of 1 must clear it, and two
markers at slot 511 must not set it. ARM_SWAP must set SWAP_ARMED, refuse a
shadow write, and clear after one turn without a second swap from a second
arm. ARM_CAPTURE must set CAPTURE_BUSY, a second ARM_CAPTURE must change
nothing, and the captured turn must equal the kicks that the testbench saw at
the pins from the first slot 0 after the arm. A second capture checks that
the arm clears CAPTURE_DONE.

2.3 Reset of the sample domain
------------------------------

The reset_smp run loads a small set and drives random samples. rst_smp_n is
then asserted with a bridge write in flight. During the reset LINK.SMP_RESET
must read 1, clk_ahb registers must be served, and every bridge access must
get ERROR. ID, ALIGN and CONFIG are read back to back from the first clk_ahb
cycle after the release. The ALIGN read may get ERROR, and the next OKAY read of ALIGN
must return 0, so that neither the refused writes nor the one in flight were
applied after the release. kick_valid must be low on every edge before the
531st after the release and high for every channel from that edge on
(specification, section 9.3), and the kicks must be zero because both
coefficient copies were cleared. The pins carry valid samples through the
reset and the release, and the kicks are checked from the first edge after
the release, in parallel with the register reads, so that a slice left over
from reset cannot raise kick_valid unseen. The same edge is checked for
kick_valid after the reset of both domains at the start of the run. The run
prints the edge of the first valid kick after each release.

clk_smp is then stopped and a shadow write must end with ERROR after 1,024
clk_ahb cycles (1,020 to 1,040 wait states accepted). LINK.BRIDGE_BLOCKED
must read 1, and a bridge read must get ERROR at once. The clock restarts
under a stream of alternating reads and writes, and no read may return data
other than its own register's, and the last write taken must be the value
read back.

The slot count after a release is then checked. rst_smp_n is pulsed alone
once for each candidate edge, from the first to the sixth edge after the
release. A marker is driven on the candidate edge and another 512 edges
later, and STATUS is read. A marker on the first edge after reset is on time,
and so is the one a turn later, so the last candidate that leaves
MARKER_FAULT clear is the first edge after reset. It must be the third edge
after the release (specification, section 9.3), and the fourth must set
MARKER_FAULT.

After a further rst_smp_n alone, the observe case is played whole.

2.4 Reset of the register domain
--------------------------------

The reset_ahb run plays the workload case and, from line 650, pulses rst_ahb_n
four times: with the bus idle, during a bridge write, during a bridge read,
and during a burst of observation reads while a capture runs. After each
pulse, ALIGN, ID and LINK are read back to back from the first clk_ahb cycle
after the release and must be served with OKAY and correct data. The capture must
complete and match the kick pins, and every kick of the case must still match
the model.

2.5 Bridge and slave corners
----------------------------

Eight tests aim at the weaknesses of the bridge and the AHB slave that
section 7 lists. They play no case. stale_acknowledge, request_at_release and
ahb_power_up take about a third of a second together in ``tb/run.sh``.
In the sign-off tool's build stale_restart takes 3.2 s of processor time,
reset_completion 0.6 s, timeout_unblock 1.8 s, stopped_completion 0.2 s and
refused_flush 2.6 s.

stale_acknowledge writes different gains to channels 1 and 2 and then makes
32 trials. Each starts a read of the channel 1 gain, stops clk_smp 0 to 15
clk_smp edges after the slave takes the transfer, and pulses rst_ahb_n for
five clk_ahb cycles, which abandons the read. It then reads the channel 2
gain, or writes a new ALIGN value and reads it back, and restarts clk_smp
eight clk_ahb cycles into that access. The access must end with OKAY and
its own result. On the frozen RTL the stops at 5 to 8 edges, which leave the
clk_smp side inside the channel read, returned the channel 1 gain or lost
the write in 6 of the 32 trials.

request_at_release starts an ALIGN write, stretches by 400 ns the clk_ahb
low phase that follows the rise of the request, and pulses rst_smp_n for
120 ns inside it. The clk_ahb side never sees the reset, and the clk_smp side leaves reset
with the request high, which is the else arm of its wait for the request to
fall. The access must end with OKAY or ERROR within 64 wait states
(specification, section 10), and LINK must read 0. Since clk_ahb stops
before the answer from before the reset reaches it, an OKAY means that the
write was performed after the reset, and ALIGN must then read the written
value, or its reset value after an ERROR. A further write and read of ALIGN
must be served. On the present RTL the access ends with ERROR after 6 wait
states, since the clk_smp side declines the request that it finds high. On
release 1.6's bridge it ended with OKAY after 13 wait states, and on the
frozen RTL it timed out after 1,025 wait states and the bridge stayed
blocked.

ahb_power_up samples HREADYOUT and HRESP every 0.25 ns from the end of the
scan_mode pulse at 1 ns, 36 samples before the first clk_ahb rising edge,
until rst_ahb_n is released at 175 ns, and then reads ID and ALIGN.

stale_restart writes KICK_ENABLE to 0x1 and arms a capture, so that STATUS
reads 0x4, and then makes 700 trials. Each trial places a read or write of
channel 1's word 0x01C so that the slave takes it on a clk_ahb edge T, 0.3
of a period after a clk_smp edge. clk_smp stops, held low, from a chosen
time after T. Two clk_ahb edges later rst_ahb_n falls for five cycles, and
it rises 1 ns after an edge. A read or write of KICK_ENABLE is presented in
the first cycle after the release, and clk_smp runs again from a chosen time
after the release. The new access must end with OKAY and KICK_ENABLE's
value, and a write is read back. The old access may end in any way. The
stop moves in 1 ns steps over the whole page access, from 0.5 to 159.5 ns
after T on the present RTL, where the page access takes seven wait states, and the restart takes the 38 half periods of clk_smp from 0 to 8
clk_ahb cycles after the release, since a restart lands on the next of
them. The whole product would take minutes, so each stop takes five
restarts, advanced by five from one stop to the next. The eight or nine
stops between two clk_smp edges therefore meet every restart point. The
four pairs of read and write as the old and new access follow in turn. A
watchdog of 10 us ends a trial that hangs. All 800 trials pass on the
present RTL. On release 1.4's bridge, whose page access took six wait
states, 9 of the 700 trials failed: the
KICK_ENABLE access returned STATUS (0x8, the capture having ended) with
OKAY, in 3 trials with a read as both accesses, 2 with a read then a write,
1 with a write then a read and 3 with two writes, at stops of 24.5 to
64.5 ns and restarts of 42 to 72 ns. The bridge's result assertion fired in
each of them and in two more trials whose new access ended right. A scratch
run of the whole product on that bridge (21,280 trials, integer stops)
failed in 248.

reset_completion writes ALIGN and then makes 88 trials each with a read and
a write of ALIGN. The access is placed as in stale_restart, and a first
access without reset gives the number of wait states, and so the completing
cycle, the clk_ahb cycle in which the synchronized acknowledge completes it.
rst_smp_n falls from 0.875 ns before that cycle to 0.875 ns after it, in
0.25 ns steps that stay off the clk_ahb edges, and rises five clk_ahb cycles
later. The access may end with OKAY or ERROR. Besides the protocol monitor's
checks of every response, HREADYOUT must be high within six clk_ahb cycles
of the fall, which allows the two synchronizer edges, the slave's edge, the
two-cycle ERROR and one cycle more. An OKAY response must carry ALIGN's
value from before or after the reset (0xE4 or 0) on ahb_hrdata. The
next ALIGN read must be served with 0, and an ERROR is accepted only until
LINK shows the synchronized reset released. The bridge's assertion that the
access result holds while the synchronized acknowledge is high is the check
of the access result, which the testbench cannot see. The run prints each
point's response. On the present RTL every point passes, and each access
ends with OKAY, since the result holds through the reset. On release 1.4's
bridge the assertion fired at all 176 points, while every port check passed
(59 ERROR responses with the read and 59 with the write).

Three further tests sweep the bridge's timeout and its refusal of an old
request across stopped clocks. Each trial's response is printed. Every
trial of timeout_unblock and refused_flush waits through a 1,024-cycle
timeout, which sets their length.

timeout_unblock writes ALIGN and then makes 16 trials. Each writes
KICK_ENABLE, and 0.5 ns after the clk_ahb edge on which the write completes
rst_ahb_n falls and clk_smp stops, so the write's acknowledge stays high.
rst_ahb_n rises four cycles later, 1 ns after an edge, and an ALIGN read
follows. Its request waits behind the acknowledge, and clk_smp runs again
from 80 ns before the timeout, in 16 half periods of clk_smp. The
acknowledge then falls at the clk_ahb side from about one cycle before the
timeout to two after it. The read may end with ERROR or with ALIGN's value.
LINK must then read 0 within 1 us, and ALIGN must be read with OKAY. A trial
that fails is closed with a rst_ahb_n pulse. Every trial passes on the
present RTL, where each read times out and the block then ends. On the
bridge before the mend of section 7 (W6), 9 of the 16 trials failed: the
read timed out and LINK.BRIDGE_BLOCKED stayed 1 with both clocks running.

stopped_completion places an ALIGN read as reset_completion does. rst_smp_n
falls 0.5 ns after the clk_ahb edge on which the synchronized acknowledge
rises, and clk_ahb stops low before its next edge. rst_smp_n rises 0.3 of a
period after the fifth clk_smp edge, and clk_ahb restarts from 3.875 ns
before to 3.875 ns after the fourth clk_smp edge after that, the edge on
which release 1.6's clk_smp side answered the still raised request again, in
32 quarter nanosecond steps. The present clk_smp side declines it two edges
later. The read may end with ERROR or with ALIGN's
value. LINK must then read 0 and ALIGN its reset value. Every point passes
on the present RTL, each with OKAY. Before the mend (W7) the port checks
passed (16 ERROR responses) and the bridge's result assertion fired at all
32 points, since the answer rewrote the result while the old synchronized
acknowledge was still high.

refused_flush makes 23 trials. It was written for release 1.6's bridge,
whose first handshake after rst_ahb_n was a flush, and runs unchanged on the
present one, which has none. Each trial pulses rst_smp_n, which cleared that
bridge's request tag, so the flush request of the next rst_ahb_n took tag 1. It
then stops clk_smp and pulses rst_ahb_n, and an ALIGN read times out on the
flush handshake with the request left raised. rst_smp_n falls 2 ns before a
clk_ahb edge, clk_ahb stops after that edge and clk_smp runs again.
rst_smp_n is held 110 ns, and clk_ahb restarts from 10 to 21 ns after the
clk_smp side leaves reset, in 0.5 ns steps. An ALIGN write of 0xA5 is taken
on the second clk_ahb edge after the restart and repeated while it gets
ERROR. It must end with OKAY and 0, ALIGN's reset value, on ahb_hrdata, and
ALIGN must then read 0xA5. Every trial passes on the present RTL, each with
OKAY. Before
the mend (W8) the restarts of 11 to 13 ns performed the write twice and
ended with OKAY and 0xA5 (5 trials), and the result assertion fired at 10
to 10.5 ns and at 14 to 16.5 ns (8 trials). With tag 0 the write was right
at every point in a scratch run, and the assertion fired at the same
points.

2.7 Proof of the bridge handshake
---------------------------------

A proof in SymbiYosys covers the bridge's handshake under every timing of
its two clocks. The harness holds the bridge with both reset synchronizers
and a model of the AHB slave, which holds an access with its address and
data until the bridge ends it. Both clocks run, stop and restart freely at
any step, so either clock can be stopped through a reset of the other
domain, and clk_smp can be paused or slower than clk_ahb. Power-up holds
both resets for four edges of each clock, and later pulses of either reset
have no length rule. The proof's model of ``ibfb_sync`` lets each bit of the
first stage take the level before or after a change one step ahead of its
edge, as a metastable flop can resolve to either. The properties, each
checked from the end of power-up, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Property
     - Statement
   * - One line
     - At most one request line is high.
   * - Performance
     - The clk_smp side performs only a line that is raised, of the tag
       that the held access belongs to, at most once for each rise, and
       never after the line fell without its acknowledge.
   * - Completion
     - A transfer that completes reads the result written when its own
       request was performed.
   * - Withdrawal
     - No line is withdrawn while the clk_smp side performs it or holds its
       acknowledge.
   * - Result
     - The bridge's own assertion: the access result never changes in a
       clk_ahb cycle in which a synchronized acknowledge is high.

``make formal`` runs the proof and the covers, and CI runs it on every
landing. On the present RTL the proof
ends in PASS in 66 s, and the covers reach a completion, a decline and a
withdrawal within 29 steps. Three drafts of the present bridge failed it:
one that settled for a single clk_smp edge after reset (step 29), one that
cleared the tag at each withdrawal (step 42) and one that changed the tag at
the load rather than at the rise (step 50). The proof leaves out the real
slave and the registers behind the bridge, and it checks no liveness: that
an access ends within the 1,024-cycle timeout is left to the testbench.

2.6 Bridge accesses across rst_smp_n
------------------------------------

reset_sweep cuts a bridge access, the old access, with rst_smp_n while
clk_ahb is stopped, and presents a new access in the first cycle after the
old one ends. On alternate trials the new access is presented during the
old one's last cycle instead, so that the slave takes it on the edge that
ends the old one. Each access reads or writes ALIGN, KICK_ENABLE or word 0x014
of channel 1's page. Before each trial the old access's register is written
to a value other than its reset value (0x4B2D, 0x7 and 0x6C3A91E5), and
written values change from trial to trial. The old access is taken 0.1,
0.7 or 0.3 of a clk_smp period after a clk_smp edge, once the last
handshake has returned to zero. clk_ahb is held low from the falling edge
after any edge from the one that takes the transfer to the one that starts
its last wait state. rst_smp_n falls 0.3 of a period after the next clk_smp
edge and is held for five clk_smp periods. clk_ahb rises again at an offset
from the clk_smp edge on which that side leaves reset, the second after the
release. The test changes the clk_smp period itself, and returns to the
run's period at the end.

At each clk_smp period the test first reads each register twice at each
phase without a reset, which gives the trials' stops. The two reads take the
two request lines in turn and must take the same number of wait states.

The checks are made at the ports, as follows.

* Both transfers must end within 64 clk_ahb cycles of the restart.
* An OKAY read by the old access must return the value before the reset.
  The reset value is accepted instead only when clk_ahb stopped before the
  request rose, on the second clk_ahb edge after the transfer was taken.
* An OKAY read by the new access must return the register's value after
  the reset. An old write is accepted there only if it may have been
  applied after the reset, that is, if it ended with ERROR or its request
  rose after the restart.
* An OKAY write by the new access must leave the register's value before
  it on ahb_hrdata, or zero for the coefficient word.
* LINK must read 0 within 1 us of the trial, and the three registers must
  then read back with OKAY. Each value must show every OKAY write applied
  exactly once and every ERROR write applied once or not at all.

The testbench's own ahb_hrdata expectations for these registers are
suspended during the test, since the trial gives them. After a failed trial
both resets are pulsed, so that the next trial starts clean. The three
sweeps, each with a summary line, are given in the following table.

======= ================= ===================================================
Sweep   clk_smp           Trials
======= ================= ===================================================
fault   40 ns             KICK_ENABLE read, then ALIGN read, presented both
                          ways, at phases 0.1 and 0.7 and every stop, with
                          clk_ahb 3.9 ns after the release edge (71.9 ns
                          after rst_smp_n rises), and 0.1 and 6.1 ns before
                          it (126 trials)
periods 8.474, 14, 25, 40 each register's read and write on alternate stops;
        and 60 ns         the new access and how it is presented, the phase
                          and the restart, from 0.75 of a period before the
                          release edge in quarter periods, rotate with the
                          stop (155 trials)
pause   8.474 ns, held    clk_ahb 5 ns after the release edge and clk_smp
        low after the     36 ns after that, for KICK_ENABLE then ALIGN at
        release edge      every phase and stop, then every old kind with
                          clk_ahb from 6 ns before to 8 ns after the release
                          edge and clk_smp 16 to 48 ns after clk_ahb (60
                          trials)
======= ================= ===================================================

Every trial passes on the mended bridge. On release 1.6's bridge the
bridge's result assertion fires in the pause sweep, at the fault's own
restart with the old access at phase 0.1, clk_ahb stopped after T + 2 and
the new access taken on the edge that ends the old one, and the run ends
there. With ``+verilator+error+limit+1000`` it runs on, and 89 of the 341
trials fail (24 of the fault sweep, 50 of the periods and 15 of the pause).
The counts below come from the test as first written, whose grid made 344
trials of which 89 failed as well. In 58 an old read ends with OKAY and a value other than the one before the
reset, although its request rose before the reset. Every
one of them that the log shows holds the reset value, so the read was
performed again after the reset. In 8 the new access ends with OKAY and a
stale result. Two of them are the reported fault, an ALIGN read that ends
with OKAY and 0x7, KICK_ENABLE's value, after a KICK_ENABLE read at 40 ns
with clk_ahb restarted 3.9 ns after the release edge and the ALIGN read
taken on the edge that ends it. In 20 a register reads back an old write's
value that the reset should have cleared, so the write was applied twice
or after the reset, and in 3, all at 60 ns, the transfers are still open
after 64 cycles. The test takes 4.7 to 5.1 s of processor time on the
mended bridge, and the reset_smp_bridge run 9.8 s, in the build of
``tb/run.sh`` on a machine loaded with layout runs.

3 Figures
=========

The workload run prints the two figures that sign-off reads, as given in the
following table.

================ ==============================================================
Figure           Measurement
================ ==============================================================
slices_per_cycle kicks with kick_valid high per cycle and channel, least over
                 the four channels, over whole turns from the first line with
                 every kick_valid high to the last line of stimulus (2,560
                 lines in the workload case; at least 2,048 required)
latency_cycles   N + 2, where N is the kick line of the first nonzero kick
                 minus the stim line of the impulse in the latency case,
                 with every pickup at alignment 3
================ ==============================================================

4 Review coverage
=================

The design-review findings, second-review cases and the weaknesses of
section 7 are covered as given in the following table.

====== =====================================================================
Item   Covered by
====== =====================================================================
R1     not a testbench item: clock skew and insertion scripts
R2     latency and workload runs
R3     reset_smp (priming and the slot count after the release) and
       markers; gate-level runs from random starts are made by the sign-off
       tool
R4     reset_smp and reset_ahb
R5     notch_offsets, with the SRAM wrapper's assertion on
R6     history
R7     swap (the case)
R8     swap (the arm race)
R9     markers and reset_smp, with the SRAM wrapper's assertion on
R10    not a testbench item: placed and routed timing
R11    not a testbench item: shift-mode timing and the scan simulation
R12    not a testbench item: first synthesis and floorplan check
S1     markers (marker at line 100, inside the priming turn)
S2     reset_smp (stopped clock, then accesses while it restarts)
S3     invalid and align
S4     markers (swap armed at line 1250, early marker at line 1500)
W1     stale_acknowledge and stale_restart
W2     request_at_release
W3     ahb_power_up, in two-state simulation only (section 7)
W5     reset_completion, through the bridge's result assertion
W6     timeout_unblock
W7     stopped_completion
W8     refused_flush
W9     reset_sweep and the bridge proof (section 2.7)
====== =====================================================================

5 Running
=========

``tb/run.sh`` builds the testbench with Verilator 5 from the project's root,
with the kit's cell and SRAM models on the command line, and runs the twelve
runs four at a time. ``tb/run.sh TEST ...`` runs some of them, or single
tests. Logs are written to ``build/tb/run.TEST.log``, and ``BUILD`` names
another folder.
``+cases=DIR`` reads the cases from another folder, ``+test=case +case=NAME``
plays one case alone, and ``+test=race`` runs the arm race alone.

The simulated time and processor time of each run are given in the following
table. They were measured in the sign-off tool's bench check of the release
run of run 041 (``signoff run signoff/ibfb.toml --release -j 6``), on a
machine loaded with other runs, so the processor times vary by about a
fifth. The simulated time of reset_smp_bridge is the product of the
simulator's wall time and speed, and the others are unchanged.

================ ========= ======
Run              Time      CPU
================ ========= ======
workload         168 us    1.0 s
align            81 us     0.5 s
notch_offsets    84 us     0.7 s
history          88 us     0.4 s
swap             435 us    2.4 s
markers          152 us    0.9 s
invalid          84 us     0.7 s
saturation       84 us     0.5 s
power_up_ahb     412 us    3.4 s
reset_smp_bridge 1,305 us  6.3 s
reset_ahb_bridge 2,000 us  7.2 s
kick_enable      679 us    5.0 s
total            5,572 us  29.0 s
================ ========= ======

6 Surviving mutants
===================

The sign-off tool's mutant check draws mutants from the RTL and runs the
testbench against each. A mutant that survives is answered with a better
test, or shown to be equivalent at the ports under the specification.

Through the top's testbench the channel's draw caught 25 of 30 mutants
against a bar of 26. Its five survivors were the notch's priming flag without
reset, the filter's saturation bit, the first stage of the channel's reset
synchronizer, the active notch offsets without reset and the decode of slice
3's wB word. Each was given a sharper check. ahb_hrdata is compared in every
cycle (section 1.4), kick_valid must rise on the specified edge after every
release (section 2.3), and the swap case writes a distinct word to every
field of every page and reads each back before its kicks are compared. None
of the five changes a port of the block under the specification, as the
table argues. Two of them change the channel's own ports, and the channel's
testbench (section 10) now catches them, so the draw is judged by that
testbench. The mutants that survived the top's testbench, and their verdicts
there, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Verdict
   * - ibfb_sram_2p.sv:25, write_enable_pin of u_channel0.u_notch_state
       stuck at 1
     - Equivalent. The write enable is low only in reset and for the few
       edges after the release before the first live slice reaches the write
       stage. Every extra write falls in that time, all slices then prime
       with the notch reads disabled, and priming rewrites every slot before
       the first read (specification, section 4.1).
   * - ibfb_align.sv:82, alignment 1 of pickup 5 taken as alignment 3
     - Killed by markers, which plays pickup 5 at alignment 1 since the cases
       rotate their alignments (section 1.3).
   * - ibfb_bridge.sv:243, bit 1 of channel_wait + 1 inverted (release 1.4's
       bridge)
     - Equivalent. channel_wait counts 0, 3, 2 instead of 0, 1, 2. It is
       compared only with 2, only in the CHANNEL state, and is loaded with 0
       on every entry to that state, so the read data is captured on the
       same edge.
   * - ibfb_bridge.sv:201, the tag that the clk_smp reset gives the held
       access set to 1 in place of 0
     - Equivalent. The tag only tells one request from the next, and each
       raise gives the new request the other tag, so the first request after
       a clk_smp reset carries tag 0 in place of 1 and every acknowledge
       still answers on its request's line. No port shows which line
       carries an acknowledge.
   * - ibfb_bridge.sv:137, request[0] inverted in the slave's selection
       of the raised line (release 1.7's bridge)
     - Killed by reset_sweep since it reads each register twice at the same
       phase. A request on line 0 still falls on its acknowledge, and the
       inverted line then reads high while the synchronized acknowledge is
       still high, so the access completes with its own result one clk_ahb
       cycle later. Only the number of wait states shows it, and the two
       reads now take one line each and must take the same number.
   * - ibfb_sequencer.sv:38, slot[5] inverted in the hold branch, so the
       first pairs after reset get slots 480 and up
     - Killed by reset_smp, where the marker on the first edge after reset
       sets MARKER_FAULT (section 2.3).
   * - ibfb_combiner.sv:67, live_stage of u_channel2.u_combiner takes no
       reset
     - Equivalent. The register keeps clocking in reset and loads the stage
       before it, which is held at zero. A reset lasts at least four clk_ahb
       cycles with both clocks running (specification, section 9.3), so the
       register reads zero at every release, as in the design.
   * - ibfb_notch.sv:50, priming_stage of u_notch takes no reset
     - Equivalent. The flag acts only on its own slice, through the state
       read and kick_enable. A slice left over from reset has its live and
       valid flags cleared by the reset, so it writes no state, is never
       forwarded (a hit needs a live slice) and raises no kick, whatever its
       priming flag. Every later slice carries the combiner's flag, which is
       reset. The only output that the flag changes is the notch error of
       that slice, and the gain stage drives a zero kick for it because
       kick_enable is low, so kick_data is the same in every cycle. No run
       can reach it.
   * - ibfb_filter.sv:173, bit 3 of the saturated filter output stuck at 1
     - Equivalent with TAPS of 3. The saturated value is selected only on
       overflow, and with three taps the rounded sum stays between -393,216
       and 393,204, so sat20 never acts (specification, section 2.2). The
       saturation case reaches both of those extremes. No run can reach it
       while TAPS is 3.
   * - ibfb_priming.sv:48, ~live stuck at 0 in the priming flag
     - Killed by reset_smp. The slice that sits in the channel's slot
       register through the reset enters the pipeline with live low, so its
       priming flag is lost. With valid samples on the pins at the release
       it raises kick_valid 17 edges after the release. The priming check
       now runs from the release on (section 2.3).
   * - ibfb_reset_sync.sv:15, first_stage of the channel's synchronizer
       stuck at 1, so the channel leaves reset one edge before the top
     - Equivalent. The sequencer holds slot 511 in reset and for one edge
       after it, so the channel receives 511 three times instead of twice.
       Each repeat is a break, and priming restarts on the last 511 in both
       designs and ends on the same slice. The extra slice primes with zero
       weights and writes slot 511 of both SRAMs, which the next slice
       rewrites before any read. The kick pins of reset_smp are the same
       with and without the change on every edge, and kick_valid rises on
       the 531st edge after the release in both, so the exact check of the
       resume edge (section 2.3) does not separate them. No run of the top
       can reach it. The channel's testbench catches it (section 10.5).
   * - ibfb_coeff.sv:463, active notch offsets take no reset
     - Equivalent. Until the first swap after a reset the active taps and
       notch shift are zero, so f is zero and every slice writes zero (r
       taken as zero while priming, r + (0 - r) after, or the zero it read
       when invalid). The notch state is zero in every slot whatever offset
       selects it, and the zero gain keeps the kicks at zero. The swap loads
       all sixteen offsets together with the other fields. The offsets are
       not readable, since the page returns the shadow copy, so no run can
       reach it.
   * - ibfb_coeff.sv:140, access_address[6] stuck at 0 in the decode of the
       wB word of slice 3
     - Equivalent with TAPS of 3. The alias is word 0x53 (offset 0x14C, tap
       c[2][3]), which holds nothing with three taps. The AHB slave answers
       it with ERROR and never passes it to a channel (interface, section
       3.2), and the ahb run checks that response in the page of channel 0.
       The swap case writes a distinct word to every field word of every
       page and reads each back, which shows an alias onto any word that the
       slave passes, but word 0x53 never reaches a channel. No run of the top
       can reach it while TAPS is 3. The channel's testbench catches it
       (section 10.5).
   * - ibfb_coeff.sv:72, swap_stage[-2] (enable of the active weight gates)
       takes no reset
     - Equivalent. The register follows the channel's swap input register,
       which is held at zero in reset, so it reads zero at every release with
       clk_smp running. If clk_smp were stopped through a reset, the only
       effect would be one load on the first edge after the release, which
       copies the shadow words that the reset has just cleared into active
       words that are already zero, and a swap_done pulse that the sequencer
       ignores while no swap is in flight.
   * - ibfb_sram_2p.sv:75, read enable of u_notch_state kept high on an
       address collision
     - Equivalent at the ports. The bypass still returns the write data, so
       the word that the macro reads on the collision is never used, and the
       kit's functional model returns the old word and writes normally. The
       rule that no same-address pair reaches the macro (specification,
       section 8) is checked by the wrapper's assertion, which fails the
       notch_offsets run on the RTL but is dropped from the mutant runs.
   * - ibfb_clock_gate.sv:12, clock of a shadow tap gate inverted, so that
       one shadow tap word loads on the falling edge
     - Equivalent at the ports, by reasoning only. The word loads half a
       cycle early from the same registered write data and enable, which are
       stable over the whole cycle. A read back cannot fall in the write
       strobe's cycle, because channel accesses are at least three cycles
       apart. A copy to the active bank on the edge that ends that cycle
       would show the change, but copies follow only a swap strobe, which
       needs SWAP_ARMED, and shadow writes are refused while SWAP_ARMED is
       set (specification, section 6.2).

The top's draw on release 1.7's bridge, with the twelve runs of section 2
before reset_sweep compared wait states, caught 28 of 30 and 18 of 20. It
left the three equivalent survivors of release 1.6 (the notch state SRAM's
write enable stuck at 1, the shadow tap gate's clock inverted and the
combiner's live_stage without reset) and one more in the bridge, which the
table lists. reset_sweep now kills that one, and the draw of the release
run of run 041 caught 28 of 30 and 19 of 20, with the three equivalent
survivors left, as did that of run 047 on release 1.8's top. The draw on release 1.6's bridge caught 28 of 30 and 19 of
20, the draw on the bridge as first mended also left the held tag's reset
value inverted, and release 1.4's draw bit 1 of channel_wait + 1 inverted.
Scratch copies of the patched RTL with every shadow gate's clock inverted in
all four channels, with every combiner live_stage bit kept through reset,
and with the write enable of all eight channel SRAMs tied high passed all
twelve runs, as the reasons predict. These copies are not kept.

7 Limits
========

The following are not checked by the testbench, or only in part.

* Shift mode is never entered, so the clock multiplexers' scan inputs and
  the reset hold in scan mode are left to the scan shift simulation.
* The arm race infers the count on which an arm lands from where the swap
  moves along the sweep. The count itself is inside the design.
* The captures in the ahb and reset_ahb runs are compared with the kick pins
  as the testbench saw them, not with the model. The observe case compares a
  capture with the model.
* Observation reads before the first capture and during a capture have only
  their response checked, since their data is undefined.
* The case runs start their preamble four clk_ahb cycles after the release,
  so a first-cycle access is checked only in the reset runs.
* After a write of STATUS only the unused bits of ahb_hrdata are checked,
  since the value that the clk_smp side reads depends on where the access
  lands. After a page or ALIGN access that ends in a timeout or is cut by
  rst_ahb_n, the check of the next write's ahb_hrdata to that page or
  ALIGN waits for the next OKAY read, because the bridge may still finish
  the old access.

The weaknesses of the bridge and the AHB slave that were found by reasoning
about the RTL or reported in release 1.4, and their state, are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Item
     - Weakness
     - State
   * - W1
     - If clk_smp stops while the clk_smp side of the bridge holds an
       accepted access, or while its request synchronizer holds a request,
       and rst_ahb_n then pulses, an acknowledge of the old access can
       complete a later one with the old result.
     - Mended in ibfb_bridge.sv. The request stays raised through rst_ahb_n
       until it is answered, and each request rises on the line of its tag
       and is answered on that tag's own lines (specification, section 10).
       stale_acknowledge and stale_restart pass. On release 1.4's bridge,
       whose first handshake after a clk_ahb reset carried a STATUS read to
       absorb the old acknowledge, stale_restart failed in 9 of 700 trials.
   * - W2
     - The bridge's wait for the request to fall after a clk_smp reset was
       never reached. It is reached when clk_ahb is stopped through a
       rst_smp_n pulse with a request high. The clk_smp side then waited for
       a fall that never came, the access timed out and the bridge stayed
       blocked until a further reset.
     - Reached in request_at_release and mended in ibfb_bridge.sv. Such a
       request is declined on its tag's decline line, and the slave ends the
       transfer with ERROR. request_at_release ends with ERROR after 6 wait
       states.
   * - W3
     - ahb_hreadyout and ahb_hresp are unknown before the first clk_ahb
       edge of the power-up reset in a four-state simulation, and take the
       power-on value of their registers in a two-state simulation from a
       random start.
     - Open, as a simulation effect. ahb_power_up passes from the zero and
       all-ones starts of tb/run.sh and the sign-off, and fails from a
       random start (seed 2 of ``+verilator+rand+reset+2``). rst_ahb_n is
       low from time 0 without an edge, so a simulator clears the clk_ahb
       reset synchronizer only on the first clk_ahb edge. Silicon clears it
       by the level, so the outputs are defined from power-up.
   * - W4
     - rst_ahb_n clears the AHB slave's flag for a transfer that arrives
       during the reset's release directly, not through the synchronizer.
       The flag's input is low unless a transfer is presented, so it leaves
       reset cleanly only if the master presents no transfer in the cycle in
       which rst_ahb_n rises.
     - Open. A master held in the same reset meets this, but the sign-off's
       crossing check takes it on its stated reason alone.
   * - W5
     - When rst_smp_n falls in or just after the clk_ahb cycle in which the
       synchronized acknowledge completes a bridge access, the access result
       (result_error) changed while the clk_ahb side could read it, which
       between asynchronous clocks can leave the slave hung. Found in
       release 1.4.
     - Mended in ibfb_bridge.sv, where the result is written only on the
       edge on which its acknowledge rises and holds through the reset.
       reset_completion and reset_smp pass, and the proof of section 2.5
       holds the result assertion. On release 1.4's bridge reset_completion
       fired the assertion at all 176 points and reset_smp three times when
       run alone. In a zero-delay simulation the slave does not hang, so
       the assertion is the check.

   * - W6
     - When an access after rst_ahb_n waits behind an old acknowledge with
       clk_smp stopped, and the acknowledge falls within about a cycle of the
       1,024-cycle timeout, the access times out before it raises its
       request. The bridge then waits for an acknowledge that never comes,
       so every later bridge access gets ERROR and BRIDGE_BLOCKED reads 1
       with both clocks running.
     - Mended in ibfb_bridge.sv: the block ends once no request, raise or
       acknowledge is left. timeout_unblock passes; it failed in 9 of 16
       trials before.
   * - W7
     - When rst_smp_n falls after the synchronized acknowledge of an access
       rises and clk_ahb stops before the slave completes it, the clk_smp
       side leaves reset with the request high and refuses it on the same
       acknowledge line. The result is rewritten while the clk_ahb side can
       still read it.
     - Mended in ibfb_bridge.sv: such a request is declined on its own
       tag's decline line and the result is left as it is. stopped_completion
       passes; it fired the result assertion at all 32 points before.
   * - W8
     - After a flush handshake times out and rst_smp_n comes with clk_ahb
       stopped, the refusal's acknowledge on the tag of the new request
       completes the flush, and the next write is performed twice. It ends
       with OKAY and its own data on ahb_hrdata.
     - Mended in ibfb_bridge.sv. Release 1.7 has no flush handshake, its
       request lines alternate strictly and every answer names its own line.
       refused_flush passes; it failed in 13 of 23 trials before, 5 of them
       with the write performed twice and 8 on the result assertion.
   * - W9
     - When clk_ahb is stopped through rst_smp_n, or clk_smp pauses or runs
       slower than clk_ahb, the clk_smp side of release 1.6 answered a
       request that it found raised on leaving reset on the line of the tag
       then held. That request could be a stale level of an access already
       completed on the answer from before the reset, and the tag that of the
       next access, which the answer then completed with the old result. The
       slave also withdrew requests on the synchronized reset after the
       clk_smp side had left reset and could serve them.
     - Mended in ibfb_bridge.sv (release 1.7). Each request has its own
       line, the clk_smp side declines every line that reads high after its
       reset and performs only a line that rises after both read low, and
       the slave withdraws a line only where it rose three clk_ahb edges
       before the reset was seen. reset_sweep passes; on release 1.6's
       bridge 89 of its 341 trials fail and the result assertion fires.
       The proof of section 2.7 covers every clock stop and reset timing.

The testbench holds scan_mode high for the first nanosecond, while both
resets are asserted and every clock is low. A simulator resets a register
with an asynchronous reset on the reset's edge, and a synchronized reset
that starts at 0 from a random initial value never falls, so registers on
gated clocks would keep their power-on contents in the gate-level runs,
where the channel is simulated from its RTL. Silicon resets them by level.

8 Code coverage
===============

The sign-off tool measures line and branch coverage of the RTL over the
twelve runs, at both levels, and requires 90% of each. Both arms of every if
and ?: and every case item count as branches. The channel is measured
through its own testbench (section 10), and at the top its four instances
count as one. Constant functions and code that a constant switches off are
not counted. CI runs the check at both levels with the other function checks
at every landing. The figures are given in the following table. The top's
three uncovered lines are in the coefficient bank's access decode
(ibfb_coeff.sv, lines 336 to 340), which the channel's own testbench covers.

============ ==================== ====================
Level        Lines                Branches
============ ==================== ====================
ibfb         777 of 780 (99.6%)   283 of 285 (99.3%)
ibfb_channel 437 of 437 (100%)     138 of 138 (100%)
============ ==================== ====================

8.1 Exclusions
--------------

One point is excluded in the sign-off settings of both levels, as given in
the following table.

=============== ========================== ==================================
Module          Point                      Reason
=============== ========================== ==================================
ibfb_filter     both arms of the overflow  with TAPS of 3 the rounded sum
                select (line 174), which   stays between -393,216 and
                choose FILTER_MIN or       393,204, so it never overflows
                FILTER_MAX                 20 bits (specification,
                                           section 2.2)
=============== ========================== ==================================

The exclusion must be removed if TAPS is raised to 5 or 6, where sat20 acts
and the saturation run must reach both limits.

8.2 Points not reached
----------------------

The points in the following table are not reached by the top's twelve
runs. They are unreachable only through the behaviour of other modules, not
because of a constant, so they stay in the count. The channel's registers
run reaches both.

===================== =========================================================
Point                 Reason
===================== =========================================================
ibfb_coeff.sv:336     default item of the decode of page offsets 0x200 to
                      0x23C. Offsets 0x20C and up hold nothing, and the AHB
                      slave answers them with ERROR without passing them to
                      a channel.
ibfb_coeff.sv:339     default item of the page decode (offsets 0x0C0 to 0x0FC
                      and 0x240 to 0x3FC), unreachable for the same reason.
===================== =========================================================

9 Gate-level simulations
========================

Two simulations run on netlists in Icarus Verilog with the kit's cell and
SRAM models. The commands are given in the following table. Each prints its
verdict on the last line and exits non-zero on a failure.

============================================== ============================== ============
Command                                        Netlists                       Verdict
============================================== ============================== ============
``scripts/scan_flush.py ibfb_channel``         build/ibfb_channel/6_final.v   SCAN PASS
``scripts/scan_flush.py ibfb``                 build/ibfb/6_final.v, each     SCAN PASS
                                               channel instance bound to
                                               build/ibfb_channel/6_final.v
``scripts/check_reset_x.sh DIR``               RTL of designs/ibfb.json       RESET-X PASS
``scripts/check_reset_x.sh DIR --final``       both final netlists above      RESET-X PASS
``scripts/check_reset_x.sh DIR FILE ...``      the given files                RESET-X PASS
============================================== ============================== ============

``scan_flush.py`` takes ``--netlist`` for the level's netlist, ``--channel``
for the channel netlist bound at the top, and ``--work`` for its folder
(``build/LEVEL/scan_flush`` by default).

9.1 Scan shift
--------------

The chains are first traced in the netlist from ``scan_in[k]`` to
``scan_out[k]``, through buffers and delay cells. The stages that a chain may
pass, and the shift cycles that each adds, are given in the following table.

======================================= ============== ==========================
Stage                                   Entered at     Cycles
======================================= ============== ==========================
scan flop                               SCD            1
lockup latch (sg13g2_dllrq_1)           D              0
end register (sg13g2_dfrbpq_1)          D              1
channel instance                        scan_in[j]     length of channel chain j
======================================= ============== ==========================

A lockup latch adds no cycle because it is transparent while its clock is low
and holds through the high phase. At a channel instance the trace leaves by
the net on the instance's ``scan_out[j]``, and the length of chain j is
taken from the channel netlist, which is traced first. The trace fails on a
net that reaches no stage, or more than one, on a loop, and when the flops on
the chains are not all the scan flops of the netlist (at the top, its own and
four times the channel's).

The simulation holds scan_mode and scan_en at 1, both resets inactive and
every other input at 0, and runs the shift clock with a period of 40 ns:
clk_smp for the channel, and clk_scan for the top with clk_smp and clk_ahb
low. A random pattern of L + 64 bits is driven on scan_in, where L is the
longest chain in cycles. scan_out is sampled 10 ns after each rising edge.
After edge t, ``scan_out[k]`` must hold the bit driven before edge
t - Lk + 1, where Lk is the length of chain k, so each chain is checked on
the 65 to 71 bits that leave it once it has filled.

On the stitched top, after placement and after the clock tree, chains 0 to
6 have 148 or 149 flops of the top, four channel segments of 601 and six
lockup latches, 2,553 or 2,554 cycles in all with the end register. Chain 7 has 150 flops and segments of
602, 2,559 cycles.

9.2 Four-state reset
--------------------

``tb/ibfb_reset_x_tb.sv`` connects ``ibfb`` by its ports only, so the same
testbench serves the RTL and the netlists. Both resets are asserted from time
0 and released after eight clk_ahb cycles. pu_data and ahb_hwdata are
unknown, the other inputs are inactive and the scan inputs are 0. From six
clk_ahb cycles after the release, kick_valid and kick_data are checked at
every falling edge of clk_smp, and ahb_hreadyout and ahb_hresp at every
falling edge of clk_ahb. After 1,200 clk_smp cycles, pu_valid is raised with
pu_data at zero for 600 further cycles. The run passes with no unknown value
in more than 1,000 checked cycles.

In the netlists every flip-flop, latch and clock gate of the kit's models
powers up unknown, as does every SRAM word, so that only the reset can make
the outputs known. ``FUNCTIONAL`` is defined in every run.

9.3 Run times
-------------

The run times are given in the following table. The top was taken from its
stitched databases after placement and after the clock tree, with the routed
channel, on a machine shared with other jobs.

============================================ ==========
Run                                          Time
============================================ ==========
scan shift, channel (666 cycles)             0.5 min
scan shift, top and channels (2,623 cycles)  8 to 9 min
reset, RTL                                   5 s
reset, top and channels                      1.5 min
============================================ ==========

9.4 Faults
----------

Each script is seen to fail on a damaged copy of its input, as given in the
following table.

=========================================== ===================================
Damage                                      Result
=========================================== ===================================
channel: SCE of the first flop of chain 3   SCAN FAIL, chain 3 does not shift
on reg_write
top: GATE_N of the lockup latch ahead of    SCAN FAIL, 0 of 71 bits of chain 3
u_channel2 on chain 3 on scan_en            shifted
RTL: the AHB slave's ready flag without     RESET-X FAIL, ahb_hreadyout unknown
reset                                       after the release
top netlist: RESET_B of the ready flag      RESET-X FAIL, ahb_hreadyout unknown
tied high                                   after the release
channel view, shift, slow: every early      VIEW CHECK FAIL, hold optimistic by
clock-to-output arc 0.060 ns later          0.065 ns against 0.010 ns (run 018,
(tests/faults/view_early_arc_late.py)       on run 017's final build)
top, clock tree stage: one register moved   the span check stops: a leaf net of
800 um from its leaf                        868.2 um against 300 um (run 020,
(tests/faults/clock_span_far_sink.tcl,      top rebuilt from its tree stage
``make fault-clock-span``)                  with commit c0f52c5's flow)
flat timing, slow: the channels' SPEF read  the joined-net check stops:
with its coupling capacitors grounded       reg_rdata[7] carries 0.26592 pF
(tests/faults/                              against 0.26657 pF in its SPEF
joined_parasitics_grounded.tcl,             files (run 043, on run 041's
``make fault-joined-parasitics``)           databases)
antenna rules on GDS: the SRAM with 300 um  FAULT SHOWN: the SRAM's gates on
of Metal2 on B_ADDR[8], an inverter with    B_ADDR[8] at a ratio of 461.5 and
200 um of Metal1 on its input, and one      the inverter's at 273.8 reported,
with the same wire and a diode              the inverter with a diode not
(scripts/antenna_fault_gds.py,              (commit b2f1aac; also in CI)
``make fault-antenna-gds``)
=========================================== ===================================

9.5 Limits
----------

* The kit's models have no delays in Icarus, so hold in shift is not
  simulated. It is left to the static timing of the shift mode.
* In a zero-delay simulation a flop whose clock passes more tree levels than
  that of the flop before it can capture the new value of that flop. No chain
  showed this on the netlists with a clock tree, and a failure of that kind
  must be checked against the shift timing before it is taken for a design
  error.
* Capture mode is not simulated.
* The reset run checks only the kicks, kick_valid, ahb_hreadyout and
  ahb_hresp, and ends 1,800 clk_smp cycles after the release.

10 Channel testbench
====================

The partition ``ibfb_channel`` is verified at its own ports by the
self-checking testbench ``ibfb_channel_tb``, against the port contract of the
interface document (section 6). The channel stands once, as ``dut``, with no
parameter override and no reference into it. The files are listed in the
following table.

============================ ================================================
File                         Contents
============================ ================================================
tb/ibfb_channel_tb.sv        clock, pins, case player, checks, figures
tests/channel_cases/NAME/    case files written by model/generate_cases.py
model/ibfb_model.py          ``ChannelPorts``, the model at the channel's
                             ports, one call per clk_smp edge
============================ ================================================

10.1 Cases
----------

Every run plays one case, which holds the stimulus of every port and the
expected outputs of every edge. The generator runs ``ChannelPorts`` on the
stimulus and refuses a case that leaves the contract: a case that does not
start in reset, a reset shorter than four edges, an access in reset or on the
four edges after a release, a swap without a captured slot 0, and a swap or
a page write before the swap_done of a swap. The files are given in the
following table.

========== ===================================================================
File       Contents
========== ===================================================================
meta.hex   lines S
stim.hex   S lines: rst_smp_n (bit 81), slot (80:72), swap (71), pu_valid
           (70), pu_a (69:56), pu_b (55:42), reg_sel (41), reg_write (40),
           reg_addr (39:32), reg_wdata (31:0)
expect.hex S lines: kick_valid (bit 49), kick (48:33), swap_done (32),
           reg_rdata (31:0)
========== ===================================================================

Line i is driven at the falling edge before the clk_smp edge that captures it
and compared at the falling edge after that edge. Every line of every case is
compared, all 50 bits, so kick, kick_valid, swap_done and reg_rdata are
checked in every cycle, in reset included. A missing file, or one that does
not hold S lines, fails the run.

rst_smp_n is low from 0.5 ns, and scan_mode is high for the first nanosecond
as in the top's testbench, so that the fall of the synchronized reset resets
the flops on gated clocks from any power-on state. scan_en and scan_in are 0.
Every case runs the slot count and valid pairs through its first release, as
they run when the top's synchronizer releases an edge before the channel's.
A mismatch prints one line (the first ten of each kind), and the run ends with
``BENCH FAIL`` or ``BENCH PASS``. A watchdog of 200 us of simulated time ends
a run that hangs.

10.2 Runs
---------

There are ten runs, each selected by ``+test=NAME``, and the sign-off tool
takes all of them. Each run loads its set through the register port from the
fifth edge after rst_smp_n rises and swaps it in with the first slot 0 after
that. What each run plays is given in the following table. Sections
refer to the specification unless the interface document is named.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Run
     - Stimulus and goals
     - Sections
   * - workload
     - five turns of random pairs on a random set with g from 2 to 5,
       every word of the address field read while the kicks run, a second
       set written and read back, live in the shadow copy for a turn before
       its swap; FIGURE slices_per_cycle
     - 2, 5, 6
   * - latency
     - unit weights, taps and gain, one impulse of 1,000 on pu_a, the kick
       ten edges after its pair; FIGURE latency_cycles
     - 5.1
   * - registers
     - the reset value of every word of the address field, a distinct word
       written to each of the 256 words in rising order and read back, then
       again in falling order with each read on the edge after its write,
       then the last words swapped in and read again
     - interface 6.3
   * - swap
     - a second set with every field changed and every word distinct, its
       last write on the edge before the swap, a gain write on the first free
       edge after swap_done, and a swap of that shadow at the next boundary
     - 6
   * - breaks
     - a restart at slot 0 with a swap inside the first priming, turns that
       wrap alone, an early restart, a jump forward, a repeated slot, a jump
       back, and a swap with a restarted slot 0
     - 3.3, 4.1, 6.2
   * - invalid
     - single invalid pairs and runs of 3 to 64, among them pairs captured
       on the first edges after the release
     - 4.2, 4.3
   * - notch_offsets
     - notch offsets -16 to 15 over four sets, swapped at four boundaries
       with notch shifts 0, 5, 10 and 15
     - 2.3, 5.3, 8
   * - history
     - history offset 15 on most slices and 0 to 3 on four, a restart at
       slot 17
     - 2.1, 3.3
   * - saturation
     - y at 65,536 and -65,534, f at -393,216 and 393,204, kicks clamped
       both ways, then the limit lowered to 1,000 at a swap
     - 2
   * - reset
     - rst_smp_n pulsed with kicks running, between a swap and its
       swap_done, and with a read result held, the slot count and valid
       pairs running through each pulse and restarting at 511 after the
       last; the cleared words read back after each release
     - 3.3, 4.1, 9.3; interface 6.1

10.3 Figures
------------

The workload run prints slices_per_cycle, the kicks with kick_valid high per
line over whole turns from the first valid kick (2,560 lines). The latency
run prints latency_cycles as N + 2, where N is the edges from the capture of
the impulse's pair to the launch of its kick. N is 10, so the figure is 12.
The top's figure of 19 cycles is pin to pin and holds the alignment and the
kick transport, which the channel does not have.

10.4 Running
------------

``BENCH=channel tb/run.sh`` builds the testbench with Verilator 5 and runs
its ten runs, and ``BENCH=channel tb/run.sh TEST ...`` some of them. Logs
are written to ``build/tb_channel/run.TEST.log``, and ``+cases=DIR`` reads
the cases from another folder. The run times are given in the following
table, measured with the build flags of ``tb/run.sh``, four runs at a time on
a machine shared with other jobs.

============= ========= ======
Run           Time      CPU
============= ========= ======
workload      28 us     0.04 s
latency       11 us     0.03 s
registers     25 us     0.07 s
swap          23 us     0.04 s
breaks        31 us     0.07 s
invalid       22 us     0.04 s
notch_offsets 23 us     0.06 s
history       26 us     0.05 s
saturation    22 us     0.04 s
reset         31 us     0.07 s
total         242 us    0.51 s
============= ========= ======

The sign-off tool's bench check, which builds the testbench once and runs
the ten runs, takes 13 to 22 s on a loaded machine.

10.5 Mutants
------------

With this testbench the channel's draw catches 27 of 30 mutants against a
bar of 26, and 18 or 19 of 20 in control logic against a bar of 14. Two more
are proved equivalent. Two or three of the control draw are set aside by the
tool's rule for RAM pins and unused reads, since mutant 96 is set aside only
when the tool's analysis of it finishes, which it did not in the second of
two runs on a loaded machine. The mutants are caught as given in the
following table. The runs are made in parallel, and the run that the tool
names for a mutant is the first that fails, so it can change from one
mutant run to the next.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutants
     - Why the runs catch them
   * - 0, 4, 6, 10, 11, 15, 16, 18, 19, 20, 24, 27
     - Adders, multipliers, sample and filter registers of the data path.
       The kicks of random sets differ on some edge.
   * - 7, 13, 14, 21, 22, 26, 28
     - Shadow decode and shadow words. A field is written wrongly, and the
       kicks or its readback differ.
   * - 2, 25
     - swap_stage[4] inverted and a tap gate clock inverted. A field loads
       on the wrong edge, which shows whenever the shadow copy differs from
       the active one.
   * - 8
     - The history bypass taken on every read, so A' and B' differ.
   * - 9, 29, 31
     - Priming and kick enable. Pairs with pu_valid high at the release, or
       priming slices, raise kick_valid.
   * - 12
     - first_stage of the channel's synchronizer stuck at 1. The channel
       leaves reset one edge early, so its first captured slot is one
       earlier and priming ends one edge earlier on the running count.
       kick_valid rises on the 527th edge after rst_smp_n rises instead of
       the 528th. Every run but breaks fails, where the restart on line 300
       starts priming again.
   * - 30
     - access_address[6] stuck at 0 in the decode of slice 3's wB word.
       The write of word 0x53, which holds nothing at TAPS = 3, also writes
       wB0 and wB1 of slice 3, and the readback of word 0x13 in the
       registers run differs.

The survivors, and the tool's verdict on each, are given in the following
table. The verdicts are those of the tool's proofs in the mutant run: a
bounded equivalence check that stops at 8 frames or 500 conflicts.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Mutant
     - Tool's verdict
     - Reason no run reaches it
   * - 3, ibfb_notch.sv:50, priming_stage of u_notch takes no reset
     - undecided, conflict limit
     - The flag acts only on its own slice, and a slice left over from reset
       has live and valid cleared, so it writes no state, is never forwarded
       and raises no kick (section 6).
   * - 5, ibfb_filter.sv:173, bit 3 of the saturated filter output stuck at
       1
     - undecided, frame limit
     - sat20 never acts with TAPS of 3 (specification, section 2.2). The
       saturation run reaches both extremes of f.
   * - 17, ibfb_coeff.sv:463, active notch offsets take no reset
     - undecided, frame limit
     - Until the first swap after a reset f is zero and every notch state
       is zero, whatever offset selects it, and the swap loads all sixteen
       offsets together. The active offsets cannot be read back.
   * - 96 (control), ibfb_sram_2p.sv:75, read enable of u_notch_state
       kept high on an address collision
     - set aside, or undecided at the frame limit when the analysis does
       not finish
     - The bypass returns the write data on a collision, so the word that
       the macro reads is never used (section 6).
   * - 90 (control), ibfb_coeff.sv:72, enable of the active weight gates
       takes no reset
     - shown to change a port
     - The proof starts from zeros with rst_smp_n and scan_mode free. With
       scan_mode low and the reset held for four edges, as the contract
       requires, the register loads the cleared swap input register before
       the release, so no run within the contract reaches it.

10.6 Coverage and gate-level runs
---------------------------------

The channel's function checks in the sign-off tool, over the ten runs, give
the results in the following table.

========== ===================================================================
Check      Result
========== ===================================================================
bench      13 of 13 items pass; slices_per_cycle 1, latency_cycles 12
mutants    27 of 30 caught (bar 26); 18 or 19 of 20 in control logic (bar 14)
coverage   437 of 437 lines, 138 of 138 branches, one exclusion (section 8.1)
gatesim    all ten runs pass on the synthesized and the final netlist, from
           three random starts and from all ones (20 of 20 items)
========== ===================================================================

The registers run reaches the two default items of the page decode that the
top's runs do not (section 8.2).

10.7 Limits
-----------

* The testbench applies the contract of the interface document and no more.
  A reset shorter than four edges, an access on the first four edges after a
  release, or a page write between a swap and its swap_done are never
  played.
* The model shares the data path code of the top's model (``Channel``), so
  an error common to that code and the RTL would not show. The top's
  testbench, with its own model in SystemVerilog, checks the same
  arithmetic.
* Scan shift and the scan ports are left to the scan shift simulation
  (section 9.1).
