=============================================================================
Run 06: Placement at W = 11
=============================================================================

1. Run
======

This run placed the RTL with the state-metric width set to 11. It ran the
flow stages of ``flow/`` (synthesis, floorplan, power grid and placement)
into ``build/flow/w11``. Timing was taken at ``slow_1p08V_125C`` with 5% OCV
and ideal clocks. The clock tree, scan stitching and routing are not part of
it. The run was made twice: first on commit 87178f1, then on the same RTL
with the QPP coefficient setup split into one modular add per register.

2. First attempt
================

The first placement missed the period by far more than the one at W = 10,
although the width does not touch the failing logic.

.. code-block:: text

   wns max -3.17
   tns max -54.01
   Startpoint: core.block_cfg[42]$_DFFE_PN0P_
   Endpoint: core.decode.qpp_setup.four_f2[10]$_DFF_PN0_
      ... 32 cells rebuffer8518 to rebuffer8489 (sg13g2_buf_1) in series
                                    -3.171   slack (VIOLATED)

The setup of ``four_f2`` chained two modular adds (2 f2, then 4 f2) behind the
core's copy of the configuration, which the placer put far from the QPP
generators. Timing repair then strung 32 single buffers along that path and
still failed on it. The coefficients are static for a whole block, so the fix
registers 2 f1 and 2 f2 and leaves one modular add in each stage. The values
now settle within five cycles of a LOAD, long before the first half-iteration
reads them. The bench passed unchanged after the change, with
``bench_decode_cycles`` = 38,028.

3. Second attempt
=================

The floorplan and placement stages report the following lines
(``reports/floorplan.rpt``, ``reports/place_summary.rpt`` and
``logs/place.log``).

.. code-block:: text

   floorplan: 35010 cells, 532697 um2 of cells, 2192606 um2 of macros
   floorplan: core 2611.20 x 2007.18 um, utilization 52.00%
   floorplan: pin channels 140.6 um west, 333.0 um east
   wns max -0.24
   tns max -1.81
   worst slack min -0.66
   [INFO GPL-0020] Standard cells area:        576726.476 um^2
   Total cells:                   39360

The die is 2659.20 µm × 2060.10 µm. The ten supply taps lie on TopMetal1 at
x = 444.20, 887.40, 1330.60, 1773.80 and 2217.00 µm for VDD and 432.20,
875.40, 1318.60, 1761.80 and 2205.00 µm for VSS (``logs/pdn.log``).

The worst setup paths now run from the decoder select of the window
sequencer (``core.decode.sequencer.half[0]``) to the B1 address register, and
from the configuration copy to the QPP coefficient registers. Both are wire
paths across the band.

.. code-block:: text

   core.decode.sequencer.half[0] -> core.B1.address[3]          -0.240
   core.block_cfg[44]            -> core.decode.qpp_setup.f1_plus_f2[0]  -0.183

The results before and after the change are listed below.

=============================== ============ ============
Figure                          87178f1      QPP setup split
=============================== ============ ============
WNS (ns)                        -3.17        -0.24
TNS (ns)                        -54.01       -1.81
Hold before the tree (ns)       -0.65        -0.66
Utilization at the floorplan    52.00%       52.00%
=============================== ============ ============

4. Not checked
==============

Hold was not repaired, since there is no clock tree yet. The worst hold
slack sits at the SRAM mask pins against the macros' hold times with ideal
clocks. Eight slew misses at SRAM pins remain in
``reports/place_electrical.rpt``. The scan chains are not stitched, and no
fast-corner timing was run.
