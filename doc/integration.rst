=====================================
Holyoke-IBFB integration
=====================================

1 Design
========

Holyoke-IBFB is the four-channel intra-bunch transverse feedback processor of
a hadron-synchrotron damper ASIC in IHP SG13G2. It is delivered to the chip as
one hard block, ``ibfb``. The block holds four copies of the hardened
partition ``ibfb_channel`` (``u_channel0`` to ``u_channel3``), the logic of
the top level and two observation SRAMs. Each channel holds two more SRAMs, so
the block holds ten two-port 512x32 SRAMs. The block runs from one supply (VDD
and VSS), takes three clocks and two asynchronous resets, and has 293 signal
pins on its four edges and its supply pins on TopMetal2.

The four channels stand in a row, 0 to 3 from west to east, north of a strip
of 302.40 um along the south edge that holds the top's logic and the
observation SRAMs. Plain channels of 39.84 um between the partitions hold only
the block's routing and repeaters.

This document describes release 1.8. Its RTL is release 1.7's: the register
bridge mended again (Holyoke-IBFB specification, section 10) beside release
1.6's register KICK_ENABLE, a per-channel enable of the kicks
(specification, section 4.4, and Holyoke-IBFB interface, section 3.3).
Release 1.8 lays the top out again from its clock tree stage, with antenna
diodes at the observation SRAMs' inputs and at the channels' edges, around
release 1.3's channel, whose abstract now gives each input the gate area
behind it. Figures that name run 047 are read from the clean build of
release 1.8 (runs/047_integration_figures.txt), and run 046, a development
build of the same flow, gave the same databases. The pins and supply straps
were read again from run 047 and are unchanged from run 040. The top keeps
release 1.6's floorplan, so the outline figures that name run 040 hold. The
channel's databases equal run 024's, so its figures that name run 024 hold.
Figures of the top that name runs 018, 024, 030 or 041 are those of
releases 1.1, 1.3, 1.4 or 1.7 and were not read again from run 047's
build. Each table names the run of its figures. The outline is given in the
following table.

=================== ====================================================== =====
Quantity            Value                                                  Run
=================== ====================================================== =====
die                 4366.08 x 1821.96 um (7.95 mm2)                        024
core                4349.28 x 1806.84 um, 8.16 um (west), 8.64 um (east)   040
                    and 7.56 um (y) inside the die edge
channel outline     1057.44 x 1474.20 um                                   024
channel origins     y = 309.96 um, x = 8.16, 1105.44, 2202.72 and          040
                    3300.00 um, orientation R0
observation SRAMs   ``u_observe0.u_macro`` at (1477.04, 7.56) um and       018
                    ``u_observe1.u_macro`` at (2574.80, 7.56) um, MX
=================== ====================================================== =====

2 Pins
======

2.1 Signal pins
---------------

Every signal pin is a rectangle at the die edge, 0.20 x 0.72 um on Metal2 or
Metal4 at the north and south edges, and 0.72 x 0.20 um on Metal3 at the east
and west edges. Pins on one layer lie at least two tracks apart, which is
0.96 um on Metal2 and Metal4 and 0.84 um on Metal3. The pins are given by edge
in the following table, from the final DEF of run 047, where they are
unchanged from run 040. The position is the centre of the pin along its edge,
in die coordinates. The clock is that of the functional mode. In shift every
data pin is timed on clk_scan (section 4). The bits of a bus are not in order
along the edge, so the position of each bit is taken from the block's LEF.

================= === ===== ===== ======== ============ ==========================
Pin               Dir Width Edge  Layer    Clock        Position (um)
================= === ===== ===== ======== ============ ==========================
pu_data[27:0]     in  28    south Metal2   clk_smp      x 325.44 to 351.36
pu_data[55:28]    in  28    south Metal2   clk_smp      x 1422.72 to 1448.64
rst_smp_n         in  1     south Metal2   asynchronous x 2163.84
clk_smp           in  1     south Metal2   clock        x 2182.08
pu_valid          in  1     south Metal2   clk_smp      x 2183.04
pu_data[83:56]    in  28    south Metal2   clk_smp      x 2210.88 to 2236.80
pu_data[111:84]   in  28    south Metal2   clk_smp      x 3308.16 to 3334.08
scan_in[7:0]      in  8     west  Metal3   clk_ahb      y 300.72 to 306.60
clk_scan          in  1     west  Metal3   clock        y 307.44
scan_en           in  1     west  Metal3   held at 0    y 308.28
scan_mode         in  1     west  Metal3   held at 0    y 309.12
rev_marker        in  1     west  Metal3   clk_smp      y 309.96
ahb_hready        in  1     north Metal4   clk_ahb      x 2161.92
ahb_hrdata[31:0]  out 32    north Metal2   clk_ahb      x 2161.92 to 2202.24
                                  (bit 9
                                  Metal4)
ahb_hwdata[31:0]  in  32    north Metal4   clk_ahb      x 2162.88 to 2203.20
ahb_htrans[1:0]   in  2     north Metal4   clk_ahb      x 2165.76 and 2204.16
rst_ahb_n         in  1     north Metal4   asynchronous x 2166.72
ahb_hsize[2:0]    in  3     north Metal4   clk_ahb      x 2171.52 to 2187.84
ahb_hreadyout     out 1     north Metal4   clk_ahb      x 2172.48
ahb_hsel          in  1     north Metal4   clk_ahb      x 2182.08
ahb_hresp         out 1     north Metal4   clk_ahb      x 2184.96
ahb_haddr[13:0]   in  14    north Metal2   clk_ahb      x 2191.68 to 2204.16
ahb_hwrite        in  1     north Metal4   clk_ahb      x 2194.56
clk_ahb           in  1     north Metal4   clock        x 2196.48
scan_out[7:0]     out 8     east  Metal3   clk_smp      y 227.64 to 233.52
kick_data[63:0]   out 64    east  Metal3   clk_smp      y 252.84 to 309.12
kick_valid[3:0]   out 4     east  Metal3   clk_smp      y 253.68 to 256.20
================= === ===== ===== ======== ============ ==========================

Bits 14p to 14p+13 of pu_data are pickup p, and bits 16c to 16c+15 of
kick_data are the kick of channel c. The 28 pickup bits of a channel lie under
the corridor of that channel's pins. The 90 north pins share 45 positions
0.96 um apart at the mouth of the plain channel between channels 1 and 2, with
one pin on Metal2 and one on Metal4 at each position. The functions and timing
of the pins are given in the Holyoke-IBFB interface, section 1.

ahb_hrdata is a register of the AHB slave. It is zero while rst_ahb_n is
asserted and changes only on the clk_ahb edge that starts the last cycle of
an OKAY transfer, so it never changes while ahb_hreadyout is low. After a read
it holds the word read. After a write it holds zero or an earlier value, not
the written word, as the Holyoke-IBFB specification, section 10.1, gives for
each register.

2.2 Partition pins
------------------

The partition ``ibfb_channel`` has its 151 signal pins on Metal2 along its
south edge, between x = 7.58 and 343.58 um of its own outline, and its supply
pins VDD and VSS as 14 TopMetal1 straps each, 2.2 um wide at a pitch of
75.6 um (LEF of run 024). The top connects all of them, so the chip connects
to none. Their functions and timing are given in the Holyoke-IBFB interface,
section 2.

3 Clocks
========

3.1 Requirements
----------------

The clocks are given in the following table. Periods and uncertainties are
those of the SDC of each mode, and the block's timing is closed with them.

========= ======== ============== ===== =================================
Clock     Period   Uncertainty    Mode  Pin
                   hold / setup
========= ======== ============== ===== =================================
clk_smp   8.474 ns 0.05 / 0.25 ns func  south, Metal2, x 2182.08 um
clk_ahb   20 ns    0.05 / 0.6 ns  func  north, Metal4, x 2196.48 um
clk_scan  40 ns    0.05 / 1.0 ns  shift west, Metal3, y 307.44 um
========= ======== ============== ===== =================================

clk_smp is 16 times the RF and locked to it. It sweeps during acceleration,
and timing is closed at 8.474 ns (118 MHz), its period at flat top. clk_ahb
(50 MHz) is asynchronous to clk_smp, and the chip needs no phase relation
between them. Their crossings are given in the Holyoke-IBFB implementation,
section 7.3. clk_scan (25 MHz) runs only in shift. The functional SDC holds
clk_scan at 0, and the shift SDC holds clk_smp and clk_ahb at 0, so each clock
must be held low in the mode that does not use it.

Each functional clock passes an ``ibfb_clock_mux`` at its root, which selects
clk_scan when scan_mode is 1. The clocks are planned from the floorplan
(Holyoke-IBFB implementation, sections 8.3 and 8.6), and the following is
read from run 024's final top database of release 1.3:

- The clk_smp pin (south edge, x = 2182 um) drives one ``sg13g2_buf_16``
  beside the pin, which drives the clk_smp multiplexer in the strip below
  the plain channel between channels 1 and 2, at (2183, 166) um. Behind the
  multiplexer clk_smp feeds two trees. One serves the top's registers and
  the observation SRAMs. The other is a matched distribution that reaches
  each of the four channels' clock pins through five ``sg13g2_buf_16``
  stages (a root beside the multiplexer, a start buffer on the pins' centre
  line at x = 1874 um, a repeater, a branch buffer and a pin buffer) and the
  same length of wire.
- The clk_ahb pin (north edge, x = 2196 um) drives a trunk of five
  ``sg13g2_buf_16`` repeaters down the plain channel between channels 1
  and 2, at heights of 1811, 1436, 1058, 684 and 306 um, to the clk_ahb
  multiplexer in the strip at (2183, 302) um. The clk_ahb registers stand
  in the strip.
- The clk_scan pin (west edge, y = 307 um) drives one ``sg13g2_buf_16``
  beside the pin and a trunk of five ``sg13g2_buf_16`` repeaters along the
  strip, about 435 um apart, to x = 2183 um. The last repeater drives the
  clk_smp multiplexer's clk_scan input and, through the ``sg13g2_buf_4``
  delay stages of section 3.2, the clk_ahb multiplexer's.

3.2 Insertion delay and skew
----------------------------

The chip's clock tree sees each clock pin of the block as one sink with an
insertion delay behind it. That delay is the mean clock arrival at the
registers of the top level, because the port budgets of section 4 count from
it, for clk_smp and clk_ahb in func and for clk_scan in shift. The chip's
registers that exchange data with the block must therefore see their clock
edge that long after the edge at the block's pin.

The figures are given in the following table, in ns from the block's clock
pin. Sign-off times the top with the channels by their timing views and takes
each arrival midway between its early and late values. Flat timing times the
whole block with the channels' netlists, and gives the latest sink from late
arrivals and the earliest from early ones, with the SDC's 5% derates. It gives
the channels' clock pins and the observation SRAMs' clock pins by their late
arrival. The limits are those of the Holyoke-IBFB specification, section 13.

=============================== ============= ============= ============= ======= =============
Quantity                        Slow          Typ           Fast          Limit   Run
=============================== ============= ============= ============= ======= =============
clk_smp, mean at the top        2.511         1.572         1.050                 047, sign-off
registers
clk_smp, top port registers,    0.101         0.069         0.051                 047, sign-off
largest offset from the mean
clk_ahb, mean at the top        1.689         1.061         0.706                 047, sign-off
registers
clk_ahb, top port registers,    0.088         0.060         0.041                 047, sign-off
largest offset from the mean
clk_scan (shift), mean at the   3.260         2.061         1.396                 047, sign-off
top registers
clk_scan, top port registers,   0.348         0.232         0.160                 047, sign-off
largest offset from the mean
clk_smp at the channels' clock  1.405 to      0.923 to      0.642 to              024, flat
pins, earliest to latest        1.466         0.978         0.690
clk_smp at the top sinks,       2.307 to      1.445 to      0.961 to      3.0     024, flat
earliest to latest              2.776         1.764         1.200         (slow)
clk_smp at the channels' sinks, 2.409 to      1.554 to      1.064 to      5.1     024, flat
earliest to latest              3.149         2.063         1.432         (slow)
clk_smp at the observation      2.654 to      1.669 to      1.120 to              024, flat
SRAMs' A_CLK                    2.660         1.671         1.122
clk_smp skew, all sinks         0.555         0.437         0.350         0.7     047, flat
clk_smp skew, one channel       0.352         0.231         0.158         0.5     024, flat
=============================== ============= ============= ============= ======= =============

In shift the clk_ahb tree is delayed by ``sg13g2_buf_4`` stages ahead of its
multiplexer's clk_scan input (implementation document, section 8.3; eight
stages in run 024); in func those stages carry no clock. The port registers
in shift lie within 0.348 ns of the mean clk_scan arrival at the slow
corner, and the clk_ahb port registers in func within 0.088 ns of theirs
(limit 0.6 ns, implementation document, section 8.6, run 047).

Flat timing of release 1.8 (run 047) gives the skew over all sinks in the
table, and puts the latest top sink at 2.766 ns and the latest channel sink at
3.116 ns at the slow corner. The table's other flat figures are those of
release 1.3 (run 024) and were not read again from run 047's sessions. Every clk_smp
figure of flat timing meets its limit and its margin (Holyoke-IBFB
implementation, section 8.4): the skews at every corner and the latest sinks
at the slow corner. In run 024 the four channels' clock pins lie within
0.061 ns of each other at the slow corner, with a slew of at most 0.035 ns.
The channel's timing views are extracted as sign-off extracts them and carry
the SDC's derates, and the clock latency behind the channel's pin in its view
agrees with flat timing within 0.019 ns (run 024's view check). The flow's own
clock report reads nominal RC without derates, so none of its figures is used
here.

4 Port budgets
==============

4.1 Reference
-------------

Port budgets count from the mean clock arrival at the top level's own
registers. The SDC takes as its reference the clock pin of the top register
whose arrival lies nearest that mean over all corners (``at_mean_arrival``),
and counts every input and output delay from the clock edge at that pin. The
channels' registers and the SRAMs' clock pins are left out of the mean,
because the top is timed with the channels and the SRAMs as blocks. The means
of run 024 are given in section 3.2. Flat timing takes the same reference,
because it cuts the SDC's register list to the top's own registers while the
SDC is read (Holyoke-IBFB implementation, section 11.1). In the SDC every
input is driven by ``sg13g2_buf_2``, every output drives 20 fF, and every mode
applies 5% derates, early and late, on cell and net delays.

The budgets are what the block was closed against. The interface itself must
be checked in the chip's own timing, with the block's Liberty view and the
chip's clock arrival at the block's pins.

4.2 Input and output delays
---------------------------

The delays of each interface, as the SDC of each mode sets them, are given in
the following table.

======================================= ===== ======== ============= =============
Ports                                   Mode  Clock    Input delay   Output delay
                                                       min / max     min / max
======================================= ===== ======== ============= =============
pu_data, pu_valid                       func  clk_smp  0.4 / 5.5 ns
rev_marker                              func  clk_smp  0.0 / 3.4 ns
kick_data, kick_valid                   func  clk_smp                0.0 / 3.8 ns
ahb_hsel, ahb_haddr, ahb_htrans,        func  clk_ahb  0.0 / 10.0 ns
ahb_hwrite, ahb_hsize, ahb_hwdata,
ahb_hready
ahb_hrdata, ahb_hreadyout, ahb_hresp    func  clk_ahb                0.0 / 8.0 ns
scan_in                                 func  clk_ahb  0.0 / 8.0 ns
scan_out                                func  clk_smp                0.0 / 3.4 ns
every data input and output, scan_mode  shift clk_scan 0.0 / 16.0 ns 0.0 / 16.0 ns
and scan_en included
======================================= ===== ======== ============= =============

A sample pair and the marker are captured on the same clk_smp edge. The resets
are asserted asynchronously. rst_smp_n's input delay of 0 ns only names its
clock, and each reset is bounded by ``set_max_delay -ignore_clock_latency``
from the pin to its synchronizers, with no hold check. The bounds are given in
the following table. rst_ahb_n also carries the AHB inputs' delays (10 ns
maximum, 0 ns minimum), which time its release at the AHB slave's flag for a
transfer during reset release (section 5.1).

=========== ===== ================================================ =========
Reset       Mode  Bounded to                                       Bound
=========== ===== ================================================ =========
rst_smp_n   func  the top's and every channel's reset synchronizer 8.474 ns
rst_ahb_n   func  the clk_ahb reset synchronizer                   20 ns
both        shift their synchronizers                              40 ns
=========== ===== ================================================ =========

4.3 Results
-----------

The top's sign-off of run 047 meets the budgets with the worst slacks given in
the following table, in ns, with the channels timed by their views.

====== ====== ======== ======== ============= =============
Mode   Corner Setup    Hold     Output setup  Output hold
====== ====== ======== ======== ============= =============
func   slow   +0.197   +0.286   +0.464        +0.315
func   typ    +1.351   +0.146   +2.049        +0.178
func   fast   +1.812   +0.070   +2.958        +0.101
shift  slow   +13.319  +0.286   +18.983       +0.370
shift  typ    +16.932  +0.146   +20.582       +0.212
shift  fast   +17.718  +0.070   +21.498       +0.128
====== ====== ======== ======== ============= =============

In func the worst setup at the slow corner runs from ahb_haddr[3] to the
ahb_hrdata[2] register, and at the typical and fast corners from pu_data[79]
to its pickup input register. The worst hold ends at
u_observe1.u_macro/B_REN, the read enable of an observation SRAM, from its
register, at every corner in both modes. Its +0.070 ns at the fast corner
is the smallest slack of the top's sign-off. The worst output setup is on
kick_data[19], from its computed_data register, at every corner in both
modes. The worst output hold is on scan_out[0] in func and at the slow
corner in shift, and on ahb_hrdata[17] at the typical and fast corners in
shift. In shift the worst setup runs from ahb_haddr[3] to ahb_hrdata[2] at
the slow corner. At the typical corner it ends at the lockup latch ahead of
channel 0 on chain 7, from a register of the top, and at the fast corner at
the lockup latch ahead of channel 3 on chain 6, from channel 2's
scan_out[6].

Flat timing of run 047 times the whole block with the channels' netlists
and meets every check in both modes at all three corners (36 items). Its
worst slacks are given in the following table, in ns. The hold figure
includes the output hold of every port. A boundary path crosses a channel's
pins.

====== ====== ======== ======== ============== ==============
Mode   Corner Setup    Hold     Boundary setup Boundary hold
====== ====== ======== ======== ============== ==============
func   slow   +0.197   +0.179   +0.864         +0.774
func   typ    +1.351   +0.095   +2.050         +0.492
func   fast   +1.812   +0.037   +2.723         +0.255
shift  slow   +13.319  +0.179   +15.890        +0.774
shift  typ    +16.932  +0.094   +17.082        +0.492
shift  fast   +17.732  +0.037   +17.746        +0.255
====== ====== ======== ======== ============== ==============

The worst flat setup lies on the same paths as sign-off's and has the same
slack, except in shift at the fast corner. In func at the slow corner both
read +0.197 ns, the thinnest setup margin of release 1.8. In shift at the
fast corner the worst flat setup is the path into the lockup latch ahead of
channel 0 on chain 7, which reads +17.732 ns against sign-off's +17.718 ns
on the boundary path into the latch ahead of channel 3. The worst boundary
setup runs from channel 1's taps register to the lockup latch ahead of
channel 2 on chain 6 at the slow and typical corners, and from channel 2's
to the latch ahead of channel 3 at the fast corner. The worst flat hold lies
inside a channel in both modes, on a scan path into a coefficient register
of the shadow bank, in channel 2 (func) or channel 0 (shift) at the slow
and typical corners and in channel 0 at the fast corner. The worst boundary
hold runs from channel 1's kick_valid register into the top's kick
transport at the slow and typical corners, and from the top's
channel_valid[3] register into channel 3's sample_valid at the fast
corner.

Both levels repair hold with extra margin at the clock pins of the blocks that
they hold. The channel's repair gives the hold checks at its SRAMs' clock pins
0.11 ns of clock uncertainty, and the top's gives those at the channels'
clock pins 0.10 ns, in place of the SDC's 0.05 ns. A last hold repair runs on
the routed database of each level with sign-off's parasitics (Holyoke-IBFB
implementation, sections 8 and 9). The hold cells in the final databases
are given in the following table, against a limit of 8% of the
standard-cell area. Run 047 reads the same figures for the channel as
run 024.

============== ===== ========== ======================== =====
Level          Cells Area (um2) Share of the cell area   Run
============== ===== ========== ======================== =====
top            419   6,842      4.98%                    047
channel, each  364   5,944      0.98%                    024
============== ===== ========== ======================== =====

5 Resets and power-up
=====================

5.1 Resets
----------

Both resets are active low, asserted asynchronously and released through
``ibfb_reset_sync``, a two-stage synchronizer. They are given in the following
table.

=========== ======== ================================================================
Reset       Domain   Synchronizers
=========== ======== ================================================================
rst_smp_n   clk_smp  ``u_clocking.u_smp_reset_sync`` in the top and one in each
                     channel. The synchronized reset also enters clk_ahb through
                     ``u_bridge.u_smp_reset_sync``.
rst_ahb_n   clk_ahb  ``u_clocking.u_ahb_reset_sync``
=========== ======== ================================================================

Each reset must be held for at least four cycles of the slower running clock.
While scan_mode is 1 every reset is held inactive. The two resets are
independent, the register bridge survives a reset of either side, and either
reset can be released first. The outcome of a reset of one domain alone is
given in the Holyoke-IBFB specification, section 9.3.

The register bridge's behaviour across a reset is given in the Holyoke-IBFB
specification, section 10. A request that is raised when rst_ahb_n is
asserted stays raised until the clk_smp side answers it, and that answer
completes no transfer. The first bridge access after rst_ahb_n waits for the
answer, so with clk_smp stopped it times out. After rst_smp_n the clk_smp
side declines every request that it finds raised on its first edge after
reset, and performs only a request raised after it has seen both request
lines low. A transfer in flight across rst_smp_n therefore ends with ERROR
unless its answer was seen before the reset, and a write that ends so may or
may not have been applied. While the synchronized clk_smp reset is asserted,
LINK.SMP_RESET reads 1 and every new access to a clk_smp register gets an
ERROR response. Software polls LINK until SMP_RESET reads 0 before its first
such access, and repeats that access if it still ends with ERROR. A request
raised before the clk_smp side's first edge after reset is declined and not
performed even where LINK already reads 0, which a slow or stopped clk_smp
or a clk_ahb stopped through the reset allows (Holyoke-IBFB specification,
section 9.3).

rst_ahb_n also clears, directly, the AHB slave's flag for a transfer during
reset release (``u_ahb.release_transfer``). Its release must therefore come
within the AHB inputs' window, at most 10 ns after a rising edge of clk_ahb,
as AMBA asks of HRESETn; the constraints give rst_ahb_n the AHB inputs'
delays, and sign-off times recovery and removal at the flag. A release at
another time is safe only if the master presents no transfer in the cycle in
which rst_ahb_n rises, as a master held in the same reset does. The
sign-off's crossing check lists the flag as a crossing of scheme 'other' on
that reason (Holyoke-IBFB interface, section 4).

5.2 Power-up
------------

The specification gives no power-up rule for scan_mode beyond holding every
reset inactive while scan_mode is 1. scan_mode must therefore be 0 while the
resets act, and scan_en with it. The registers take their reset by level. The
testbench's pulse of scan_mode in the first nanosecond serves the simulator
only (Holyoke-IBFB verification, section 7) and is not needed on the chip. The
power-up sequence is given in the following table.

==== ============================ ================================================
Step Pins                         Condition
==== ============================ ================================================
1    VDD, VSS                     supply rises with rst_smp_n and rst_ahb_n low,
                                  and scan_mode, scan_en and clk_scan low
2    clk_smp, clk_ahb             both run while the resets are held for the time
                                  of section 5.1
3    rst_smp_n, rst_ahb_n         released, in either order
4    AHB                          LINK.SMP_RESET reads 0, then ALIGN, the
                                  coefficients and ARM_SWAP are written. A
                                  write that ends with ERROR is repeated
                                  (section 5.1)
5    kick_valid                   low while each channel primes for 512 slices
                                  after the release
6    kick_data                    zero until the first coefficient set has been
                                  swapped in, because both banks are zero after
                                  reset
==== ============================ ================================================

The observation SRAMs power up random, and their words are undefined until the
first capture has ended. In a four-state simulation ahb_hreadyout is unknown
before the first clk_ahb edge of the power-up reset (Holyoke-IBFB
verification, section 7), so clk_ahb must run during that reset.

6 Scan
======

There are eight scan chains. They shift on clk_scan with scan_mode and scan_en
at 1, when the clock multiplexers put clk_scan on both clock trees. Capture is
not a timed mode. Chain k enters at scan_in[k] on the west edge and leaves at
scan_out[k] on the east edge. Its elements are given in shift order in the
following table.

===== ============================================ ==========================================
Order Element                                      Instance
===== ============================================ ==========================================
1     input buffer                                 ``scan_chain_k_in_buffer``
2     clk_ahb scan flops of the top, segment k
3     lockup latch                                 ``scan_chain_k_lockup_to_clk_smp``
4     clk_smp scan flops of the top, segment k
5     lockup latch, then segment k of channel 0    ``scan_chain_k_lockup_to_u_channel0``,
                                                   ``u_channel0``
6     lockup latch, then segment k of channel 1    ``scan_chain_k_lockup_to_u_channel1``,
                                                   ``u_channel1``
7     lockup latch, then segment k of channel 2    ``scan_chain_k_lockup_to_u_channel2``,
                                                   ``u_channel2``
8     lockup latch, then segment k of channel 3    ``scan_chain_k_lockup_to_u_channel3``,
                                                   ``u_channel3``
9     lockup latch                                 ``scan_chain_k_lockup_to_end``
10    end register                                 ``scan_chain_k_end``
11    output buffer                                ``scan_chain_k_out_buffer``
===== ============================================ ==========================================

Each lockup latch is an ``sg13g2_dllrq_1`` with RESET_B tied high, transparent
while its clock is low and clocked by the root net of the segment that it
ends. Each chain has six of them, 48 in all (run 047). The end
register is an ``sg13g2_dfrbpq_1`` with RESET_B tied high, on the clk_smp tree
beside scan_out[k]. A segment never ends on a synchronizer's first stage,
which is always followed by its second stage. A channel's segment holds only
clk_smp flops and no latch.

The length of each chain is given in the following table in shift cycles. The
chains were traced in the final netlists of the top and the channel of run
047, with the trace of the scan flush script. A bit applied at scan_in[k]
appears at scan_out[k] after as many clk_scan edges as the chain has cycles.
A random pattern was shifted through all eight chains of these netlists in
simulation, over 20,453 scan flops, and every chain returned it (SCAN PASS,
run 047).

===== ======= ======= ========== ======== ======
Chain clk_ahb clk_smp Channel    End      Cycles
      flops   flops   segment,   register
                      each of 4
===== ======= ======= ========== ======== ======
0     30      122     601        1        2,557
1     30      122     601        1        2,557
2     30      122     601        1        2,557
3     30      122     601        1        2,557
4     30      122     601        1        2,557
5     30      122     601        1        2,557
6     30      122     601        1        2,557
7     30      123     602        1        2,562
===== ======= ======= ========== ======== ======

The port timing in shift is given in section 4.2. After shift the registers
and the SRAMs hold arbitrary data, so the power-up sequence of section 5.2 is
repeated before functional operation.

7 Power
=======

7.1 Supply pins
---------------

The block has one supply, VDD and VSS, at 1.2 V nominal (1.08 V at the slow
corner and 1.32 V at the fast one). The SRAMs' VDD!, VDDARRAY! and VSS! are
joined to VDD and VSS inside the block. The supply pins are horizontal
TopMetal2 straps across the core, given in the following table from the final
DEF of run 047, where they are unchanged from run 040.

==== ====== ========= ======= ======= ================================== ====================
Net  Straps Layer     Width   Pitch   Centres                            Span
==== ====== ========= ======= ======= ================================== ====================
VSS  25     TopMetal2 2.2 um  75.6 um y = 21.16 to 1759.96 um, and one   x = 8.16 to
                                      more at 1790.00 um                 4357.44 um
VDD  24     TopMetal2 2.2 um  75.6 um y = 58.96 to 1797.76 um            x = 8.16 to
                                                                         4357.44 um
==== ====== ========= ======= ======= ================================== ====================

The first VSS strap is centred 13.6 um above the core's south edge, and each
VDD strap lies 37.8 um above a VSS strap. The chip's grid must connect to the
straps on TopMetal2. TopMetal2 is the top metal of SG13G2, and TopMetal1 under
it carries the block's own grid, so the connection is made at the ends of the
straps, 8.16 um inside the west and 8.64 um inside the east die edge, or by straps of the chip's
grid on the same tracks. The IR-drop figures of section 7.3 hold every strap
at its supply, so every strap must be connected.

7.2 Grid inside the block
-------------------------

The block's own grid, as the grid scripts of both levels set it, is given in
the following table. The top's TopMetal2 straps land on the channels'
TopMetal1 pins.

============== ======= ========== ======== ========= ================================
Layer          Level   Direction  Width    Pitch     Placement
============== ======= ========== ======== ========= ================================
Metal1         both    horizontal 0.44 um  3.78 um   rails on every row
Metal5         both    horizontal 1.2 um   83.16 um  VSS and VDD 41.58 um apart
Metal5         both    horizontal 2.0 um   20.0 um   over each SRAM, across its
                                                     Metal4 supply pins
TopMetal1      channel vertical   2.2 um   75.6 um   VSS and VDD 37.8 um apart, the
                                                     channel's supply pins
TopMetal1      top     vertical   2.2 um   73.15 um  VSS and VDD 10 um apart, one
                                                     pair centred in every plain
                                                     channel
TopMetal2      top     horizontal 2.2 um   75.6 um   the block's supply pins
============== ======= ========== ======== ========= ================================

7.3 IR drop and power
---------------------

The static IR drop is limited to 3% per rail for the block, of which the top
takes 1% and the channel 2%. The figures are given in the following table.
They are drops from ideal supplies at each level's supply pins, so the drop in
the chip's grid up to the TopMetal2 straps is not in them. The dynamic drop
was not measured.

======================== ====== ==================== ==================== ===========================
Level                    Limit  VDD                  VSS                  Run
======================== ====== ==================== ==================== ===========================
top, channels as blocks  1%     0.136% (1.64 mV)     0.144% (1.73 mV)     047, sign-off
channel                  2%     0.070% (0.837 mV)    0.081% (0.967 mV)    024, sign-off
block, both levels       3%     0.207%               0.226%               047, sum of both levels
======================== ====== ==================== ==================== ===========================

Run 047's sign-off of the same channel database, with the kit's cell
library, reads 0.070% (0.846 mV) on VDD and 0.082% (0.979 mV) on VSS. The
block's row is the sum of run 047's two levels. The largest drops at the top lie over
channel 3, near (3850.48, 1047.06) um on VDD and (3812.68, 1047.06) um on VSS
(run 047), and inside a channel at its clk_smp tree's leaf buffers (run 024).
The block takes 190.8 mW at the typical corner on the testbench's workload.
Of this the channels and the SRAMs take 177.5 mW, each channel 44.35 mW, and
the top's cells 13.3 mW (run 047). The activity comes from a simulation
without cell delays, so glitch power is left out.

8 Routing layers and keep-outs
==============================

The use of each layer is given in the following table, with the top's signal
wire on each layer from the sign-off of run 047, 1,221,594 um in all.

========== ================================= ===================== ============
Layer      Top                               Channel               Top signal
                                                                   wire (um)
========== ================================= ===================== ============
Metal1     signals, rails                    signals, rails        111,905
Metal2     signals, north and south pins     signals, pins         241,314
Metal3     signals, east and west pins       signals               432,026
Metal4     signals, north pins               signals               121,450
Metal5     signals, straps                   signals, straps       314,899
TopMetal1  grid                              supply pins           0
TopMetal2  supply pins across the core       not used              0
========== ================================= ===================== ============

No layer over the block is free for the chip's routing. Metal1 to Metal5 carry
the block's signals, clocks and grid, TopMetal1 its inner grid and the
channels' supply pins, and TopMetal2 its supply pins across the whole core
width. The chip's wires must therefore stay outside the outline and reach the
pins at the die edge. The plain channels between the partitions and the band
of 30.24 um north of them belong to the block and carry its AHB wires,
repeaters and scan chains. The margin between die and core holds no cells.

Sign-off checked the routing, DRC and LVS of the block alone (run 047) and of
the channel alone (run 024). The spacing of the chip's shapes to the block's
edge and the metal density were not checked.

9 Hand-off views
================

The hand-off views are built by ``make handoff`` into ``build/handoff`` from
the final databases of both levels. None of them is committed. The views are given in the following table, with LEVEL standing for
``ibfb`` (the block) or ``ibfb_channel`` (the partition).

=================================== ================================ ====================
View                                File in build/handoff            Modes and corners
=================================== ================================ ====================
GDS of the block, with the four     gds/ibfb.gds
channels merged
LEF of the block, with the gate     lef/ibfb.lef
area behind each input
LEF of the partition, likewise      lef/ibfb_channel.lef
Liberty of each level               lib/LEVEL_MODE_CORNER.lib        func, shift at slow,
                                                                     typ, fast
Verilog netlist of each level       verilog/LEVEL.v
SPEF of each level                  spef/LEVEL.CORNER.spef           slow, typ, fast
SDC of each level                   sdc/LEVEL.MODE.sdc               func, shift
=================================== ================================ ====================

The corners are given in the following table. They are those of sign-off.

====== ================= ======== ===============================================
Corner Library           RC       Note
====== ================= ======== ===============================================
slow   slow_1p08V_125C   maximum
typ    typ_1p20V_25C     nominal
fast   fast_1p32V_m40C   minimum  the SRAM's fast library is characterized at
                                  -55 C
====== ================= ======== ===============================================

The model check times each Liberty model against the level that it models, at
every mode and corner, with the SDC's derates on both sides. On the
hand-off views of release 1.8's databases (run 046) it finds no optimistic
figure, against tolerances of 0.050 ns for what feeds a setup check and
0.010 ns for what feeds a hold check: ``MODEL CHECK PASS``, 0 misses, 12
residues. Every earliest clock-to-output of both levels' models lies 0.026
to 0.030 ns before the level's own timing (runs 043 and 046), because each model's early arcs carry a guard of 0.025 ns for the boundary net that a table
over load cannot carry (implementation document, section 12.1); the late arcs
carry 0.020 ns, within the setup tolerance. The block's models are timed flat,
with the channels' netlists and parasitics, so their clock tree paths run to
the block's real registers, as given in the following table for release 1.3's
views (run 024, with the SDC's derates). These paths were not read again from
release 1.4's views.

====== ========== ====================== ======================
Mode   Clock      Shortest path, slow    Longest path, slow
====== ========== ====================== ======================
func   clk_smp    2.225 ns               3.482 ns
func   clk_ahb    1.562 ns               1.868 ns
shift  clk_scan   2.698 ns               4.307 ns
====== ========== ====================== ======================

The shift figures include the eight stages that delay the clk_ahb tree in
shift (section 3.2).

The channel's views, with which the top is built and signed off, agree with
flat timing on the clock latency behind each pin within 0.019 ns. Read by the
worst path through each pin on both sides, no pin slack is optimistic beyond
the tolerance in either mode (at most 0.010 ns for setup, and no hold slack
above flat timing). The views are pessimistic at the long reg_rdata nets, by
up to 0.052 ns for setup and 0.049 ns for hold (run 047's view check, VIEW
CHECK PASS with these 8 items open in the pending list; run 043 read 0.052
and 0.047 ns on release 1.7's top). Flat timing reads
every net that crosses a channel pin whole, with the coupling capacitors on
the channel's port nodes (Holyoke-IBFB implementation, section 11.1).

10 Open items
=============

Release 1.3 is commit 6ba0273, built from commit 5c0104a. Two clean
``make signoff`` of 5c0104a (run 024, builds a and b) gave SIGNOFF PASS at
both levels (30 checks at the channel, 31 at the top) and the same
databases, and ``signoff run --release`` passed on build a at 6ba0273 (31
and 32 checks); these notes describe that build's databases where they
name run 024. The hand-off views of that build read back (HANDOFF PASS, 20
views), and its model check passed with 12 listed residues.

Release 1.4 was the kick enable as an ECO of commit 5962898 on release
1.3's routed top, signed off at 7126e99 (run 030). These notes give its
figures where they name run 030.

Release 1.6 (commit 794c30d, run 040) carried the bridge as first mended in
a top laid out afresh. Release 1.7 keeps its floorplan, pins and supply
straps, and these notes give its figures where they name run 040.

Release 1.7 is commit 04794a4, built in run 041. Run 042 built the same
commit from an empty build folder and gave the same databases. These notes
describe run 041's build where they name run 041.

Release 1.8 is built from commit 7b1be07: release 1.7's RTL and channel,
and the top laid out again from its clock tree stage with the antenna
diodes of Holyoke-IBFB implementation, section 9. Run 047 built it from an
empty build folder, and run 046, a development build of the same flow,
gave the same databases. These notes describe run 047's build where they
name run 047.

The following items are open or were not checked. Each miss that a check
reports stands in the sign-off's pending list with its figure and cause.

* The antenna rules are measured on the GDS of both levels, with the metal
  and gates inside the SRAMs and channels, by a stricter copy of the kit's
  deck that does not count a diode or driver that only a higher metal joins
  (``make antenna-gds-channel``, ``make antenna-gds-top``). Release 1.8's
  GDS has no gate over the limit at either level (runs 046 and 047).
  Release 1.7's top had 14 gates over it, at the observation SRAM's pin
  B_ADDR[8] (265.9 against 200) and at two buffers that channel outputs
  drive (209.2 and 200.9, run 045). The sign-off's antenna check reads the
  SRAMs and the channel from their abstracts and passed both.
* The channel's abstract gives each input the gate area behind it
  (ANTENNAGATEAREA on the pin's layer), and so does the block's hand-off
  LEF, ``ibfb.lef``. Neither gives the metal inside the block
  (ANTENNAPARTIALMETALAREA) or the diffusion of its output drivers
  (ANTENNADIFFAREA). A chip's router thus protects the gates behind an
  input, but not a gate of its own that an output drives, whose driver may
  join the pin only through the block's higher metal: put an antenna diode
  beside each such gate, as the top does for the channels' outputs.
* Metal density was not checked at either level.
* Capture is not timed, and the project holds no test patterns. Only shift
  has been checked, by timing and by the simulation of section 6.
* The dynamic IR drop was not measured, and the power figure leaves out
  glitch power.
* The top's hold cells take 4.74% of its cell area (399 cells, run 041), under
  the limit of 8%. In run 018, at 6.18%, most came from the repairs in shift
  at the observation SRAMs' pins and between the two trees on clk_scan.
* Holyoke-IBFB verification, section 7, lists nine weaknesses of the
  register bridge and the AHB slave (W1 to W9). W1, W2 and W5 to W9 are
  mended in the bridge and covered by tests, W9 by reset_sweep and by the
  proof of the bridge handshake (verification, section 2.7). W3 and W4
  remain open. W4 is the AHB slave's flag for a transfer during reset
  release, which the chip's AHB master must meet (section 5.1). W3 leaves
  ahb_hreadyout and ahb_hresp unknown before the first clk_ahb edge of the
  power-up reset in a four-state simulation. In silicon the reset acts by
  its level, so both outputs are defined from power-up.
* The channel has 28,371 cells at synthesis against the estimate of 18,000,
  and the top 2,886 against 9,000 (run 014).
