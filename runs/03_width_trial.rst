=============================================================================
Run 03: State-metric width trial
=============================================================================

1. Run
======

The RTL of commit 5d3f10f was synthesized three times with only
``STATE_METRIC_WIDTH`` in ``rtl/tdec_pkg.sv`` changed, to 9, 10 and 11. Each
synthesis used the ORFS settings of ``flow/config.mk`` (``read_slang``, slow
corner, ``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS = 1``), with build folders
``build/wtrial/w9``, ``build/wtrial/w10`` and ``build/wtrial/w11``. The width
is to be set to the value whose size comes nearest the estimate of 31,000
cells, counted without buffers and ties.

2. Result
=========

The statistics of the three syntheses are listed below.

===== ================================ ========== =========================== =======
W     Cells without buffers and ties   All cells  Cell area without buffers   Flops
===== ================================ ========== =========================== =======
9     27,530                           34,543     401,469 µm²                 3,775
10    29,230                           36,698     421,136 µm²                 3,879
11    30,938                           38,922     443,531 µm²                 3,991
===== ================================ ========== =========================== =======

W = 11 lies 62 cells below the estimate and W = 10 lies 1,770 below, so
``STATE_METRIC_WIDTH`` is set to 11. The totals come from the statistics of
each synthesis (``orfs/reports/ihp-sg13g2/tdec/base/synth_stat.txt``), whose
cell lines read as follows for W = 9, 10 and 11.

.. code-block:: text

       34543 2.65E+06 cells
       36698 2.67E+06 cells
       38922  2.7E+06 cells

3. Widths at W = 11
===================

At W = 11 the systematic plus a-priori input A is 8 bits (saturated at -128
to 127), the parity P is 7 bits (-64 to 63) and D is 192. The candidate bound
5D = 960 stays below the wrap limit of 1,024. A window-buffer word is
118 bits and a boundary entry 88 bits. The reference model's largest spans
on the test blocks are 366 for alpha, 353 for beta and 574 for the
candidates. The test vectors use LLR = round(16 · 2y / sigma²), saturated to
8 bits, at an Es/N0 of -4.2 dB (``model/gen_cases.py``).

The figures before and after the change of width are listed below.

=============================== =============== ===============
Figure                          W = 10          W = 11
=============================== =============== ===============
Cells without buffers and ties  29,230          30,938
Cell area without buffers       421,136 µm²     443,531 µm²
Flops                           3,879           3,991
Wrap limit / candidate bound    512 / 480       1,024 / 960
Window-buffer word              106 bits        118 bits
=============================== =============== ===============

4. Not checked
==============

The trial gives size only. Timing at W = 11 is known only once its
placement is recorded in ``runs.rst``. The worst paths of run 02 lie in the
backward ACS and the extrinsic candidates, whose widths grow with W. The counts without buffers
and ties and the areas without buffers were not recomputed from the netlists
for this record.
