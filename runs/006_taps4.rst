=====================================
006 Both levels at TAPS 4
=====================================

1 Run
=====

Both levels were synthesized and placed from RTL 81c5d7d3, with ``TAPS`` = 4,
by ``make place``. The run was repeated from scratch with the same inputs and
gave the same figures.

2 Figures
=========

The placed timing at the slow corner is given in the following table (ideal
clocks, 5% derates, uncertainty).

======== ===== ============ ========= ========== ===========================
Level    Mode  Setup WNS    Setup TNS Hold WNS   Cells after placement
======== ===== ============ ========= ========== ===========================
channel  func  +0.572 ns    0         -0.560 ns  34,932 (591,872 um2)
channel  shift +21.606 ns   0         -0.560 ns
top      func  +1.698 ns    0         -0.624 ns  4,634 (104,680 um2)
top      shift +16.862 ns   0         -0.624 ns
======== ===== ============ ========= ========== ===========================

The channel's cell count at synthesis is given in the following table, with
buffers, ties and SRAMs left out. The ``TAPS`` = 3 count comes from a second
synthesis of the same RTL with only the package constant changed.

====== ======== ======= ============
TAPS   Cells    Flops   Clock gates
====== ======== ======= ============
4      31,087   5,159   113
3      28,371   4,809   105
====== ======== ======= ============

3 Decision
==========

One tap costs about 2,700 cells, so no accepted value reaches 18,000 cells.
``TAPS`` = 3 comes nearest, and the package was set to 3 after this run
(runs 007 and 008). The channel is about 10,400 cells above the plan, mostly
in its 4,809 flops.
