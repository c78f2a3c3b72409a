=============================================================================
Run 07: First clock tree and routing
=============================================================================

1. Run
======

This run took the placed database of run 02 (commit 5d3f10f, W = 10) through
the scan, clock-tree and routing stages of commit d04a888 in
``build/flow/tdec``. Each stage ran on its own with the environment that
``make`` gives it, not as one chain from synthesis. Timing was taken at
``slow_1p08V_125C`` (setup) and ``fast_1p32V_m40C`` (hold) with 5% OCV; the
SRAM fast views are the kit's m55C ones.

2. Scan and clock tree
======================

The scan stage stitched eight chains and reported the following line.

.. code-block:: text

   scan: chain lengths 488 489 488 489 488 489 488 460

The tree builder left the SRAM clocks behind the registers that capture
their data, so the stage removes delay buffers from the macro trunk one at a
time until no SRAM clock is later.

.. code-block:: text

   cts: clkbuf_0_op_decode.word_clk drives 16 clock pins, split into groups of 8
   cts: SRAM clocks up to 0.451 ns behind their capture registers
   cts: delaybuf_4_clk removed, SRAM clocks up to -0.036 ns behind

A buffer spacing of 100 um gave WNS -0.34 ns and 1,295 hold buffers. At
200 um with a TNS-driven repair the stage ended at WNS +0.08 ns, TNS 0.00 ns
and hold +0.04 ns, with 1,125 clock buffers and 674 hold buffers.

3. Routing
==========

Global route without repair read WNS -1.05 ns and TNS -51.57 ns, so the stage
repairs timing and antennas after global route. Overflow was 0 with 18.22% of
the routing resource used, 31.3% on Metal2 and 28.7% on Metal3. Antenna
violations fell from 243 to 0 in four rounds of repair. Detailed routing took
19 minutes and converged in 16 iterations.

.. code-block:: text

   Number of violations = 12324 -> 2845 -> 2371 -> 93 -> ... -> 0
   Total wire length = 3055655 um.
   Total number of vias = 272661.
   route: 0 routing violations
   [INFO ANT-0002] Found 1 net violations.

After extraction of the routed wires the timing read as listed below, against
the estimate at global route.

=============================== ================== ==================
Figure                          Global route       Extracted
=============================== ================== ==================
Setup WNS, slow (ns)            -0.12              -1.85
Setup TNS, slow (ns)            -1.67              -9.35
Hold, fast (ns)                 -0.09              -0.11
Antenna nets                    0                  1
=============================== ================== ==================

The worst extracted setup path runs from ``core.O2.expected_bit`` to
``core.W2.bist_error``, the broadcast BIST compare, where single-strength
buffers drive 0.3 pF with 1.9 ns slews. The remaining antenna net is
``core.llr_load.even_word[0]``.

4. Not checked
==============

About 520 nets had no parasitics in that extraction (STA-1650 and STA-1652),
because the scan and clock-tree stages created names with brackets and dots.
The names are fixed in commit d04a888, but the clock-tree and route stages
were not rerun on it, so the extracted figures above are optimistic. One
nominal extraction served both corners. No decap, fill, GDS or sign-off run
followed, and the placement below these stages is the W = 10 one.
