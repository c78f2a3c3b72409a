=============================================================================
Faille-TDEC Tapeout Checklist
=============================================================================

1. Status
=========

``tdec`` is not signed off. The figures below come from run 13, the clean
``make signoff`` of commit f01d936 (``runs/13_make_signoff.rst``), which
ended SIGNOFF FAIL with 26 checks passed. Sign-off figures are read from the
run's report (``build/signoff/tdec/report.json``) and the own checks from
their logs in ``build/own/``. Each miss stands in ``signoff/pending`` with
its figure. The checklist is filled by hand from these reports, and every
row is refreshed from the run that will be released.


2. Targets
==========

Every target of the Faille-TDEC Specification, Section 15, and of the timing
sign-off is listed below with its limit and the figure of run 13 (commit
f01d936).

.. list-table::
   :header-rows: 1
   :widths: 18 24 34 10 14

   * - Target
     - Limit
     - Measured
     - Run
     - Result
   * - Decode time
     - At most 38,400 cycles, K = 6,144, six iterations
     - 38,028 cycles (``test=workload``)
     - 13
     - pass
   * - Size
     - Near the estimate of 31,000 cells; sign-off allows 93,000
     - 32,014 logic cells, buffers and ties aside
     - 13
     - pass
   * - Utilization
     - 52% at the floorplan
     - 52.00% (``make floorplan-check``)
     - 13
     - pass
   * - Setup
     - No negative slack, both modes, slow corner, 5% OCV
     - -0.779 ns at ``func`` slow, 58 of 9,933 endpoints, TNS -14.39 ns
     - 13
     - miss
   * - Hold
     - No negative slack, both modes, every corner
     - -0.162 ns at fast, ``scan_in[0]`` to the first flop of chain 0, 4
       endpoints
     - 13
     - miss
   * - Slew and capacitance
     - Liberty and SDC limits
     - 44 slew and 12 capacitance pins over at slow (worst 3.83 ns against
       2.51 ns, 450.5 fF against 300 fF)
     - 13
     - miss
   * - Clock tree
     - Clock slew at most 150 ps at typical, port skew at most 0.5 ns
     - 66.6 ps, 0.449 ns
     - 13
     - pass
   * - Clock-domain crossings
     - Every crossing has its scheme
     - Failed on a shift-mode reset entry that matched nothing. The entry
       was removed after the run and ``--only crossings`` then passed on the
       same build, which is not a whole run.
     - 13
     - miss
   * - Static IR drop
     - At most 2% per rail at 1.25 times the workload power (Section 3)
     - 0.867% VSS, 0.822% VDD at 1.25 times 73.31 mW
     - 13
     - pass
   * - Idle power
     - Standard-cell idle power at most 15% of busy, typical corner
     - 3.45% (1.830 mW idle against 53.047 mW busy, ``make idle-final``)
     - 13
     - pass
   * - Antenna
     - Zero violations
     - 0
     - 13
     - pass
   * - Fill
     - SG13G2 density rules on every layer
     - Met on every layer (Section 4)
     - 13
     - pass
   * - DRC
     - Clean on the final filled GDS, no waiver
     - 0 markers of 862 rules with density
     - 13
     - pass
   * - LVS
     - Clean on the final filled GDS
     - 193,740 instances, 44,140 nets and 180 ports compared, no fault
     - 13
     - pass
   * - Spare cells, share
     - About 1.5% of cell area, inputs tied
     - 1.49% (97 groups, 9,855.8 µm²); all 970 inputs but the flops'
       clocks on tie nets (spare-cell map)
     - 13
     - pass
   * - Spare cells, reach
     - Every logic cell within 120 µm of a group
     - 6 cells over, worst 238.2 µm (``wire8720`` to ``spare_16_3``)
     - 13
     - miss
   * - Spare cells, groups
     - About 150 to 250 µm² a group (Specification, Section 15)
     - 101.6 µm² each
     - 13
     - miss
   * - Decap
     - All row space free after spare cells, fill only in gaps narrower
       than ``sg13g2_decap_4``
     - 0.00 µm of row left empty, widest fill gap 1.44 µm against 1.92 µm
     - 13
     - pass
   * - Memory BIST
     - Passes on all 13 macros in simulation of the final netlist
     - ``test=bist`` passes on the final netlist from four start states.
       ``bist_fail`` reports the 13 macros together, and mutant 29 (macro
       ``W2`` held out of BIST) survived, so a pass does not show that
       ``W2`` is tested.
     - 13
     - open
   * - Scan
     - 8 chains shift through on the final netlist
     - 8 of 8 (lengths 510 × 6, 511, 460)
     - 13
     - pass
   * - Reset
     - No control output unknown after reset
     - Passes on the RTL and the final netlist
     - 13
     - pass
   * - Sign-off
     - SIGNOFF PASS on the final GDS, both corners
     - SIGNOFF FAIL, 26 checks passed
     - 13
     - miss


3. Static IR drop
=================

The specification's limit is 2% per rail at 1.25 times the power of the
back-to-back decode workload. A static drop is a resistive network driven by
currents that are proportional to power, so it scales linearly, and the
locked limit at the workload's power is 2% / 1.25 = 1.6%. Sign-off measures
at the workload's power (73.31 mW at ``typ_1p20V_25C``, ``test=workload``,
busy window), with the grid fed only at the ten TopMetal1 taps. The worst
point of each rail, and the drop scaled to 1.25 times that power, are listed
below.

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


4. Fill density
===============

The density figures of the kit's deck on the final filled GDS (sign-off DRC,
run 13) are listed below. The deck also checks the density in windows, and
it found no violation.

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


5. Hand-off views
=================

The views of ``make views`` and their checks (``make view-checks``) were
added after run 13. They were run on the final database of run 13
(``final.odb`` sha256 19985f1c…) in a build folder of their own, without a
rebuild, and every check passed. The results are listed below.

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
