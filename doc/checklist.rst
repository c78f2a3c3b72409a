=============================================================================
Faille-TDEC Tapeout Checklist
=============================================================================

1. Status
=========

``tdec`` passed sign-off in run 28 (SIGNOFF PASS, 29 checks passed), a
``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` of commit f81c77a, whose
flow is that of commit 0eb2ad1 (``runs/28_clock_gate_buffer.rst``). Its ECO
stage and everything after it ran on the routed database of run 26, a
``make signoff`` in a fresh clone with an empty build folder whose stages
before the ECO have the same inputs (``runs/26_clean_build.rst``), so it is
not one uninterrupted clean run. The physical figures below are run 27's
(commit 7f86f95, SIGNOFF FAIL on one load pin at W1's capture clock gate,
300.2 fF against 300); run 28's differ as follows: setup +0.184 ns, hold
+0.031 / +0.044 / +0.013 ns at slow / typical / fast, no slew or load pin
over, port skew 0.358 ns for ``clk`` at slow, IR drop 0.669% VSS and 0.782%
VDD at 71.49 mW, and the same own-check results. The RTL and the
testbench's stimuli are those of commit 1f7f838, with the BIST join check
of commit 0f007cd. ``runs/signoff.csv`` holds run 28's record. Release 1.0
is not made (``doc/release.rst``).

The figures are read from the verdict lines of the sign-off command
(``build/own/signoff.log``) and its reports in ``build/signoff/tdec/``, the
own checks from their logs in ``build/own/``, and the flow's figures from
``build/flow/tdec/reports/``. Each miss stands in ``signoff/pending`` with
its figure and cause.


2. Functional and size targets
==============================

The targets that the RTL and its synthesis decide are listed below with the
figures of the present RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 20 12

   * - Target
     - Limit
     - Measured
     - Run and commit
     - Result
   * - Decode time
     - At most 38,400 cycles, K = 6,144, six iterations
     - 38,040 cycles (``test=workload``)
     - Sign-off bench, run 27
     - pass
   * - Testbench on the RTL
     - Every run passes
     - 16 of 16 items, 12 runs including ``test=rf``
     - Sign-off bench, run 27
     - pass
   * - Mutants, all modules
     - 26 of 30 caught by the main bench, which binds at a release
     - 25 of 30 by the main bench alone, 26 of 30 with the faulty-macro
       bench
     - Sign-off mutants, run 27; ``runs/15_mutant_survivors.rst``
     - miss
   * - Mutants, control logic
     - 14 of 20
     - 17 of 20, by the main bench alone and with the faulty-macro bench
     - ``runs/15_mutant_survivors.rst``, Section 5, 1f7f838
     - pass
   * - Coverage
     - 90% of lines and of branches
     - 99.3% of lines, 98.6% of branches
     - Sign-off coverage, run 27
     - pass
   * - Size
     - Near the estimate of 31,000 cells; sign-off allows 93,000
     - 30,704 cells without buffers, ties and macros at W = 10
     - Width trial, ``runs/17_width_trial.rst``, 1f7f838
     - pass
   * - Clock gating
     - Every register group of eight bits or more with a common enable is
       gated, or its reason is given (Specification, Section 7.2)
     - 3,444 of 5,763 flop bits (59.8%) behind 66 register gates
     - ``make census``, aa5a053
     - pass
   * - Utilization
     - 52% at the floorplan, outline fixed at RTL freeze
     - 53.28% in the frozen outline (52.00% at freeze)
     - Floorplan of run 18, ``runs/18_congestion.rst``, a714aef
     - above target

The survivors of the main bench in the all-modules draw are mutants 4, 14,
19, 20 and 30. Mutant 30 holds macro ``W2`` out of BIST and is caught only by
the faulty-macro bench, which does not count at a release. Mutants 14, 19
and 20 are proved equivalent at unit level under stated conditions, which
does not change the count, and the proof of mutant 4 had no verdict. The
release bar is therefore missed by one mutant.

The outline was sized for 52% on the RTL at freeze and stays as frozen. The
register file and the clock gates of review rows C1 and C2 fill it to
53.28%. The floorplan check accepts up to 1.5 points above the target, so it
does not flag this figure.


3. Physical targets
===================

The physical targets are listed below with the figures of run 27.

.. list-table::
   :header-rows: 1
   :widths: 14 22 48 10

   * - Target
     - Limit
     - Run 27, commit 7f86f95
     - Result
   * - Setup
     - No negative slack, both modes, slow corner, 5% OCV
     - Met in both modes at every corner, +0.139 ns at slow
     - pass
   * - Hold
     - No negative slack, both modes, every corner
     - Met in both modes at every corner: +0.045 ns at slow, +0.051 ns at
       typical, +0.001 ns at fast
     - pass
   * - Slew and capacitance
     - Liberty limits
     - No slew pin over at any corner. 1 load pin over at slow in both
       modes: ``core.W1.capture_gate.gate/GCLK`` (``sg13g2_slgcp_1``)
       300.2 fF against 300, a clock gate whose root buffer the tree builder
       put 261 µm away among W1's capture registers. No macro pin over its
       limit. Fanout within its limit. Run 28, with a clock buffer beside the
       gate: no slew or load pin over.
     - pass in run 28
   * - Clock tree
     - Clock slew at most 150 ps at typical, port skew at most 0.5 ns
     - 0 of 5,601 clock pins over, worst 83.8 ps at
       ``spare_104_28_dfrbpq_1``. Port skew 0.338 ns for ``clk`` and
       0.040 ns for ``llr_clk`` at slow, less at the other corners.
     - pass
   * - Clock-domain crossings
     - Every crossing has its scheme
     - 6 of 6 items passed
     - pass
   * - Static IR drop
     - At most 2% per rail at 1.25 times the workload power
     - 8.03 mV (0.669%) VSS, 9.38 mV (0.782%) VDD at 71.54 mW, against 1.6% at the workload's power (Section 4)
     - pass
   * - Idle power
     - Standard-cell idle power at most 15% of busy, typical corner
     - 4.12% (2.1054 mW idle against 51.0792 mW busy, ``make idle-final``)
     - pass
   * - Antenna
     - Zero violations
     - 0 nets break an antenna rule
     - pass
   * - Routing
     - No violations
     - 0 violations, no open and no short (sign-off routing 6 of 6),
       3.95 m of wire
     - pass
   * - Global-route overflow
     - No overflow
     - 3 global cells over capacity after the global-route repair of run 26
       (Metal3 2, Metal5 1); detailed routing cleared them
     - miss
   * - Fill
     - SG13G2 density rules on every layer
     - Every layer within its rule over the die and in every 800 µm window (Section 5)
     - pass
   * - DRC
     - Clean on the final filled GDS, no waiver
     - 3 of 3 items passed: 862 rules of the kit's deck and its density
       rules, 0 markers; the GDS holds every shape and cell of the database
     - pass
   * - LVS
     - Clean on the final filled GDS
     - 13 of 13 items passed, the kit's four memory macros as black boxes
     - pass
   * - Spare cells, share
     - 1.25 to 1.75% of cell area, inputs tied (Specification, Section 11.4)
     - 1.48% (126 groups, 12,116.6 µm² of 819,760 µm² of logic), no spare
       cell in use
     - pass
   * - Spare cells, groups
     - 88 to 104 µm² a group (Specification, Section 11.4)
     - 96.16 µm² each, 126 groups
     - pass
   * - Spare cells, reach
     - Every logic cell and row within 120 µm of a group
     - Worst cell 112.7 µm (``_53945_`` to ``spare_1864_796``), worst row
       point 112.8 µm
     - pass
   * - Decap
     - All row space free after spare cells, fill only in gaps narrower than
       ``sg13g2_decap_4``
     - 0.00 µm of row left empty
     - pass
   * - Memory BIST
     - Passes on all 13 macros in simulation of the final netlist
     - ``test=bist`` passed on the final netlist in the sign-off simulation
       (gatesim 24 of 24), and ``make bist-fault-final`` failed every macro
       under its fault and passed with the fault released, from both start
       states
     - pass
   * - Scan
     - 8 chains shift through on the final netlist
     - 8 of 8 (lengths 716 × 4, 717 × 3, 460)
     - pass
   * - Reset
     - No control output unknown after reset
     - Passed on the final netlist (``make reset-final``)
     - pass
   * - Sign-off
     - SIGNOFF PASS on the final GDS, both corners
     - Run 28: SIGNOFF PASS, 29 passed, on run 26's routed database. Run
       27: SIGNOFF FAIL, 28 passed; failed electrical (1 load pin, 0.2 fF
       over)
     - pass


4. Static IR drop
=================

The specification's limit is 2% per rail at 1.25 times the power of the
back-to-back decode workload. A static drop is a resistive network driven by
currents that are proportional to power, so it scales linearly, and the
locked limit at the workload's power is 2% / 1.25 = 1.6%. Sign-off measures
at the workload's power (71.5 mW at ``typ_1p20V_25C``, ``test=workload``)
with the grid fed only at the ten TopMetal1 taps. The worst point of each
rail in run 27, and the drop scaled to 1.25 times that power, are listed
below.

====== ========================================= ============ ============ ============
Rail   Worst point (µm)                          At 71.54 mW  At 89.4 mW   Limit
====== ========================================= ============ ============ ============
VSS    ``eco_1_guard_1212358`` (1036.68, 714.04) 8.03 mV      10.04 mV     24.0 mV
                                                 0.669%       0.836%       2%
VDD    ``wire11616`` (1350.70, 937.93)           9.38 mV      11.73 mV     24.0 mV
                                                 0.782%       0.978%       2%
====== ========================================= ============ ============ ============

The drop of the chip grid up to the taps adds to these figures and is
budgeted at chip level.


5. Fill density
===============

The density figures of the kit's deck on the final filled GDS of run 21
(sign-off DRC) are listed below. In runs 22 and 23 the same deck passed
every density rule again on layouts filled by the changed script (commit
0fb19a7), and so did runs 24 and 27; their per-layer figures were not
copied here. The deck also checks the density in
800 µm windows, and it found no violation. On run 19's layout the same fill
script gave at least 28.7% on Metal2 and Metal3 in every window, against
20.9% before its change (``runs/21_make_signoff.rst``).

=========== ========== ==================
Layer       Density    Rule
=========== ========== ==================
Activ       40.44%     35% to 55%
GatPoly     30.09%     at least 15%
Metal1      42.59%     35% to 60%
Metal2      41.71%     35% to 60%
Metal3      43.75%     35% to 60%
Metal4      46.95%     35% to 60%
Metal5      46.46%     35% to 60%
TopMetal1   35.45%     25% to 70%
TopMetal2   33.97%     25% to 70%
=========== ========== ==================


6. Hand-off views
=================

The views of ``make views`` were built from the final database of run 27,
and ``make view-checks`` read each back against it in the same run. The
results are listed below.

=================== ===================================================== ==========================
View                Read back against                                     Result
=================== ===================================================== ==========================
LEF                 DEF pins: name, direction, layer, rectangle, side;    pass
                    die size; TopMetal1 pins clear of obstructions
GDS                 DEF pins and sides by label and pin shape; outline;   pass
                    ``final.gds`` beyond the library name
Liberty             Setup and hold of every input at its corner against   496 arcs at each corner,
                    the timer on the final database                       pass
SDC                 Worst setup and hold slack of each mode at each       pass
                    corner against the sign-off report of run 27
Netlists, CDL       Instance and net counts of the database               pass
SPEF                Routed signal nets, capacitance scale of the corner   pass
=================== ===================================================== ==========================

The paths from ``rst_n``, ``llr_rst_n`` and ``bist_start`` are bounded by
set_max_delay, and their Liberty arcs are checked for presence only.
