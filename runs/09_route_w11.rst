=============================================================================
Run 09: First end-to-end route at W = 11
=============================================================================

1. Run
======

This run rebuilt the block from the committed files of commit d04a888 with
one command, ``make route NUM_CORES=8 FLOW_BUILD=build/flow/e2e``: synthesis,
floorplan, power grid, placement, scan, clock tree and routing. Setup was
taken at ``slow_1p08V_125C`` and hold at both corners with 5% OCV, after
extraction of the routed wires by the route stage. The whole run took about
37 minutes on eight threads.

2. Result
=========

Placement repeated run 06 to the figure (WNS -0.24 ns, TNS -1.81 ns), so the
stages repeat exactly at a fixed thread count. The scan stage reported the
chains below, and the clock-tree stage ended with no setup or hold miss.

.. code-block:: text

   scan: chain lengths 508 508 508 509 508 508 508 460
   tns max 0.00

Global route had no overflow, with 19.31% of the routing resource used.
Antenna repair inserted 130 diodes and 260 jumpers after global route and 24
diodes after detailed route. Detailed routing converged to zero violations.

.. code-block:: text

   Total          2332071        450242           19.31%             0 /  0 /  0
   Number of violations = 13192 -> 3136 -> 2656 -> 74 -> ... -> 0
   Total wire length = 3292163 um.
   Total number of vias = 293592.
   [INFO ANT-0002] Found 0 net violations.
   route: 0 routing violations

After extraction the slack by group read as follows (setup at the slow corner,
hold at the slow and at the fast corner).

.. code-block:: text

   setup  clk -1.35   llr_clk 7.11   asynchronous 5.25   path delay 1.78
   hold   clk -0.14   llr_clk 0.25   asynchronous 0.73   (slow)
   hold   clk -0.09   llr_clk 0.07   asynchronous 0.26   (fast)
   tns max -10.50

3. Worst paths
==============

The worst setup paths are listed below.

.. code-block:: text

   core.O2.expected_bit         -> core.W2.bist_error      -1.351
   core.decode.sequencer.cycle[4] -> core.P.address[0]     -0.844
   core.decode.sequencer.half[0]  -> core.B0.request       -0.721

Synthesis merged the equal BIST expected-bit registers of the 13 wrappers,
so one register in the south row drives the compare of every macro across
the die. The second group is the sequencer's slot counter driving the P
macro's address register at the west end of the band. The worst hold paths
end at the operation front end's BIST and in-flight flags, by less than
0.1 ns.

4. Sign-off checks on the databases
===================================

A probe of the sign-off command on this run's databases (a configuration
copy outside the repository with ``[files]`` pointed at ``build/flow/e2e``)
passed size (40,009 synthesized cells), grid and macros on the routed
database. Structure and crossings stopped, because the netlist could not be
read.

.. code-block:: text

   ERROR: Cannot add cell `\clkbuf_0_op_decode_word_clk_split_1' because a
   signal with the same name was already created

The clock-tree stage named the twin of a split clock buffer and its output
net alike. With the net renamed (commit after c9ed0fa), the clock-tree stage
reran in 3 minutes with the same slack, and on its database structure passed
6 of 6 items and crossings 7 of 7. The route stage was not rerun after that
change.

The route stage was then rerun on the new clock tree (ten threads). It ended
with the same figures: 0 routing violations, 0 antenna nets, extracted setup
-1.35 ns, TNS -10.50 ns, hold -0.14 ns. On that routed database the probe
passed the checks listed below.

.. code-block:: text

   PASS  placement    3 of 3 items passed, 7 s
   PASS  structure    6 of 6 items passed, 14 s
   PASS  crossings    7 of 7 items passed, 24 s
   PASS  antenna      1 of 1 items passed, 28 s
   PASS  routing      6 of 6 items passed, 144 s
   figures: die_area_um2=5.4782e+06 core_area_um2=5.2411e+06 cell_area_um2=6.3771e+05 wire_length_um=3.2922e+06

The probe was no sign-off run: timing, power, IR drop, DRC and LVS were not
run, and the configuration copy is not part of the repository.

5. Next steps and what went unchecked
=====================================

The setup misses call for an RTL change (an expected-bit register that
synthesis keeps in each wrapper, or a compare one stage later) and a
repair of the sequencer paths, then an ECO on the routed database for the
last hold misses. No spare cells, decap, fill, GDS, DRC, LVS or sign-off run
followed. The extraction left 218 warnings of nets without parasitics
(STA-1650 and STA-1652) in the log, which were not examined.
