=============================================================================
Run 28: Clock buffer at W1's capture clock gate
=============================================================================

1. Run
======

The run is ``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` of commit
f81c77a (flow as of commit 0eb2ad1) in the clone of runs 26 and 27, started
at 20:23 UTC. Every stage before the ECO kept its stamp, so the ECO stage
and everything after it ran on run 26's routed database. The clone was
moved to commit 6148b16 during the ECO stage, which changed
``signoff/pending`` only (the capacitance row out, since the second round
read no load pin over), before the sign-off step read it.

.. code-block:: text

   round  from   guards  clock buffers  drivers  held nets  penalty  func slow setup     hold (worst)        slew pins
   route                                                    1.403
   eco_1  route  42      1              -        21         0.064    -0.004 ns (1 end)   +0.013 ns at fast   2 (_61605_/B2, _61604_/Y)
   eco_2  eco_1  1       0              3        23         0.040    +0.184 ns           +0.013 ns at fast   0
   eco_3  eco_2  0       0              0        22         0.040    +0.178 ns           +0.013 ns at fast   0
   eco: eco_2 is the ECO database

Each penalty includes 0.04 for the four clock-buffer outputs that the
flow's views misread as over their fanout limit (runs/26, Section 2), so
the second round's views read no miss at all.

The first round found W1's capture gate at 272.5 fF on the routed database
(80% of its limit is 240 fF) and put ``eco_1_clock_012388``
(``sg13g2_buf_16``) at (829.4, 982.8) µm, 11 µm from the gate; the gate
then drove 19.8 fF. The hold misses at W1's capture registers of runs 26
and 27 did not come back: the first round already met hold at every
corner. Its two slew pins lie on ``_26795_`` again, which the second
round's driver buffers removed.

2. Sign-off
===========

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================== ====================== ======================
Figure                      Run 27                 Run 28
=========================== ====================== ======================
Setup, slow                 +0.139 ns              +0.184 ns
Hold, slow / typical / fast +0.045 / +0.051 /      +0.031 / +0.044 /
                            +0.001 ns              +0.013 ns
Slew pins over              0                      0
Load pins over              1 (W1 capture gate)    0
Clock pins over 150 ps      0 (worst 83.8 ps)      0 of 5,601 (worst 83.8 ps)
Port skew, clk, slow        0.338 ns               0.358 ns
IR drop, VSS / VDD          0.669% / 0.782%        0.669% / 0.782%
Power, workload             71.54 mW               71.49 mW
Wire                        3.95 m                 3.94 m
Placed cells, spares aside  46,431                 46,385
=========================== ====================== ======================

Every own check passed: floorplan (53.28%), spare cells (1.48%, 126 groups
of 96.16 µm², worst cell 112.7 µm), decap, scan shift 8 of 8, four-state
reset, idle power 4.12%, BIST fault on the final netlist, and the view
checks. ``final.odb`` has the sha256 dd28c748…0c14 and ``final.gds``
74b7e72b…45c3. The run wrote ``runs/signoff.csv``, which is committed.

3. Not checked
==============

This is not one uninterrupted ``make signoff`` from an empty build folder:
the routed database is run 26's, built from an empty folder in the same
clone by stages whose inputs are unchanged at this commit, and the ECO
stage and everything after it ran here. A clean run of the commit gives
another routed database, since the tree stage's last mirroring pass is not
repeatable. The clock buffer works around W1's capture registers lying away
from W1's pins, which is still open (runs/27, Section 5).
