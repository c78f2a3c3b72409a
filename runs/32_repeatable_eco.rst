=============================================================================
Run 32: Where two builds of one commit part, and a legalization that repeats
=============================================================================

1. Run
======

Runs 29 and 31, two clean builds of one flow at 14 threads, gave the same
routed database byte for byte and then different ECO rounds. This run
looked for the first step that differs. The first ECO round was started
from run 29's ``route.odb`` and its corner SPEFs many times, each in a
build folder of its own, with a copy of ``eco.tcl`` that wrote every
instance (name, master, place, orientation, status) and every net's pins
to a text file after each of eight steps and stopped before the
incremental route: after the start's timing, the guard buffers, the clock
buffers at gates, the guards' legalization, the electrical repair, the
setup repair, the hold repair and the last legalization. The probe copies
were throw-away and are not part of the flow; the runs took 2 to 3 minutes
each, from 06:39 to 07:06 UTC on 2026-12-26.

2. Result
=========

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Sessions
     - Runs
     - Result
   * - 3 threads, two with address-space randomization off (``setarch -R``)
     - 4
     - All eight dumps identical in all four; the last legalization as in
       run 29 (``alone within 120 24 um``)
   * - 14 threads, one after another
     - 4
     - Dumps one to seven identical in all four; the eighth, after the last
       legalization, two ways: two as run 29, two as run 31 (``alone within
       60 12 um``)
   * - 14 threads, every ``detailed_placement`` on one thread
       (``set_thread_count 1`` around it)
     - 4
     - Dumps one to seven identical; the eighth: three as run 29, one as
       run 31
   * - Database written just before the last legalization's first attempt
       of one 14-thread session, legalized in fresh sessions of one thread
     - 6
     - One placement in all six; the rip-up and replace placed 1 of its 9
       failed cells, where the session that wrote the database had placed 3
   * - The same for the first legalization of the round (36 guard buffers)
     - 4
     - One placement in all four
   * - 14 threads, every legalization in a fresh session (the change below)
     - 1
     - Dumps as above, the last legalization as in run 29; the round's
       two placement steps took 1 and 8 s longer than in a session that
       legalized inside itself

Three more 14-thread sessions with one-thread legalization gave run 29's
result; they are left out of the table, since they ran while other
sessions rewrote the shared run-time Liberty copies, and a fourth of them
stopped reading one (STA-1866).

The repair, on identical inputs, gives identical netlists and places in
every session. The detailed placer (``detailed_placement``, its rip-up and
replace after the diamond search) then gives different results on
identical databases inside a session whose history includes multithreaded
steps, whatever its own thread count, and one result in a fresh session.
A placer that orders cells by their addresses in memory would behave so;
the placer's source is not on this machine, and this was not confirmed.
Run 31's ECO parted from run 29's at this legalization.

The SPEF files of the two builds differed only in their ``*DATE`` line,
and the GDS files carry no time (their ``BGNLIB`` and ``BGNSTR`` dates are
zero).

3. Changes
==========

- Every legalization of the flow (``legalize`` in ``flow/checks.tcl``)
  writes the database, runs ``detailed_placement`` in a fresh session of
  one thread (``flow/legalize_session.tcl``) and moves the cells of the
  stage's session to the places and orientations found there. Failures
  and messages are passed on as before. In this first version a cell
  that the fresh session left in place but turned to its row's own
  orientation was turned in the stage's session too, which flipped
  18,593 mirrored cells under their wires in run 34's routing stage;
  since 6db4c99 such a cell keeps its orientation unless its row forbids
  it.
- Every SPEF that the flow writes carries one fixed ``*DATE`` line
  (``spef_date`` in ``flow/settings.tcl``).
- The flow runs on ``FLOW_THREADS`` threads (7), whatever ``NUM_CORES``
  gives, and the thread count is part of the stamps of synthesis and the
  floorplan.

4. Not checked
==============

Whether the placer's in-session difference is caused by memory order was
not confirmed. Whether a build at another thread count gives the same
layout was not tried. The two builds of one commit that this change is
meant to make equal are run 34.
