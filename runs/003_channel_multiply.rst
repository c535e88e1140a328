=====================================
003 Channel gain multiply
=====================================

1 Cause
=======

The first placement of the channel RTL missed setup at the slow corner in
``func`` by 0.928 ns on 48 endpoints. The worst paths ran from the notch
error register into the gain stage's product register through a 33 x 16
multiply mapped as an array with a ripple carry, about 70 NAND stages::

    Startpoint: error[2]$_DFF_PN0_
    Endpoint: u_gain.product_high[39]$_DFF_PN0_
       ... ^ _47264_/Y (sg13g2_nand2_2)
       8.794   data arrival time
      -0.928   slack (VIOLATED)

2 Fix
=====

Synthesis now maps multiplications with Booth encoding and adders with the
Kogge-Stone map shipped with Yosys (``synth_options`` in the level settings).
A timing estimate of the synthesized netlist without placement moved the gain
path from -1.18 ns to -0.25 ns and the filter's product from -0.74 ns to
+0.83 ns, with 10% fewer cells. The RTL has since taken carry-save
multipliers and prefix adders of its own, so most of the arithmetic no longer
depends on the mapping.

3 Figures
=========

The outcome is given in the following table (slow corner, ``func``).

===================== ========== ========== =========== ======================
Run                   Setup WNS  Setup TNS  Cells       Synthesis
===================== ========== ========== =========== ======================
003                   -0.928 ns  -17.84 ns  29,725      default mapping
006                   +0.572 ns  0          31,087      Booth, Kogge-Stone,
                                                        RTL 81c5d7d3
===================== ========== ========== =========== ======================

The cell counts leave out buffers and ties. The two runs differ in RTL as well
as in mapping, so the gain of the mapping alone is the estimate above.
