=============================================================================
Run 33: Capture groups, the configuration copy and a repair on the final
routes, judged at global route
=============================================================================

1. Run
======

Four trials of the placement and global-route stages were run from the
power-grid database of run 29's commit (its netlist and floorplan), each in
a build folder of its own, with the stage scripts started one after the
other outside ``make`` (placement on 4 or 7 threads, the later stages on 7
or 14), between 06:48 and 08:12 UTC on 2026-12-26. None of them went past
global routing. Each was judged on the placement's slack, the capture
groups' distances (``place_capture.rpt``) and the global cells over
capacity. Every trial had the test mode free for the electrical repair of
the tree and global-route stages, and the legalization of the stage (on one
thread inside the session in the first trial, in a fresh session after it).

2. Trials
=========

.. list-table::
   :header-rows: 1
   :widths: 8 40 16 36

   * - Trial
     - Change
     - Placed setup (slow)
     - Global route
   * - Run 29
     - None
     - -0.46 ns
     - 0 cells over capacity on the first routes and after the repair; the
       repair's legalization moved its 1,015 cells 11,818 µm in all, up to
       178 µm
   * - b2
     - All 13 capture groups in front of their pins
     - -0.26 ns
     - 10 cells over capacity on the first routes, at both ends of the W0
       to W1 channel; the stage stopped there (the first route then
       allowed no overflow), and the trial was not continued
   * - b3
     - As b2, and the 113 registers of the configuration copy at the centres
       of their loads' boxes (longest load distance 2,444 µm after global
       placement, 1,232 µm there)
     - -0.12 ns
     - 0 on the first routes; after the repair 135 cells over capacity, most
       at the west and east ends of the W0 to W1 channel (x 500 to 600 µm
       and 1,200 to 1,300 µm); the repair's legalization moved cells up to
       449 µm; the stage stopped
   * - v1
     - Only the groups with more than half of their registers beyond
       100 µm (W1: 49 of 64, O0: 22 of 32), and the configuration copy as
       in b3
     - -0.31 ns
     - 1 on the first routes; hold repair on the global routes started from
       -0.94 ns at ``core.W1.memory/A_ADDR[1]``; stopped by hand before the
       stage ended, in favour of v2
   * - v2
     - Only W1's and O0's groups, no configuration copy
     - -0.11 ns
     - 0 on the first routes (4.68 m of wire, run 29: 4.76 m); 9 after the
       repair (4.82 m, run 29: 4.88 m); its legalization moved cells up to
       367 µm. Then a second electrical repair on the final routes (30%
       slew and 45% load margins) added or resized 279 cells, and after a
       third full route 95 cells were over capacity; the stage stopped

3. Kept
=======

The flow keeps v2 without the second electrical repair: W1's and O0's
capture groups and clock gates are placed in front of their pins
(``flow/capture.tcl``), and the first global route allows overflow up to
the stage's limit of 20 cells. After the capture groups W1's registers lay
a mean 47.4 µm from their pins (all within 50 µm), and O0's 45.9 µm.

Not kept: the configuration copy at its loads' centres, whose trials (b3,
v1) were not continued far enough to judge its timing and coincided with
the overflow of b3, and the electrical repair on the final global routes,
whose legalization of every repaired cell alone overflowed the routes
(v2). The slew and load misses that detailed routing leaves on long nets
(run 29: 17 slew and 18 load pins at slow) are therefore still left to the
ECO rounds.

4. Not checked
==============

No trial was routed in detail, so their timing after routing is not known.
The trials b3, v1 and v2 legalized in fresh sessions with the first version
of that step, which turned every mirrored cell that it left in place to
its row's own orientation (run 34); how much that changed their figures
was not measured. Run 34's global route, with the corrected step and the
kept changes, had no cell over capacity after the repair.
The placed slack of these trials differs by up to 0.35 ns between runs that
differ only in a few fixed cells, and was not taken as a measure of the
changes.
