=============================================================================
Run 01: Trial placement
=============================================================================

1. Run
======

The trial placement took the RTL as it stood before the core kept its own
copy of the configuration. It ran the flow stages of ``flow/`` up to
placement and was timed at ``slow_1p08V_125C`` with 5% OCV and ideal clocks.
Its build folder was ``build/flow/trial``.

2. Result and cause
===================

The placed design missed setup by 0.73 ns, with a total of -18.04 ns. The
worst path started at ``op_decode.cfg[44]`` in the operation front end and
ended at the address register of the second-parity macro P. The front end
sits in the west stripe beside the operation pins, and the configuration
fields fed the datapath of the central band, so this path crossed the die
between two flops.

3. Fix
======

The core now keeps a copy of the configuration and the bundles, taken at
LOAD and held until ``block_done``, and this copy is placed with the
datapath. The window sequencer also prepares the slot lengths one slot
ahead, so that they are computed before the slot in which they are used. Both changes
are in commit 5d3f10f, which was placed as run 02.

The figures before and after the fix are listed below.

=========================== ======================================== ==============================================
Figure                      Run 01 (trial)                           Run 02 (5d3f10f, W = 10)
=========================== ======================================== ==============================================
WNS                         -0.73 ns                                 -0.09 ns
TNS                         -18.04 ns                                -0.71 ns
Worst path                  ``op_decode.cfg[44]`` to the P address   ``window_buffer.read_word`` to
                            register                                 ``backward_acs.metrics``
=========================== ======================================== ==============================================

4. Not checked
==============

The report files of this run are no longer in the build folder. The lines
below were read from them before they were removed
(``reports/place_summary.rpt``, ``reports/floorplan.rpt`` and
``reports/place_setup.rpt``).

.. code-block:: text

   wns max -0.73
   tns max -18.04
   worst slack min -0.66
   Design area 2802736 um^2 53% utilization.
   floorplan: 39699 cells, 566601 um2 of cells, 2192606 um2 of macros
   floorplan: core 2628.96 x 2018.52 um, utilization 52.00%
   Startpoint: op_decode.cfg[44]$_DFF_PN0_
   Endpoint: core.P.address[2]$_DFF_P_
     2    0.192    0.117    1.129    1.658 ^ fanout2141/X (sg13g2_buf_16)
     2    0.006    0.092    1.353    4.011 v fanout1995/X (sg13g2_buf_16)
                                    -0.730   slack (VIOLATED)

The placed cell count and the slew report were not kept. Whether further
paths from the front end were close to failing was not examined before the
fix. Run 02 shows no path from the front-end registers among its worst
paths.
