=============================================================================
Run 24: Driver buffers on long routed nets
=============================================================================

1. Cause and change
===================

Run 23's two slew pins sat on ``_26791_``, which ``_61599_``
(``sg13g2_a21oi_2``) drives across the column of window memories. The ECO's
electrical repair times a net that it may change on its own straight
estimate of the wire and left the net as it was (runs/23, Section 1).

In the ECO rounds after the first, every standard-cell net that the
extracted parasitics of the round's start put over a slew or load limit now
gets an ``sg13g2_buf_8`` beside its driver (``drive_routed_nets`` in
``flow/eco.tcl``, commit 9c7d925). The buffer is held against removal and
resizing, and its supplies are connected before it is held, because the
global connection leaves held cells alone. Clock, port and macro nets are
left out. The first round is unchanged, since its repair takes the misses
of the detailed route (17 slew pins at slow in run 23, 2 after the round).

One trial round on run 23's second ECO database, with an earlier form of the
step that buffered one net twice, put 5 buffers on 4 nets and read no slew
or capacitance pin at any corner: setup +0.113 ns, hold +0.003 ns at fast,
penalty 0.010 against 0.030 for run 23's own third round. A session of the
committed script stopped after the step put 4 buffers on the same 4 nets.

2. Run
======

The run is ``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` in run 23's
clone, moved forward to commit 9c7d925 at 13:56 UTC. Every stage before the
ECO kept its stamp, so the ECO stage and everything after it ran again on
the routed database of run 23. The pending list was moved forward to commit
53c9afc after the ECO stage, before the sign-off step, since the kept round
read no slew pin and the run records its figures.

The first ECO round came out as in run 23 (penalty 0.122), although the run
used 14 threads instead of 10. The second round put driver buffers on 3
nets (``_26791_`` among them) and padded 4 hold endpoints, and the third on
2 nets.

.. code-block:: text

   eco_2   func slow  setup  0.015             hold  0.001       slew 0   cap 0   fanout 1
           func typ                            hold -0.016 (1)
   eco_3   func slow  setup  0.113             hold  0.041       slew 0   cap 0   fanout 1
           func typ                            hold  0.052
           func fast                           hold  0.003

   eco: route penalty 2.177
   eco: eco_1 penalty 0.122
   eco: eco_2 penalty 0.026
   eco: eco_3 penalty 0.010
   eco: eco_3 is the ECO database

From the ECO stage to the verdict the run took 1 h 35 min (peak memory
13.0 GB).

3. Sign-off
===========

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   SIGNOFF FAIL tdec (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

   capacitance/func/slow_1p08V_125C fail 1 pins over; worst core.W0.memory/A_DOUT[13] 64.76 fF (at most 64)

The table compares the sign-off figures with run 23's.

=========================== ====================== ======================
Figure                      Run 23                 Run 24
=========================== ====================== ======================
Setup, slow                 +0.113 ns              +0.113 ns
Hold, slow / typical / fast +0.011 / +0.003 /      +0.041 / +0.052 /
                            +0.003 ns              +0.003 ns
Slew pins over              2                      0
Capacitance pins over       0                      1 (64.76 fF against 64)
Clock pins over 150 ps      0 (worst 77.7 ps)      0 (worst 77.7 ps)
IR drop, VSS / VDD          0.672% / 0.781%        0.673% / 0.779%
Wire                        3.94 m                 3.94 m
Logic cells, final          46,128                 46,150
=========================== ====================== ======================

Every own check passed (spare cells 1.48%, worst cell 112.7 µm, scan 8 of
8, reset, idle power 4.12%, BIST fault, view checks). ``final.odb`` has the
sha256 f794d53d…87a8 and ``final.gds`` e5c1e04d…f5c0.

The run wrote ``runs/signoff.csv`` (the record check was not applicable
under ``--record``). Since the run did not pass, the file was not
committed, and the next run with ``SIGNOFF_FLAGS=--record`` writes it
again.

4. Next and not checked
=======================

The capacitance miss lies 0.76 fF over the limit at a W0 read-data output,
which the flow's own reading of the kept round had under it, so no guard
was made for it. Guards read from the round's start with the electrical
margin that the repair already keeps would cover such pins. The difference
between the two readings of that pin was not measured.
