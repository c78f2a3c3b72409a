=============================================================================
Run 18: First build of the W = 10 netlist, stopped in global routing
=============================================================================

1. Run
======

``make signoff NUM_CORES=8`` started in a fresh clone of commit a714aef with
an empty build folder: the first physical build of the RTL with the
16-entry state register file, the register clock gates and the four-stage
extrinsic unit, at W = 10. Synthesis to the clock tree passed. The global
route of the ``groute`` stage was stopped after 181 congestion iterations,
because it had not cleared its overflow.

2. Result
=========

The floorplan and the stages before global routing gave the figures below.

.. code-block:: text

   floorplan: 33907 cells, 604026 um2 of cells, 2192606 um2 of macros
   floorplan: core 2610.24 x 2010.96 um, utilization 53.28%
   spares: 126 groups (126 on the grid, 0 added) of 5 cells, 78.02 um2 each
   spares: 9830.4 um2, 1.51% of 652845 um2 of placed logic
   scan: chain lengths 716 717 716 717 716 717 716 460

After the clock tree the flow read a worst setup slack of -0.13 ns (TNS
-0.75 ns) and a worst hold slack of -0.66 ns before hold repair, at 57%
utilization with the tree and repairs. Global routing then ran its
congestion iterations over and over, dropping the non-default rule of the
clock nets one after another:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_core.W1.capture_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core.W1.capture_clk

Run 13 had needed 7 such iterations on the frozen netlist.

3. Diagnosis and fix
====================

The outline stays as frozen, so the 1,320 flops of the register-file
entries, their read multiplexers and the 54 new clock gates land in the
same core. Global placement packs the decoder's cells to its target density
of 0.60 next to the window and boundary memories, and the routing demand
there exceeds the tracks left by the macro pins and the power grid. The core
outside the macros is still mostly free (the standard cells fill about a
quarter of it), so the fix is a lower target density, which spreads the
decoder's cells into that free area.

A second build (``build`` of a work tree at the same content, four
threads) placed with a density of 0.50 and routed globally with no
overflow after 15 iterations:

.. code-block:: text

   Total          2337694        539201           23.07%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4797439 um

``place_density`` is therefore 0.50 from commit aa5a053 on.

============================== ================= =================
Figure                         Density 0.60      Density 0.50
============================== ================= =================
Congestion iterations          over 181, stopped 15
Overflow                       not cleared       0
Utilization at the floorplan   53.28%            53.28%
============================== ================= =================

4. Not checked
==============

The run stopped before detailed routing, so no sign-off figure comes from
it. The setup cost of the longer wires at 0.50 is judged in the next run.
