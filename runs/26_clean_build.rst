=============================================================================
Run 26: Clean build with the margin guards
=============================================================================

1. Run
======

The run is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 60c0d18 with an empty build folder, started at 16:04 UTC.
During synthesis the clone was moved to commit 1bae603, which changed
``signoff/pending`` only. The stages took the following times on 8 threads.

.. code-block:: text

   synth        16:04 to 16:14
   floorplan, pdn, place, spares, scan   to 16:17
   cts          to 16:20
   groute       to 16:28   3 global cells over capacity after the repair (Metal3 2, Metal5 1)
   decap        to 16:28
   droute       to 17:01   0 routing violations
   eco          from 17:01

The routed database is another than run 23's, since the tree stage's last
mirroring pass is not repeatable. It started the ECO with a lower penalty.

.. code-block:: text

   route   func slow  setup -0.538 (18)  hold -0.342 (74)  slew 19  cap 17
           func fast                     hold -0.165 (86)  slew 3   cap 4
   eco: route penalty 1.403             (run 23: 2.177, run 22: 1.393)

The first ECO stage (commit 1bae603, 8 threads) ended its first round at
penalty 0.118, and it was stopped during the second round at 17:57 UTC to
take commit 193b384 (the kept-round rule of run 25). The ECO stage then
ran again from the routed database on 14 threads:

.. code-block:: text

   round  guards             penalty  func slow setup       hold (worst)          slew pins
   eco_1  42                 0.109    -0.044 ns (2 ends)    -0.004 ns at slow     2 (_61605_/B2, _61604_/Y)
   eco_2  3, 3 drivers       0.111    +0.172 ns             -0.049 ns at slow     2 (W1 A_BIST_ADDR[3], P A_BIST_ADDR[0])
   eco: eco_1 is the ECO database

The first round's figures differ from those of the first ECO stage on 8
threads (penalty 0.118), so the rounds repeat only at a fixed thread
count. Since the kept round misses setup, the run was stopped during the
fill stage at 18:37 UTC and sign-off was not run.

2. Diagnosis
============

The first round's two slew pins lie on ``_26795_``, the net from
``_61604_`` across the column of window memories that run 22 found too.
The second round put a driver buffer on it and met setup, but it added two
kinds of misses:

* The BIST address nets of ``W1`` (``A_BIST_ADDR[3]``) and ``P``
  (``A_BIST_ADDR[0]``) got new drivers from the electrical repair,
  ``wire12686`` at (745.0, 710.6) µm and ``wire12689`` at (1094.4, 997.9)
  µm, in place of ``wire11522`` and ``wire11638``. Both pins had met their
  limits at the round's start, within the repair's 20% margin, and the
  repair buffered them again on its estimate. Routed, they left 0.73 and
  0.61 ns at slow against 0.60, and 0.44 and 0.39 ns at fast against 0.38.
* Hold at W1's capture registers (``core.W1.rdata[21]`` -0.049 ns, four
  more down to -0.022 ns), on the scan-data paths from the window buffer.
  The capture clock runs through ``core.W1.capture_gate.gate``
  (``sg13g2_slgcp_1``), which drives 296 fF with 1.86 ns of slew and
  1.52 ns of delay at slow, so its latency exceeds the launch clock's by
  about 1.8 ns and small changes of its wire move these hold slacks.

Under the rule of the time, the round's penalty (0.111 against 0.109)
ended the rounds, although its misses were others than the first round's.

The flow's timing views also count four fanout pins in every view, all
outputs of clock buffers of the LLR FIFO entries. Each has 8 loads besides
antenna diodes, as the sign-off command counts them (run 24: worst 8 of
at most 8). The views' own filter looks the instance up by a name with
brackets, does not find it, and counts it as over. The count is the same
in every round and view and adds 0.04 to each penalty; it was not changed.

3. Changes that followed
========================

Commit 7f86f95:

* The nets of macro pins that meet their limits on the extracted
  parasitics but lie within the repair's margin are held against buffering
  during the electrical and setup repairs of the round, and released before
  hold repair. On this run's first ECO database the rule lists 16 macro
  inputs on 15 nets, the two BIST address nets among them.
* The ECO rounds start each round from the round before. A round that is
  worse than the best by less than 0.05 becomes the next round's start
  instead of ending the rounds; the best round is kept.

4. Not checked
==============

Sign-off was not run on this run. The W1 capture clock gate's load was not
changed, since it is set by the tree stage, which the ECO does not redo.
