=============================================================================
Run 39: Antenna diodes at the macro inputs and input ports
=============================================================================

1. Cause
========

On the builds of commit 3ccfef9, whose flow and ECO inputs are release
1.1's and 1.2's, four SRAM input nets are over the antenna limit of 200
when the GDS is measured with the metal and gates inside the SRAMs, a
diode or driver counting only from the metal that joins it to the gate:

.. code-block:: text

   core.O0.memory/B_ADDR[9]       (net6582)   263 on Metal3
   core.O0.memory/A_BIST_ADDR[0]  (net11276)  241 on Metal3
   core.B1.memory/A_BIST_ADDR[7]  (net6654)   230 on Metal4
   core.B0.memory/A_BIST_ADDR[6]  (net6662)   224 on Metal4

The router's ``check_antennas`` and the sign-off command passed these
nets, since neither sees the metal and gates inside the SRAMs. The flow
therefore puts a diode beside every macro input, every input port and
every cell input on a port's net (``flow/diodes.tcl``; Faille-TDEC
Specification, Section 11.2). These figures were measured outside the
project on the GDS of 3ccfef9; this run did not build that layout again,
and ``repair_antennas`` with a ratio margin was not tried.

2. The GDS check on its cases
=============================

``make antenna-gds-cases`` writes three small layouts, each an
``sg13g2_inv_1`` whose input carries a Metal3 wire of 200 µm × 0.5 µm (a
ratio of about 414), and runs ``scripts/antenna_gds.sh`` on each:

.. code-block:: text

   antenna cases: no_diode: fail, as expected
   antenna cases: diode_m2: pass, as expected
   antenna cases: diode_m4: fail, as expected

With ``PDK_ROOT`` pointing at a missing folder the check gave no verdict
on every case and the script failed.

3. Trials
=========

All trials ran on this session's machine from the same synthesis,
floorplan and power grid, each flow stage on 7 threads.

=============================== =============================================
Trial                           Result
=============================== =============================================
A: diodes added in the          2,298 diodes (every macro input without a
global-route stage after its    tie cell within 64 µm, and every cell input
repair, cells legalized around  that a macro output drives), 3,877 cells
them                            moved; the full route of the repaired
                                placement: 1,237 global cells over capacity,
                                most of them over and between W0 to W2, and
                                the stage stopped
B: diodes fixed before          The tree stage stopped with signal 11 in
placement, clock pins included  ``cts::LatencyBalancer::buildGraph`` on a
                                diode on a macro's clock net
C: as B without the clock pins  25 global cells one track over capacity at
and ports, one tie cell for     the two mouths of the W0 to W1 channel on
each constant input             the first route (0 without diodes), and the
                                stage stopped at its limit of 20
D: as C with neighbouring       1,507 diodes and 673 shared tie cells fixed
constant inputs sharing one     (1,182 tie cells removed); the first route
tie cell                        gave the same 25 cells over at the mouths
E: D's clock-tree database      The global-route stage found 1,362 macro
through the global-route stage  inputs and port cells without a diode after
with a first-route limit of 40  the repairs of the placement and tree
(in a copy of the flow)         stages: their buffers had left the diodes on
                                the far side. 538 of the new diodes were
                                legalized over cells, and the full route of
                                the repaired placement left 631 global cells
                                over capacity
=============================== =============================================

The diodes on the cell inputs that a macro output drives, which trial A
had, were dropped on reasoning, not on a measurement: the driver of such
a net is inside the SRAM, and the kit's LEF gives each output pin its
diffusion on Metal2 (``A_DOUT[0]`` of the 64 × 64 memory: 0.988 µm²), so
the router's check counts the net's metal against the limit of 200 on the
layers below the one that joins the gate to the pin, as the GDS check
does, and takes the gate as protected from there. No GDS check of a
layout without those diodes has run. Each cell input on an input port's
net gets a diode instead, since the chip's route extends the port's net.

From trial F on, each diode records the pin that it stands beside, and
the global-route stage and each ECO round first connect every diode again
to the net its pin is on. The first route is held to 40 global cells over
capacity and the full route after the repair to 20, as before.

4. Build of the head
====================

Trial F is ``make all NUM_CORES=8`` of the head's flow (commit 564c521)
in the session's build folder, from the placement stage on, every stage on
7 threads. It stopped in the global-route stage:

.. code-block:: text

   groute: 22 global cells over capacity on the first routes
   diodes: 1130 diodes connected again to the nets of the pins they stand beside
   diodes: 88 diodes added, 54 on empty sites, 34 on sites whose cells were legalized around them, 0 beyond the reach
   diodes: 3730 macro inputs (worst 63.96 um), 131 input ports (worst 29.88 um) and 141 inputs on their nets (worst 14.75 um), 0 without a diode within reach
   groute: 58 global cells over capacity after the repair
   Error: groute.tcl, 137 groute: 58 global cells over capacity after the repair, more than 20

Every macro input, input port and port cell had its protection within
reach. The 58 cells over capacity (25 on Metal3, 22 on Metal5, 7 on
Metal4, 4 on Metal2) lie at the two mouths of the W0 to W1 channel, x near
518 µm and 1,290 µm, y 900 to 1,070 µm, as in trials C and D; 336 nets
crossed trial D's 25 cells, of which 56 carry a diode and 46 reach a
macro, so most of the demand there is logic routed through the channel.
Without the diodes the same stage left 0 cells over on its first route.

The same stage run again on trial F's clock-tree database in a copy of
the flow with the limit after the repair raised to 1,000, only to keep its
database, gave the same figures. Of the 488 nets named in the 58 cells over
capacity, 413 were found by name in that database: 347 join cells inside
the W0 to W1 channel to cells outside it and touch neither a macro nor a
diode, 41 join a macro pin and its diode to cells outside, 10 pass through
the channel with no pin in it, 14 lie wholly inside it and 1 carries a
diode only. The demand at the mouths is therefore mostly logic that the
placer puts inside the channel, whose nets leave it through the mouths;
the diodes and tie cells take row there and leave less room for the
macro-side cells. Holding the channel's logic density down at placement
is the next step to try; it was not tried in this run.

5. Not run
==========

No detailed route, ECO round, GDS, view or sign-off of a layout with the
diodes has run, and ``make antenna-gds`` has run only on its three cases.
The head's flow stops in the global-route stage (Section 4), so ``make``
does not build the layout at this record's commit. The release 1.2 ECO
build on a layout with the diodes has not run.
