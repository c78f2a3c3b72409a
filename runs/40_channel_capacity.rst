=============================================================================
Run 40: Global-route capacity at the W0 to W1 channel and the build with diodes
=============================================================================

1. Cause
========

Run 39's build with the diodes stopped in the global-route stage, 58
global cells over capacity after the repair at the two mouths of the W0 to
W1 channel. This run read that stage's database (commit 564c521's flow,
run 39, trial F's repeat) before changing anything.

The channel runs 784 µm between W0's pin edge and W1's, 141.6 µm high,
and opens only at its two ends: the macros block Metal2 to Metal4 over
them, and no vertical signal layer lies above Metal4, so every net that
joins a cell inside the channel to a cell outside leaves through one of
the two mouths on Metal3 or Metal5. The repaired placement held 1,920
cells inside the channel. By master they include 604 buffers, 268 scan
flops, 237 delay cells, 210 diodes and 162 tie cells; by name, 245 are
the hold repair's cells, 449 the electrical repair's ``wire``, ``fanout``
and ``load_slew`` buffers, and 333 the W0 and W1 interface's own cells.
Of their nets, 454 leave through the west
mouth and 414 through the east mouth; about 280 of them are nets of the
electrical repair's buffers in the channel. A global cell of 7.2 µm at a
mouth gives 22 horizontal tracks at the stage's adjustments (Metal3 0.50,
Metal5 0.15), about 430 across the channel's height, so both mouths were
a few tracks short.

Metal5 holds no cell pin, and on run 39's routes it carried 17% of its
capacity; the 0.15 taken off it left the mouths short of exactly the
horizontal tracks that they need.

2. Trials on run 39's repaired placement
========================================

Each trial read the repaired placement that run 39's stage wrote and
routed it globally again, the stage's command and 50 congestion
iterations, on 3 to 7 threads:

=================================== ========================================
Adjustments                          Global cells over capacity
=================================== ========================================
Metal3 0.50, Metal5 0.15 (the        35 (the stage itself gave 58 on the
stage's)                             same placement)
Metal3 0.20 and Metal5 0.00 outside  60, moved to the edges of the rows
the rows, the stage's inside them    beside the mouths
Metal3 0.30, Metal5 0.05             0
Metal3 0.40, Metal5 0.05             0, routed in 12 s
Metal3 0.45, Metal5 0.10             0
Metal3 0.50, Metal5 0.05             0
=================================== ========================================

The last also routed the clock-tree database (the stage's first route)
with 0 cells over capacity. The flow now takes 0.05 off Metal5 and keeps
Metal2 to Metal4 as they were (``flow/settings.tcl``), so the detailed
router meets the same crowding on the layers with pins.

3. Stale congestion markers
===========================

The trial routes that ended with no cell over capacity still wrote a
congestion report of 58 cells, the same file as run 39's. The router keeps
its congestion as markers in the database, and when a route ends with
none it writes the markers that it found there. The stage counted the
report's entries, so a clean route after the repair would have been
counted with the first route's cells. Each global route of the stage now
removes the markers first and requires the report's count to agree with
the overflow of the router's final congestion table, which its log must
hold (``route_globally`` in ``flow/groute.tcl``). On run 39's database
that route gave 0 with the removal and stopped with

.. code-block:: text

   groute: 58 global cells in /var/cache/ana/proc_bad.rpt against an overflow of 0 in the final congestion table

with the removal made to do nothing. The first route is now held to the
same limit of 20 as the route after the repair.

4. Buffers left without a load
==============================

The first build of the change (commit 1ae0d0e) passed the global-route
stage with 0 cells over capacity on both routes, and detailed routing
stopped at once:

.. code-block:: text

   [ERROR DRT-0222] Pin fanout7052/X is not visited by any guide
   ...
   Error: droute.tcl, 36 DRT-0222

Each of the 36 pins drove a net with no load. On the clock-tree database
each such net held the buffer and diodes only: a repair in the placement
or clock-tree stage had split a macro's or a port's net among buffers and
left the diodes beside the pins on a buffer that no longer drove the pins.
Connected again to their pins' nets in the global-route stage, the diodes
left the buffer driving nothing, and the route's guides for its net no
longer reached the pin. The stage now removes each buffer, inverter or
delay cell that a net left by a diode shows driving nothing but diodes,
with the chain of such cells behind it (``remove_unloaded_buffers`` in
``flow/diodes.tcl``); on the clock-tree database it removed 45. Only nets
that a diode or a removed cell left are looked at, since the clock tree's
dummy loads drive nothing by design; a first version that looked at every
cell named 566 cells in its first pass, the tree's ``clkload`` cells among
them, and was not kept.

5. Build of commit 878c9dd
==========================

``make all`` in the session's build folder ran commit 878c9dd's flow from
the placement stage on (floorplan and power grid from 1ae0d0e, whose
inputs to them are equal), every stage on 7 threads:

.. code-block:: text

   groute: 0 global cells over capacity on the first routes
   diodes: 1124 diodes connected again to the nets of the pins they stand beside
   diodes: 47 buffers left without a load removed, with 0 diodes
   diodes: 83 diodes added, 49 on empty sites, 34 on sites whose cells were legalized around them, 0 beyond the reach
   diodes: 3730 macro inputs (worst 63.96 um), 131 input ports (worst 29.88 um) and 133 inputs on their nets (worst 14.75 um), 0 without a diode within reach
   groute: 0 global cells over capacity after the repair
   route: 3 antenna repair passes
   route: 0 routing violations

The routed database, in the flow's timing views on its extracted
parasitics, missed setup by 0.248 ns at slow (6 endpoints) and hold by
0.201 ns at slow and 0.104 ns at fast, with 8 slew and 11 load pins over
at slow (penalty 0.707). The first ECO round put 23 guard buffers at macro
pins; six of them, at W1's ``A_BIST_DIN[12]`` to ``[14]``, ``A_DIN[9]``
and ``A_DIN[11]`` and W0's ``A_DOUT[10]``, found no legal site within
the reach in the W0 to W1 channel's rows and were placed 160 to 215 µm
away, in the west stripe. The round's penalty was 2.371, with setup at
slow 1.723 ns short on 80 endpoints, the worst from
``core.decode.read_path.branch_first`` to
``core.decode.forward_acs.metrics[39]``; the cause of that path's loss
was not traced. The stage kept the routed database as its ECO database,
and the final stage stopped:

.. code-block:: text

   diodes: 3730 macro inputs (worst 63.96 um), 131 input ports (worst 29.88 um) and 133 inputs on their nets (worst 22.54 um), 1 without a diode within reach
   Error: final.tcl, 31 final: macro inputs, input ports or their cells without a diode beside them

The pin was ``delaybuf_1_llr_clk/A`` on ``llr_clk``, 12.84 µm from its
diode after global routing and 22.54 µm after the detailed-route stage,
whose legalization of the antenna repair's diodes had moved it.

Commit 44ffec7 gave such a pin a new diode on an empty site after that
legalization. Its detailed-route stage added one diode there and stopped
when the filler placement that followed in the same session put two
filler cells over it:

.. code-block:: text

   diodes: 1 diodes added, 1 on empty sites, 0 on sites whose cells were legalized around them, 0 beyond the reach
   [WARNING DPL-0005] Overlap check failed (2).
    FILLER_246_43 (sg13g2_fill_2) overlaps ANTENNA_MACRO_1590 (sg13g2_antennanp)
   Error: droute.tcl, 63 DPL-0033

Commit 9fa05df held the diodes at the macro inputs and ports and the
cells that a port drives LOCKED while the stage legalized the antenna
repair's diodes (168 cells on this build's database). Its build from the
placement stage on gave the same global routes, and the detailed-route
stage then stopped on its own check, with the same pin at the same
distance:

.. code-block:: text

   route: 3 antenna repair passes
   diodes: 3730 macro inputs (worst 63.96 um), 131 input ports (worst 29.88 um) and 133 inputs on their nets (worst 22.54 um), 1 without a diode within reach
   Error: droute.tcl, 69 route: macro inputs, input ports or their cells without a diode beside them

Each of its three legalizations moved no cell, and the buffer
(``sg13g2_buf_16``) stood at (31.68, 963.90) µm after global routing with
its diode ``ANTENNA_MACRO_1527`` at (26.88, 956.34) µm, so the diode was
moved within the antenna repair itself, which places its own diodes;
that was reasoned from the logs, not seen in a database, since the stage
wrote none. The stage now holds those cells from before the antenna
repair until after the legalization. A build of that change was started
at the end of the session; its result is not in this record.

6. The GDS of the routed database
=================================

The antenna check was run on a GDS of that routed database, made in a
copy of the checkout at 878c9dd with a copy of the build folder, whose
only change turns the final stage's stop on a pin without a diode into a
line of its report. ``make gds`` there wrote the final database and the
filled GDS (sha256 666e1a0096ccc14c…), and ``scripts/antenna_gds.sh`` on it,
on 4 threads, gave:

.. code-block:: text

   antenna-gds: deck ran for 894 s, exit 0
   antenna-gds: 31 rules, 0 markers
   antenna-gds: PASS

No net is over the limit on this layout, the nets of the four SRAM inputs that
releases 1.1 and 1.2 broke the rule on among them. The layout carries the timing misses of
Section 5 and the one port cell 22.54 µm from its diode; it is not a
release, and its files were not kept in the project.

The routed layout of that copy, drawn by ``make layout_image``, is
``runs/tdec_routed_40.png``.

7. Not run
==========

No sign-off, hand-off view, own check other than the antenna check, or
release 1.2 ECO build ran on a layout with the diodes, and no layout with
them is finished: the ECO round of Section 5 was not traced further, and
the W0 to W1 channel's rows had no room for six of its guard buffers. The
release lists and abstracts are still release 1.1's and 1.2's, so a
sign-off of the head's build would also fail the rebuilt check until a
release is made from it. The antenna check ran on the GDS of Section 6
only, not on the ECO build's GDS. A local ``.ci/run`` with an empty HOME
in a fresh clone of 5b76192 passed with exit status 0, the antenna cases
included.
