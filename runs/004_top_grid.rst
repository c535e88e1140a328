========================================
004 Top power grid in the plain channels
========================================

1 Cause
=======

The rows in the 40.32 um plain channels between partitions are islands: their
Metal1 rails reach neither the strip's rows nor a channel. With the
channel's TopMetal1 pitch (75.6 um, VSS and VDD 37.8 um apart) a plain
channel can hold one strap or none, so its rails of one net stayed
unconnected::

    [WARNING PDN-0178] Remaining channel (1102.0800, 302.1800) - (1137.6000, 1837.3000) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

2 Fix
=====

The top's TopMetal1 straps come in VSS and VDD pairs 10 um apart, at a pitch
of the channel period divided by 15, rounded to the 5 nm grid, and with the
offset that centres a pair in the first plain channel. The pattern repeats
with the channels, so every plain channel gets a pair. The first version
computed the pitch with integer arithmetic (75 um), which drifted about 15 um over
two periods and left the third plain channel open again
(``Remaining channel (3366.7200, 302.1800) - (3402.2400, 1837.3000)``).

3 Figures
=========

The outcome is given in the following table.

=============================== =================== =========================
TopMetal1 straps                Open plain channels Result
=============================== =================== =========================
75.6 um pitch, pairs 37.8 um    3                   PDN-0179
pairs 10 um, 75 um pitch        1                   PDN-0179
pairs 10 um, 75.04 um pitch     0                   all shapes on VDD and
                                                    VSS connected
=============================== =================== =========================
