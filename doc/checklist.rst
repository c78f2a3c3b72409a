=============================================================================
Faille-TDEC Tapeout Checklist
=============================================================================

1. Status
=========

``tdec`` passed sign-off in run 29 (SIGNOFF PASS, 29 checks passed), a
``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` of commit 631baaa in a
fresh clone with an empty build folder (``runs/29_clean_release_run.rst``).
Every stage from synthesis through the ECO, the fill, the views and the
sign-off ran in this one run without interruption, and every own check
passed in it. The figures below are run 29's unless a row names another
run. The RTL and the testbench's stimuli are those of commit 1f7f838, with
the BIST join check of commit 0f007cd. Run 29 wrote its recorded figures to
``runs/signoff.csv``.

Two targets of Section 2 are missed. The main testbench alone catches 25
of the 30 mutants drawn over all modules, against the bar of 26 that binds
at a release, and the utilization at the floorplan is 53.28% against 52%.

The antenna target is missed on the GDS of the builds of commit 3ccfef9,
whose flow and ECO inputs are release 1.1's and 1.2's: counted with the
metal and gates inside the SRAMs, four SRAM input nets are over the limit
(Section 2). Sign-off's antenna check does not see inside the macros. The
flow now puts a diode beside every macro input, every input port and every
cell input on a port's net (``flow/diodes.tcl``; Faille-TDEC
Specification, Section 11.2), and ``make antenna-gds`` measures the filled
GDS with the macros' own metal and gates; its results are in the README
and in the run record.

Release run: see Faille-TDEC Releases, Section 3.1. The flow changed after
release 1.0 (commits b8221bf to 9bce962). Release 1.1, commit 9bce962 as
run 36 built it, passed sign-off (SIGNOFF PASS, 29 checks passed) with
every own check passing (``runs/36_release_build.rst``; Faille-TDEC
Releases, Section 2), with the same two targets missed. Release 1.2, the
cause code on the error beat as a metal-only ECO of release 1.1, is
recorded in ``runs/37_cause_eco.rst`` and Faille-TDEC Releases, Section 1. The rows below
were not read again on run 36's build and stay run 29's; the README's
table of targets gives run 36's figures. ``runs/signoff.csv`` now holds
run 36's recorded figures.

The figures are read from the verdict lines of the sign-off command
(``build/own/signoff.log``) and from its report and logs in
``build/signoff/tdec/``, the own checks from their logs in ``build/own/``,
and the flow's figures from ``build/flow/tdec/reports/`` and
``build/flow/tdec/logs/``. Each miss stands in ``signoff/pending`` with its
figure and cause.


2. Functional and size targets
==============================

The targets that the RTL and its synthesis decide are listed below with the
figures of run 29.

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
     - Sign-off bench, run 29, 631baaa
     - pass
   * - Testbench on the RTL
     - Every run passes
     - 16 of 16 items, 12 runs including ``test=rf``
     - Sign-off bench, run 29, 631baaa
     - pass
   * - Mutants, all modules
     - 26 of 30 caught by the main bench, which binds at a release
     - 25 of 30 (83.3%) by the main bench alone, 26 of 30 (86.7%) with
       the faulty-macro bench
     - Sign-off mutants, run 29, 631baaa
     - miss at a release
   * - Mutants, control logic
     - 14 of 20
     - 17 of 20 (85.0%), by the main bench alone and with the
       faulty-macro bench
     - Sign-off mutants, run 29, 631baaa
     - pass
   * - Coverage
     - 90% of lines and of branches
     - 99.3% of lines (916 of 922), 98.6% of branches (358 of 363)
     - Sign-off coverage, run 29, 631baaa
     - pass
   * - Size
     - Near the estimate of 31,000 cells; sign-off allows 93,000
     - 30,700 cells at W = 10, buffers and ties aside
     - Sign-off size, run 29, 631baaa
     - pass
   * - Clock gating
     - Every register group of eight bits or more with a common enable is
       gated, or its reason is given (Specification, Section 7.2)
     - 3,444 of 5,763 flop bits (59.8%) behind 66 register gates
     - ``make census`` in run 29's clone, 631baaa, after the run
     - pass
   * - Utilization
     - 52% at the floorplan, outline fixed at RTL freeze
     - 53.28% in the frozen outline (52.00% at freeze)
     - Floorplan check, run 29, 631baaa
     - miss

The survivors of the main bench in run 29's all-modules draw are mutants 4,
14, 19, 20 and 30, the same as in Section 5 of
``runs/15_mutant_survivors.rst``. Mutants 16 and 18 were proved equivalent
by the sign-off command, and 15 and 26 were set aside by its rule and
redrawn. Mutant 30 holds macro ``W2`` out of BIST and is caught only by the
faulty-macro bench, which does not count at a release. Mutants 4, 14, 19 and 20
are proved equivalent at unit level under stated conditions
(``runs/15_mutant_survivors.rst``, and ``runs/30_mutant_proofs.rst`` with
the corrected miter), which does not change the count. The release bar is therefore missed by one
mutant. The sign-off mutants check itself passed, because it counts the
faulty-macro bench against its bar of 85%.

The outline was sized for 52% on the RTL at freeze and stays as frozen. The
register file and the clock gates of review rows C1 and C2 fill it to
53.28%. The floorplan check accepts up to 1.5 points above the target, so it
passed in run 29 and does not flag this figure.


3. Physical targets
===================

The physical targets are listed below with the figures of run 29.

.. list-table::
   :header-rows: 1
   :widths: 14 22 48 10

   * - Target
     - Limit
     - Run 29, commit 631baaa
     - Result
   * - Setup
     - No negative slack, both modes, slow corner, 5% OCV
     - Met in both modes at every corner, +0.199 ns at slow
     - pass
   * - Hold
     - No negative slack, both modes, every corner
     - Met in both modes at every corner: +0.047 ns at slow, +0.047 ns at
       typical, +0.030 ns at fast
     - pass
   * - Slew and capacitance
     - Liberty limits
     - No slew, load or fanout pin over in either mode at any corner. Worst
       slew 0.428 ns against 0.595 ns at ``core.W2.memory/A_DIN[43]``, worst
       load 50.06 fF against 64 fF at ``core.W1.memory/A_DOUT[32]``, both at
       slow. No port meets logic without a buffer.
     - pass
   * - Clock tree
     - Clock slew at most 150 ps at typical, port skew at most 0.5 ns
     - 0 of 5,601 clock pins over, worst 77.7 ps at
       ``core.hd_output.read_half$_DFF_PN0_/CLK``. Port skew 0.379 ns for
       ``clk`` (129 port registers) and 0.042 ns for ``llr_clk`` (53) at
       slow, 0.227 and 0.021 ns at typical, 0.187 and 0.024 ns at fast.
     - pass
   * - Clock-domain crossings
     - Every crossing has its scheme
     - 6 of 6 items passed
     - pass
   * - Static IR drop
     - At most 2% per rail at 1.25 times the workload power
     - 8.09 mV (0.675%) VSS, 9.40 mV (0.783%) VDD at 71.53 mW, against
       1.6% at the workload's power. 0.843% VSS and 0.979% VDD at 1.25
       times that power (Section 4).
     - pass
   * - Idle power
     - Standard-cell idle power at most 15% of busy, typical corner
     - 4.12% (2.1024 mW idle against 51.0456 mW busy, ``make idle-final``)
     - pass
   * - Antenna
     - Zero violations
     - 0 nets break an antenna rule in sign-off. Counted on the GDS with
       the metal and gates inside the SRAMs, the builds of commit 3ccfef9,
       whose flow and ECO inputs are release 1.1's and 1.2's, break it on
       four SRAM inputs: O0 ``B_ADDR[9]`` 263 on Metal3, O0
       ``A_BIST_ADDR[0]`` 241 on Metal3, B1 ``A_BIST_ADDR[7]`` 230 on
       Metal4 and B0 ``A_BIST_ADDR[6]`` 224 on Metal4, against 200
       (measured outside the project; ``runs/39_macro_diodes.rst``,
       Section 1). Run 29's GDS was not measured so.
     - miss at releases 1.1 and 1.2; the flow now adds diodes at the
       macro inputs and input ports (Section 1), and the GDS of the head's
       routed database with them had 0 markers (``make antenna-gds``,
       ``runs/40_channel_capacity.rst``), a layout whose ECO round and
       final stage had not finished
   * - Routing
     - No violations
     - 0 violations, no open of 46,451 signal nets and no short (sign-off
       routing 6 of 6), 3.94 m of wire
     - pass
   * - Global-route overflow
     - No overflow
     - 0 in every layer in the last congestion table of the global route,
       after its repair (Total row 0 / 0 / 0, 23.23% of the resources used)
     - pass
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
     - 13 of 13 items passed: 186,673 instances, 47,468 nets and 180 ports
       compared, the kit's four memory macros as black boxes
     - pass
   * - Spare cells, share
     - 1.25 to 1.75% of cell area, inputs tied (Specification, Section 11.4)
     - 1.48% (126 groups, 12,116.6 µm² of 819,898 µm² of logic), no spare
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
     - 0.00 µm of row left empty. 117,583 decap cells; 22,188 fill cells,
       the widest gap without decap 1.44 µm against 1.92 µm
     - pass
   * - Memory BIST
     - Passes on all 13 macros in simulation of the final netlist
     - ``test=bist`` passed on the final netlist in the sign-off simulation
       (gatesim 24 of 24), and ``make bist-fault-final`` failed each of the
       13 macros under its fault and passed with the fault released, from
       both start states (Section 7)
     - pass
   * - Scan
     - 8 chains shift through on the final netlist
     - 8 of 8 (lengths 716 × 4, 717 × 3, 460), 5,475 flops
     - pass
   * - Reset
     - No control output unknown after reset
     - Passed on the final netlist (``make reset-final``)
     - pass
   * - Sign-off
     - SIGNOFF PASS on the final GDS, both corners
     - SIGNOFF PASS, 29 passed; not applicable: frozen, rebuilt, levels,
       faults, record. Every stage of the flow ran in run 29.
     - pass


4. Static IR drop
=================

The specification's limit is 2% per rail at 1.25 times the power of the
back-to-back decode workload. A static drop is a resistive network driven by
currents that are proportional to power, so it scales linearly, and the
locked limit at the workload's power is 2% / 1.25 = 1.6%. Sign-off measures
at the workload's power (71.53 mW at ``typ_1p20V_25C``, ``test=workload``)
with the grid fed only at the ten TopMetal1 taps, five per rail. The worst
point of each rail in run 29, and the drop scaled to 1.25 times that power,
are listed below. The scaled figures are computed from the unrounded drops
of 8.094 mV and 9.399 mV.

====== ====================================================== ============ ============ ============
Rail   Worst point (µm)                                       At 71.53 mW  At 89.4 mW   Limit
====== ====================================================== ============ ============ ============
VSS    ``ANTENNA_347`` (1099.44, 714.42)                      8.09 mV      10.12 mV     24.0 mV
                                                              0.675%       0.843%       2%
VDD    ``clkbuf_7_12__f_bist.clk_regs`` (1348.56, 936.93)     9.40 mV      11.75 mV     24.0 mV
                                                              0.783%       0.979%       2%
====== ====================================================== ============ ============ ============

The drop of the chip grid up to the taps adds to these figures and is
budgeted at chip level.


5. Fill density
===============

The density figures of the kit's deck on the final filled GDS of run 29
(sign-off DRC) are listed below. The deck also checks the density in every
800 µm window, and it found no violation (0 markers). It reports a window
only where a rule is broken, so the lowest window density of run 29 is not
known.

=========== ========== ==================
Layer       Density    Rule
=========== ========== ==================
Activ       40.44%     35% to 55%
GatPoly     30.09%     at least 15%
Metal1      42.59%     35% to 60%
Metal2      41.79%     35% to 60%
Metal3      43.71%     35% to 60%
Metal4      46.98%     35% to 60%
Metal5      46.37%     35% to 60%
TopMetal1   35.45%     25% to 70%
TopMetal2   33.97%     25% to 70%
LBE         0.00%      at most 20%
=========== ========== ==================


6. Hand-off views
=================

The views of ``make views`` were built from the final database of run 29,
and ``make view-checks`` read each back against it in the same run. The
results are listed below.

=================== ===================================================== ================================
View                Read back against                                     Result
=================== ===================================================== ================================
LEF                 DEF pins: name, direction, layer, rectangle, side;    180 pins, pass
                    die size; TopMetal1 pins clear of obstructions
GDS                 DEF pins and sides by label and pin shape; outline;   180 pins, 188 labels, pass
                    ``final.gds`` beyond the library name
Liberty             Setup and hold of every input at its corner against   496 arcs at each corner, largest
                    the timer on the final database                       difference 0.00001 ns, pass
SDC                 Worst setup and hold slack of each mode at each       pass
                    corner against the sign-off report of run 29
Netlists, CDL       Instance and net counts of the database               186,673 instances, pass
SPEF                Routed signal nets, capacitance scale of the corner   46,256 nets at each corner, pass
=================== ===================================================== ================================

The paths from ``rst_n``, ``llr_rst_n`` and ``bist_start`` are bounded by
set_max_delay, and their Liberty arcs are checked for presence only.


7. Memory BIST
==============

``make bist-fault-final`` holds one read bit of one macro stuck in the
final netlist of run 29, runs the BIST, and moves on to the next macro. The
results for each macro are listed below. Every BIST run took 10,260 cycles,
and the bench ran the whole sequence from the all-ones start state and from
a random one, with the same results.

===== ==================================== ===================== =========================
Macro Kit macro                            Fault                 Result
===== ==================================== ===================== =========================
E0    ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` Read bit 0 stuck at 0 ``bist_fail`` 1, detected
E1    ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` Read bit 0 stuck at 1 ``bist_fail`` 1, detected
E2    ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` Read bit 0 stuck at 0 ``bist_fail`` 1, detected
O0    ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` Read bit 0 stuck at 1 ``bist_fail`` 1, detected
O1    ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` Read bit 0 stuck at 0 ``bist_fail`` 1, detected
O2    ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` Read bit 0 stuck at 1 ``bist_fail`` 1, detected
P     ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` Read bit 0 stuck at 0 ``bist_fail`` 1, detected
W0    ``RM_IHPSG13_1P_64x64_c2_bm_bist``   Read bit 0 stuck at 1 ``bist_fail`` 1, detected
W1    ``RM_IHPSG13_1P_64x64_c2_bm_bist``   Read bit 0 stuck at 0 ``bist_fail`` 1, detected
W2    ``RM_IHPSG13_1P_64x64_c2_bm_bist``   Read bit 0 stuck at 1 ``bist_fail`` 1, detected
W3    ``RM_IHPSG13_1P_64x64_c2_bm_bist``   Read bit 0 stuck at 0 ``bist_fail`` 1, detected
B0    ``RM_IHPSG13_1P_256x48_c2_bm_bist``  Read bit 0 stuck at 1 ``bist_fail`` 1, detected
B1    ``RM_IHPSG13_1P_256x48_c2_bm_bist``  Read bit 0 stuck at 0 ``bist_fail`` 1, detected
===== ==================================== ===================== =========================

With the fault released after the last macro, the BIST ran once more over
all 13 macros and ended with ``bist_fail`` at 0, from both start states.
``test=bist`` of the main testbench also passed on the final netlist in the
sign-off's gate-level simulation, from four start states (three seeds and
all ones), and on the RTL.
