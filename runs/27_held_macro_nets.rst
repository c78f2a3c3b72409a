=============================================================================
Run 27: Held macro-pin nets and the rounds' new start rule
=============================================================================

1. Run
======

The run is ``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` of commit
7f86f95 in the clone of run 26, started at 18:41 UTC. Every stage before
the ECO kept its stamp, so the ECO stage and everything after it ran on
run 26's routed database, which that clone had built from an empty build
folder (runs/26, Section 1). Commit 7f86f95 changes only ``flow/eco.tcl``
and ``flow/eco_rounds.tcl`` against the commits that built those stages, and
both are inputs of the ECO stage alone.

.. code-block:: text

   round  from   guards  drivers  held nets  penalty  func slow setup      hold (worst)          slew/cap pins
   route                                     1.403
   eco_1  route  42      -        21         0.181    -0.059 ns (2 ends)   -0.068 ns at slow     slew 1 (_61605_/B2)
   eco_2  eco_1  4       4        24         0.050    +0.139 ns            +0.001 ns at fast     cap 1 (W1 capture gate)
   eco_3  eco_2  1       1        21         0.050    +0.139 ns            +0.001 ns at fast     cap 1 (W1 capture gate)
   eco: eco_2 is the ECO database

Each penalty includes 0.04 for the four clock-buffer outputs that the
flow's views misread as over their fanout limit (runs/26, Section 2).

The first round held 21 macro-pin nets within the repair's margin, and its
hold misses lie at W1's capture registers (``core.W1.rdata[21]`` -0.068 ns)
as in run 26's second round. The second round padded 11 hold endpoints and
met setup and hold at every corner, with no slew pin over. One load pin is
over at slow, at both rounds: ``core.W1.capture_gate.gate/GCLK``
(``sg13g2_slgcp_1``) drives 300.24 fF (300.26 fF after the third round)
against its limit of 300 fF. The third round equalled the second's
penalty and was not kept.

2. Cause of the load miss
=========================

The output net of W1's capture clock gate has two pins: the gate at
(828.0, 971.5) µm in the W0 to W1 channel and the root buffer of its tree,
``clkbuf_0_core.W1.capture_clk`` (``sg13g2_buf_16``), at (828.0, 710.6)
µm, 261 µm to the south in the W2 to W3 channel. The tree builder put the
root there because W1's 64 capture registers lie from y = 684.2 to 994.1
µm with the median at 706.9 µm: most of them were placed in the W2 to W3
channel, beside their loads, and not in front of W1's pins (W1 spans
y = 863.7 to 928.1 µm). Section 11.3 of the specification says that
capture registers are placed at the macro pins; for W1 that does not hold
in this placement. The gate, the kit's only clock gate of its kind, cannot
be sized up, and the ECO's repairs leave clock nets alone, so no round can
lower the load. The same layout gives W1's capture clock 1.5 to 1.9 ns of
gate delay at slow, which is why the hold slacks at those registers move
with small changes of the wire.

3. Sign-off
===========

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst core.W1.capture_gate.gate/GCLK 300.2 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst core.W1.capture_gate.gate/GCLK 300.2 fF (at most 300)
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   SIGNOFF FAIL tdec (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The flow's reading of the pin (300.24 fF) and the sign-off command's
(300.2 fF) agree, as they did for run 24's pin. The table compares the
sign-off figures with run 24's.

=========================== ====================== ======================
Figure                      Run 24                 Run 27
=========================== ====================== ======================
Setup, slow                 +0.113 ns              +0.139 ns
Hold, slow / typical / fast +0.041 / +0.052 /      +0.045 / +0.051 /
                            +0.003 ns              +0.001 ns
Slew pins over              0                      0
Capacitance pins over       1 (W0 A_DOUT[13],      1 (W1 capture gate,
                            64.76 fF against 64)   300.2 fF against 300)
Clock pins over 150 ps      0 (worst 77.7 ps)      0 of 5,601 (worst 83.8 ps)
Port skew, clk, slow        0.353 ns               0.338 ns
IR drop, VSS / VDD          0.673% / 0.779%        0.669% / 0.782%
Power, workload             71.56 mW               71.54 mW
Wire                        3.94 m                 3.95 m
Placed cells, spares aside  46,150                 46,431
=========================== ====================== ======================

Every own check passed: floorplan (53.28%), spare cells (1.48%, 126 groups
of 96.16 µm², worst cell 112.7 µm), decap (0.00 µm of row left empty),
scan shift 8 of 8, four-state reset, idle power 4.12%, BIST fault on the
final netlist, and the view checks. ``final.odb`` has the sha256
0dc67a1d…3da4 and ``final.gds`` 0dd85341…7213.

The run wrote ``runs/signoff.csv`` (the record check was not applicable
under ``--record``). Since the run did not pass, the file was not
committed. The ECO summary lists the third round as ``dropped, next round
starts from it`` although it was the last round; only the wording is
wrong, the choice of ``eco_2`` follows the rule.

4. Trial: a clock buffer at the gate
====================================

One trial round ran on this run's second ECO database with a copy of
``flow/eco.tcl`` in the build folder that puts an ``sg13g2_buf_16`` beside
every clock gate whose output net carries more than 80% of the gate's load
limit (``ECO_FROM=eco_2``, 3 threads). It found only W1's capture gate
(300.24 fF). The rows in front of the gate were full, so the legalization
fell back to the exchange of places and put the buffer at (1047.8, 979.0)
µm, 220 µm east of the gate along the W0 to W1 channel. The gate then drove
70.0 fF, and the buffer the wire round W1 to the root buffer. The flow's
views of the trial round:

.. code-block:: text

   mode   corner     setup       tns   ends      hold       tns   ends  slew   cap fanout
   func   slow      0.134     0.000      0     0.048     0.000      0     0     0      4
   func   typ       2.698     0.000      0     0.049     0.000      0     0     0      4
   func   fast      3.442     0.000      0     0.001     0.000      0     0     0      4
   shift  slow      6.092     0.000      0     0.048     0.000      0     0     0      4
   shift  fast      8.501     0.000      0     0.001     0.000      0     0     0      4
   penalty 0.040

The whole penalty is the four fanout pins that the views misread. The
largest macro-output load was 57.59 fF (W2 ``A_DOUT[13]``). The copy
skipped, unread, the gates whose names hold bus brackets, since the check
report prints those names without escapes. Commit 0eb2ad1 puts the step
into ``flow/eco.tcl`` with the names compared unescaped, so that it reads
all 67 gates, and with a stop on a gate whose figure it cannot read (seen
with a stub of the report). On this run's second ECO database it inserts
the same single buffer. Sign-off was not run on the trial, and the step
has not been in a full run.

5. Next and not checked
=======================

The next run is a clean ``make signoff`` of the commit with the clock-gate
step. The cause of the long gate net lies in the stages that place the
registers and build the tree: W1's capture registers in front of W1's
pins, or the root buffer of each gated capture tree beside its gate. Both
change every stage from placement or from the tree on, and were not
tried. The first round's hold misses at W1's capture registers come from
the same wire.
