=============================================================================
Run 19: Build of the W = 10 netlist at placement density 0.50
=============================================================================

1. Run
======

The run builds commit aa5a053 (RTL of 1f7f838, placement density 0.50) in
the build folder of a work tree at that commit. Synthesis and the floorplan
came from the main build of the same content, and the stamps of
``flow/flow.mk`` showed them unchanged. Placement to global routing ran on
four threads, and ``make signoff NUM_CORES=12`` then went on from detailed
routing. It is not a run from a fresh clone with an empty build folder.
That run (run 18) stopped in global routing on the density of 0.60, so the
clean rebuild of this content is still owed.

2. Stages
=========

Global routing cleared its overflow in 15 iterations. Detailed routing
ended with no violations. The flow's own timing, read in one session per
mode and corner on extracted parasitics with the sign-off settings of
run 14, gave the figures below (``reports/*_modes.rpt``).

.. code-block:: text

   route   func slow  setup -1.454 (52 ends, TNS -23.37)  hold -0.360 (88)  slew 95  cap 36
           func fast  hold -0.113 (131)
   eco_1   func slow  setup -0.297 (2 ends, TNS -0.54)    hold  0.034       slew 31  cap 2
           func typ   hold  0.035                          slew 3
           func fast  hold  0.013                          slew 2
           shift slow setup  6.102                         hold  0.034
           shift fast hold  0.013

The first ECO round repaired 137 slew, 91 capacitance and 7 fanout misses
(131 buffers, 51 resized cells), setup from -0.663 to +0.110 ns within its
own session, and 273 hold endpoints with 24 buffers, then rerouted 792 nets.
Its penalty fell from 3.442 to 0.633, so a second round followed.


The second round read -0.386 ns (2 endpoints, TNS -0.47 ns) and 29 slew
pins, a penalty of 0.701 against 0.633, so the stage stopped and kept the
first round's database, as run 16 intended:

.. code-block:: text

   eco: eco_1 penalty 0.633
   eco: round 2 from eco_1
   eco: eco_2 penalty 0.701
   eco: eco_1 is the ECO database

3. Remaining paths
==================

Two setup endpoints remain after the first round.

* ``core_reset_sync.second_stage`` to the enable of ``core.W1.capture_gate``
  (-0.297 ns). The reset term holds the register gates open during reset.
  The synchronizer sits on the ungated clock branch, which the tree
  balances to the gated leaves with about 30 delay buffers (3.4 ns), while
  the clock pin of a register gate is reached before its own subtree. The
  clock-gating check therefore loses about 2 ns against a flop-to-flop
  path, and the 66 gates spread the reset net over the die.
* ``core.decode.backward[106]`` to ``window_buffer.selected_word[25]``
  (-0.239 ns): the buffer select of the window-buffer read word drives
  118 multiplexers through a fanout tree, and one ``a21oi_2`` on it drives
  382 fF.

The remaining slew misses are the next-address and data inputs of the
window memories ``W2`` and ``W3`` (limit 0.60 ns) and the same select net
(3.18 ns against 2.51 ns).

4. Sign-off
===========

``make signoff`` then ran the sign-off command on the final database beside
the own checks. Its verdicts read as follows.

.. code-block:: text

   PASS  lock, design, size, structure, bench (16 of 16), placement, antenna,
         parasitics, corners, crossings, equiv, coverage, constrained,
         exceptions, sdc, grid, gatesim (24 of 24), power, macros,
         mutants, ir, rtl, lvs (13 of 13), routing, goals
   OPEN  electrical   11 of 19 items passed
   FAIL  slack        35 of 37 items passed
   FAIL  clocks       13 of 16 items passed
   FAIL  drc          3 of 5 items passed, 2669 s
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL tdec (not signed off): 25 passed; failed: drc, slack, clocks; open: electrical, record
   fail rule/M2Fil.h: 2 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any
        800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 800.00) in tdec, (1600.00, 1200.00) in tdec
   fail rule/M3Fil.h: 2 of ... at (1600.00, 800.00) in tdec, (1600.00, 1200.00) in tdec
   fail setup/func/slow_1p08V_125C: -0.2974 ns (at least 0), core_reset_sync.second_stage$_DFF_P_/Q
        to core.W1.capture_gate.gate/GATE; 2 of 12842 endpoints miss, by 0.5362 ns in all
   fail port_skew/func/slow_1p08V_125C/clk: 0.57744 ns (at most 0.5), op_decode.block_in_flight$_DFF_PN0_/CLK
   fail slew/func/typ_1p20V_25C: 401.8 ps (at most 150), core.llr_load.odd_word[13]$_DFF_PN0_/CLK; 46 of 5601 pins over

The setup figure equals the flow's own reading of the kept ECO round to the
picosecond, as run 14 set out. Hold passes in both modes at every corner.
The density deck finds Metal2 at 20.9% and 23.3% and Metal3 at 22.7% and
24.3% in two 800 µm windows over the decoder logic, against 25%. The lower
placement density spreads the logic, so less Metal2 and Metal3 routing lies
there, and the fill's shapes with their 0.6 µm keep-out do not reach the
gaps between the routes. Run 13 passed the same rule at a density of 0.60.
Static IR drop reads 8.16 mV on VSS and 7.00 mV on VDD (0.68% and 0.58% of
1.2 V). Two failures are new with the clock gates. The register gates drive
their groups directly, so 46 clock pins behind them exceed the clock slew
limit of 150 ps at typical, and four port registers on the ungated branch
arrive 0.577 ns from the mean against 0.5 ns. The hold row that the
configuration of this commit still listed failed as stale
(``nothing fails under the pending row``) and was removed.

The own checks read as follows.

.. code-block:: text

   PASS  floorplan-check   utilization at the floorplan 53.28%
   OPEN  spares-check      1.22% of 807856 um2 of logic, outside 1.25 to 1.75%;
                           worst distance 112.6 um, groups of 78.02 um2
   PASS  decap-check
   PASS  scan-shift        8 of 8 chains (716 x 4, 717 x 3, 460)
   PASS  reset-final
   PASS  idle-final        4.16% of busy, limit 15%
   PASS  bist-fault-final
   PASS  view-checks       pins, netlists, Liberty and SDC views against the database

The spare share misses because the spares stage sets it on the placed logic
(1.51% of 652,845 µm²), and scan, the tree and the repairs add 24% after
it.

5. Next
=======

The register gates need a buffer tree behind each gate (the tree builder's
``-clk_nets`` list, or gates of a stronger drive), and the reset term of
their enables needs a launch that is not delayed by the balancing buffers,
for example a copy of the synchronized reset on the gated branch. The
window-buffer select needs duplicated drivers. The spares stage must size
its share for the logic that follows it. The Metal2 and Metal3 fill needs
smaller shapes or a keep-out nearer the rule's 0.42 µm in the logic area.
``make signoff`` took 2 h 26 min from detailed routing on twelve threads,
with a peak of 13 GB.

6. Not checked
==============

The run is not from a fresh clone with an empty build folder, so the clean
rebuild of commit aa5a053 is still owed.
