=====================================
Holyoke-IBFB interface
=====================================

1 Top ports
===========

The block's ports are given in the following table. Bits 14p to 14p+13 of
pu_data are pickup p, and bits 16c to 16c+15 of kick_data are the kick of
channel c. Every input is driven by sg13g2_buf_2 and every output drives
20 fF.

============== === ===== ======== ====== ======================================
Port           Dir Width Clock    Edge   Timing
============== === ===== ======== ====== ======================================
clk_smp        in  1              south  118 MHz sample clock
rst_smp_n      in  1              south  asynchronous, active low
pu_data        in  112   clk_smp  south  input delay 0.4 ns min, 5.5 ns max
pu_valid       in  1     clk_smp  south  input delay 0.4 ns min, 5.5 ns max
rev_marker     in  1     clk_smp  west   input delay 3.4 ns max
kick_data      out 64    clk_smp  east   output delay 3.8 ns
kick_valid     out 4     clk_smp  east   output delay 3.8 ns, one per channel
clk_ahb        in  1              north  50 MHz fabric clock
rst_ahb_n      in  1     clk_ahb  north  asserted asynchronously, active low;
                                         release input delay 10 ns (section 4)
ahb_hsel       in  1     clk_ahb  north  input delay 10 ns
ahb_haddr      in  14    clk_ahb  north  input delay 10 ns, byte address
ahb_htrans     in  2     clk_ahb  north  input delay 10 ns
ahb_hwrite     in  1     clk_ahb  north  input delay 10 ns
ahb_hsize      in  3     clk_ahb  north  input delay 10 ns
ahb_hwdata     in  32    clk_ahb  north  input delay 10 ns
ahb_hready     in  1     clk_ahb  north  input delay 10 ns
ahb_hrdata     out 32    clk_ahb  north  output delay 8 ns
ahb_hreadyout  out 1     clk_ahb  north  output delay 8 ns
ahb_hresp      out 1     clk_ahb  north  output delay 8 ns
clk_scan       in  1              west   25 MHz, shift mode only
scan_mode      in  1     clk_scan west   40% of the shift period
scan_en        in  1     clk_scan west   40% of the shift period
scan_in        in  8     clk_scan west   40% of the shift period
scan_out       out 8     clk_scan east   40% of the shift period
============== === ===== ======== ====== ======================================

A sample pair and the marker are captured on the same clk_smp edge. The kick
of a slice is launched on kick_data and kick_valid 14 + a edges after its
alignment-a sample was captured (17 at alignment 3), as the specification's
stage table gives.

Each kick pin is driven by a two-input AND of its output register bit and its
channel's enable in force (section 3.3). Both inputs are registers launched by
the same clk_smp edge, so the clock-to-output path grows by one gate, which
must fit inside the 3.8 ns output delay.

2 Channel ports
===============

Every port of ``ibfb_channel`` is on its south edge and registered on both
sides of the boundary. The ports are given in the following table. Times are
edges of clk_smp, with t the edge on which the channel's input registers
capture.

============= === ===== ===================================================
Port          Dir Width Function
============= === ===== ===================================================
clk_smp       in  1     sample clock, clk_scan in shift
rst_smp_n     in  1     asynchronous reset, resynchronized inside
pu_a          in  14    aligned sample of pickup A
pu_b          in  14    aligned sample of pickup B
pu_valid      in  1     both aligned samples valid
slot          in  9     slot of the pair captured three edges later
swap          in  1     swap strobe, high with slot 0 of a swapping boundary
reg_sel       in  1     register access, one cycle
reg_write     in  1     write when high, read when low
reg_addr      in  8     word address in the channel's page
reg_wdata     in  32    write data
reg_rdata     out 32    read data of the last read
kick          out 16    kick, launched ten edges after its pair was captured
kick_valid    out 1     kick valid
swap_done     out 1     one-cycle pulse when the gain stage has loaded
scan_mode     in  1     test mode
scan_en       in  1     shift enable
scan_in       in  8     scan chain inputs
scan_out      out 8     scan chain outputs, tied low before stitching
============= === ===== ===================================================

A register access is launched by the top at edge t - 1 and captured by the
channel at t. A write changes the shadow copy at t + 1. For a read, reg_rdata
holds the data from t + 1 until the next read, and the top captures it at
t + 2. The top launches at most one access every three cycles.

3 Register map
==============

The AHB slave takes 32-bit accesses to a 16 KiB window. Byte accesses, half
word accesses, misaligned addresses, addresses that hold nothing, and writes to
read-only locations get an ERROR response and change nothing. The window is
given in the following table.

================ ======= ======== ===========================================
Address          Domain  Access   Contents
================ ======= ======== ===========================================
0x0000           clk_ahb RO       ID
0x0004           clk_ahb RO       CONFIG
0x0008           clk_ahb RO       LINK
0x0010           clk_smp WO       CONTROL
0x0014           clk_smp RW       STATUS
0x0018           clk_smp RW       ALIGN
0x001C           clk_smp RW       KICK_ENABLE
0x0400 + c*0x400 clk_smp RW       coefficient page of channel c (c = 0 to 3)
0x2000..0x27FC   clk_ahb RO       OBS0, word s = {kick1, kick0} of slot s
0x2800..0x2FFC   clk_ahb RO       OBS1, word s = {kick3, kick2} of slot s
================ ======= ======== ===========================================

Accesses in the clk_smp domain pass through the bridge, take a variable number
of wait states, and get ERROR while that domain is in reset or the bridge is
blocked (specification, section 10). The testbench must accept any number of
wait states on every access.

3.1 Control and status
----------------------

The fields are given in the following table. Unlisted bits read as zero and
ignore writes.

=========== ======= ============== ====== ======================================
Register    Bits    Field          Access Function
=========== ======= ============== ====== ======================================
ID          31:0    ID             RO     0x1BFB0100
CONFIG      3:0     TAPS           RO     taps per phase
CONFIG      7:4     CHANNELS       RO     4
LINK        0       SMP_RESET      RO     synchronized clk_smp reset is asserted
LINK        1       BRIDGE_BLOCKED RO     bridge blocked after a timeout
CONTROL     0       ARM_SWAP       W1     arm a coefficient swap
CONTROL     1       ARM_CAPTURE    W1     arm an observation capture
STATUS      0       SWAP_ARMED     RO     swap armed or still loading
STATUS      1       MARKER_FAULT   W1C    a marker came at a slot other than 511
STATUS      2       CAPTURE_BUSY   RO     capture armed or in progress
STATUS      3       CAPTURE_DONE   RO     a capture has ended since the last arm
ALIGN       2p+1:2p ALIGN_p        RW     alignment of pickup p, 0 to 3 cycles
KICK_ENABLE 3:0     EN_c           RW     bit c enables the kicks of channel c
=========== ======= ============== ====== ======================================

CONTROL reads as zero. ALIGN resets to zero and KICK_ENABLE to 0xF.

A bridge access is taken on the clk_smp edge W on which the bridge's clk_smp
side starts it, and a read returns the value held before W. SWAP_ARMED clears
on edge B of the swapping turn (specification, section 4.4). MARKER_FAULT sets
on the edge after the one that captures the marker, the edge on which the
count restarts. CAPTURE_BUSY clears and CAPTURE_DONE sets on the edge after
the one that loads the capture's 512th kick into the kick output registers.

LINK.SMP_RESET is the clk_smp side's synchronized reset through a two-stage
clk_ahb synchronizer. It reads 1 from the second clk_ahb edge after rst_smp_n
falls, and 0 from the second clk_ahb edge after the clk_smp side leaves reset.
While clk_ahb is stopped it follows once clk_ahb runs again.

3.2 Coefficient page
--------------------

Each channel's page holds the shadow copies. Reads return the shadow copy. A
write while SWAP_ARMED is set gets ERROR and changes nothing. Offsets within the
page, and the fields, are given in the following table. Every field resets to
zero.

================== ========== =========================================
Offset             Bits       Field
================== ========== =========================================
0x000 + 4*s        15:0       wA0 of slice s (0 to 15), this turn
0x000 + 4*s        31:16      wA1 of slice s, last turn
0x040 + 4*s        15:0       wB0 of slice s
0x040 + 4*s        31:16      wB1 of slice s
0x080 + 4*s        2:0        phase p of slice s
0x080 + 4*s        11:8       history offset h of slice s
0x080 + 4*s        20:16      notch offset o of slice s, two's complement
0x100 + 4*(8p + k) 15:0       tap c[p][k], k = 0 to TAPS-1
0x200              3:0        notch shift m
0x204              15:0       gain g
0x208              14:0       limit L
================== ========== =========================================

Tap offsets with k of TAPS or more hold nothing and get ERROR. The slice of a
slot s is s mod 16.

3.3 Kick enable
---------------

A value written to KICK_ENABLE reaches the pins at the next turn boundary of
the kick stream, which is the clk_smp edge B on which the kick output
registers take the kick of a slot 0. A wrap and a marker restart are both such
boundaries. The bridge's clk_smp side takes the write on the edge W on which
it starts the access. A write taken on W = B - 1 or earlier governs the turn
that starts at B, and a write taken on W = B governs the turn after it
(specification, section 4.4). A disabled channel drives its kick_data bits zero
and its kick_valid low for whole turns, and the observation buffer still
records its kicks as computed. A read returns KICK_ENABLE as written, not the
enables in force, so it does not show whether a write has reached the pins.

The bridge takes a variable number of wait states, so software cannot choose
the edge W. Software that must know which turn a write governs should write
well clear of the boundary. A testbench that places the write on a given edge
does so from the bridge's timing, and judges the outcome at the pins.

The outcome of a reset of each domain alone is given in the following table.

=========== ============ ================================
Reset       KICK_ENABLE  Enables in force
=========== ============ ================================
rst_smp_n   0xF          0xF, every channel enabled
rst_ahb_n   unchanged    unchanged
=========== ============ ================================

4 AHB-Lite responses
====================

A transfer is taken when ahb_hsel, ahb_htrans[1] and ahb_hready are high. IDLE
and BUSY transfers get a zero-wait OKAY response. An ERROR response is two
cycles long, with ahb_hresp high in both and ahb_hreadyout low in the first.
Read data is valid in the cycle in which ahb_hreadyout is high with an OKAY
response. What ahb_hrdata carries in the other cycles is given in the
specification, section 10.1. While rst_ahb_n is asserted, ahb_hreadyout is
high and ahb_hresp low.

rst_ahb_n is asserted asynchronously. Besides the clk_ahb reset synchronizer,
it clears the AHB slave's flag for a transfer during reset release directly,
so its release must meet one of two conditions: it rises within the AHB
inputs' window, at most 10 ns after a rising edge of clk_ahb, as AMBA asks
of HRESETn; or the master presents no transfer in the cycle in which it
rises. Sign-off times the first (recovery and removal at the flag, with the
AHB inputs' delays).

5 Requests that meet on one resource
====================================

The outcome where two requests meet on one address or resource is given in the
following table.

==================================== ==================================================
Case                                 Outcome
==================================== ==================================================
notch read and write of one slot     the read returns the newest value, in flight or
                                     stored
history read and write of one        the read returns the write data (after a break;
address                              priming zeroes it)
shadow write while SWAP_ARMED        ERROR, shadow unchanged
ARM_SWAP while SWAP_ARMED            no effect, OKAY
ARM_SWAP near a turn boundary        served at that boundary if taken on edge e of the
                                     slot-0 pair or earlier, else at the next one
                                     (specification, section 6.2)
ARM_CAPTURE while CAPTURE_BUSY       no effect, OKAY
ARM_CAPTURE on boundary edge B       the capture starts with the kick that B loads
                                     (specification, section 11)
marker at slot 511                   on time, no fault
MARKER_FAULT clear on the edge of a  the bit stays set
new fault
marker and an armed swap             swap strobe rides with the restarted slot 0
observation read during a capture    undefined data, OKAY
ALIGN write during traffic           three cycles of mixed delays
KICK_ENABLE write on boundary edge B the turn that starts at B keeps the old
                                     enables, and the write governs the next turn
KICK_ENABLE write during a capture   no effect on the capture, which records the
                                     kicks as computed, OKAY
bridge access during clk_smp reset   ERROR
bridge access whose request rises    ERROR, not performed, even where LINK.SMP_RESET
after rst_smp_n and before the first already reads 0 (specification, section 9.3)
clk_smp edge after reset
AHB access in the first cycle after  served normally
rst_ahb_n ends
==================================== ==================================================

6 Channel port contract
=======================

``ibfb_channel`` is handed over as a hardened partition and is verified at its
own ports. This section gives what it requires of its inputs and what it
does with them at TAPS = 3, as the frozen RTL does it. Edge t is the clk_smp
edge on which the channel's input registers capture a port. The port timing
is given in the following table.

============================= ====================================================
Event                         Edge
============================= ====================================================
slot s and swap captured      t
pair of slot s captured       t + 3
kick of slot s launched       t + 13, which is ten edges after its pair
swap_done of a swap launched  t + 13, with the kick of the swapping slot 0
access captured               t
shadow word written           t + 1
read word on reg_rdata        t + 1, held until the next read
============================= ====================================================

6.1 Reset
---------

rst_smp_n is asserted asynchronously and must be held for at least four
edges. While it is low, kick, kick_valid, swap_done and reg_rdata are zero,
and both coefficient copies, the slot check and the pipeline clear. The SRAMs
keep their contents. The channel's own synchronizer releases the reset on
the second edge after rst_smp_n rises, and the third edge is the first that
captures any other input. Inputs before that edge are ignored.

The top's synchronizer and the channel's are separate, and the release of an
asynchronous reset can resolve one edge late in either, so the top may start
its slot count or its samples one edge before or after the channel leaves
reset. The channel tolerates this because the first slot that it captures
after reset is always a break (specification, section 3.3). It places the
following rules on the top.

* slot, pu_a, pu_b and pu_valid may carry any value in reset and on every
  edge after it. With a count that runs on through the release and valid
  pairs on every edge, the first kick with kick_valid high is launched on
  the 528th edge after rst_smp_n rises.
* swap must be low in reset and on the first two edges after rst_smp_n
  rises, because the channel does not capture a strobe there and would
  never answer it with swap_done.
* reg_sel must be low while rst_smp_n is low and on the first four edges
  after it rises.

6.2 Slots, samples and swap
---------------------------

The inputs of the sample path are given in the following table.

=========== ==================================================================
Input       Rule
=========== ==================================================================
slot        any value on every edge. A slot that is not the previous one plus
            one, modulo 512, is a break, and the channel primes (specification,
            section 4.1).
pu_a, pu_b  any value. They are taken with the slot captured three edges
            before them.
pu_valid    any value, with the same lead as the samples. A pair with
            pu_valid low is an invalid slice.
swap        high for one edge, only with slot 0. It must stay low, and the
            coefficient page must not be written, from its edge until
            swap_done has pulsed 13 edges later.
=========== ==================================================================

A swap loads every active field from the shadow copy as it stands after the
swap's edge, so a write captured on the edge before the swap is part of the
new set.

6.3 Register port
-----------------

An access is one edge of reg_sel with reg_write, reg_addr and reg_wdata. The
port can take an access on every edge, and a read captured on the edge after
a write of the same word returns the new word. The top launches at most one
access every three edges. A write and a read of each word of the 8-bit
address field have the effects given in the following table, where p is 0
to 7 and k is 0 to 7. Bits of a write outside the field are ignored, and
bits of a read outside it are zero.

============= ============================================= ==================
reg_addr      Write                                         Read
============= ============================================= ==================
0x00 + s      wA0 (15:0) and wA1 (31:16) of slice s         both weights
0x10 + s      wB0 (15:0) and wB1 (31:16) of slice s         both weights
0x20 + s      p (2:0), h (11:8) and o (20:16) of slice s    the three fields
0x30 to 0x3F  nothing                                       zero
0x40 + 8p + k tap c[p][k] (15:0) for k below TAPS, nothing  the tap, or zero
              for k of TAPS or more
0x80          notch shift m (3:0)                           m
0x81          gain g (15:0)                                 g
0x82          limit L (14:0)                                L
0x83 to 0xFF  nothing                                       zero
============= ============================================= ==================

A read returns the shadow copy. A write of a word that holds nothing, and a
read of it, is accepted like any other access and leaves reg_rdata at zero
for the read. Behind the AHB slave such words never reach a channel, because
the slave answers them with ERROR (section 3.2).

6.4 Test inputs
---------------

scan_mode and scan_en are 0 in function and scan_in is ignored. scan_out is
tied low in the RTL and carries the chains in the netlist after stitching.

7 The 128 MHz grade
===================

The 128 MHz grade (release 1.5) has the ports, pin plan, register map and
behaviour of sections 1 to 6. clk_smp runs at 128 MHz (7.8125 ns), and the
timing of the ports that follows from the clk_smp period is given in the
following table. Every other entry of section 1 holds.

============== === ===== ======== ====== ======================================
Port           Dir Width Clock    Edge   Timing
============== === ===== ======== ====== ======================================
clk_smp        in  1              south  128 MHz sample clock
pu_data        in  112   clk_smp  south  input delay 0.4 ns min, 5.08 ns max
pu_valid       in  1     clk_smp  south  input delay 0.4 ns min, 5.08 ns max
rev_marker     in  1     clk_smp  west   input delay 3.4 ns max
kick_data      out 64    clk_smp  east   output delay 3.8 ns
kick_valid     out 4     clk_smp  east   output delay 3.8 ns, one per channel
scan_out       out 8     clk_smp  east   3.125 ns in the functional mode
============== === ===== ======== ====== ======================================

A kick is launched 14 + a edges after its sample was captured, as in the
118 MHz part, so the latency of 19 cycles at alignment 3 is 148.4 ns. The
channel's ports keep the contract of section 6 in cycles.
