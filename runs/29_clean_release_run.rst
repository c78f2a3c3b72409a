=============================================================================
Run 29: Clean make signoff of the release
=============================================================================

1. Run
======

The run is ``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` of commit
631baaa in a fresh clone whose ``build/`` linked to an empty folder,
started at 22:09 UTC and not interrupted: every stage from synthesis to the
sign-off command ran in this one run, and nothing in the clone changed
while it ran. Commit 631baaa differs from the flow of run 28 (0eb2ad1) in
two changes, which rerun every stage:

* Instance lookups from report names take the database's escaped brackets
  (``db_inst`` in ``flow/checks.tcl``). The database holds 7,328 instance
  names with ``\[`` (5,354 scan flops, 1,332 tie cells, 602 buffers and 40
  clock gates in run 28's final database), while the timing reports and
  ``get_full_name`` print them plain. Before the change the flow's views
  counted four clock buffers of the LLR FIFO's entry gates as over their
  fanout limit (0.04 in every penalty since run 26), and the hold padding
  and the ECO's driver buffers skipped any endpoint or pin on such an
  instance without a word. Read on run 28's final database, the flow's
  ``func`` view at slow now gives ``fanout 0`` for the same figures
  (setup +0.1841 ns, hold +0.0310 ns) where it gave ``fanout 4``.
* The ECO rounds stop once a round reaches a penalty of zero, since no later
  round can be kept, and name a dropped last round "dropped, last round".

The stage times are listed below (end of each stage's log, UTC).

.. code-block:: text

   synth 22:18  floorplan 22:18  pdn 22:18  place 22:20  spares 22:20  scan 22:20  cts 22:23
   groute 22:34  decap 22:34  droute 22:52  eco 23:38 (rounds 23:11, 23:25, 23:37)
   final 23:38  gds 23:39  fill 23:42  views 23:44  sign-off 00:19  own checks 00:21

2. Flow
=======

The global route ended with no global cell over capacity (the last table
of ``groute.log``: ``Total 2337694 543150 23.23% 0 / 0 / 0``), against 3 in
run 26. Detailed routing ended with 0 violations and 0 antenna nets.

The routed database read as follows in the flow's views.

.. code-block:: text

   mode   corner     setup       tns   ends      hold       tns   ends  slew   cap fanout
   func   slow     -1.094    -5.139     21    -0.556   -11.507     72    17    18      0
   func   typ       2.745     0.000      0    -0.347    -7.099     73     1     7      0
   func   fast      3.469     0.000      0    -0.189    -4.614     87     1     2      0
   shift  slow      5.818     0.000      0    -0.556   -11.506     72    17    17      0
   shift  fast      8.427     0.000      0    -0.189    -4.614     87     1     2      0
   penalty 2.167

The hold misses lie at W1's capture registers again (``core.W1.rdata[8]``,
-0.556 ns, reached through its scan input from
``core.decode.window_buffer.selected_word[6]``). W1's capture clock gate
drives 232 fF at 1.46 ns of slew at slow, so the capture registers are
clocked 1.7 ns after their chain neighbours. The gate stayed below the 80%
of its 300 fF limit at which the ECO puts a clock buffer beside it (0
clock buffers in every round), and the first round's hold repair inserted
52 hold buffers instead. The worst setup path
(``core.decode.backward[106]`` to ``window_buffer.selected_word[19]``,
-1.094 ns) ran through ``_61631_`` (``sg13g2_a21oi_1``) on 254 fF at 3.25 ns
of slew, which the first round's electrical repair removed.

.. code-block:: text

   round  from   guards  clock buffers  drivers  held nets  hold padded  penalty  func slow setup     hold (worst)
   route                                                                 2.167    -1.094 ns (21)      -0.556 ns at slow
   eco_1  route  36      0              -        31         -            0.003    -0.003 ns (1 end)   +0.002 ns at fast
   eco_2  eco_1  1       0              5        29         8            0.010    +0.199 ns           +0.017 ns at slow
   eco_3  eco_2  0       0              1        30         3            0.000    +0.199 ns           +0.030 ns at fast
   eco: eco_3 is the ECO database

The second round left one load pin (``fanout12699/X``, 336 fF against 300)
and was worse than the first by 0.007, within the retry band, so the third
round started from it. The third round put a driver buffer behind that pin,
read no miss in any view, and ended the rounds.

3. Sign-off
===========

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed, 2042 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================== ====================== ======================
Figure                      Run 28                 Run 29
=========================== ====================== ======================
Setup, slow                 +0.184 ns              +0.199 ns
Hold, slow / typical / fast +0.031 / +0.044 /      +0.047 / +0.047 /
                            +0.013 ns              +0.030 ns
Slew and load pins over     0                      0
Clock slew, typical         83.8 ps, 0 of 5,601    77.7 ps, 0 of 5,601
                            over                   over
Port skew, clk, slow        0.358 ns               0.379 ns
IR drop, VSS / VDD          0.669% / 0.782%        0.675% / 0.783%
                                                   (8.09 / 9.40 mV)
Power, workload             71.49 mW               71.53 mW
Wire                        3.94 m                 3.94 m
Global-route overflow       3 global cells (run    0
                            26)
Placed cells, spares aside  46,385                 46,133
Cell area                   834,905 µm²            833,942 µm²
=========================== ====================== ======================

The figures are read from each run's sign-off report (``report.json``);
the cell area includes the spare cells. Every own check passed: floorplan
(53.28%), spare cells (1.48% of 819,898 µm² of logic, 126 groups of
96.16 µm², worst cell 112.7 µm, worst row point 112.8 µm), decap, scan
shift 8 of 8 chains, four-state reset on the final netlist, idle power
4.12% (2.10 mW against 51.05 mW), BIST fault on the final netlist for all
13 macros, and the view checks. ``final.odb`` has the sha256
eba4f5a8…0574 and ``final.gds`` 48bf1e1e…8271 (full hashes in Faille-TDEC
Release 1.0, Section 1). The run wrote ``runs/signoff.csv``, which is
committed. In the same clone, ``make census`` counted 3,444 of 5,763 flop
bits behind a register clock gate (59.8%), with 66 register gates, and
``make layout_image`` drew
``runs/tdec_final.png`` and ``runs/tdec_placed.png`` from its databases.

4. Release bars
================

After the run, ``signoff run signoff/tdec.toml --release -j 12`` read the
same build, in the same clone, into a folder of its own. It failed on the
mutants bar alone, and its record check compared run 29's figures with
``runs/signoff.csv`` as run 29 had written it.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 650 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)
           note: survivor 30 (all): rtl/tdec_sram_1p_64x64.sv:68: core.W2.bist_enable stuck at 0
   SIGNOFF FAIL tdec (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The release run's DRC left out the kit's extra rule decks ("note: the
kit's extra rules were not run: this is a release of over 10,000 cells");
the DRC of run 29's own sign-off ran them with no marker.

5. Mutants with more time
=========================

Before the run, the mutants check was run once more with ``patience = 6``
in a copy of the configuration (``signoff run ... --only mutants -j 4``),
to see whether the proofs of the survivors end on their time limit. They
do not: the proofs of mutants 4, 19 and 20 end at their frame limit
("Reached limit on the number of timeframes (8)" after 0.00 s in run 28's
proof logs), and mutant 14's proof finds a difference at frame 0 with the
macros cut out. The check gave the same verdicts and survivors (83.3% by
the main bench), so the setting was not kept.

6. Not checked
==============

Run 31, a second clean run of the same flow at 14 threads, built this
run's routed database byte for byte, but not its ECO rounds
(``31_second_clean_run.rst``). W1's capture registers
still lie away from W1's pins, and the W1 capture gate's 232 fF stayed
under the clock buffer's trigger, so this run met hold there by hold
buffers alone. The DRC and LVS of the sign-off treat the kit's four SRAM
masters as black boxes.
