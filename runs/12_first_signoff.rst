=============================================================================
Run 12: First whole sign-off run, on the development build
=============================================================================

1. Run
======

The development build (``tdec2``) took commit f727d63's RTL through the full
chain of commit c8f5316 up to the first ECO round, then the stream and the
tiled fill. The whole sign-off command was then run on its final database
and GDS, through a copy of ``signoff/tdec.toml`` whose ``[files]`` pointed at
that build, with six threads. It took 47 minutes, of which DRC took most.

2. Result
=========

.. code-block:: text

   PASS  placement, grid, routing, macros, antenna, lvs (13 of 13), drc (3 of 3)
   PASS  lock, design, bench, coverage, mutants, size, corners, clocks, constrained, sdc, exceptions, goals
   ERROR rtl, structure, crossings, equiv, power, ir, gatesim (final netlist)
   FAIL  parasitics, slack, electrical, record
   SIGNOFF FAIL tdec2 (not signed off): 19 passed

The floorplan, routing and decks checks passed on the first full GDS: no
router marker, no DRC marker with the density rules, and LVS clean on all 13
macros and the cells. Logic cells numbered 32,014 (``logic_cells``), against
the estimate of 31,000.

The netlist checks stopped on one fault of the spare-cell stage: each tie
net had the name of its tie cell, which Yosys refuses.

.. code-block:: text

   ERROR: Cannot add cell `\spare_0_0_tie_1' because a signal with the same name was already created

The same clash left 194 tie nets without parasitics in the timing sessions.

Timing after one ECO round:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.43294 ns, core.decode.extrinsic_unit.g_reduce[3].candidate[19]$_DFF_PN0_/Q to core.decode.extrinsic_unit.u0_one_q2[11]$_DFF_PN0_/D; 66 of 9933 endpoints miss, by 8.374 ns in all
   fail hold/func/fast_1p32V_m40C: -0.16796 ns, scan_in[0] to core.decode.forward_acs.metrics[62]$_DFFE_PN0P_/SCD; 5 of 9918 endpoints miss
   fail slew/func/slow_1p08V_125C: 54 pins over; worst core.P.address[5]$_DFF_P_/D 4.623 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 39 pins over; worst fanout6685/X 376.3 fF (at most 300)

The ECO round had taken the extracted setup slack from -3.69 ns (TNS
-39.2 ns) to -0.43 ns (TNS -8.4 ns) and met hold on its own parasitics, with
no routing violation after the reroute of 765 nets.

3. Fixes
========

The tie nets now take names of their own (``spare_C_R_low_N``, commit
73ccd25). The ECO repair keeps a 20% margin on slew and capacitance, since
nets that it had repaired on its own parasitics were over the limits once
routed again (commit f01d936), and a second ECO round starts from the
parasitics of the first. The record check fails until ``runs/signoff.csv``
is written by a run with ``--record``.

Own checks on the same build, on a netlist written without decap and fill:
scan shift passed on all 8 chains (510 x 6, 511, 460), and the four-state
reset check passed.
