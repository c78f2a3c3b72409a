=============================================================================
Run 22: Guard buffers, hold padding and the global-route repair
=============================================================================

1. Causes traced on run 21's databases
======================================

Each miss of run 21 was traced on that run's own databases, kept in a
build folder outside the repository.

* Slew at the W2 and W3 data inputs. The buffer that drives
  ``core.W3.memory/A_DIN[12]`` (``load_slew6429``) was made by the
  electrical repair of the placement stage, which split the write-data net
  of bit 12 between W1 and W3 and left the new buffer beside W1's pin, in
  the W0 to W1 channel (656, 971) µm, 354 µm from W3's pin behind two
  macros. The ECO rounds did not move it.
* Load at the W1 and W2 read-data outputs. The ECO's own repair put the
  first buffer of ``core.W1.memory/A_DOUT[25]`` (``wire12621``) at the
  channel's mouth, 366 µm along the wire from the pin.
* Room. The rows of the W0 to W1 channel in front of the pins were 90%
  full of logic at the end (registers 37% of the placeable rows, clock and
  delay buffers 12%, electrical repair buffers 17%, hold buffers 6%); the W2
  to W3 channel was at 83%. At placement both were at about 50%. A buffer
  asked for in front of ``A_DOUT[25]`` found its nearest free site 239 µm
  away.
* Hold at ``core.E2.memory/A_ADDR[4]``. In the ECO session,
  ``repair_timing -hold`` reported the endpoints of its round met without
  adding a buffer or resizing a cell: on the first ECO database of the
  trials, W0's data input went from -0.048 ns to +0.369 ns and E2's address
  input from -0.005 ns to +0.077 ns (``Buffers 0``, ``Resized 0``). Passes
  after it therefore do not read the extracted timing.
* Clock slew at ``core.W1.write_data[26]``. The tree builder's own wire
  repair (``-repair_clock_nets``) put ``wire8257`` on a trunk net that also
  clocked that register, 778 µm from it; the tree stage's moves take only
  the builder's ``clkbuf`` cells.

2. Changes
==========

All changes are in the flow; the RTL, the constraints and every stage up
to the tree are those of run 21.

* Guard buffers (``flow/repair.tcl``, ``guard_macro_pins``; called in each
  ECO round). After a round's repair, every macro pin that the electrical
  check reports over its limit (the SRAM views with input slew limits
  scaled by 0.75, as the repair reads them) gets a buffer of its own, 4 µm
  outside the keep-out in front of the pin: an input pin is then driven
  from there, and an output pin drives only the buffer. The misses are
  read before hold repair, on the extracted parasitics.
* Placement of added cells (``place_added_cells``). Guard buffers are
  legalized one at a time, every other cell held, within 60 µm along and
  12 µm across the rows of their place. A guard with no free site there
  takes the place of the nearest cell at least as wide that drives or loads
  no macro, clock or port and has 1 ns of setup slack at its outputs, and
  that cell goes to the nearest free sites.
* Hold padding (``pad_hold_endpoints``). In the ECO rounds after the first,
  each endpoint under the hold margin (0.03 ns) at slow or fast, read
  before hold repair, gets a delay cell ahead of its pin
  (``sg13g2_dlygate4sd1_1`` for a shortfall under 0.1 ns, else
  ``sg13g2_dlygate4sd3_1``) where its setup slack keeps 1 ns.
* Registers on clock trunks (``rehang_trunk_registers``, at the start of
  the global-route stage). A register on a net that also drives clock
  buffers, more than 120 µm from that net's driver, moves to the nearest
  leaf of the same clock source whose driver lies within 120 µm (17
  registers on run 21's tree, ``core.W1.write_data[26]`` 29 µm from its
  new leaf driver).
* Global-route stage (``flow/groute.tcl``). The repaired placement is
  routed again in full with congestion allowed, the cells left over
  capacity are counted from the congestion report, and the stage stops if
  more than 20 remain. Where any remain, the antenna repair is left to the
  detailed-routing stage.

3. Trials
=========

The trials ran on run 21's databases in build folders outside the
repository, with 4 to 8 threads.

* Guards on run 21's second ECO database, with its extracted parasitics:
  22 guards (20 slew, 2 load), three of them placed by taking another
  cell's place (``hold11403`` moved 229.7 µm, ``_50390_`` 116.2 µm,
  ``wire8273`` 84.4 µm); every guard then lay within 50.4 µm of its place.
  Without the exchange, the guard of ``A_DOUT[25]`` lay 239 µm away.
* First ECO round on run 21's route database with the guards, and the
  padding read after hold repair (1 endpoint; commit 34ba122, 6 threads),
  timed by the flow in one session per view:
  setup +0.033 ns, hold -0.048 ns at slow (4 endpoints), slew 4 and
  capacitance 2 pins at slow, penalty 0.129 (run 21's first round: setup
  +0.085, hold -0.058, slew 7, capacitance 3, penalty 0.169). The load
  misses at ``A_DOUT[25]`` and ``A_DOUT[13]`` remained, since the repair's
  estimate before routing had them met.
* The same round with hold padding ahead of hold repair (5 threads): 109
  delay cells, then setup -0.098 ns, hold -0.060 ns at slow, 5 slew pins
  (one of them ``core.W0.memory/A_DIN[21]`` at 1.87 ns, behind a delay
  cell placed far from its pin), penalty 0.240. The first round therefore
  does not pad.
* Hold repair's view. In an ECO session on the first trial database,
  ``repair_timing -hold -hold_margin 0.03`` reported 14 endpoints, then
  ``Buffers 0``, ``Resized 0`` and a final WNS of +0.030 ns, and the slacks
  read after it had moved (W0 ``A_DIN[60]`` from -0.048 to +0.369 ns, E2
  ``A_ADDR[4]`` from -0.005 to +0.077 ns) with no change to the netlist.
  Reading the SPEF files again after it gave a third set of figures
  (+0.169 and +0.222 ns) and 1,210 unannotated drivers. The cause was not
  found.
* Trunk registers in the tree stage (first form of the change): the
  global-route stage that followed did not end. Its incremental route
  after the repair ran for more than 35 minutes in FastRoute's maze router
  on one thread, on two tree databases (6 and 14 threads), and on a third
  that differs from run 21's only in one mirrored cell (10 threads). The
  full route of the same repaired placement (without
  ``-allow_congestion``) ended in 4 minutes with GRT-0116: three global
  cells one track over capacity on Metal3 and Metal5 at the east end of the
  W0 to W1 channel, around (1282 to 1296, 929 to 1051) µm. The incremental
  route had been trying to clear them.
* Full capacity at the column's mouths
  (``set_global_routing_region_adjustment`` with 0.0 on Metal3 and Metal5):
  the router reported derated resources of -934% and -973%, ten times the
  layers' capacity, and the first global route needed more than 34 extra
  iterations; the change was taken out again.
* Trunk registers in an ECO round (second form): ``repair_design`` stopped
  with EST-0104 (inconsistent parasitics state), since the connections were
  changed under the open incremental route.

4. Run
======

The run is ``make signoff NUM_CORES=10`` in a fresh clone with an empty
build folder. The clone was made at commit bf82fe0 at 05:20 UTC, and
synthesis ran on it; its inputs (RTL, SDC, ``flow/config.mk``) are the
same at every later commit. The clone was then moved forward, and the
stages after synthesis were run again by their content stamps: from the
floorplan on at 06:16 (commit 3992193, whose ``flow/repair.tcl`` and
``flow/settings.tcl`` every stage reads), and from the global-route stage
on at 06:58 (commit 073a916). Commit c651370, which changes only
``flow/eco.tcl``, was taken before the ECO stage began. Every stage thus
ran on the content of commit c651370. The last ``make signoff``
invocation, from the global-route stage to the verdict, took 2 h 31 min
on ten threads (peak memory 12.1 GB). The floorplan, power grid,
placement, spare and scan databases equal run 21's byte for byte; the tree
stage's log differs from run 21's only in the count of its final mirroring
pass (18,769 cells mirrored against 18,770), and its database differs.

Earlier starts were stopped, and their fixes make up commits a8ff184 to
073a916 (Section 3). Two starts in a first clone, at 04:23 (34ba122, 14
threads) and 04:44 (a8ff184), stopped in the incremental route after the
global-route repair, and that clone was replaced by the one above. In it,
the start of 05:20 (bf82fe0) stopped there too; the start of 06:10
(3c6207d) was stopped as its global-route stage began, to take 3992193; the
start of 06:16 (3992193) stopped in the antenna repair's incremental route,
and that of 06:47 (92641e7) in the first global route with the region
capacity setting.

The global-route stage moved 17 registers from trunk nets to leaves,
repaired on the global routes, routed the repaired placement again in full
with 3 global cells left over capacity, one track each, at the east end
of the W0 to W1 channel again (around (1282 to 1296, 922 to 1073) µm), and left
the antenna repair to detailed routing. Detailed routing then found 279
antenna violations, inserted 534 diodes over two passes and ended with 0
routing violations and 0 antenna violations.

The flow's own timing, in one session per mode and corner on extracted
parasitics (``reports/*_modes.rpt``):

.. code-block:: text

   route   func slow  setup -0.538 (18 ends, TNS -3.17)   hold -0.342 (74)  slew 19  cap 16  fanout 5
           func typ                                      hold -0.230 (74)
           func fast                                     hold -0.165 (86)
   eco: route penalty 1.393

Against run 21, detailed routing started from -0.538 ns of setup instead
of -1.314 ns and from a penalty of 1.393 instead of 2.172.

.. code-block:: text

   eco_1   func slow  setup  0.002                        hold -0.048 (6)   slew 10  cap 3   fanout 4
           func typ                                      hold -0.002 (2)
           func fast                                     hold  0.001
   eco_2   func slow  setup  0.021                        hold  0.047       slew 10  cap 4   fanout 4
           func typ                                      hold  0.053
           func fast                                     hold  0.001
   eco_3   func slow  setup  0.032                        hold  0.043       slew 11  cap 3   fanout 4

   eco: route  penalty 1.393  kept
   eco: eco_1  penalty 0.219  kept
   eco: eco_2  penalty 0.180  kept
   eco: eco_3  penalty 0.180  dropped
   eco: eco_2 is the ECO database

The first round put 22 guard buffers (one by taking the place of
``hold9940``, which moved 203.9 µm), the second padded 10 hold endpoints
and put 3 guards, and the third found nothing to pad or guard. Hold is met
at every corner from the second round on. The fanout figures count the
antenna diodes on clock nets, as in run 21.

The slew misses that the flow reports at slow after the second round are
standard-cell pins over the library's 2.507 ns: seven loads and the driver
of ``net3327``, which ``input3328`` (``sg13g2_buf_1``) drives from the
``test_mode`` port to seven loads over 1.1 mm (``root_gate.gate/SCE`` 2.67
ns), and the output and load of ``_61604_`` (2.54 and 2.59 ns). The ECO's
electrical repair runs with ``test_mode`` held at 0 by case analysis and so
does not see ``net3327``. The load misses are read-data outputs of W0 and
W1 (``core.W0.memory/A_DOUT[29]`` 0.24 pF). The guards are made from the
misses read after the round's electrical repair, and that repair's
estimate of the nets that it had just buffered had these met; after
routing they were over again.

5. Sign-off
===========

The sign-off command and the own checks then ran on the final database
(``final.odb`` sha256 5b82d390…0738, 46,393 logic cells, 823,064.5 µm²).
Their verdicts read as follows.

.. code-block:: text

   PASS  lock, design, size, structure, bench (16 of 16), crossings, placement,
         equiv, parasitics, corners, antenna, coverage, constrained,
         exceptions, sdc, grid, gatesim (24 of 24), power, macros, ir,
         routing, mutants, lvs (13 of 13), rtl, drc (3 of 3), goals
   FAIL  slack        36 of 37 items passed
   OPEN  electrical   11 of 19 items passed
   OPEN  clocks       14 of 16 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL tdec (not signed off): 26 passed; failed: slack; open: clocks, electrical, record
   fail pending/hold/*: nothing fails under the pending row tdec:slack:hold/*: remove the row
   fail slew/func/slow_1p08V_125C: 10 pins over; worst root_gate.gate/SCE 2.673 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst core.W0.memory/A_DOUT[29] 235.3 fF (at most 64)
   fail slew/func/typ_1p20V_25C: 214.27 ps (at most 150), core.W0.rdata[29]$_DFF_PN0_/CLK; 1 of 5601 pins over
   pass drop/VSS 0.67158 % (at most 1.6), 8.06 mV; drop/VDD 0.78467 % (at most 1.6), 9.42 mV at 71.63 mW
   pass port_skew/func/slow_1p08V_125C/clk 0.3245 ns (at most 0.5)

The own checks all passed: floorplan (53.28%), spares (1.48% of 819,711 µm²
of logic, groups of 96.16 µm², worst 112.7 µm), decap, scan shift (8 of 8),
reset, idle power (4.12%), faulty-macro BIST and the view checks.

The slack check's only failure is the pending row of run 21's hold miss,
which no longer fails: hold and setup are met in both modes at every
corner. The row is removed from ``signoff/pending`` after the run.

================================ ======================== ========================
Item                             Run 21                   Run 22
================================ ======================== ========================
Setup, slow                      met                      met
Hold                             -0.004 ns, 1 endpoint    met
Slew pins over (slow)            8 (4 at macro pins)      10, none at a macro pin
Capacitance pins over (slow)     2                        4
Clock pins over 150 ps           1, 317.0 ps              1, 214.3 ps
ECO penalty of the kept round    0.114                    0.180
Final logic cells                45,975                   46,393
Idle power                       4.13%                    4.12%
================================ ======================== ========================

6. Remaining misses and next fixes
==================================

* Slew on ``net3327`` (``test_mode`` to seven loads). The ECO's
  electrical repair runs with ``test_mode`` held at 0 by case analysis, so
  it does not buffer the net. Releasing ``test_mode`` for the electrical
  repair alone (timing repair keeps it held) was tried on run 22's first
  ECO database: the round's repair buffered one more net (26 buffers in 51
  nets against 25 in 50), and after routing the flow read 2 slew pins at
  slow instead of 10, setup +0.101 ns, hold met, penalty 0.100 against
  0.180.
* ``core.W0.rdata[29]``. The second ECO round resized the register, and
  the legalization of the resized cell, with every unchanged cell held,
  found its nearest free site in the W2 to W3 channel, 460 µm away behind
  W1 and W2. That one move gives the load miss of 235.3 fF at
  ``core.W0.memory/A_DOUT[29]`` and the clock miss of 214.3 ps. The same
  happened to ``_61604_`` or its load ``_61605_``. Resized cells are not yet
  kept within a reach of their places as the guards are.
* Load at W1's read-data outputs. The guards are made from the misses read
  after the round's electrical repair, whose estimate had these met.
  Making the guards from the misses read at the start of the round, on the
  extracted parasitics, was tried on run 22's second ECO database together
  with ``test_mode`` free during electrical repair and the fixed exchange
  below (4 load guards, all placed by taking another cell's place, the
  displaced cells moving 58 to 204 µm). After routing, the flow read setup
  +0.094 ns, hold -0.001 ns at fast on 1 endpoint, 3 slew pins at slow
  (``core.W1.memory/A_BIST_ADDR[3]`` 0.69 ns against 0.60, and the
  ``_61604_`` pair) and no capacitance pin over, penalty 0.071 against
  0.180.
* The exchange of places had a fault: it took the victim's origin, which
  for a mirrored row is not its lower left corner, and set the guard's
  location from it, so a guard could overlap its neighbour, and a victim
  left as it was could stay where the guard went. In the run both
  exchanges landed legal; in the trial above the first form stopped with
  DPL-0033. The exchange now takes locations and starts the victim from the
  guard's place.

The release of ``test_mode`` for the electrical repair and the fixed
exchange (commit aa46549) and the guards made at the start of each round
(the commit after it) follow the run (Section 4 names the run's commit);
no full run has used them, and the trials' hold figure at fast (-0.001 ns)
shows that one round alone does not close them.

7. Not checked
==============

The release bars were not run (``signoff run --release``), since the main
bench alone catches 25 of 30 mutants against 26. No run with ``--record``
was made, because the run did not pass. The trials of Sections 3 and 6 ran
single ECO rounds in build folders outside the repository, and their
timing is the flow's own, not the sign-off command's.
