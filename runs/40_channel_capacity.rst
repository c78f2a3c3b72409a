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

5. Build
========

RESULTS
