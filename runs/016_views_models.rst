==============================================
016 Hand-off views, model check and view check
==============================================

1 Run
=====

``make -j 7 handoff``, ``make model-check`` and ``make view-check`` were run
on the databases of run 016 (the top of commit 369e30a on run 015's in-place
channel, both signed off), with the views and models of commits 4a74dd5 and
136a7c3. The hand-off's six block models ran side by side, about half an hour
each. Run 014's databases had given, with the same scripts, a model check
that passed and a view check with four optimistic hold items.

2 Hand-off views
================

Every view was read back by the tool that consumes it::

    PASS  sta  ibfb_shift_fast: setup +17.624 ns, hold +0.035 ns
    HANDOFF PASS: 20 views read back

3 Model check
=============

The model check passed with no miss and no residue. Each model's worst
difference in the derated pass lies within 0.003 ns of its level, at every
mode and corner. The block's clock tree paths now end at its real registers,
as given in the following table (slow corner, from the model check's
report).

====== ========== ================ ================
Mode   Clock      Shortest         Longest
====== ========== ================ ================
func   clk_smp    2.341 ns         3.608 ns
func   clk_ahb    1.115 ns         1.660 ns
shift  clk_scan   2.029 ns         4.545 ns
====== ========== ================ ================

Run 014's models gave clk_smp's clock tree path as 1.425 ns, the latency to
the channels' clock pins. The report's last line::

    MODEL CHECK PASS: 0 misses, 0 residues, see build/handoff/model_check.rpt

4 View check
============

The view check compares the top timed with the channel's views against the
flat sessions of run 016's flat timing. Its figures are given in the
following table (ns; positive is optimistic, view slack above flat).

============ =============== =============== ================= =================
Mode, corner Setup, optim.   Hold, optim.    Setup, pessim.    Hold, pessim.
============ =============== =============== ================= =================
func slow    0.007           **0.016**       0.287             0.277
func typ     0.003           **0.010**       0.188             0.182
func fast    0.009           0.006           0.127             0.137
shift slow   0.007           0.005           0.287             0.287
shift typ    0.003           0.002           0.188             0.187
shift fast   **0.059**       0.002           0.127             0.137
============ =============== =============== ================= =================

The clock latency behind the pins agrees within 0.016 ns. The three marked
figures lie beyond the tolerance (0.050 ns setup, 0.010 ns hold) on the
optimistic side, so the check fails::

    VIEW CHECK FAIL hold_optimistic_func_slow 0.016 ns, limit 0.01 ns;
        hold_optimistic_func_typ 0.010 ns, limit 0.01 ns;
        setup_optimistic_shift_fast 0.059 ns, limit 0.05 ns; ...

All three are at reg_rdata outputs (reg_rdata[30] for hold, reg_rdata[4] in
shift). The pessimistic residues come from the view's split of each long
boundary net at the pin. The shift hold items that run 014's data showed
(up to 0.081 ns) are gone. The pending rows were brought to these figures;
the causes of the three optimistic items are not confirmed by a path
comparison.
