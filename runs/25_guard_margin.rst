=============================================================================
Run 25: Guards at the repair's margin
=============================================================================

1. Cause and change
===================

Run 24 failed sign-off on one pin, ``core.W0.memory/A_DOUT[13]``, at
64.76 fF against 64 fF at slow. The pin was read again from run 24's
databases and corner SPEFs in sessions of their own with the slow libraries
and the functional SDC:

.. code-block:: text

   eco_1 (start of round 2)   A_DOUT[13] not among the five worst outputs (58.38 down to 53.21 fF)
   eco_2 (start of round 3)   A_DOUT[13] 56.11 fF, load wire12705 at (480.5, 1020.6) um
   eco_3 (kept)               A_DOUT[13] 64.76 fF, load wire12733 (new, sg13g2_buf_4) at (485.8, 1013.0) um

The third round's electrical repair, which keeps a 20% margin (51.2 fF for a
64 fF limit), buffered the net again on its estimate of the wire, and the
routed wire came out longer. On the same database and SPEF,
``report_check_types -max_capacitance -violators`` listed no pin, while
``-verbose`` gave the pin with a slack of -0.00076 pF (VIOLATED), and so
did a worst-pin list without ``-violators``. The violators report takes a
slack within 1e-15 of zero as met, which for capacitance is 1 fF. The
guards of the ECO rounds were made from that report, and so were the slew
and capacitance counts of the flow's timing views. The same database
read W2's ``A_DOUT[11]`` at 64.53 fF at the start of round 3 with no
violator listed.

Two changes follow:

* Commit 96f66b2: at the start of each ECO round, ``report_macro_margins``
  (``flow/eco.tcl``) reads every macro pin from the full check report of its
  net, as a number, and writes the macro outputs over 80% of their
  capacitance limit (the repair's own margin) and the macro inputs over
  their slew limit as the guards' input. A net whose report has no line for
  its pin stops the round; with ``report_check_types`` replaced by a stub,
  the procedure stopped with ``eco: no slew figure for
  core.B0.memory/A_DIN[24] in its net's report``. On run 24's second ECO
  database it listed 6 outputs, ``A_DOUT[13]`` among them, and one W2
  input. Slew keeps no margin, since a macro input's slew is set by a
  standard cell that the repair can resize; a 20% slew margin listed 21
  more inputs in the W2 and W3 channels.
* Commit 60c0d18: the timing views (``flow/timing.tcl``) count slew and
  capacitance pins from the 2,000 worst pins of each check, each slack read
  as a number. On run 24's kept database the func slow view now reads
  ``cap 1``. A view whose last listed pin is still over stops; it stopped
  with a list of one.

2. Run
======

The run is ``make signoff NUM_CORES=6 SIGNOFF_FLAGS=--record`` in the clone
of runs 23 and 24, moved forward to commit 96f66b2 at 16:02 UTC, with
``signoff/pending`` of commit 1bae603. Every stage before the ECO kept its
stamp, so the ECO stage ran again on run 23's routed database. Commit
60c0d18 was not in this clone, so its timing views counted pins from the
violators report.

.. code-block:: text

   round  guards                 penalty  func slow setup        hold (worst corner)    slew  cap
   route                         2.177
   eco_1  36 (20 slew, 16 cap)   0.489    -0.361 ns (34 ends)    -0.036 ns at slow      1     1
   eco_2  3                      0.011    +0.049 ns              -0.001 ns at typical   0     0
   eco_3  1                      0.010    +0.057 ns              +0.004 ns at fast      0     0
   eco: eco_2 is the ECO database

The first round guarded 36 macro pins, against 32 in run 24's first round.
Its setup and load misses lie on one net, ``_12565_``, from ``_46432_``
(``sg13g2_inv_1``) in W1's channel to ``_46433_`` 630 µm to the west, on
the path from ``core.decode.state_rf.forward_start[12]`` to
``core.decode.forward_acs.metrics``. On the routed database the net carried
156 fF (147 fF on the placement estimate). The legalization of the guards
shifted ``_46432_`` by 0.48 µm as a neighbour, so the net was routed again,
and it came out at 388 fF with 2.43 ns of slew at slow. The second round
put a driver buffer on it (``eco_2_drive_112692``) and on four more nets.

The third round met setup and hold at every corner with a lower penalty
than the second, but the gain (0.001) was below the minimum gain of 0.005,
and the rule of the time dropped it. The second round's database, which
misses hold at typical by 0.001 ns, became the ECO database. Since the
flow's hold at each corner had matched the sign-off command's to the
picosecond in run 24, the run was stopped at 17:57 UTC during the fill
stage, and sign-off was not run.

The largest macro-output loads of the second and third rounds, read as in
Section 1, were 57.32 fF (W2 ``A_DOUT[12]``) and 48.27 fF (O1
``A_DOUT[14]``). ``A_DOUT[13]`` of W0 drives its guard in both.

3. Change that followed
=======================

Commit 193b384: the ECO stage keeps a round whose penalty is lower than the
best so far, however small the gain, and a gain below the minimum ends the
rounds after that round. The round loop, run alone on the penalty sequences
of runs 24 and 25 and on two made-up ones, chose ``eco_3``, ``eco_3``,
``eco_1`` (second round worse) and ``eco_2`` (gain below the minimum).

4. Not checked
==============

Sign-off was not run on this run, so its figures are the flow's. The
shifting of neighbours in the ECO legalization routes their nets again,
and a long net can come back much longer (``_12565_``, 156 fF to 388 fF);
only the driver buffers of the next round cover it, and the first round
has none. This was not changed.
