=============================================================================
Run 13: Clean make signoff
=============================================================================

1. Run
======

``make signoff NUM_CORES=8`` ran in a fresh clone of commit f01d936 with an
empty build folder. It took 2 h 48 min (peak memory 12 GB): synthesis to the
filled GDS and views in about 2 h, then the sign-off command beside the own
checks.

2. Result
=========

.. code-block:: text

   FAIL  crossings    6 of 7 items passed
   FAIL  electrical   7 of 19 items passed
   FAIL  slack        29 of 36 items passed
   ERROR record       0 of 1 items passed
   fail setup/func/slow_1p08V_125C: -0.77936 ns, core.block_cfg[53]$_DFFE_PN0P_/Q to core.decode.qpp_setup.even_step[0]$_DFF_PN0_/D; 58 of 9933 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.1624 ns, scan_in[0] to core.decode.forward_acs.metrics[62]$_DFFE_PN0P_/SCD; 4 of 9918 endpoints miss
   SIGNOFF FAIL tdec (not signed off): 26 passed

DRC (with density), LVS, routing, antenna, grid, macros, equiv, rtl, gatesim,
power (73.3 mW) and IR drop (0.69%) passed. Own checks: floorplan, decap,
scan shift, four-state reset and idle power (3.45%) passed; spare cells
failed on reach (6 cells over 120 µm, worst 238.2 µm).

The ECO rounds read -0.59 ns after the first and -0.78 ns after the second,
so the second round did not converge. The crossings failure was a
shift-mode entry for the resets, which are held constant in that mode. The
entry was removed after the run, and ``--only crossings`` then passed on the
same build. The other misses stand in ``signoff/pending``.
