=============================================================================
Run 17: Width trial after the register file and clock gating
=============================================================================

1. Run
======

The 16-entry state register file, the register clock gates and the
four-stage extrinsic unit change the cell count by thousands, so the width
was measured again. ``scripts/width_trial.sh`` synthesized the RTL of commit
1f7f838 three times, with only ``STATE_METRIC_WIDTH`` changed to 9, 10 and
11, each with the settings of ``flow/config.mk`` (``read_slang``, slow
corner, ``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS = 1``) and one thread, in
``build/wtrial2/w9`` to ``w11``. The width is set to the value whose size
comes nearest the estimate of 31,000 cells, counted without buffers, ties
and macros.

2. Result
=========

The script's summary reads as follows.

.. code-block:: text

   W     w/o buf+tie    all cells     area w/o buf    flops    gates
   9          28,571       34,967          466,495    5,237       67
   10         30,704       37,577          496,335    5,475       67
   11         33,115       40,583          528,645    5,721       67

W = 10 lies 296 cells below the estimate, W = 11 lies 2,115 above and W = 9
2,429 below, so ``STATE_METRIC_WIDTH`` is set to 10. The same trial on the
RTL before the extrinsic stage was added gave 28,846, 30,865 and 33,245
cells, with the same choice. The frozen RTL of run 13 gave 32,025 cells at
W = 11 in the same script.

The figures before and after are listed below.

=============================== ================= =================
Figure                          Run 13 (W = 11)   This run (W = 10)
=============================== ================= =================
Cells without buffers and ties  32,025            30,704
Cell area without buffers       446,763 µm²       496,335 µm²
Flops                           4,031             5,475
Clock gates (root and register) 13                67
=============================== ================= =================

At W = 10 the test vectors return to the LLR scale of W = 10 (8 steps per
unit), because the sys plus a-priori sum saturates at 64. With the scale of
W = 11, ``make cases`` found residual errors in two blocks that must decode
clean and too few tail-metric faults that move decisions in ``k40_tails``.
At the scale of W = 10 every block meets its criteria and the bench passes
16 of 16 runs, with 38,040 decode cycles.

3. Not checked
==============

The trial gives size only. The utilization of the frozen outline with this
netlist is recorded with the first placement of run 18. The flop and gate
counts are Yosys's cell counts, before scan insertion.
