=============================================================================
Run 08: Spare cells and decap
=============================================================================

1. Run
======

The spare-cell and decap stages of commit d04a888 ran on a copy of the W = 11
placed database of run 06 in ``build/spares``, beside the main chain.

2. Result
=========

The spare stage lays a 160 um grid over the placed logic at the offset that
leaves the fewest occupied squares and puts one group in each square that
holds logic. A group holds a ``sg13g2_dfrbpq_1``, ``sg13g2_nand2_2``,
``sg13g2_nor2_2``, ``sg13g2_inv_2`` and ``sg13g2_a21oi_1`` with two tie cells.
The decap stage fills every free row gap with ``sg13g2_decap_8`` and
``sg13g2_decap_4``, and only gaps narrower than that with fill cells. The
results are listed below.

=============================== ==================================
Figure                          Value
=============================== ==================================
Groups                          98, 101.6 um² each
Spare area                      9,957 um², 1.73% of logic area
Worst logic cell to a group     113.0 um (limit 120)
Decap cells                     129,652 decap_8 and 7,349 decap_4
Widest gap without decap        1.44 um
=============================== ==================================

Both checks (``scripts/check_spares.tcl`` and ``scripts/check_decap.tcl``)
pass on these databases and fail on scratch copies with a group removed, an
input untied, a decap removed or a decap swapped for fill.

3. Misses
=========

The groups are smaller than the 150 to 250 um² of the plan. The logic is
spread along both bank rows, the channels and the west front end, so 92 to 98
squares of the grid hold logic, and groups of 150 um² would take at least 2.4%
of the cell area. The share of about 1.5% and the 120 um reach were kept. On a
trial clock-tree database a clock buffer in empty rows lay 141.9 um from the
nearest group, so the check failed there. The stages are not yet part of the
main chain, and their effect on detailed routing was not run.
