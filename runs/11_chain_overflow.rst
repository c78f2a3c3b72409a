=============================================================================
Run 11: Spare cells in the chain, and a global-route overflow
=============================================================================

1. Run
======

This run took the BIST fix of commit f727d63 through the reordered chain
(placement, spare cells, scan, clock tree, global route), with two additions
to the clock-tree stage: long clock wires buffered by ``repair_clock_nets
-max_wire_length 300``, and the electrical repair given ``-max_wire_length
500``. A second build (``tdec2``) repeated it with buffer chains removed
after the first setup repair. Both ran on eight threads.

2. Result
=========

Synthesis gave 40,175 cells (2.74 mm² with buffers). The spare-cell stage
placed 97 groups, 1.70% of the logic area, and the scan stage stitched
chains of 510 to 511 flops and 460 on chain 7. Placement read WNS -2.43 ns
after legalization, where repair had reached +0.004 ns before it (maximum
displacement 263 µm, HPWL +7%).

After the clock tree the first build read WNS -0.97 ns and TNS -28.0 ns. Its
worst path ran through 21 ``rebuffer`` cells in series, each driving the
next, added by setup repair on a side path.

.. code-block:: text

   1    0.015    0.059    0.196    7.135 v rebuffer7624/X (sg13g2_buf_2)
   1    0.017    0.035    0.131    7.265 v rebuffer7623/X (sg13g2_buf_8)
   ...
   1    0.015    0.034    0.125    9.509 v rebuffer7604/X (sg13g2_buf_8)

With such chains removed (2 chains, 85 buffers) and the repair repeated
without buffering, the second build read WNS -0.43 ns and TNS -18.7 ns after
the tree.

Global routing then overflowed in both builds and ran more than 100 extra
iterations without converging, where run 09 needed six. A global route of
each database with five iterations and ``-allow_congestion`` located it:

.. list-table::
   :header-rows: 1

   * - Database
     - Overflow
     - Overflowed gcells of zero capacity
   * - Run 09, after the clock tree
     - 0
     - 0
   * - Second build, after scan (spare cells in)
     - 4
     - \-
   * - Second build, after the clock tree
     - 1,294
     - 802 of 1,012

The overflow appeared in the clock-tree stage and lay over the west column
of memories and the central band (x 400 to 1,400 µm, y 800 to 1,100 µm).
The stage had inserted 1,333 buffers in 998 nets for the wire-length limit
and 83 in 45 clock nets, and legalization moved cells up to 253 µm (26 µm in
run 09).

3. Fix
======

Both wire-length additions were removed. Buffer-chain removal stays in the
clock-tree, global-route and ECO stages, and slew and capacitance on long
nets are left to the ECO stage, which repairs on extracted parasitics.
