=====================================
002 Scan inputs before stitching
=====================================

1 Cause
=======

``scan_replace`` leaves the scan input (SCD) and scan enable (SCE) of every
scan flop unconnected. The timer does not apply the scan flop's SCE condition
to the SCD setup check, so every floating scan input is an endpoint without a
path. The placement stage stopped on its own check::

    Error: place.tcl, 48 Warning: There are 5714 unconstrained endpoints.:
    {a_q[0]$_DFF_PN0_/SCD} {a_q[10]$_DFF_PN0_/SCD} ...

2 Fix
=====

The scan stage joins every SCE to ``scan_en`` and loops every SCD back from
its own flop's output until the chains are stitched. Every scan input then
has a clocked path, and the floorplan check counts the loops to report the
chains as not stitched.

3 Figures
=========

The outcome is given in the following table.

=========================== ======================== ========================
Scan inputs                 Unconstrained endpoints  Placement stage
=========================== ======================== ========================
floating                    5,714                    stopped
looped back                 0                        passed (runs 006 to 008)
=========================== ======================== ========================

The loops add hold checks on a flop's own output. They are short and met at
every corner in runs 006 to 008 (0.17 ns at least). Stitching replaces them.
