=====================================
Holyoke-IBFB runs
=====================================

1 Runs
======

Each run that decided something has a record beside this file. The runs are
given in the following table. Timing is at the slow corner in ``func`` with
ideal clocks, scan flops, 5% derates and uncertainty. Hold is the worst hold
slack over the three corners, before any hold repair. Area is the standard
cell area after placement. Overflow and DRC count stay empty until the flow
routes.

===================== ======= ==================== ========= ========= ========= ======== ===== ===========
Run                   Level   Stage reached        WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC   Area (um2)
===================== ======= ==================== ========= ========= ========= ======== ===== ===========
001_channel_grid      channel power grid, failed
002_scan_inputs       channel placement, stopped
003_channel_multiply  channel placement            -0.928    -17.836   -0.579                   622,252
004_top_grid          top     power grid, failed
005_top_crossings     top     placement            -2.482    -110.903  -0.624                   103,423
006_taps4             channel placement            +0.572    0         -0.560                   591,872
006_taps4             top     placement            +1.698    0         -0.624                   104,680
007_channel_place     channel placement            +0.877    0         -0.564                   546,131
008_top_place         top     placement            +1.654    0         -0.624                   104,918
===================== ======= ==================== ========= ========= ========= ======== ===== ===========

Runs 001 and 002 used a trial netlist with the channel's final ports and SRAM
macros, written before the RTL was complete. Runs 003 to 005 used earlier
states of the RTL. Run 006 used RTL 81c5d7d3 (``TAPS`` = 4), and runs 007 and
008, the current results, RTL 9dd82190 (``TAPS`` = 3). The RTL state is the
start of ``sha256sum rtl/*.sv | sha256sum``.
