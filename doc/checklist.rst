=============================================================================
Faille-TDEC Tapeout Checklist
=============================================================================

1. Status
=========

``tdec`` is not signed off. The RTL was reopened after run 13, the clean
``make signoff`` of the frozen RTL (commit f01d936), by design review rows C1
to C3 and F1 to F4. The present RTL holds the 16-entry state register file,
register clock gating throughout, a four-stage extrinsic unit and a
state-metric width of 10 bits. The RTL and the testbench are unchanged since
commit 1f7f838, and the flow settings since commit aa5a053.

The functional and size figures of Section 2 are those of the present RTL.
The physical figures of Section 3 come from run 19, the build of commit
aa5a053 through ``make signoff``. Run 19 was built in a work tree at that
commit, and its synthesis and floorplan were taken over from an earlier build
of the same content. It is not a run from a fresh clone with an empty build
folder, so that rebuild is still owed. Run 19 ended SIGNOFF FAIL with 25
checks passed. Run 13's figure is kept beside each row for reference only. It was
measured on the frozen RTL (W = 11, 4,031 flops, no state register file) and
does not describe the present netlist. Sections 4 to 6 still hold run 13's
figures.

The figures of run 19 are read from the verdict lines of the sign-off command
(``build/own/signoff.log``) and its reports in ``build/signoff/tdec/``, the
own checks from their logs in ``build/own/``, and the flow's figures from
``build/flow/tdec/reports/``. Each miss of run 19 stands in
``signoff/pending`` with its figure.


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
     - ``make bench``, 1f7f838
     - pass
   * - Testbench on the RTL
     - Every run passes
     - 16 of 16 items, 12 runs including ``test=rf``
     - ``make bench``, 1f7f838
     - pass
   * - Mutants, all modules
     - 26 of 30 caught by the main bench, which binds at a release
     - 25 of 30 by the main bench alone, 26 of 30 with the faulty-macro
       bench
     - ``runs/15_mutant_survivors.rst``, Section 5, 1f7f838
     - miss
   * - Mutants, control logic
     - 14 of 20
     - 17 of 20, by the main bench alone and with the faulty-macro bench
     - ``runs/15_mutant_survivors.rst``, Section 5, 1f7f838
     - pass
   * - Coverage
     - 90% of lines and of branches
     - 99.3% of lines, 98.6% of branches
     - ``make coverage``, 1f7f838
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

The physical targets are listed below with the figures of run 19 (commit
aa5a053). The last two columns hold run 13's figure and result on the frozen
RTL (commit f01d936) for reference.

.. list-table::
   :header-rows: 1
   :widths: 12 18 28 8 26 8

   * - Target
     - Limit
     - Run 19, present netlist, aa5a053
     - Run 19 result
     - Run 13, frozen RTL, f01d936 (to be replaced)
     - Run 13 result
   * - Setup
     - No negative slack, both modes, slow corner, 5% OCV
     - -0.2974 ns at ``func`` slow, 2 of 12,842 endpoints, 0.5362 ns in all
       (``core_reset_sync.second_stage`` to the enable of
       ``core.W1.capture_gate``)
     - miss
     - -0.779 ns at ``func`` slow, 58 of 9,933 endpoints, TNS -14.39 ns
     - miss
   * - Hold
     - No negative slack, both modes, every corner
     - Met at every corner in both modes, worst 0.0133 ns at fast
     - pass
     - -0.162 ns at fast, ``scan_in[0]`` to the first flop of chain 0, 4
       endpoints
     - miss
   * - Slew and capacitance
     - Liberty and SDC limits
     - 31 slew pins over at slow (worst 3.184 ns against 2.507 ns), 3 at
       typical and 2 at fast on the data inputs of ``W2`` and ``W3``. Two
       capacitance pins over at slow (worst 318.8 fF against 300 fF).
     - miss
     - 44 slew and 12 capacitance pins over at slow (worst 3.83 ns against
       2.51 ns, 450.5 fF against 300 fF)
     - miss
   * - Clock tree
     - Clock slew at most 150 ps at typical, port skew at most 0.5 ns
     - 401.8 ps at typical (46 of 5,601 clock pins over), port skew 0.57744
       ns for ``clk`` at slow (4 of 129 port registers over)
     - miss
     - 66.6 ps, 0.449 ns
     - pass
   * - Clock-domain crossings
     - Every crossing has its scheme
     - 6 of 6 items passed (mode ``shift`` not searched)
     - pass
     - Failed on a shift-mode reset entry that matched nothing. The entry
       was removed after the run, and ``--only crossings`` then passed on
       the same build, which is not a whole run.
     - miss
   * - Static IR drop
     - At most 2% per rail at 1.25 times the workload power
     - 8.16 mV (0.68%) VSS, 7.00 mV (0.58%) VDD at 71.5 mW, against 1.6% at
       the workload's power (Section 4)
     - pass
     - 0.867% VSS, 0.822% VDD at 1.25 times 73.31 mW (Section 4)
     - pass
   * - Idle power
     - Standard-cell idle power at most 15% of busy, typical corner
     - 4.16% (2.1241 mW idle against 51.0576 mW busy, ``make idle-final``)
     - pass
     - 3.45% (1.830 mW idle against 53.047 mW busy, ``make idle-final``)
     - pass
   * - Antenna
     - Zero violations
     - 0 net and 0 pin violations
     - pass
     - 0
     - pass
   * - Fill
     - SG13G2 density rules on every layer
     - Every layer within its rule over the die, but four windows of 800 µm ×
       800 µm under the 25% minimum: Metal2 20.866% and 23.347% (M2Fil.h),
       Metal3 22.727% and 24.298% (M3Fil.h). Read from the density run of the
       sign-off DRC, which fails on them.
     - miss
     - Met on every layer (Section 5)
     - pass
   * - DRC
     - Clean on the final filled GDS, no waiver
     - 3 of 5 items passed; rules M2Fil.h and M3Fil.h fail in two windows
       each, every other rule clean
     - miss
     - 0 markers of 862 rules with density
     - pass
   * - LVS
     - Clean on the final filled GDS
     - 13 of 13 items passed, the kit's four memory macros as black boxes
     - pass
     - 193,740 instances, 44,140 nets and 180 ports compared, no fault
     - pass
   * - Spare cells, share
     - 1.25 to 1.75% of cell area, inputs tied (Specification, Section 11.4)
     - 1.22% (126 groups, 9,830.4 µm² of 807,856 µm² of logic). The log does
       not report the tie of the inputs.
     - miss
     - 1.49% (97 groups, 9,855.8 µm²); all 970 inputs but the flops'
       clocks on tie nets
     - pass
   * - Spare cells, groups
     - 70 to 90 µm² a group (Specification, Section 11.4)
     - 78.02 µm² each, 126 groups
     - pass
     - 101.6 µm² each, on the earlier grid of run 13
     - miss
   * - Spare cells, reach
     - Every logic cell and row within 120 µm of a group
     - Worst cell 112.6 µm (``_62452_`` to ``spare_1544_1438``), worst row
       point 112.9 µm
     - pass
     - 6 cells over, worst 238.2 µm (``wire8720`` to ``spare_16_3``)
     - miss
   * - Decap
     - All row space free after spare cells, fill only in gaps narrower than
       ``sg13g2_decap_4``
     - 0.00 µm of row left empty, widest fill gap 1.44 µm against 1.92 µm
     - pass
     - 0.00 µm of row left empty, widest fill gap 1.44 µm against 1.92 µm
     - pass
   * - Memory BIST
     - Passes on all 13 macros in simulation of the final netlist
     - ``test=bist`` passed on the final netlist from four start states in
       the sign-off simulation, and ``make bist-fault-final`` failed every
       macro under its fault and passed with the fault released, from both
       start states
     - pass
     - ``test=bist`` passed on the final netlist from four start states,
       and ``make bist-fault-final`` failed every macro under its fault
       and passed with the fault released
       (``runs/15_mutant_survivors.rst``)
     - pass
   * - Scan
     - 8 chains shift through on the final netlist
     - 8 of 8 (lengths 716 × 4, 717 × 3, 460)
     - pass
     - 8 of 8 (lengths 510 × 6, 511, 460)
     - pass
   * - Reset
     - No control output unknown after reset
     - Passed on the final netlist (``make reset-final``), every control
       output known in every sample
     - pass
     - Passed on the RTL and the final netlist
     - pass
   * - Sign-off
     - SIGNOFF PASS on the final GDS, both corners
     - SIGNOFF FAIL, 25 checks passed. FAIL in drc (density), slack (setup,
       and a stale pending hold row) and clocks, OPEN in electrical and
       record.
     - miss
     - SIGNOFF FAIL, 26 checks passed
     - miss

The stages of run 18 (commit a714aef, placement density 0.60) reached global
routing and give the figures below for the present RTL. They come before the
final database and judge no target.

.. code-block:: text

   spares: 126 groups (126 on the grid, 0 added) of 5 cells, 78.02 um2 each
   spares: 9830.4 um2, 1.51% of 652845 um2 of placed logic
   scan: chain lengths 716 717 716 717 716 717 716 460

The spare grid is laid out so that every point of every row lies within
114 µm of a group (Specification, Section 11.4). The reach on the final
database is measured by the spare-cell check of run 19.


4. Static IR drop, run 13 of the frozen RTL
===========================================

The figures of this section were measured in run 13 on the frozen RTL
(commit f01d936) and will be replaced from run 19. The specification's limit
is 2% per rail at 1.25 times the power of the back-to-back decode workload.
A static drop is a resistive network driven by currents that are
proportional to power, so it scales linearly, and the locked limit at the
workload's power is 2% / 1.25 = 1.6%. Sign-off measures at the workload's
power (73.31 mW at ``typ_1p20V_25C``, ``test=workload``, busy window in run
13), with the grid fed only at the ten TopMetal1 taps. The worst point of
each rail, and the drop scaled to 1.25 times that power, are listed below.

====== ========================================= ============ ============ ============
Rail   Worst point (µm)                          At 73.31 mW  At 91.63 mW  Limit
====== ========================================= ============ ============ ============
VSS    ``clkbuf_1_0_1_bist.clk_regs``            8.32 mV      10.41 mV     24.0 mV
       (1032.72, 714.81)                         0.694%       0.867%       2%
VDD    ``clkbuf_5_15_0_bist.clk_regs``           7.89 mV      9.87 mV      24.0 mV
       (1348.56, 891.57)                         0.658%       0.822%       2%
====== ========================================= ============ ============ ============

The drop of the chip grid up to the taps adds to these figures and is
budgeted at chip level.


5. Fill density, run 13 of the frozen RTL
=========================================

The density figures of the kit's deck on the final filled GDS of run 13
(frozen RTL, commit f01d936, sign-off DRC) are listed below and will be
replaced from run 19. The deck also checks the density in windows, and it
found no violation in run 13.

=========== ========== ==================
Layer       Density    Rule
=========== ========== ==================
Activ       40.40%     35% to 55%
GatPoly     30.72%     at least 15%
Metal1      42.69%     35% to 60%
Metal2      40.06%     35% to 60%
Metal3      42.07%     35% to 60%
Metal4      47.71%     35% to 60%
Metal5      45.77%     35% to 60%
TopMetal1   35.45%     25% to 70%
TopMetal2   36.66%     25% to 70%
=========== ========== ==================


6. Hand-off views, run 13 of the frozen RTL
===========================================

The views of ``make views`` and their checks (``make view-checks``) were
added after run 13. They were run on the final database of run 13
(``final.odb`` sha256 19985f1c…, frozen RTL, commit f01d936) in a build
folder of their own, without a rebuild, and every check passed. No view of
the present netlist has been built yet. The results of run 13's database
are listed below and will be replaced from run 19.

=================== ===================================================== ==========================
View                Read back against                                     Result
=================== ===================================================== ==========================
LEF                 DEF pins: name, direction, layer, rectangle, side;    180 pins, pass
                    die size; TopMetal1 pins clear of obstructions
GDS                 DEF pins and sides by label and pin shape; outline;   180 pins, 188 labels, pass
                    ``final.gds`` beyond the library name
Liberty             Setup and hold of every input at its corner against   496 arcs at each corner,
                    the timer on the final database                       within 0.01 ps, pass
SDC                 Worst setup and hold slack of each mode at each       12 figures within 0.02 ps,
                    corner against the sign-off report of run 13          pass
Netlists, CDL       Instance and net counts of the database               193,740 instances, pass
SPEF                Routed signal nets, capacitance scale of the corner   43,098 nets, 609.7, 544.4
                                                                          and 479.0 pF, pass
=================== ===================================================== ==========================

The SPEF totals equal the wire capacitance that sign-off extracted at the
three corners. The paths from ``rst_n``, ``llr_rst_n`` and ``bist_start`` are
bounded by set_max_delay, and their Liberty arcs are checked for presence
only.
