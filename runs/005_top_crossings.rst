======================================
005 Top crossings named after top nets
======================================

1 Cause
=======

The first top placement missed setup by 2.482 ns on 68 endpoints, all of them
paths between clk_smp and clk_ahb that no exception covered::

    [WARNING STA-1010] No common period was found between clocks clk_smp and clk_ahb.
    Startpoint: bridge_rdata[0]$_DFFE_PP_
    Endpoint: ahb_hrdata[0]$_DFFE_PN0P_
      -2.482   slack (VIOLATED)

The bridge's access result and the low half of its held write data drive
output ports of the bridge. After flattening they carry the names of the top's
nets (``bridge_rdata``, ``align_wdata``), not ``u_bridge.result_rdata`` and
``u_bridge.held_wdata``, so the exceptions written for the RTL names missed
them. The constraint reader warned but did not stop, because the query held
two patterns and only one of them matched::

    [WARNING STA-0349] instance 'u_bridge.result_rdata*' not found.

2 Fix
=====

The top's constraints name the registers as the netlist does, with the reason
beside each. The constraint reader now checks every pattern of a query on
its own and stops on one that matches nothing. A listing of every path from
one clock to the other, grouped by start and end register, showed no further
uncovered crossing.

3 Figures
=========

The outcome is given in the following table (slow corner, ``func``).

===== ========== =========== ================ =================================
Run   Setup WNS  Setup TNS   Failing setup    Note
===== ========== =========== ================ =================================
005   -2.482 ns  -110.90 ns  68               crossings partly covered
008   +1.654 ns  0           0                every crossing bounded
===== ========== =========== ================ =================================
