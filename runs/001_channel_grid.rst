=====================================
001 Channel power grid
=====================================

1 Cause
=======

The first channel grid placed Metal5 straps 2 um wide at a 75.6 um pitch, the
pitch of the TopMetal1 straps. Each Metal5 strap covered a Metal1 rail, and
pdngen could not stack a via from the covered rails to TopMetal1. It stopped
with one unrepaired channel along every Metal5 strap::

    [WARNING PDN-0178] Remaining channel (7.6800, 491.1800) - (1110.7200, 506.7400) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

Centring each strap on a rail of its own net (pitch 83.16 um, so that VSS and
VDD straps fall on rails of their own nets) still left 37 channels, one
around each strap.

2 Fix
=====

The Metal5 straps are 1.2 um wide and centred between a VSS and a VDD rail,
1.07 um from each, so they cover no rail and no via stack. VSS and VDD straps
are 41.58 um (11 rows) apart at an 83.16 um pitch.

3 Figures
=========

The outcome is given in the following table.

=========================== =============== ==================================
Grid                        Unrepaired      Result
=========================== =============== ==================================
2.0 um straps, 75.6 um      one a strap     PDN-0179
2.0 um over own-net rails   37              PDN-0179
1.2 um between rails        0               all shapes on VDD and VSS
                                            connected
=========================== =============== ==================================

The grid's IR drop and its DRC were not run at this stage.
