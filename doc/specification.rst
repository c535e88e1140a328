=====================================
Holyoke-IBFB specification
=====================================

1 Design
========

Holyoke-IBFB is the four-channel intra-bunch transverse feedback processor of a
hadron-synchrotron damper ASIC in IHP SG13G2. A turn of the machine holds 32
buckets of 16 slices, so one turn is 512 slots. The sample clock ``clk_smp`` is
16 times the RF and locked to it. It sweeps during acceleration and reaches
118 MHz (8.474 ns) at flat top, where timing is closed.

Channel c (0 to 3) takes the 14-bit samples of pickups 2c (pickup A) and 2c+1
(pickup B), one slice per cycle, and drives one 16-bit kick per cycle. Its data
path is, in order: input alignment of each pickup by 0 to 3 cycles, the
combiner, the polyphase fractional-delay filter, the turn-recursive orbit
notch, and gain with saturation. Throughput is one slice per cycle per channel.

The block has two levels. The partition ``ibfb_channel`` holds the combiner,
filter, notch, gain, the coefficient banks and two SRAMs. It is hardened once
and placed four times as ``u_channel0`` to ``u_channel3`` with no parameter
override. The top ``ibfb`` holds the input alignment, the slot sequencer, the
AHB-Lite register port with its bridge to the sample clock, the observation
buffer, the kick transport with the kick enables, and the clocking.

The units are listed in the following table.

============== ======= =========================================================
Unit           Level   Function
============== ======= =========================================================
ibfb_notch     channel notch state read at a per-slice offset, forwarding,
                       one-cycle shift-and-add update
ibfb_filter    channel polyphase fractional-delay FIR, TAPS taps, 8 phases
ibfb_combiner  channel four products, history SRAM write and offset read
ibfb_gain      channel gain, rounding and saturation to 16 bits
ibfb_coeff     channel shadow and active coefficient banks, register slave
ibfb_align     top     input registers at the pins, 0 to 3 cycle delay
ibfb_sequencer top     slot counter, marker check, swap sequencing
ibfb_ahb       top     AHB-Lite slave (clk_ahb)
ibfb_bridge    top     register access from clk_ahb to clk_smp
ibfb_observe   top     observation capture (clk_smp) and readback (clk_ahb)
ibfb_kick_out  top     kick transport, output registers and kick enables
ibfb_clocking  top     test clock multiplexers and reset synchronizers
============== ======= =========================================================

SRAMs, clock gates, clock multiplexers and synchronizers sit behind the
wrappers ``ibfb_sram_2p``, ``ibfb_clock_gate``, ``ibfb_clock_mux``,
``ibfb_sync`` and ``ibfb_reset_sync``. The constant ``TAPS`` (filter taps per
phase, accepted range 3 to 6) is defined once, in ``ibfb_pkg``, and read by
both levels. It is set to the value whose first synthesis comes nearest
18,000 cells per channel. Throughput and latency do not depend on it.

Ports and registers are specified in the Holyoke-IBFB interface document.

2 Arithmetic
============

Every value is two's complement. A right shift written ``>>>`` is arithmetic,
so it rounds toward minus infinity. The widths and formats are given in the
following table, where Qi.f has i integer bits (sign included) and f
fractional bits.

===================== ======= ============ ====================================
Quantity              Bits    Format       Note
===================== ======= ============ ====================================
sample A, B           14      Q14.0        from the pins
weights wA0 wB0 wA1   16      Q2.14        per slice
wB1
filter tap c[p][k]    16      Q2.14        per channel, phase p, tap k
combiner output y     18      Q18.0        rounded, cannot overflow
filter output f       20      Q20.0        rounded and saturated
notch state r         32      Q20.12       per slot, in the notch SRAM
notch shift m         4       0 to 15      per channel
gain g                16      Q4.12        per channel
limit L               15      0 to 32767   per channel
kick                  16      Q16.0        saturated to [-L, +L]
===================== ======= ============ ====================================

2.1 Combiner
------------

For slice n with slot s, history offset h and weights wA0, wB0, wA1 and wB1::

    sum  = wA0*A(n) + wB0*B(n) + wA1*A'(n) + wB1*B'(n)      (32 bits)
    y(n) = (sum + 2^13) >>> 14                               (18 bits)

A'(n) and B'(n) are the newest samples stored for slot (s + h) mod 512, which
are the samples of slice n - 512 + h when the slot sequence has not broken.
The read comes before the slice's own write, so h = 0 returns the previous
turn's samples of slot s.
The magnitude of sum is at most 2^30, so y needs no saturation.

2.2 Filter
----------

The filter runs on the continuous stream of y, across slots, turns and
invalid slices. With p the phase of slice n::

    acc  = sum over k = 0 .. TAPS-1 of c[p][k]*y(n-k)        (37 bits)
    f(n) = sat20((acc + 2^13) >>> 14)

sat20 clips to the range -2^19 to 2^19 - 1. With TAPS of 4 or fewer the
rounded sum stays within -524,288 to 524,272 and sat20 never acts, so it
matters only at 5 and 6 taps. The filter's delay line is zero after a reset
of clk_smp, so y(n-k) for slices before the first one after reset is zero.

2.3 Notch
---------

With r the newest notch state of slot (s + o) mod 512, where o is the
slice's notch offset (-16 to +15), and m the channel's notch shift::

    d      = (f(n) << 12) - r                                (33 bits)
    e(n)   = d
    r_new  = r + (d >>> m)                                   (32 bits)

r_new is written to slot s. It always lies between r and f(n) << 12, so it
needs no saturation. An invalid slice writes the r that it read into slot s
(section 4.2), so with a non-zero offset it copies the state of slot (s + o). The read of slot (s + o) returns the newest value in
every case, including a write of the same slot still in the write pipeline.
With o = -1 the read returns the state that the previous slice wrote.

2.4 Gain and saturation
-----------------------

With g the gain and L the limit::

    v    = (e(n)*g + 2^23) >>> 24
    kick = min(max(v, -L), +L)

3 Slots, turns and the revolution marker
========================================

3.1 Slot counter
----------------

Each aligned sample pair carries a slot number from 0 to 511. The slot counter
in ``ibfb_sequencer`` gives the next pair the next slot, and wraps from 511 to
0. A revolution marker restarts the count: the pair that the marker marks is
slot 0. The marker marks the pair that contains the sample of an alignment-3
pickup captured on the same clock edge as the marker (section 7).

A marker captured while the current slot is 511 is on time. A marker at any
other slot sets the sticky status bit MARKER_FAULT, and the count restarts all
the same. The counter is held at 511 during reset, so the first pair after
reset is slot 0, and a marker on the first edge after reset is on time.

3.2 Turn boundary
-----------------

Every slot 0 is a turn boundary, whether a wrap or a marker caused it. A
coefficient swap (section 6) is taken at a turn boundary. A change of the kick
enables (section 4.4) is taken when the boundary reaches the kick pins.

3.3 Slot sequence breaks
------------------------

Each channel checks the slots that it receives. A slot that is not the
previous slot plus one, modulo 512, is a break, and so is the first slot after
the channel leaves reset. An early or late marker therefore breaks the
sequence, and an on-time marker does not.

4 Priming and invalid slices
============================

4.1 Priming
-----------

SRAM contents are never assumed, because they power up random and scan shift
disturbs them. After every break, a channel primes: the break slice and the
following 511 slices are priming slices. Priming ends only after 512
consecutive slots have been written, so a further break restarts it. For a
priming slice:

* the last-turn samples A' and B' are taken as zero,
* the notch state r is taken as zero,
* both SRAMs are written as usual (the notch writes r_new computed from r = 0),
* kick_valid is low and the kick is zero.

Each slice carries its priming flag through the pipeline, so the flag that
zeroes a read belongs to the slice that issued it. The first slice after
priming reads only slots that priming wrote.

4.2 Invalid slices
------------------

A sample is valid when pu_valid was high on the edge that captured it. Each
pickup's valid bit is delayed with its samples, and a channel's slice is valid
when the aligned samples of both pickups are valid. For an invalid slice:

* A(n) and B(n) are taken as zero in the combiner,
* zero is stored in the history for its slot, with the valid bit low,
* A'(n) and B'(n) are read from the history as for a valid slice,
* y(n) and f(n) are formed as usual and enter the filter's delay line,
* the notch writes r back unchanged (zero while priming),
* kick_valid is low and the kick is zero.

4.3 Kick output
---------------

kick_data and kick_valid leave the output registers at the east edge, gated by
the kick enables of section 4.4. What channel c drives on them in each cycle is
given in the following table, where the first row that applies holds.

============================= ============ ===================================
Cycle                         kick_valid   kick of channel c
============================= ============ ===================================
in reset (section 9.3)        low          zero
channel c disabled            low          zero
slice priming or invalid      low          zero
slice valid and not priming   high         the kick of section 2.4
============================= ============ ===================================

The kick is therefore zero whenever its kick_valid is low, in every cycle.
kick_valid of channel c is high exactly for slices that are valid, not
priming, and in a turn for which the channel is enabled. After a release of
rst_smp_n the kicks resume at a fixed edge (section 9.3).

4.4 Kick enable
---------------

The register KICK_ENABLE (0x001C, in the clk_smp register group behind the
bridge) holds one enable per channel in bits 3:0, bit c for channel c. Its
other bits read as zero and ignore writes. Each channel also has an enable in
force, which gates its kick pins. The enables in force change only at a turn
boundary of the kick stream, so a turn is never kicked in part. After a reset
of clk_smp every channel is enabled (section 9.3).

Edge B is the clk_smp edge on which the kick output registers take the kick of
a slot 0. Every turn boundary of section 3.2, wrap or marker, reaches the pins
on such an edge. On every edge B the enables in force load the value that
KICK_ENABLE held just before B, and they hold it up to the next edge B.

The register side of the bridge takes a write of KICK_ENABLE on the clk_smp
edge W on which it starts the access, as it does for ALIGN. The turn that
starts at B is governed by the last write taken on an edge W before B. This
includes W = B - 1, the edge that loads the kick of the previous slot (slot 511
unless a marker came early). A write taken on W = B first governs the turn that
starts at the next edge B, because edge B loads the value held before the
write.

From edge B to the next boundary, channel c drives the kick and kick_valid of
its output registers when its enable in force is 1. When it is 0, the channel
drives its 16 kick_data bits zero and its kick_valid low. The processing of a
disabled channel goes on unchanged, so its history, notch state and filter
delay line advance and priming runs its course as usual. Its kicks after it is
enabled again therefore equal those of a channel that was never disabled. A
read of KICK_ENABLE returns the register, not the enables in force. The
observation buffer records the kicks as computed (section 11).

The gating follows the output registers and adds no register, so latency and
throughput are those of section 5.

5 Pipeline and latency
======================

5.1 Stage timing
----------------

Edges are counted at clk_smp. Let e be the edge on which the pin input
registers capture a sample and the marker. The stages are given in the
following table for a pickup at alignment 3. A pickup at alignment a reaches
the alignment output register at e + 1 + a, and every later stage moves with
it.

===================================== ============ ==============================
Stage                                 Edge         Unit
===================================== ============ ==============================
pin input registers                   e            ibfb_align
alignment delay                       e+1 .. e+3   ibfb_align
alignment output register             e+4          ibfb_align
slot and swap launched                e+1          ibfb_sequencer
channel slot input register           e+2          ibfb_channel
history read address register         e+3          ibfb_combiner
history macro read                    e+4          ibfb_combiner
channel sample input register, and
history read data captured            e+5          ibfb_channel
combiner                              e+6 .. e+7   ibfb_combiner
filter                                e+8 .. e+11  ibfb_filter
notch                                 e+12 .. e+13 ibfb_notch
gain and channel kick register        e+14 .. e+15 ibfb_gain
kick transport register               e+16         ibfb_kick_out
kick output register                  e+17         ibfb_kick_out
===================================== ============ ==============================

The channel's slot and swap inputs therefore lead its sample inputs by three
edges, the read lead. The channel's kick register is launched ten edges after
its sample input register captures the pair. The units inside the channel may
divide the ten stages differently, but the channel's port timing is fixed.

5.2 Latency
-----------

Latency is counted pin to pin, from the converter's launch edge of a sample to
the DAC's capture edge of the first kick that it changes. With N the edges from
the capture at the pin input register to the launch at the kick output
register, it is N + 2 cycles. N = 14 + a for a pickup at alignment a, so at
alignment 3 on every pickup N is 17 and the latency is 19 cycles (161.0 ns),
one cycle inside the limit of 20 cycles (170 ns).

5.3 Read lead
-------------

The channel receives each slot three edges ahead of its samples. It forms the
history read address (s + h) mod 512 from the slot input register, so that the
registered read data meets the samples of the same slot at the channel input
register. The notch read address (s + o) mod 512 is formed from the slot
carried down the pipeline to the notch, with the same lead for the notch SRAM.

6 Coefficients and the swap
===========================

6.1 Banks
---------

Every coefficient has a shadow copy, which software writes and reads, and an
active copy, which the data path uses. The per-slice fields are the four
weights, the phase p (0 to 7), the history offset h (0 to 15) and the notch
offset o (-16 to +15). The per-channel fields are the 8 x TAPS filter taps,
the notch shift m, the gain g and the limit L. Both copies are zero after a
reset of clk_smp, so the kicks are zero until software loads a set and swaps
it in.

6.2 Swap
--------

Software writes the shadow copies and then writes ARM_SWAP. SWAP_ARMED is then
set. At the next turn boundary, wrap or marker, the sequencer sends the swap
strobe with slot 0. An ARM_SWAP that the bridge takes on edge e of the slot-0
pair (section 5.1), or earlier, is served at that boundary. One taken on edge
e + 1, on which the count restarts, waits for the following boundary, so a
swap never waits for more than one turn.

Each field's active copy is loaded from the shadow copy when slot 0 with the
strobe reaches the stage that first uses the field:

====================== ======================================
Field                  Loaded at
====================== ======================================
h                      history read address stage
o                      notch read address stage
weights                combiner
p, taps                filter
m                      notch update
g, L                   gain stage
====================== ======================================

Every slice therefore uses one whole set, the set of its own turn. The notch
offset and its forward hit travel with the read. Once its gain stage has
loaded, each channel pulses swap_done, and SWAP_ARMED clears when all four
channels have done so. A shadow write while SWAP_ARMED is set is refused with
an ERROR response and changes nothing, so the shadow copies are stable while
the active copies load. The strobe is sent once for each arm, so a turn
boundary that comes before every channel has reported swap_done sends none.
Writing ARM_SWAP while SWAP_ARMED is set changes nothing.

7 Input alignment
=================

Each pickup's samples and a copy of pu_valid are delayed by the pickup's
alignment, 0 to 3 cycles, set in ALIGN. The alignment output register holds
the aligned pair of each channel. A change of ALIGN takes effect on the next
edge, so for three cycles after it the aligned stream may repeat or skip
samples. Alignment is set before samples that matter are sent.

8 Memories
==========

There are ten two-port 512x32 SRAMs (RM_IHPSG13_2P_512x32_c2_bm_bist). Port A
writes and port B reads in every instance. Their use is given in the following
table.

============== ======= ================= ================= ======================
Instance       Level   Port A (write)    Port B (read)     Word
============== ======= ================= ================= ======================
u_history      channel clk_smp, slot s   clk_smp, s + h    {valid, B, A}, 29 bits
u_notch_state  channel clk_smp, slot s   clk_smp, s + o    notch state, 32 bits
u_observe0     top     clk_smp, slot     clk_ahb, address  {kick1, kick0}
u_observe1     top     clk_smp, slot     clk_ahb, address  {kick3, kick2}
============== ======= ================= ================= ======================

``ibfb_sram_2p`` registers every macro input at the pins and captures DOUT in
a register with no logic between. In the channel SRAMs it compares the read
and write addresses in its pin registers every cycle. On a match it drops the
read enable and returns the write data, which is the newest value of that
slot, so no same-address pair ever reaches a macro. The notch adds its own
forwarding for writes that are still ahead of the SRAM's pin registers. Mask
inputs are tied to all ones, A_DLY and B_DLY to 1, and the BIST inputs
inactive.

9 Clocks, resets and modes
==========================

9.1 Clocks
----------

The clocks are given in the following table. Port budgets count from the mean
clock arrival at the registers of the level whose ports they constrain. At the
block's ports these are the top level's own registers. The channels' registers
and the SRAMs' clock pins are left out there, because the top is timed with the
channels and the SRAMs as blocks. At the channel's ports they are the channel's
own registers.

========= ======== =============== ===================== ========================
Clock     Period   Uncertainty     Source                Loads
                   hold / setup
========= ======== =============== ===================== ========================
clk_smp   8.474 ns 0.05 / 0.25 ns  chip clock generator  data path, channel SRAMs,
                                                         observation port A
clk_ahb   20 ns    0.05 / 0.6 ns   fabric, asynchronous  AHB slave, bridge,
                                                         observation port B
clk_scan  40 ns    0.05 / 1.0 ns   test controller       every register in shift
========= ======== =============== ===================== ========================

9.2 Modes
---------

In ``func`` scan_mode and scan_en are 0. In ``shift`` both are 1 and the
``ibfb_clock_mux`` instances at the two clock roots put clk_scan on both
trees, so every register shifts on clk_scan. Capture is not a timed mode.

9.3 Resets
----------

rst_smp_n and rst_ahb_n are asserted asynchronously and released through
``ibfb_reset_sync``. Each channel resynchronizes rst_smp_n with its own
synchronizer. In scan_mode every reset is held inactive. Each reset must be
held for at least four cycles of the slower running clock. Either clock may
be stopped through a reset of the other domain.

Every reset synchronizer releases its reset on the second edge of its clock
after the reset input rises, so the top and the channels leave the rst_smp_n
reset on the same clk_smp edge. The third clk_smp edge after the release is
the first edge after reset of section 3.1. The pair that it captures is slot 0,
and a marker on it is on time. With valid samples on every pickup and no
marker, that first turn primes, and the kick of its slot 511 is the first with
kick_valid high. It is launched on the 531st clk_smp edge after rst_smp_n
rises, 528 edges after the first edge after reset.

A reset of one domain alone has the following outcome.

* rst_smp_n alone: the slot counter, the alignment delays, the channels'
  pipelines and coefficient banks, SWAP_ARMED, MARKER_FAULT and the capture
  state clear. KICK_ENABLE and the enables in force are set to 0xF, so every
  channel is enabled. kick_valid is low and the kicks are zero during reset.
  Every new bridge access gets ERROR while the synchronized copy of the
  reset is asserted. An access in flight ends as section 10 gives, with ERROR
  unless its answer was seen before the reset, and may or may not have been
  applied. After release each channel primes. The observation SRAM contents
  are kept.
* rst_ahb_n alone: the AHB slave returns to idle with HREADYOUT high and
  ahb_hrdata zero. A bridge request already raised stays raised until the
  clk_smp side answers it, and its answer completes no transfer (section
  10). rst_ahb_n also ends the blocked state of section 10, and with clk_smp
  still stopped the next bridge access waits 1,024 cycles and times out
  again. The sample path runs on undisturbed, and
  a capture in progress completes. KICK_ENABLE and the enables in force keep
  their values.

An access in the first cycle after either reset ends is accepted and served
normally. A bridge access in the first cycles after rst_smp_n ends may still
see the synchronized reset and then gets ERROR. A bridge request that rises
after rst_smp_n rises but before the first clk_smp edge after reset is
declined (section 10), so its access ends with ERROR and is not performed,
even where LINK.SMP_RESET already reads 0. For an access that software
presents after a read of LINK has returned 0, this can happen only in two
cases. The first is where the second and third clk_smp edges after rst_smp_n
rises lie more than six clk_ahb periods apart (120 ns at the 20 ns clk_ahb
period of section 9.1), because clk_smp stops between them or runs at a
longer period. The second is where clk_ahb was stopped while rst_smp_n was
asserted, so that LINK never showed the reset. Software repeats an access
that ends so.

The six clk_ahb periods are a bound derived from the bridge's synchronizers.
The clk_smp side leaves reset on the second clk_smp edge after rst_smp_n
rises. Counting clk_ahb edges from that instant, the first read of LINK that
can return 0 is taken on the third and returns its data on the fourth. An
access presented after that is taken on the fifth and raises its request on
the seventh, more than six clk_ahb periods after the clk_smp side left reset,
while the first clk_smp edge after reset comes one clk_smp period after it.

10 Register bridge
==================

Registers in the clk_smp domain are reached through ``ibfb_bridge``, a
four-phase handshake with two request lines and, for each, an acknowledge
and a decline line. Each line crosses through a two-stage synchronizer. The
clk_ahb side holds the address, write flag and write data, and on the next
edge raises the request line of a tag that alternates from one request to
the next. The clk_smp side performs an access once, on the edge on which it
sees the line high, writes the read data and error flag, and raises the
acknowledge line of the same tag. The read data and error flag take no reset
and hold until the next access is performed. The clk_ahb side completes the
AHB transfer when the synchronized acknowledge of its tag rises, and drops
the request. The clk_smp side drops each answer when it sees that line low.
The held access changes only while both request lines and every answer read
low, so it is stable from before the clk_smp side can see a line rise until
the access has been performed.

A decline tells the clk_ahb side that the clk_smp side has not performed its
request since that side's last reset and never will. A request raised before
a clk_smp reset may have been performed before it. The clk_ahb side then
drops the request and ends the transfer with ERROR. An answer on the other
tag's lines belongs to an earlier request and completes nothing, and the next
request waits until it reads low. Every answer therefore completes only the
request that it answers, whatever a stopped or paused clock, a slow clk_smp
or a reset of either side has left in the synchronizers.

The bridge survives a reset of either side.

* A clk_ahb reset leaves a raised request raised until it is answered, so the
  held access never changes while the clk_smp side can still read it, even
  when clk_smp is stopped. The answer to that request completes no transfer.
  A bridge access after rst_ahb_n waits for it, and with clk_smp stopped the
  access times out (see below). No access before the reset ever completes a
  later access.
* After a clk_smp reset, that side performs nothing until it has seen both
  request lines low. Its first two edges out of reset only settle. From its
  third edge it declines every line that reads high. The lines that it reads
  there were sampled on the first clk_smp edge after reset, and a line that
  was high then can belong to a request raised before the reset, which may
  have been performed already, or to one raised after the reset ended but
  before that edge (section 9.3). The two can't be told apart, so both are
  declined. A line that rises after both have read low is a new request and
  is performed normally.
* While the synchronized clk_smp reset is asserted, the slave answers ERROR to
  every new bridge access without raising a request. A raised request that
  rose at least three clk_ahb edges before the synchronized reset was seen is
  withdrawn, and its transfer ends with ERROR. The clk_smp side was then in
  reset with the line already high, so it never performs such a request. A
  transfer whose request is declined or withdrawn ends with ERROR, and one
  whose answer was already seen before the reset ends OKAY with that answer.
  The tag is cleared only while the synchronized reset is asserted and both
  lines have been low for three clk_ahb edges, which decides it at power-up.
* An access that has waited 1,024 clk_ahb cycles (a stopped sample clock)
  ends with ERROR. The request and the held address and data are kept. Until
  no request and no answer is left, a clk_smp reset has been seen or
  rst_ahb_n has been asserted, every later bridge access gets ERROR without
  raising a request, and BRIDGE_BLOCKED reads 1. A write that ends with a
  timeout or a withdrawal may or may not have been applied.

10.1 Read data
--------------

ahb_hrdata is a register of the AHB slave. It is zero while rst_ahb_n is
asserted and changes only on the clk_ahb edge that starts the last cycle of
an OKAY transfer. It holds its value through wait states, both cycles of an
ERROR response, IDLE and BUSY transfers, and cycles without a transfer, so it
never changes while HREADYOUT is low. The value that an OKAY transfer leaves
on it is given in the following table.

===================================== ============================================
Transfer                              ahb_hrdata from its last cycle on
===================================== ============================================
read                                  the word read
write of CONTROL                      zero
write of STATUS, ALIGN or KICK_ENABLE the register's value before the write, as
                                      the clk_smp side read it when it took the
                                      access
write of a coefficient word           the word that the last read of the same
                                      channel's page returned, or zero if the
                                      page has not been read since rst_smp_n
===================================== ============================================

11 Observation buffer
=====================

Software writes ARM_CAPTURE. CAPTURE_BUSY is then set and CAPTURE_DONE cleared.
The capture starts with the first kick of slot 0 at the kick pins after the
arm, and writes that kick and the next 511 kicks, each pair of channels to the
word of its slot. Then CAPTURE_BUSY clears and CAPTURE_DONE is set. A marker
restart during a capture does not stop it. A reset of clk_smp abandons it.
Writing ARM_CAPTURE while CAPTURE_BUSY is set changes nothing.

An ARM_CAPTURE that the bridge takes on edge B of section 4.4, or earlier,
starts the capture with the kick that B loads. This differs from KICK_ENABLE,
whose write taken on B governs only the next turn.

The words hold the kicks as computed, which are the contents of the kick
output registers before the kick enables gate them, whatever KICK_ENABLE
holds. A word is zero where the computed kick_valid was low. An AHB read of an
observation word while CAPTURE_BUSY is set, or before the first capture has
ended, returns undefined data with an OKAY response.

12 Floorplan
============

The four channels stand in a row north of the top's strip, in the order 0 to 3
from west to east, with plain channels of 39.84 um (83 sites of 0.48 um) between
them, within the 40 um that the block allows, that hold only routing and
repeaters. Signals use Metal1 to Metal5 at both levels.

12.1 Channel
------------

The channel is sized from its cells and SRAMs at 54% utilization, as a 1.4:1
upright rectangle. The history SRAM is placed MX at the south-east corner with
its pins facing north, and the notch SRAM R0 at the north-east corner with its
pins facing south. The logic fills the band between them and the corridor to
their west, which holds the ports on the south edge. Samples enter at the
south, flow north through the combiner and filter to the notch, and the kick
returns south. The channel's grid uses Metal1 rails, Metal5 straps and
TopMetal1 straps, which are its supply pins.

12.2 Top
--------

The top's strip runs along the south edge. The observation SRAMs are placed MX
against the south edge, under the east parts of channels 1 and 2, with their
pins facing north. Each channel's input registers and alignment sit under its
corridor, beside its pu_data pins. The AHB pins and clk_ahb are on the north
edge at the mouth of the channel between partitions 1 and 2, and the AHB wires
run down that channel to the slave in the strip. The top adds TopMetal2
straps, which are the block's supply pins.

The outlines measured at the first synthesis and placement are recorded in the
run records and the README.

13 Clock structure and timing budgets
=====================================

clk_smp enters at the middle of the south edge. A balanced trunk in the strip
feeds the four channels' clock pins and the top's own sinks. Insertion delay
is at most 3.0 ns at the top's sinks and 5.1 ns at the channels' sinks, from
the block's clk_smp port at the slow corner. Skew is at most 0.5 ns among one
channel's sinks and 0.7 ns among all clk_smp sinks of the block measured flat,
at every corner. The channel's own tree must therefore stay under about
1.8 ns at the slow corner, and the top's tree is built against the channel's
latency from its timing view. clk_ahb enters at the north and runs down the
centre channel.

The paths that set the structure are given in the following table.

============================ ===================================== =========================================
Path                         Budget at the slow corner             Structure
============================ ===================================== =========================================
SRAM read                    clock to DOUT 6.62 ns, about 0.9 ns   capture registers at the pins, SRAM
                             left                                  clocked from its capture registers' branch
SRAM inputs                  hold 0.85 ns (address), 1.03 ns       registers at the pins, hold delay budgeted
                             (data)
pu_data to first register    under 3 ns                            input registers within 100 um of the pins
notch update                 one cycle                             forward select, subtract, shift, add
kick from channel 0 to pins  3.8 mm                                one transport register in the strip
AHB across the centre        10 ns in, 8 ns out                    repeaters in the channel
============================ ===================================== =========================================

Hold buffers must stay under 8% of standard-cell area at each level.

14 Test
=======

There are eight scan chains. Chain k runs from scan_in[k] through the top's
clk_ahb and clk_smp registers and then through segment k of channels 0, 1, 2
and 3, and ends in a rising-edge register in the top beside scan_out[k]. Each
chain segment ends in a lockup latch where the clock or the level changes.
Scan ports are declared in the RTL at both levels with their outputs tied low,
and the flow stitches the chains.

15 RTL freeze
=============

The RTL is frozen at commit 4d7ec3b. The state of rtl/ at freeze is
9dd82190, the start of ``sha256sum *.sv | sha256sum`` in that folder. The
runs that took both levels to GDS and through sign-off (runs 010 to 013)
called for no change to it. From freeze on, an RTL change needs a reason
from a report, a review finding or a failing test, recorded in runs/, and
CI measures line and branch coverage (90% of each) at both levels. The die
outline at freeze is 4366.08 x 1821.96 um (7.95 mm2), and the channel's
1057.44 x 1474.20 um.

16 Releases 1.4, 1.6 and 1.7
============================

Release 1.4 added the kick enable of section 4.4 as an ECO on the routed top
of release 1.3, with the change carried as a patch on the RTL of section 15.
Release 1.6 holds the kick enable and a register bridge with one request line
and two acknowledge lines in the RTL itself, and its top is laid out afresh.
Release 1.7 replaces that bridge with the one of section 10, which gives each
tag its own request, acknowledge and decline lines, declines after a clk_smp
reset every line that reads high, and withdraws a request on the
synchronized clk_smp reset only where its line rose at least three clk_ahb
edges before the reset was seen. Its top is laid out afresh with release
1.6's floorplan and settings. The partition ``ibfb_channel`` is release 1.3's
in all three. Latency, throughput and all other behaviour are those of
release 1.3. The ID register has no revision field in this specification, so
it reads 0x1BFB0100 in every release.

17 The 128 MHz grade
====================

Release 1.5 is a second grade of the block, for rings whose flat-top RF
reaches 8 MHz. clk_smp is then 128 MHz (7.8125 ns), 8.5% faster and 0.66 ns
shorter than in the 118 MHz part. The function is that of the 118 MHz part,
cycle for cycle at every port, so the grade is tested by its testbench and
cases. The floorplan, the partition outline, the macro placement, the pin
plan and the power grid are those of the 118 MHz part.

17.1 Clocks and port budgets
----------------------------

The clocks of the grade are given in the following table. clk_ahb and
clk_scan are those of section 9.1.

========= ============ ================= ================
Clock     Period       Setup uncertainty Hold uncertainty
========= ============ ================= ================
clk_smp   7.8125 ns    0.25 ns           0.05 ns
clk_ahb   20 ns        0.6 ns            0.05 ns
clk_scan  40 ns        1.0 ns            0.05 ns
========= ============ ================= ================

The sample budget stays 65% of the clk_smp period, with its minimum of
0.4 ns. The marker and kick budgets are given in ns and do not change, and
the AHB and scan budgets are shares of their own clocks. scan_out in the
functional mode is timed at 40% of the clk_smp period, as in the 118 MHz
part. The budgets that change are given in the following table.

=============== ========= ============= =============
Port            Mode      118 MHz       128 MHz
=============== ========= ============= =============
pu_data         func      0.4 to 5.5 ns 0.4 to 5.08 ns
pu_valid        func      0.4 to 5.5 ns 0.4 to 5.08 ns
scan_out        func      3.4 ns        3.125 ns
=============== ========= ============= =============

The 5.08 ns is 65% of 7.8125 ns (5.078 ns) rounded up. Bounds of one clk_smp
period on the reset input and the crossings into clk_smp (section 10) are
7.8125 ns.

17.2 Latency and other targets
------------------------------

The latency is 19 cycles at alignment 3, as in section 5.2, which is 148.4 ns
in the grade against the 170 ns that a turn leaves. Every other target is
the one given for the 118 MHz part: setup and hold in both modes at the slow,
typical and fast corners with 5% on-chip variation, hold buffers under 8% of
each level's standard-cell area, the skew and insertion limits of section 13,
the static IR drop of 3% per rail (1% top, 2% channel), a latency within 20
cycles, one slice per cycle per channel, and TAPS of 3.

17.3 SRAM read
--------------

The SRAM read sets the floor of the grade. The clock to DOUT of 6.62 ns at
the slow corner (section 13) leaves about 0.9 ns at 8.474 ns and about
0.24 ns at 7.8125 ns, and no logic stands between the macro and its capture
register. The capture registers stay at the DOUT pins, and an SRAM may be
clocked ahead of its capture registers where the implementation derives the
amount.
