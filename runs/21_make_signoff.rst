=============================================================================
Run 21: Clean make signoff of the new clock tree
=============================================================================

1. Run
======

The run is ``make signoff NUM_CORES=10`` in a fresh clone with an empty
build folder. The clone was made at commit efe26cd, and it was moved forward
to each later commit before the first stage that reads a changed file ran:
to baa67bc (tree on default routing rules, ``flow/cts.tcl``) while placement
ran, to 0601ab1 (metal fill and the pending list) during global routing, and
to 18f1ba1 (documents only) before detailed routing. Every stage therefore
ran on the content of commit 18f1ba1, as a clone of that commit would have.
The whole run took 3 h 15 min (peak memory 11.9 GB) on ten threads.

2. Stages
=========

Synthesis, the floorplan and placement gave the figures of run 19. The
spare stage placed 126 groups of six cells, 96.16 µm² each, 1.86% of the
placed logic, and scan stitched chains of 716, 717 and 460 flops as before.
The tree stage moved 201 buffers to the registers that they drive and 86
spare flops to nearby leaves, and took two delay buffers off the ungated
branch, which then lay 0.081 ns after the register mean.

The flow's own timing, in one session per mode and corner on extracted
parasitics, gave the figures below (``reports/*_modes.rpt``).

.. code-block:: text

   route   func slow  setup -1.314 (18 ends, TNS -6.30)   hold -0.328 (62)  slew 21  cap 16  fanout 2
           func fast  hold -0.141 (95)
   eco_1   func slow  setup  0.085                        hold -0.058 (4)   slew 7   cap 3   fanout 1
   eco_2   func slow  setup  0.025                        hold  0.036       slew 8   cap 2   fanout 1
           func fast  hold -0.004 (1)
   eco_3   func slow  setup  0.043                        hold  0.035       slew 9   cap 2   fanout 1
           func fast  hold -0.004 (1)

   eco: eco_1 penalty 0.169
   eco: eco_2 penalty 0.114
   eco: eco_3 penalty 0.124
   eco: eco_2 is the ECO database

Against run 19, detailed routing started from -1.314 ns instead of -1.454 ns
and from 18 failing endpoints instead of 52, and the ECO met setup in its
first round. The reset path to the register gates' enables, which no repair
had timed before, no longer appears among the failing paths.

3. Sign-off
===========

The sign-off command and the own checks then ran on the final database.
Their verdicts read as follows.

.. code-block:: text

   PASS  lock, design, size, structure, bench (16 of 16), antenna, placement,
         crossings, equiv, parasitics, corners, coverage, constrained, sdc,
         exceptions, grid, gatesim (24 of 24), power, macros, ir, routing,
         mutants, rtl, lvs (13 of 13), goals
   FAIL  electrical   7 of 19 items passed
   FAIL  slack        34 of 36 items passed
   FAIL  clocks       14 of 16 items passed
   FAIL  drc          3 of 4 items passed, 2568 s
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL tdec (not signed off): 25 passed; failed: drc, slack, clocks, electrical; open: record
   fail hold/func/fast_1p32V_m40C: -0.004074 ns (at least 0), core.E0.read_address[4]$_DFF_P_/Q
        to core.E2.memory/A_ADDR[4]; 1 of 12827 endpoints miss
   fail slew/func/slow_1p08V_125C: 8 pins over; worst core.W3.memory/A_DIN[12] 1.231 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst core.W1.memory/A_DOUT[25] 85.96 fF (at most 64)
   fail slew/func/typ_1p20V_25C: 316.97 ps (at most 150), core.W1.write_data[26]$_DFF_P_/CLK; 1 of 5601 pins over
   fail rule/M2Fil.b: 2 of 'Min. Metal2:filler space = 0.42' at (2175.62, 966.62) in tdec

The own checks all passed: floorplan (53.28%), spares (1.48% of 818,933 µm²
of logic, groups of 96.16 µm², worst 112.7 µm), decap, scan shift (8 of 8),
reset, idle power (4.13%), faulty-macro BIST and the view checks.

Against run 19 the results moved as listed below.

================================ ======================== ========================
Item                             Run 19                   Run 21
================================ ======================== ========================
Setup, slow                      -0.297 ns, 2 endpoints   met at every corner
Hold                             met                      -0.004 ns, 1 endpoint
Slew pins over (slow)            31                       8
Capacitance pins over (slow)     2                        2
Clock pins over 150 ps           46, worst 401.8 ps       1, 317.0 ps
Port skew, ``clk`` at slow       0.577 ns                 0.322 ns
Metal2, Metal3 window density    20.9%, 22.7% (fail)      pass
DRC rules failing                M2Fil.h, M3Fil.h         M2Fil.b (one spot)
Spare share of the final logic   1.22%                    1.48%
IR drop VSS, VDD                 0.68%, 0.58%             0.68%, 0.58%
Workload power                   71.55 mW                 71.6 mW
Checks passed                    25                       25
================================ ======================== ========================

4. Remaining misses
===================

* Hold at the fast corner: one address input of ``E2`` misses by 4 ps.
  The ECO's second round left it, and its third round, which read the same
  figure, was dropped as worse overall.
* Slew and capacitance at the window memories: the buffer that drives
  ``core.W3.memory/A_DIN[12]`` (``load_slew6429``) sits at (653, 971) µm in
  the channel between ``W1`` and ``W0``, while the pin lies on the top edge
  of ``W3`` at y = 618 µm, so the last wire runs around the macros. The
  read-data output ``core.W1.memory/A_DOUT[25]`` drives a buffer west of
  the macro column (x = 456 µm against its edge at 518 µm).
* Clock slew: the flop ``core.W1.write_data[26]`` is driven by
  ``wire8257``, a buffer that the tree stage's electrical repair put on a
  clock net 600 µm from its loads, after the pass that moves clock buffers
  to their registers.
* DRC: one spot of Metal2 fill lies closer than 0.42 µm to other fill. Two
  1 µm squares of the later passes, at (2174.5, 965.5) to (2175.5, 966.5)
  and (2175.75, 966.75) to (2176.75, 967.75) µm, are 0.25 µm apart in x and
  in y, so they meet corner to corner at 0.35 µm. The area that a later pass
  receives keeps the fill space along each axis but not across a corner. On
  run 19's layout the same passes met the rule.

  After the run, the fill drops both shapes of any pair closer than the fill
  space (commit 0fb19a7). Run 21's unfilled stream filled again with
  it lost those two Metal2 squares (``fill: Metal2 ... 2 dropped too
  close``). A probe of the kit's Metal1 to Metal5 fill rules (width, the
  0.42 µm Euclidean space, space to drawn metal and to TRANS, size, grid)
  gave 2 M2Fil.b markers on run 21's ``final.gds`` and none on the refilled
  one. The lowest 800 µm windows of the refilled layout read 28.48% on
  Metal2 and 29.31% on Metal3. The kit's whole deck and sign-off's DRC were
  not run on the refilled layout.
* Detailed routing's antenna repair put 8 and 10 diodes on two clock nets,
  which the flow's own report counts as fanout over 8. Sign-off's fanout
  check passed.

Next fixes, none of them tried yet except the fill's: let the repair legalize buffers for a
macro pin inside that pin's channel, move clock-net buffers of the tree
stage's repair to their loads as well, and repair hold with a larger margin at
macro address pins.

5. Not checked
==============

The release bars were not run (``signoff run --release``), since the main
bench alone catches 25 of 30 mutants against 26. No run with ``--record``
was made, because the run did not pass. The clone followed the commits
named in Section 1 rather than being made at the final one, and the
documents committed after the run were not part of it.
