=============================================================================
Faille-TDEC Runs
=============================================================================

1. Runs
=======

The synthesis and physical runs of ``tdec`` are listed below. For a run
that stops at placement, timing is taken at ``slow_1p08V_125C`` with 5% OCV
and ideal clocks, and hold is the worst hold slack before the clock tree.
The notes below the table give the basis of the later rows. A dash marks a figure that the stage
reached does not produce, and the last row is filled when its run is
recorded.

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 7 8 7 8 7 11 8

   * - Run
     - Commit or tree
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC count
     - Cell area (µm²)
     - Cells
   * - `01 Trial placement <01_trial_placement.rst>`_
     - RTL before the core-local configuration copy
     - Placement
     - -0.73
     - -18.04
     - -0.66
     - \-
     - \-
     - Not recorded
     - Not recorded
   * - `02 Placement at W = 10 <02_placement_w10.rst>`_
     - 5d3f10f (W = 10)
     - Placement
     - -0.09
     - -0.71
     - -0.66
     - \-
     - \-
     - 539,140
     - 36,492
   * - `03 Width trial, W = 9 <03_width_trial.rst>`_
     - 5d3f10f, W = 9
     - Synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 401,469
     - 34,543
   * - `03 Width trial, W = 10 <03_width_trial.rst>`_
     - 5d3f10f, W = 10
     - Synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 421,136
     - 36,698
   * - `03 Width trial, W = 11 <03_width_trial.rst>`_
     - 5d3f10f, W = 11
     - Synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 443,531
     - 38,922
   * - `06 Placement at W = 11 <06_placement_w11.rst>`_
     - 87178f1 (W = 11)
     - Placement
     - -3.17
     - -54.01
     - -0.65
     - \-
     - \-
     - Not recorded
     - Not recorded
   * - `06 Placement at W = 11 <06_placement_w11.rst>`_
     - QPP setup split (W = 11)
     - Placement
     - -0.24
     - -1.81
     - -0.66
     - \-
     - \-
     - 576,726
     - 39,360
   * - `07 First clock tree and routing <07_first_route.rst>`_
     - run 02 placement, stages of d04a888
     - Detailed route
     - -1.85
     - -9.35
     - -0.11
     - 0
     - 0
     - Not recorded
     - 38,358 after the tree
   * - `09 First end-to-end route at W = 11 <09_route_w11.rst>`_
     - d04a888 (W = 11)
     - Detailed route
     - -1.35
     - -10.50
     - -0.14
     - 0
     - 0
     - Not recorded
     - Not recorded
   * - `10 Sign-off timing of run 09 <10_timing_probe.rst>`_
     - d04a888 database, sign-off timing
     - Detailed route
     - -2.27
     - -66.19
     - -0.11
     - 0
     - 0
     - Not recorded
     - Not recorded
   * - `11 Spare cells in the chain <11_chain_overflow.rst>`_
     - f727d63 with long-wire buffering
     - Global route
     - -0.43
     - -18.68
     - 0.01
     - 1,294
     - \-
     - Not recorded
     - Not recorded
   * - `12 First whole sign-off <12_first_signoff.rst>`_
     - c8f5316, one ECO round
     - GDS and sign-off
     - -0.43
     - -8.37
     - -0.17
     - 0
     - 0
     - 670,619
     - 43,348
   * - `13 Clean make signoff <13_make_signoff.rst>`_
     - f01d936, two ECO rounds
     - GDS and sign-off
     - -0.78
     - -14.39
     - -0.16
     - 0
     - 0
     - 662,160
     - 42,813
   * - `14 Correlation with sign-off <14_correlation.rst>`_
     - Run 13 database (d4d1251), flow and sign-off timing
     - Detailed route
     - -0.78
     - -14.39
     - -0.16
     - 0
     - 0
     - 672,016
     - 43,492
   * - `16 Repair on correlated timing <16_repair_stages.rst>`_
     - Run 13 route, new ECO stage, one round
     - ECO
     - -0.05
     - -0.05
     - 0.03
     - 0
     - 0
     - Not recorded
     - Not recorded
   * - `17 Width trial, W = 10 <17_width_trial.rst>`_
     - 1f7f838
     - Synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 496,335
     - 37,577
   * - `18 First build at W = 10 <18_congestion.rst>`_
     - a714aef, density 0.60
     - Global route, stopped
     - -0.13
     - -0.75
     - -0.66
     - Not cleared
     - \-
     - Not recorded
     - 33,907
   * - `19 Build at W = 10, density 0.50 <19_build_w10.rst>`_
     - aa5a053, first ECO round kept
     - GDS and sign-off
     - -0.30
     - -0.54
     - 0.013
     - 0
     - 0
     - 809,282
     - 45,316
   * - `20 Clock tree placement and repair constraints <20_clock_tree.rst>`_
     - baa67bc, on run 19's scan database
     - Global route
     - -0.23
     - -1.68
     - -0.31
     - 0
     - \-
     - Not recorded
     - Not recorded
   * - `21 Clean make signoff <21_make_signoff.rst>`_
     - 18f1ba1, fresh clone, ECO round 2 kept
     - GDS and sign-off
     - 0.025
     - 0
     - -0.004
     - 0
     - 2
     - 820,430
     - 45,975
   * - `22 Guard buffers and hold padding <22_guard_buffers.rst>`_
     - c651370, fresh clone, ECO round 2 kept
     - GDS and sign-off
     - 0.021
     - 0
     - 0.001
     - 3 (global route after repair)
     - 0
     - 823,065
     - 46,393
   * - `23 Legalization of the ECO's cells <23_eco_legalization.rst>`_
     - 241057e, fresh clone, ECO round 2 kept
     - GDS and sign-off
     - 0.113
     - 0
     - 0.003
     - 0 (global route after repair)
     - 0
     - 821,852
     - 46,128
   * - `24 Driver buffers on long routed nets <24_driver_buffers.rst>`_
     - 9c7d925, run 23's routed database, ECO round 3 kept
     - GDS and sign-off
     - 0.113
     - 0
     - 0.003
     - 0 (global route after repair)
     - 0
     - 822,146
     - 46,150
   * - `25 Guards at the repair's margin <25_guard_margin.rst>`_
     - 96f66b2, run 23's routed database, ECO round 2 kept; stopped in the fill stage
     - ECO
     - 0.049
     - 0
     - -0.001
     - 0 (global route after repair)
     - 0
     - not read
     - not read
   * - `26 Clean build with the margin guards <26_clean_build.rst>`_
     - 60c0d18 (1bae603 from synthesis, 193b384 from the ECO), fresh clone; ECO round 1 kept; stopped in the fill stage
     - ECO
     - -0.044
     - -0.069
     - -0.004
     - 3 global cells over capacity after the global-route repair
     - 0
     - not read
     - not read
   * - `27 Held macro-pin nets <27_held_macro_nets.rst>`_
     - 7f86f95, run 26's routed database, ECO round 2 kept
     - GDS and sign-off
     - 0.139
     - 0
     - 0.001
     - 3 global cells over capacity after the global-route repair (run 26)
     - 0
     - 823,309
     - 46,431
   * - `28 Clock buffer at W1's capture clock gate <28_clock_gate_buffer.rst>`_
     - f81c77a (flow of 0eb2ad1; pending of 6148b16), run 26's routed database, ECO round 2 kept; SIGNOFF PASS
     - GDS and sign-off
     - 0.184
     - 0
     - 0.013
     - 3 global cells over capacity after the global-route repair (run 26)
     - 0
     - 822,789
     - 46,385
   * - `29 Clean make signoff of the release <29_clean_release_run.rst>`_
     - 631baaa, fresh clone, empty build folder, uninterrupted; ECO round 3 kept; SIGNOFF PASS
     - GDS and sign-off
     - 0.199
     - 0
     - 0.030
     - 0
     - 0
     - 821,825
     - 46,133
   * - `31 Second clean make signoff <31_second_clean_run.rst>`_
     - 25a675e (flow of 631baaa), fresh clone, empty build folder, uninterrupted; ECO round 2 kept; SIGNOFF PASS
     - GDS and sign-off
     - 0.041
     - 0
     - 0.026
     - 0
     - 0
     - 821,894
     - 46,152
   * - `32 Where two builds part: the ECO's legalization <32_repeatable_eco.rst>`_
     - e5d7cce with probe copies of ``eco.tcl``, run 29's routed database, first ECO round to its last legalization
     - ECO round 1, before routing
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `33 Capture groups and repair trials <33_placement_trials.rst>`_
     - Working tree before b8221bf, run 29's power-grid database, four trials
     - Global route
     - -0.11 (v2, placed)
     - -0.95 (v2, placed)
     - -
     - 0 first routes, 9 after the repair (v2)
     - -
     - -
     - -
   * - `34 Two clean builds of one commit <34_two_clean_builds.rst>`_
     - 6db4c99, two fresh clones side by side, empty build folders, 7 flow threads; every database equal in both; ECO round 1 dropped; stopped in the final stage on one antenna net
     - ECO (routed database kept)
     - -0.321
     - -3.273
     - -0.105
     - 0
     - 0
     - -
     - -
   * - `35 Capture registers at their pins, ECO neighbours, two builds <35_release_build.rst>`_
     - 8028bc4 to the routed database and e544ae5 from the ECO on, two fresh clones side by side, empty build folders, 7 flow threads; every file equal in both; ECO round 2 kept; SIGNOFF FAIL on clocks (port skew, one clock pin's slew)
     - GDS and sign-off
     - 0.099
     - 0
     - 0.030
     - 0
     - 0
     - 807,698
     - 45,461
   * - `36 Clock buffers for slow clock edges, release 1.1 <36_release_build.rst>`_
     - 019cce7 to the routed database and 9bce962 from the ECO on, two fresh clones side by side, empty build folders, 7 flow threads; every file equal in both; ECO round 2 kept; SIGNOFF PASS, 29 passed; release 1.1
     - GDS and sign-off
     - 0.105
     - 0
     - 0.030
     - 0
     - 0
     - 809,951
     - 45,576
   * - `37 Cause code on the error beat, release 1.2 <37_cause_eco.rst>`_
     - release 1.1 rebuilt from an empty folder at 0a1f7b5 (23 of 23 release files equal), then the metal-only ECO of eco/ on its final database, run twice with equal results; SIGNOFF PASS, 30 passed (tdec_eco) and 31 passed (tdec); release 1.2
     - GDS and sign-off
     - 0.099
     - 0
     - 0.027
     - 0
     - 0
     - 810,271
     - 45,595
   * - `38 Clean make signoff of 29ebc6a, stopped <38_clean_build_head.rst>`_
     - 29ebc6a, fresh clone, empty build folder, 7 flow threads; every file through the views equal to run 36's, release 1.1's list 23 of 23; stopped in the sign-off of release 1.1, no ECO build
     - views; sign-off stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `39 Antenna diodes at the macro inputs and input ports <39_macro_diodes.rst>`_
     - 564c521 and trials before it of where the diodes go, each stopped in global routing
     - global route
     - \-
     - \-
     - \-
     - 58 (after the repair, 564c521)
     - \-
     - \-
     - \-
   * - `40 Global-route capacity at the W0 to W1 channel and the build with diodes <40_channel_capacity.rst>`_
     - 878c9dd from the placement stage on; the ECO round kept the routed database and the final stage stopped on one port cell without a diode within reach; GDS of the routed database in a copy of the flow: antenna check 0 markers
     - ECO; GDS in a copy
     - -0.248
     - -0.646
     - -0.201
     - 0
     - 0
     - \-
     - \-

The cell area of a synthesis row is the area without buffers, and its cell
count covers all cells. The cell area of a placement row is that of the
placed standard cells, and its count is that of the placed cells. For runs
28, 29, 31, 35 and 36 the area is that of the logic cells, spare, decap and fill cells
aside (the sign-off report's cell area less the spare cells), and the count
is the sign-off report's placed cells less the 756 spare cells.

The bench and the mutants check are recorded in ``04_bench_mutants.rst``, the
fault in Yosys's reading of indexed writes in ``05_yosys_part_select.rst``,
the spare-cell and decap stages in ``08_spares_decap.rst``, and the
answers to the mutants check's survivors in ``15_mutant_survivors.rst``,
and their proofs again with a corrected miter in ``30_mutant_proofs.rst``. The timing of
runs 07 and 09 is after extraction; the hold of run 07 is at the fast
corner, that of run 09 the worse of both corners. Runs 10 and 12 give the
sign-off command's own timing (slow corner setup, worst hold of all
corners), run 11 the flow's figures after the clock tree with the overflow
of a trial global route. Run 14 gives the sign-off timing of run 13's
database, which the flow's own timing reproduces since that run. From run
19 on, each row gives the setup slack at ``slow_1p08V_125C`` and the worst
hold slack of the database that the run kept, as its record quotes them;
the record names their source (the flow's timing views of the kept ECO
round, or the sign-off command).
