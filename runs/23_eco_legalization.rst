=============================================================================
Run 23: Legalization of the ECO's cells
=============================================================================

1. Causes traced on run 22's databases
======================================

Each ECO round of run 22 legalized its new and resized cells with every
unchanged cell held. A repaired cell that found no free site beside it
then went to the nearest free one, however far. The table gives the
displacements from the stage logs.

========= ============ =============== ==============================================
Round     Cells        Total moved     Largest move
========= ============ =============== ==============================================
eco_1     327          10,046.5 µm     300.7 µm
eco_2     67           2,884.4 µm      454.3 µm, ``core.W0.rdata[29]`` (resized to
                                       ``sg13g2_sdfrbpq_2``) across W1 and W2
eco_3     18           1,790.2 µm      237.0 µm
========= ============ =============== ==============================================

The cells are those that the round's repairs resized or added, as their
log lines count them.

The move of ``core.W0.rdata[29]`` caused both of run 22's remaining
capacitance and clock misses: 235.3 fF on ``core.W0.memory/A_DOUT[29]`` and
214.3 ps at the register's clock pin, 460 µm from its leaf driver. The
exchange of places that guard buffers fell back on moved the displaced
cells as far (in the trial round after run 22, ``wire3783`` by 189.7 µm and
``hold11403`` by 204.0 µm).

The two standard-cell slew pins of run 22 that are not on the
``test_mode`` net sit on ``_26795_``, which ``_61604_``
(``sg13g2_a21oi_2``) at (744.5, 982.8) µm drives to ``_61605_`` at
(751.2, 691.7) µm, across the column of window memories. On the extracted
parasitics of the trial round after run 22 the net carried 390 fF of wire
and 2.59 ns of slew. An ECO session stopped after each repair step read
the same 2.59 ns after ``repair_design`` and after setup repair, with the
net unchanged: the repair times a net that it may change on its own
straight estimate of the wire, which misses the detour round the macros.

2. Changes
==========

All changes are in the ECO stage (``flow/eco_place.tcl``, ``flow/eco.tcl``).
Every stage before it is that of run 22, so its inputs keep their stamps.

* The repaired cells and the unchanged logic cells within 60 µm along and
  12 µm across the rows of one of them are legalized together, with a
  maximum displacement of 60 × 12 µm, so that the neighbours shift to make
  room. Registers, clock cells, spare cells, physical cells and cells on a
  macro pin or a port stay held.
* A cell that the repair put on a macro or in its keep-out starts from the
  nearest point outside it.
* If no legal placement exists, the cells from the macros and keep-outs go
  first and alone, then the reach is doubled, and last the cells are
  legalized alone as before (guard buffers take the exchange of places
  instead). Each attempt starts from the repair's places and orientations.
* The round stops if any standard cell is left out of its row's
  orientation.

3. Trials
=========

The trials ran on run 22's databases and on the first ECO database of this
run, in build folders outside the repository, with 3 to 5 threads.

* Legalization alone. The repair of run 22's first ECO database, run to
  just before legalization (5 threads), gave 65 repaired cells. The table
  compares the legalization of run 22 with that of this run on the same
  placement.

  ============================== ================= =========================
  Item                           Cells held        Neighbours free to shift
  ============================== ================= =========================
  Repaired cells, total moved    2,229.8 µm        1,289.1 µm
  Largest move                   454.3 µm          178.8 µm
  Cells beyond the reach         10                7
  Largest move of a neighbour    none moved        31.9 µm
  ============================== ================= =========================

  All seven cells beyond the reach were wire buffers that the electrical
  repair had put on a macro (92.6 µm to 178.8 µm). ``core.W0.rdata[29]``
  stayed within the reach. The placement came from the third attempt, with
  twice the reach.
* Trial rounds with the first form of the change (3 threads each). The
  round on run 22's first ECO database stopped in the antenna pass's
  detailed route with five pins no longer reached (DRT-0206). Failed
  attempts had been undone by location alone, which left seven cells
  flipped in their rows, and the antenna pass's full legalization flipped
  them back under their wires. The new orientation check fails on that
  placement (``eco: 7 cells not in the orientation of their rows``) and
  passes on run 22's second ECO database.
* Guard fallback. The second round of this run's second start stopped when
  all bounded attempts for one guard failed (the last method read its
  reach from an empty list). Rerun to just after the guards on the same
  database, the fixed script placed the guard by the exchange of places
  35.3 µm from its place (``wire6368`` moved 97.0 µm), or alone 75.6 µm
  away. The first fix restored the location before the orientation and
  left nine overlaps (DPL-0033), which the order of the final script
  removes.
* Driver buffers on long routed nets (not adopted). A round on the database
  of the trial after run 22, with a ``sg13g2_buf_8`` beside the driver of
  every standard-cell net over its limit at the round's start (one net,
  ``_26795_``), stopped in the incremental global route (GRT-0232). A
  round from the same database without the buffer stopped there too, after
  69 nets, so that database and not the buffer caused the stop, and no
  database of a full run showed it. With ``-allow_congestion`` the driver
  buffer round routed, but detailed routing in its antenna pass refused
  the congested guides (DRT-0352). The buffer also needed its supplies
  connected before it was held, since the global connection leaves held
  cells alone. The slew of ``_26795_`` after routing was therefore not
  measured.

4. Run
======

The run is ``make signoff`` in a fresh clone with an empty build folder.
The clone was made at commit 875296e at 09:58 UTC, and
``make build/flow/tdec/route.odb NUM_CORES=10`` built synthesis to detailed
routing in 1 h 08 min (peak memory 9.3 GB). No stage before the ECO reads
a file that the later commits change. The clone was then moved forward,
and ``make signoff NUM_CORES=10`` ran the ECO stage and everything after
it three times.

* 702fb94, at 11:07: stopped in the first ECO round, once the trial of
  Section 3 had shown the orientation fault.
* ade3766, at 11:12: the first round gave a penalty of 0.214, the second
  stopped in its guard placement (Section 3), and the ECO stage kept the
  first round. The build was stopped after the hand-off views.
* 241057e, at 12:02: the run of this record. From the ECO stage to the
  verdict it took 1 h 53 min (peak memory 12.5 GB).

The global-route stage moved 17 registers from trunk nets to leaves and
left no global cell over capacity after its repair, and detailed routing
ended with 0 violations. The tree differs from run 22's, since the tree
builder's last mirroring pass is not repeatable, so the routed database
started the ECO from a worse point than run 22's (penalty 2.177 against
1.393).

The flow's own timing, in one session per mode and corner on extracted
parasitics (``reports/*_modes.rpt``):

.. code-block:: text

   route   func slow  setup -1.094 (21 ends)   hold -0.556 (72)  slew 17  cap 18  fanout 1
   eco_1   func slow  setup -0.001 (1)         hold -0.087 (9)   slew 2   cap 0   fanout 1
           func fast                           hold -0.023 (1)
   eco_2   func slow  setup  0.113             hold  0.011       slew 2   cap 0   fanout 1
           func typ                            hold  0.003
           func fast                           hold  0.003

   eco: route penalty 2.177
   eco: eco_1 penalty 0.122
   eco: eco_2 penalty 0.030
   eco: eco_3 penalty 0.030   (dropped)
   eco: eco_2 is the ECO database

The first round placed 26 guard buffers within 33.5 µm of their places.
Its legalization, from the third attempt (twice the reach), kept 425 of its
456 repaired cells within the reach and shifted 656 neighbours by up to
55.9 µm. The 31 cells beyond the reach were all cells that the repair had
put on macros or in their keep-outs. The second round padded 4 hold endpoints and placed no guard.
The worst hold misses of the first round were W1 capture registers, whose
clock runs through ``core.W1.capture_gate`` (``sg13g2_slgcp_1``) with
1.645 ns of slew on 261 fF at slow. That gate is left as the tree builder
placed it.

5. Sign-off
===========

.. code-block:: text

   FAIL  electrical   17 of 20 items passed
   PASS  slack        36 of 36 items passed
   FAIL  clocks       16 of 17 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL tdec (not signed off): 27 passed; failed: clocks, electrical; open: record

   slew/func/slow_1p08V_125C fail 2 pins over; worst _61600_/B2 2.724 ns (at most 2.507), _61599_/Y 2.672 ns (at most 2.507)
   pending/capacitance/* fail nothing fails under the pending row tdec:electrical:capacitance/*: remove the row
   pending/slew/* fail nothing fails under the pending row tdec:clocks:slew/*: remove the row
   slew/func/typ_1p20V_25C pass 77.724 ps (at most 150), core.hd_output.read_half$_DFF_PN0_/CLK; 0 of 5601 pins over

The table compares the sign-off figures with run 22's.

=========================== ====================== ======================
Figure                      Run 22                 Run 23
=========================== ====================== ======================
Setup, slow                 +0.021 ns              +0.113 ns
Hold, fast                  +0.001 ns              +0.003 ns
Slew pins over              10                     2
Capacitance pins over       4                      0
Clock pins over 150 ps      1 (214.3 ps)           0 (worst 77.7 ps)
Port skew, ``clk``, slow    0.325 ns               0.352 ns
IR drop, VDD                0.785%                 0.781%
Wire                        3.96 m                 3.94 m
Logic cells, final          46,393                 46,128
=========================== ====================== ======================

Every own check of ``make signoff`` passed (floorplan 53.28%, spare cells
1.48% with the worst cell 112.7 µm from its group, decap, scan 8 of 8,
reset, idle power 4.12%, BIST fault on the final netlist, view checks).
``final.odb`` has the sha256 0996ac4c…b94f and ``final.gds`` 9d970c2d…dbf5c.

6. Next and not checked
=======================

The two slew pins are the misses of the driver buffers added after the run
(commit 9c7d925), which one trial round on this run's second ECO database
removed, and run 24 on this run's routed database too. The global-route stage still legalizes its repaired cells alone,
and the W1 capture gate still drives a long net with 1.6 ns of slew at
slow, which the later rounds' hold padding covers. Why hold repair in the
ECO session reports endpoints met with no netlist change (run 22) was not
looked at again. The layout picture ``runs/tdec_final.png`` is that of this
run's final database.
