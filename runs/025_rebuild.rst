=====================================================================
025 Release 1.3 rebuilt on another machine
=====================================================================

``make signoff`` of main at commit 25bec73 ran on another machine of the
same kind as this one, from a new checkout with ``build/`` and HOME empty,
at the flow's 8 threads. The design files of 25bec73 are those of release
1.3 (commit 5c0104a); the commits between them change the hold report and
the documents only. The run took 1 h 13 min and exited 0 with
``18 passed, 0 failed``. The locked limits were not beside that checkout,
so the lock check and the record were not applicable in its sign-off runs.
The figures below are those filed with the run. This machine did not repeat
the run.

================================= =====================================
Figure                            Rebuild at 25bec73
================================= =====================================
ibfb_channel                      SIGNOFF PASS, 29 checks (lock and
                                  record not applicable)
ibfb                              SIGNOFF PASS, 30 checks (lock and
                                  record not applicable)
top setup / hold                  +0.312 / +0.081 ns
flat skew slow / typ / fast       0.530 / 0.414 / 0.331 ns
top insertion                     2.776 ns
================================= =====================================

Every stage output of both levels has run 024's MD5, so the rebuild gives
release 1.3's databases on a second machine.

=============== ====================== ======================
Stage           ibfb_channel           ibfb
=============== ====================== ======================
1_synth.v       9825ade0...            460ac9a1...
3_place.odb     f729c0a2...            af525854...
4_1_tree.odb    ed67e4e1...            58f962cf...
4_cts.odb       432f5dcb...            750da87b...
5_1_grt.odb     65b4b3eb...            a47d77a2...
5_2_route.odb   15ef4b22...            930b7279...
6_final.odb     97203487...            a2702915...
=============== ====================== ======================
