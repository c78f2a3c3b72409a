=============================================================================
Run 20: Clock tree placement and repair constraints
=============================================================================

1. Run
======

Run 19 failed three sign-off classes that this run traced to their causes
on run 19's own databases (``build`` of commit aa5a053). The clock tree
stage and the global-route stage were then run again on run 19's scan
database, with the changes below, in a separate build folder on six and
eight threads. Nothing after global routing was run here.

2. Causes
=========

**Clock slew.** Run 19's record put the 46 clock pins over 150 ps down to
register gates that drive their groups with no tree. Every register gate
does have a buffer tree behind it. The leaf buffers of those trees lay far
from their registers, so a ``sg13g2_buf_16`` drove several hundred microns
of wire to a few flops. The tree builder's obstruction-aware mode moved
branch buffers of the gated nets out of the macros' area along the channels,
up to 1,300 µm from the sinks that they drive.

.. code-block:: text

   clkbuf_3_2_0_core.llr_load.bank_clk at (693.1, 971.5) um
      core.llr_load.odd_word[13]  at (962.4, 502.7) um   738 um away
   clkbuf_7_34__f_bist.clk_regs at (1266.7, 986.6) um
      core.decode.forward_acs.metrics[49] at (165.6, 1122.7) um   1237 um away

A probe on the tree stage's database (placement estimates, typical corner)
counted 50 clock pins over 150 ps, against 46 at sign-off, and 533 clock
loads more than 200 µm from their buffer.

**Port skew.** The ungated register branch of ``clk`` (synchronizers, the
operation port registers) hangs behind a chain of delay buffers that the
tree builder adds to balance it against the gated tree, and it ended later
than the register mean by 0.577 ns at the slow corner.

**Setup.** The repair stages never timed the clock-gating check of a
register gate's enable, since OpenSTA leaves gated-clock and recovery checks
off unless they are enabled, and only the flow's own timing reports turned
them on. The reset term of the gate enables therefore kept a path of
``sg13g2_buf_1`` repeaters with up to 1.5 ns of slew (-1.32 ns at the start
of the ECO, -0.297 ns at sign-off). The window-buffer select net, 118 loads
behind an ``a21oi_2`` with 3.18 ns of slew, stayed below the kit's slew
limit of 2.51 ns at the repair stages' estimates, so repair never buffered
it. The W2 and W3 data pins ended up to 40% over the SRAMs' input slew
limit, although the repair had held them 20% below it on the global
routes.

3. Changes
==========

* After the tree is built, every buffer that drives registers and lies more
  than 60 µm from the middle of its loads moves there with its dummy loads,
  buffers that drive only registers first. Trunk buffers stay where the tree
  builder put them.
* Each spare flop moves to the clock net of the nearest register whose net
  has room under the fanout limit of 8, and a clock buffer left without
  loads is removed.
* After the SRAM clock balance, delay buffers ahead of the ungated register
  branch come off, root side first, until its registers are no later than
  0.10 ns above the mean of all registers of the clock
  (``reports/cts_branch_balance.rpt``).
* The tree, global-route and ECO stages enable gated-clock and recovery
  checks, set a maximum transition of 1.5 ns on the design, and read
  run-time copies of the SRAM views whose input slew limits are scaled by
  0.75.
* The spare group takes an ``sg13g2_mux2_1`` as well (96.17 µm², 126
  groups), which puts the share near 1.5% of the final logic that run 19
  measured (specification, Section 11.4).

4. Trials
=========

Each trial rebuilt the tree from run 19's scan database. The probe reads
the tree stage's database with placement estimates at the typical corner.

========================================= ========== ============ ==========
Trial                                     Pins over  Worst slew   Global
                                          150 ps     (typical)    routing
========================================= ========== ============ ==========
Run 19 tree                               50         516 ps       routed
Obstruction-aware mode off, leaf buffers  0          115 ps       stalled
moved
Mode off, no non-default rule on the      0          115 ps       stalled
tree
Mode on, leaf buffers moved               40         516 ps       not run
Mode on, register buffers moved           14         294 ps       not run
Mode on, register buffers moved, spare    1          166 ps       62 extra
flops on nearby nets                                              iterations
The same, no non-default rule on the      1          166 ps       12 extra
tree                                                              iterations
========================================= ========== ============ ==========

With the obstruction-aware mode off, the first global route took 25 extra
iterations against 14, and the incremental route after the repair was still
in maze routing after 15 minutes (the tree's non-default rules were being
dropped one net at a time), so both trials were stopped. With the mode on,
the slew misses that remained after the leaf buffers moved were upper-level
buffers that drive registers and leaf buffers together, and then only the
spare flops, which the tree had gathered on branches of several hundred
microns. With the buffers moved into the logic, the tree's default non-default rule
(double spacing) took the first global route to 62 extra iterations and
10:52 min, against 12 and 1:05 min on default rules, so the tree is built
with ``-apply_ndr none``. One spare flop in the south-west corner of the west stripe remains
166 ps at the estimate, since the nearest register with room on its net lies
800 µm away.

The repair constraints alone were tried on run 19's tree: global routing
read -2.25 ns before its repair and -0.64 ns after it, against -1.38 ns in
run 19, and the incremental route finished as in run 19. The worst path left
was the window-buffer select, whose ``a21oi_2`` still drove 383 fF with
2.48 ns of slew on the global routes after the repair.

The chosen tree (register buffers moved, spare flops on nearby nets, no
non-default rule) ended the tree stage at +0.03 ns of setup slack with its
0.2 ns margin and met hold. The ungated branch ended 0.080 ns after the
register mean at the slow corner, after two delay buffers came off. Its
global-route stage finished, the incremental route included, with the
figures below (``reports/global_route*_summary.rpt``, flow estimates on the
global routes).

=============================== ============ ============
Global route                    Run 19       This run
=============================== ============ ============
Setup before repair (slow)      -2.25 ns     -1.27 ns
Setup after repair (slow)       -1.38 ns     -0.23 ns
Setup TNS after repair          -3.01 ns     -1.68 ns
Hold after repair (slow, fast)  0.02, -0.13  -0.31, -0.10
Hold buffers of the repair      261          265
=============================== ============ ============

The worst setup path is still the window-buffer select. The hold misses
left on the global routes are repaired in the ECO on extracted parasitics
at both corners.

5. Not checked
==============

This run did not route in detail or reach sign-off, and the probe's slews
come from placement estimates, not from extraction. The port skew figure is
the stage's own measure against the mean of all ``clk`` registers, not the
sign-off check's. The trials used run 19's scan database, whose spare
groups still held five cells.
