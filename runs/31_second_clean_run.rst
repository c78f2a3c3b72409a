=============================================================================
Run 31: Second clean make signoff
=============================================================================

1. Run
======

The run is a plain ``make signoff NUM_CORES=14`` of commit 25a675e in a
fresh clone whose ``build/`` linked to an empty folder, started at 01:11 UTC
and not interrupted. Commit 25a675e carries the flow, constraints, RTL and
sign-off configuration of 631baaa (run 29), so the run repeats run 29 as a
new user would, and its record check compares its figures with run 29's
``runs/signoff.csv``.

2. Flow
=======

Every database up to the routed one equals run 29's byte for byte at the
same thread count: ``1_synth.v``, ``place.odb``, ``scan.odb``, ``cts.odb``,
``decap.odb`` and ``route.odb`` have the same checksums, and the route
penalty is 2.167 again. The clock-tree stage thus repeated here, although
runs 21 and 22 at ten threads had differed by one mirrored cell.

The ECO rounds did not repeat. The first round made the same repairs as
run 29's (36 guard buffers, 31 held nets, 162 cells resized and 109
buffers inserted by the electrical repair, 52 hold buffers), and in both
runs the legalization of its 442 repaired cells within 60 µm by 12 µm
failed on the same 9 cells. In the next attempt 44 of the cells were
placed alone first and the other 398 legalized within 60 µm by 12 µm: here that placed them all,
while in run 29 it failed on one cell (``hold10604``) and the 398 went
within 120 µm by 24 µm. The cause of the difference was not looked into.
The rounds then went their own ways:

.. code-block:: text

   round  from   guards  clock buffers  drivers  held nets  hold padded  penalty  func slow setup  hold (worst)
   route                                                                 2.167    -1.094 ns        -0.556 ns at slow
   eco_1  route  36      0              -        31         -            0.056    +0.064 ns        -0.054 ns at slow (3 ends)
   eco_2  eco_1  3       1              5        28         7            0.000    +0.041 ns        +0.026 ns at fast
   eco: eco_2 is the ECO database

In the second round W1's capture gate carried 260.9 fF against its 300 fF
limit, over the 80% trigger, and got its clock buffer
(``eco_2_clock_012682``); in run 29 it stayed at 232 fF and got none.

3. Sign-off
===========

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2078 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

=========================== ====================== ======================
Figure                      Run 29                 Run 31
=========================== ====================== ======================
Setup, slow                 +0.199 ns              +0.041 ns
Hold, slow / typical / fast +0.047 / +0.047 /      +0.050 / +0.047 /
                            +0.030 ns              +0.026 ns
Slew and load pins over     0                      0
Clock slew, typical         77.7 ps                77.7 ps
Port skew, clk, slow        0.379 ns               0.382 ns
IR drop, VSS / VDD          0.675% / 0.783%        0.675% / 0.787%
Power, workload             71.53 mW               71.56 mW
Wire                        3.94 m                 3.94 m
Cell area                   833,942 µm²            834,011 µm²
=========================== ====================== ======================

The record check compared run 31's figures with run 29's
``runs/signoff.csv`` and passed (20 of 20 items). Every own check passed,
the view checks included. ``final.odb`` has the sha256 4823c885…, not
run 29's, since the ECO rounds differ.

4. Not checked
==============

The cause of the different legalization in the first ECO round was not
looked into, so the ECO stage is not repeatable, at 14 threads either. One
repeat does not show that the tree stage always repeats at 14 threads. The
views of run 31 are not the release's; the release keeps run 29's.
