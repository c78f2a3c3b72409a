=============================================================================
Run 02: Placement at W = 10
=============================================================================

1. Run
======

This run placed the RTL of commit 5d3f10f, which sets the state-metric width
to 10. It ran the flow stages of ``flow/`` (synthesis, floorplan, power grid
and placement) into ``build/flow/tdec``. Timing was taken at
``slow_1p08V_125C`` with 5% OCV and ideal clocks. The clock tree, scan
stitching and routing are not part of it.

2. Floorplan and grid
=====================

The bank rows E0, E1 and E2 (north, R0) and O0, O1 and O2 (south, MX) are
flush with the north, south and east core edges, with 30 µm between the
banks. The west column of the band holds P (MX), W0 (R0), W1 (MX), W2 (R0)
and W3 (MX), and the east column B0 (R0) and B1 (MX), facing each other in
pairs. Every macro has a 40 µm keep-out. The floorplan stage reports the
following lines (``reports/floorplan.rpt`` and ``logs/floorplan.log``).

.. code-block:: text

   floorplan: 32423 cells, 500823 um2 of cells, 2192606 um2 of macros
   floorplan: core 2595.36 x 1995.84 um, utilization 52.00%
   floorplan: pin channels 137.8 um west, 329.2 um east

The die is 2643.36 µm × 2048.76 µm, and the core aspect is 1.30. The grid
has Metal1 followpins, Metal5 straps over the macros only, TopMetal1 straps
and a ring on Metal5 and TopMetal1. Metal5 straps over the core, parallel to
the followpins, failed in the grid tool with PDN-0179 and were left out. The
ten supply pins lie on TopMetal1 1 to 11 µm off the sixths of the die width,
as the grid stage reports (``logs/pdn.log``).

.. code-block:: text

   pdn: VDD tap 1 on the north edge at x 441.56 um
   pdn: VSS tap 1 on the south edge at x 429.56 um

Signals route on Metal2 to Metal5. The scan flops are swapped in at the
floorplan, and the chains are not stitched in this run.

3. Placement and timing
=======================

The placement stage reports the following lines
(``reports/place_summary.rpt`` and ``reports/place_electrical.rpt``).

.. code-block:: text

   wns max -0.09
   tns max -0.71
   worst slack max -0.09
   worst slack min -0.66
   Design area 2731746 um^2 53% utilization.
   core.W0.memory/A_DIN[47]                0.60    0.64   -0.05 (VIOLATED)

The worst setup paths run from ``core.decode.window_buffer.read_word`` to
``core.decode.backward_acs.metrics`` (-0.086 ns), from
``core.decode.backward[54]`` to an extrinsic candidate register
(``extrinsic_unit.g_reduce[1].candidate[26]``, -0.066 ns), and from
``core.block_cfg[42]`` to ``core.decode.qpp_setup.four_f2[12]``
(-0.054 ns). The worst hold paths end at the bit-mask pins of B0 and B1,
where the macro's hold time of 0.930 ns meets a direct path of 0.323 ns from
the ``write_mask`` flops (-0.657 ns). Ten pins of the macros miss the slew
limit of 0.60 ns narrowly, by at most 0.05 ns (0.64 ns at the input pins of
W0 and W2).

The figures of the floorplan and the placed design are listed below.

============================= =================== ===================
Figure                        Floorplan           Placed
============================= =================== ===================
Cells                         32,423              36,492
Cell area                     500,823 µm²         539,140 µm²
Utilization                   52.00%              53%
WNS / TNS (setup)             \-                  -0.09 ns / -0.71 ns
Worst hold slack              \-                  -0.66 ns
Slew misses                   \-                  10, worst 0.64 ns
============================= =================== ===================

Placed timing lies within 0.5 ns of the period, which the specification asks
for before routing starts.

4. Not checked
==============

Hold is not repaired yet, and it is judged with ideal clocks, so the figure
will move once the clock tree is built. The slew misses at the SRAM pins are
not repaired. The fast corner, the shift mode, routing, DRC, IR drop and the
function of the placed netlist were not checked in this run. The width was
10, not the chosen 11, so the figures do not carry over to the final block.
