=============================================================================
Faille-TDEC Integration Notes
=============================================================================

1. Block
========

``tdec`` is a hardened flat block in IHP SG13G2 with 13 SRAM macros and
30,704 logic cells without buffers, ties and macros at a state-metric width
of 10 bits (width trial, ``runs/17_width_trial.rst``, commit 1f7f838). Its
outline is fixed at RTL freeze, with a die of 2658.24 µm × 2063.88 µm. The
block runs on ``clk`` (100 MHz) and ``llr_clk`` (61.44 MHz), which are
asynchronous to each other. The operation and LLR streams, clocks and
resets enter on the west edge, the hard decisions leave on the east edge, and
the test and BIST pins lie on the south edge. Signals route on Metal2 to
Metal5 inside the block, and the block grid uses Metal1, Metal5 and
TopMetal1. TopMetal2 over the block holds only metal fill, which the chip may
replace, and the fill leaves corridors over the supply taps free for the chip
grid (Section 3.2).

The block is not yet signed off. The physical figures below come from run
21, the clean ``make signoff`` of commit 18f1ba1, unless a figure names
another run. The Faille-TDEC Tapeout Checklist gives every target with its
figure and lists what is still open.

The state register file is internal and needs no action at the chip top. Its
entries are named by BUNDLE words, and the loop buffer returns to the
standard program after ``rst_n`` (Faille-TDEC Interface Specification,
Section 3.4), so a sequencer that sends no BUNDLE word decodes as before.


2. Hand-off views
=================

``make views`` builds every view from the final routed database and the
filled GDS and places them in ``build/flow/tdec/views/``. The first line of
each view names the database by its SHA-256 hash, and the GDS carries the
same text as its library name. The views are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - View
     - File
     - Content
   * - GDS
     - ``tdec.gds``
     - Final layout with metal fill, as checked by DRC and LVS. It equals
       the flow's ``final.gds`` in every record but the library name.
   * - LEF
     - ``tdec.lef``
     - Abstract with signal pins on Metal2 and Metal3, the ten supply taps
       as ``VDD`` and ``VSS`` pins on TopMetal1, Metal1 to Metal5 obstructed
       over the whole die, and TopMetal1 obstructed where its straps are
       drawn (Section 11)
   * - Liberty
     - ``tdec_slow.lib``, ``tdec_typ.lib``, ``tdec_fast.lib``
     - Timing models of the routed block in functional mode, one for each
       corner, each written in a session that loads that corner alone
   * - Netlist
     - ``tdec.v``, ``tdec_pg.v``
     - Final netlist with every instance, physical cells included, and the
       same with supply connections
   * - LVS netlist
     - ``tdec.cdl``
     - SPICE netlist of the final layout, physical cells included. The
       kit's cell and SRAM CDL files are read beside it.
   * - SPEF
     - ``tdec_slow.spef``, ``tdec_typ.spef``, ``tdec_fast.spef``
     - Parasitics of the final layout, the nominal extraction with its
       capacitance times 1.12, 1.00 and 0.88
   * - SDC
     - ``tdec_MODE_CORNER.sdc`` for ``func`` and ``shift`` at ``slow``,
       ``typ`` and ``fast``
     - Constraints of each mode as timed after the clock tree, written by
       ``write_sdc`` and reading no other file (Section 5)
   * - Spare-cell map
     - ``spare_map.txt``
     - Every spare group with its position, and every spare cell with its
       master, position and the net on each pin (Section 10)

``make view-checks`` reads each view back against the database that its
first line names, and is one of the own checks of ``make signoff``. The
checks are listed below. A check that cannot read a file, a line or the
sign-off report fails.

=================================== =====================================================================
Script                              Compares
=================================== =====================================================================
``scripts/check_pin_views.py``      LEF and GDS pins with the DEF: name, direction, layer, rectangle,
                                    side, die size; the GDS beyond its library name with ``final.gds``
``scripts/check_liberty_view.tcl``  Setup and hold of every input at one corner with the timer on the
                                    final database and that corner's SPEF
``scripts/check_sdc_views.py``      Worst setup and hold slack of each mode view at each corner with the
                                    sign-off report of the same database
``scripts/check_netlist_views.tcl`` Instance and net counts of both netlists and the CDL, and the routed
                                    signal nets and capacitance scale of each SPEF
=================================== =====================================================================

``make view-faults`` plants one fault for each check in a copy of the views
(``tests/views/view_faults.sh``) and fails unless every check catches its
fault. The IR-drop figures and the checklist results are taken from the
sign-off report of the final run (``build/signoff/tdec/report.json``).


3. Pins and supply taps
=======================

3.1 Signal pins
---------------

Every signal pin lies on the die edge with its side given by its data flow.
West and east pins are 0.72 µm × 0.20 µm on Metal3, and south pins are
0.20 µm × 0.72 µm on Metal2. The pins are listed below by side, with the
range of their centres along the edge in the final database of run 21.

====== ========= =================================================== =====================
Side   Layer     Pins                                                Centres (µm)
====== ========= =================================================== =====================
West   Metal3    ``op_valid``, ``op_ready``, ``op_data[63:0]``       y 908.88 to 1,154.58
West   Metal3    ``llr_tvalid``, ``llr_tready``, ``llr_tlast``,      y 906.78 to 1,114.68
                 ``llr_tdata[47:0]``
West   Metal3    ``clk`` (1,158.78), ``rst_n`` (1,156.68),           y 934.08 to 1,158.78
                 ``llr_clk`` (934.08), ``llr_rst_n`` (1,034.88)
East   Metal3    ``hd_tvalid``, ``hd_tready``, ``hd_tlast``,         y 994.98 to 1,068.48
                 ``hd_tuser``, ``hd_tdata[31:0]``
South  Metal2    ``scan_out[7:0]``, ``scan_in[7:0]``                 x 25.92 to 61.92
South  Metal2    ``test_mode``, ``scan_en``, ``bist_start``,         x 467.52 to 477.12
                 ``bist_done``, ``bist_fail``
====== ========= =================================================== =====================

The LEF carries no antenna values, so the top protects its own nets into
these pins.

3.2 Supply taps
---------------

The supply enters at ten block pins on TopMetal1, five for each rail, along
the north and south edges. Each pin is a 10 µm × 10 µm square at the die
edge, at one end of a 10 µm TopMetal1 strap of its rail that runs from die
edge to die edge. Each position near a sixth of the die width carries one
strap of each rail, 2 µm apart, so a pin lies 1 to 11 µm off its sixth. The
pin centres of run 21's final database are listed below.

====== ====== ============= =============================
Rail   Edge   Position      x of the pin centre (µm)
====== ====== ============= =============================
VDD    north  1/6, 3/6, 5/6 444.04, 1,330.12, 2,216.20
VDD    south  2/6, 4/6      887.08, 1,773.16
VSS    south  1/6, 3/6, 5/6 432.04, 1,318.12, 2,204.20
VSS    north  2/6, 4/6      875.08, 1,761.16
====== ====== ============= =============================

The chip's TopMetal2 lands on a tap with TopVia2 cuts placed inside the
10 µm square, from a TopMetal2 strap of the same rail that covers the square.
Vias are placed on the pins only. The strap beyond the pin is an obstruction
in the LEF, and the block's IR drop was measured with the grid fed at the
pin centres alone.

The macros' ``VDD!`` and ``VDDARRAY!`` pins are connected to VDD and their
``VSS!`` pins to VSS inside the block.

The block draws no TopMetal2 shapes other than metal fill, which lies on the
kit's TopMetal2 fill layer (134/22). The fill keeps one corridor over each
tap position free over the whole height of the die, so that the chip's
TopMetal2 straps can cross the block over the taps and land on them without
removing fill. A corridor spans the two tap pins of its position and 4 µm on
each side, the fill's own space to TopMetal2 (the layout rules ask 3 µm for
TopMetal2 fill, rule TM2Fil.c). Every corridor is therefore 30 µm wide, and
it holds the chip's two straps of its position at the width of their pins,
2 µm apart. The fill script finds the pins in the layout and derives the
corridors from them. The corridors of the run 21 layout are listed below.

======== ============================
Position x of the corridor (µm)
======== ============================
1/6      423.04 to 453.04
2/6      866.08 to 896.08
3/6      1,309.12 to 1,339.12
4/6      1,752.16 to 1,782.16
5/6      2,195.20 to 2,225.20
======== ============================

The chip's fill flow may remove the block's TopMetal2 fill and fill the
block's area again with its own, provided it keeps the corridors that its
straps need and meets the TopMetal2 density rules. With the block's fill,
TopMetal2 covers 33.97% of the die against the minimum of 25% (rule TM2.c),
as read by the sign-off density check on the layout of run 21.

3.3 Static IR drop
------------------

The specification allows a static drop of 2% per rail at 1.25 times the
power of the sustained decode workload. The drop of a resistive grid scales
with its current, so the block holds 2% / 1.25 = 1.6% at the workload's
power, and sign-off checks that figure with the grid fed at the ten taps.
The drops listed below were measured in run 21 at the workload's power of
71.6 mW.

====== ============ ============ =====================
Rail   Drop         Drop         At 1.25 times power
====== ============ ============ =====================
VSS    8.11 mV      0.676%       0.845%
VDD    6.91 mV      0.576%       0.720%
====== ============ ============ =====================

The drop of the chip grid up to the taps adds to the block's drop, so the 2%
is shared between the two levels. The block's limit of 1.6% takes the whole
of it, and the chip's share is what the block leaves. With the figures of
run 21 that is 2% − 0.85% = 1.15% at 1.25 times the workload's power.


4. Clocks
=========

The block has two clocks, asynchronous to each other. Their periods and the
insertion delay of the block's tree are listed below. The insertion delay is
the mean clock arrival at the registers of each clock at each corner, as
sign-off measured it in run 21. The tree holds 66 register clock gates
(Faille-TDEC Specification, Section 7.2).

============= ============ ============ =========== =========== ===========
Clock         ``func``     ``shift``    Slow        Typical     Fast
============= ============ ============ =========== =========== ===========
``clk``       10.000 ns    40 ns        3.450 ns    2.193 ns    1.487 ns
``llr_clk``   16.276 ns    40 ns        1.010 ns    0.645 ns    0.434 ns
============= ============ ============ =========== =========== ===========

Port registers lie within 0.33 ns of the mean arrival (0.322 ns for ``clk``
at slow, run 21).
The Liberty models give each clock pin its minimum and maximum tree delay
(``min_clock_tree_path`` and ``max_clock_tree_path``), and a chip tree that
balances to the block's port registers must use the model of the corner that
it times.


5. Modes and constraints
========================

5.1 Modes
---------

The block has two modes. Their settings are listed below.

======== ============= =========== ============== ============== =============
Mode     ``test_mode`` ``scan_en`` ``clk``        ``llr_clk``    Port budgets
======== ============= =========== ============== ============== =============
func     0             0           10.000 ns      16.276 ns      Section 6
shift    1             1           40 ns          40 ns          10 ns in/out
======== ============= =========== ============== ============== =============

``test_mode`` and ``scan_en`` are static pins. The functional mode is entered
by holding both at 0 before the resets are released. Shift is entered by
setting both to 1 while the clocks run, with ``rst_n`` and ``llr_rst_n`` held
at 1 and ``bist_start`` at 0, and it is left by returning both to 0 and
applying ``rst_n`` and ``llr_rst_n`` for their minimum length, because the
shift leaves every flop in an arbitrary state.

5.2 Mode constraints
--------------------

``test_mode`` and ``scan_en`` are fixed by case analysis in both modes, and
shift also fixes the resets and ``bist_start``. Setup uncertainty is 0.3 ns
and hold uncertainty 0.05 ns. Timing is signed off at ``slow_1p08V_125C``
for setup and hold with 5% OCV, and at ``fast_1p32V_m40C`` for hold. The
clock-domain crossings are bounded by a maximum delay of at most 10 ns that
ignores clock latency, with the hold check removed. The two clocks are not
placed in clock groups, because a clock group would remove these bounds. The
chip-level SDC should keep them in the same form.

Each port budget refers to the register whose clock arrives nearest the mean
arrival of its clock at the corner being timed, so the reference register
differs from corner to corner. Each mode therefore has one SDC view for each
corner, written in a session of that corner with the functional or shift
constraints of ``constraints/``. Each view names its reference pins and
every exception explicitly and sources nothing. Read into a fresh session with
the final database and the SPEF of its corner, each view gave the sign-off
slack of run 21 within 0.02 ps, as ``make view-checks`` showed on that
database.

5.3 Timing models
-----------------

The Liberty models are written from the functional constraints without
``set_driving_cell``, so that the top counts its own drivers once. The model
writer leaves out clock uncertainty and the OCV derates, and the top applies
its own. The setup arcs of ``rst_n``, ``llr_rst_n`` and ``bist_start`` are
plain setup checks at the synchronizers' first stages, not the 10 ns bound
of the SDC, and these pins have no hold arc. The top must keep their bounds
as set_max_delay in its own SDC.


6. Port budgets and loads
=========================

The functional budgets are listed below. The input and output delays are the
time taken outside the block, measured from the mean clock arrival at the port
registers. The minimum external delay is 0 ns for every port.

=========================== =========== ============ ============ ========
Ports                       Clock       Input delay  Output delay Load
=========================== =========== ============ ============ ========
``op_*``                    ``clk``     4.0 ns       4.5 ns       10 fF
``llr_*``                   ``llr_clk`` 7.0 ns       7.5 ns       10 fF
``hd_*``                    ``clk``     5.0 ns       5.5 ns       20 fF
Test, BIST and reset pins   ``clk``     4.0 ns       4.5 ns       10 fF
``scan_in[7]``,             ``llr_clk`` 4.0 ns       4.5 ns       10 fF
``scan_out[7]``,
``llr_rst_n``
=========================== =========== ============ ============ ========

The driver is ``sg13g2_buf_4``. The east edge carries 20 fF because its route
crosses the die to the CRC and HARQ block. In shift mode every port has 10 ns
of input and output delay and a 10 fF load. Every output is driven from a
register, and every input of a handshake lands in a register next to its pin,
so the chip top sees one register-to-pin path on each port. The asynchronous
inputs are covered in Section 7.


7. Asynchronous inputs and resets
=================================

7.1 Asynchronous inputs
-----------------------

The inputs that are asynchronous to their clock are listed below with their
synchronizers. Each synchronizer is two flops on the ungated clock of its
domain.

================ ========================== ===================================================
Input            Synchronized on            Note
================ ========================== ===================================================
``rst_n``        ``clk`` and ``llr_clk``    Bypassed in test mode
``llr_rst_n``    ``clk`` and ``llr_clk``    Bypassed in test mode
``bist_start``   ``clk``                    Rising edge requests BIST
``llr_*``        ``llr_clk`` (synchronous)  Crosses to ``clk`` inside the block through the FIFO
================ ========================== ===================================================

``test_mode`` and ``scan_en`` are static in each mode and are not
synchronized. They must not change while the block is in functional
operation.

7.2 Reset sequencing
--------------------

Both clocks must run while a reset is asserted, because each reset is taken
on clock edges. At power-up, both resets are held low for at least 70 ns after
both clocks run, and may then be released in either order. Each reset may
also be asserted alone at any time for at least 70 ns. The length is set by
four ``llr_clk`` periods (65.1 ns) and the synchronizers' margins, as derived
in the Faille-TDEC Specification, Section 6.2. ``rst_n`` clears the
whole block, and ``llr_rst_n`` clears only the LLR path and aborts a load in
progress. The outcome at the ports, including a block in flight, is given in
the Faille-TDEC Interface Specification, Section 7.

The following points concern the chip top:

* After ``rst_n`` the configuration is invalid, so the sequencer must send a
  CONFIG word before the first LOAD.
* A LOAD whose block is aborted by ``rst_n`` receives no output at all, while
  one aborted by ``llr_rst_n`` receives one error beat.
* After ``llr_rst_n`` the demapper must restart at the beginning of a code
  block.
* ``op_ready`` rises within four ``clk`` edges after the release of
  ``rst_n``, and ``llr_tready`` within four ``llr_clk`` edges after the LLR
  side's release.


8. Scan
=======

Full scan uses 8 chains, inserted by the flow. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 hold the ``clk`` flops and
are balanced in length, and chain 7 holds the ``llr_clk`` flops. No chain
crosses a clock domain. In the RTL ``scan_in`` is unused and ``scan_out`` is
tied low. The flow swaps the scan flops in at the floorplan and stitches the
chains by placement after the spare cells are placed. The flow writes the
chains, flop by flop, to ``scan_chains.txt``, and ``make scan-shift``
shifts a pseudo-random sequence through every chain of the final netlist.
The chain lengths that the scan stage of run 21 stitched are listed below,
5,475 scan flops in all, and every chain shifted through on the final
netlist of that run (``make scan-shift``).

================= ============= ========
Chains            Clock         Flops
================= ============= ========
0, 2, 4, 6        ``clk``       716 each
1, 3, 5           ``clk``       717 each
7                 ``llr_clk``   460
================= ============= ========

For shift, ``test_mode`` and ``scan_en`` are held at 1, ``rst_n`` and
``llr_rst_n`` at 1, ``bist_start`` at 0, and both clocks run at up to
25 MHz. ``test_mode`` opens the root clock gate and bypasses the reset
synchronizers, so that the reset pins act on the flops directly. ``scan_en``
opens the register clock gates. The SRAM macros are not on the chains and are
tested by BIST.


9. Memory BIST
==============

BIST is run from the chip top as follows.

1. Raise ``bist_start`` for at least 20 ns, then lower it.
2. Wait for ``bist_done`` to rise. A run takes 10,259 to 10,260 ``clk``
   cycles (measured by the testbench, ``test=bist``, commit 1f7f838) after
   any block in flight has completed.
3. Read ``bist_fail``, which is 1 when any macro failed.

``op_ready`` is low while BIST is pending or running, so the sequencer cannot
start a block meanwhile. BIST overwrites the macros but not the configuration,
and the next block decodes normally without a new CONFIG.


10. Spare cells
===============

The flow places spare-cell groups on a 160 µm grid over every cell row, the
channels beside the macros included, so that every point of every row lies
within 114 µm of a group and every cell within the 120 µm reach. A group is
one run of six cells on one row: one ``sg13g2_dfrbpq_1``, one
``sg13g2_nand2_1``, one ``sg13g2_nor2_1``, one ``sg13g2_mux2_1`` and two
``sg13g2_tielo`` cells, 96.16 µm² in all. Every input is tied low. After the
clock tree is built, the spare flop's clock moves to the leaf net of the
nearest register whose leaf has room under the fanout limit of 8. The
groups are fixed in place, and the gates and their ties are marked
``dont_touch``. A group is named ``spare_X_Y`` after the position of its
centre in µm. The grid and the group size are derived in the Faille-TDEC
Specification, Section 11.4.

The flow writes the spare-cell map (``spare_map.txt``), listing each cell with
its master, group and position. The figures of the spare-cell check on the
final database of run 21 are listed below.

=============================== ================================
Item                            Run 21
=============================== ================================
Groups                          126, all on the grid, 96.16 µm²
Spare area                      12,116.6 µm²
Share of the final logic        1.48% of 818,933 µm²
Worst row point to a group      112.8 µm
Worst logic cell to a group     112.7 µm
=============================== ================================


10.1 Spare-cell map
-------------------

``spare_map.txt`` is written from the final database. After its header
line it holds comment lines starting with ``#``, one ``group`` line for each
group and one ``cell`` line for each spare cell, with fields separated by
blanks. The fields are listed below. Coordinates are in µm from the block
origin.

========= ==================================================================
Line      Fields
========= ==================================================================
``group`` Group name, x and y of the mean of its cell centres, cell count
``cell``  Group name, instance, master, x and y of the cell's lower-left
          corner, orientation, then ``PIN=NET`` for every signal pin
========= ==================================================================

A pin whose net is ``-`` is unconnected. The inputs of a spare cell are on
one of the group's tie nets (``spare_X_Y_low_1`` and ``spare_X_Y_low_2``),
the flop's ``CLK`` is on the nearest clock-tree leaf, and the outputs are
unconnected while the cell is unused. The present grid gives 126 groups of
six cells, 756 cells in all. The example below is taken from the map of run
13, whose earlier groups held seven cells, and shows the format only.

.. code-block:: text

   group spare_0_0        45.463     33.210   7
   cell  spare_0_0    spare_0_0_nand2_2        sg13g2_nand2_2       46.080     30.240 MX  A=spare_0_0_low_2 B=spare_0_0_low_2 Y=-

10.2 Use in an ECO
------------------

A metal-only ECO picks the nearest free spare of the master that it needs,
moves its inputs from the tie net to the new nets and connects its output.
The cells stay where they are, so only the wiring changes. The spare gates
and their tie nets are marked dont-touch in the database, and the ECO clears
the mark first. The spare flops are not marked, because the clock-tree
builder stops on a dont-touch flop. The Tcl below, run in
OpenROAD on the final database, takes the free ``sg13g2_nand2_1`` nearest to
(1200, 800) µm and connects it to the nets ``fix_a``, ``fix_b`` and
``fix_y`` of the change.

.. code-block:: tcl

   read_db final.odb
   set block [ord::get_db_block]

   set best {}
   set stream [open views/spare_map.txt]
   while {[gets $stream line] >= 0} {
     if {[lindex $line 0] ne "cell" || [lindex $line 3] ne "sg13g2_nand2_1"} continue
     if {[lsearch [lrange $line 7 end] Y=-] < 0} continue
     set distance [expr {hypot([lindex $line 4] - 1200.0, [lindex $line 5] - 800.0)}]
     if {$best eq "" || $distance < [lindex $best 0]} {
       set best [list $distance [lindex $line 2]]
     }
   }
   close $stream

   set spare [$block findInst [lindex $best 1]]
   $spare setDoNotTouch 0
   foreach {pin net} {A fix_a B fix_b Y fix_y} {
     set term [$spare findITerm $pin]
     if {[$term getNet] ne "NULL"} {
       [$term getNet] setDoNotTouch 0
     }
     $term disconnect
     $term connect [$block findNet $net]
   }

The touched nets are then routed again incrementally (``global_route
-start_incremental``, removal of their old wires, ``global_route
-end_incremental`` and ``detailed_route``), and the views and the sign-off
are run on the new database. A spare whose output drives a net counts as
logic from then on, and the map written from the new database lists it with
that net.


11. Known limits
================

The limits and caveats known at this stage are listed below.

* The block is not yet signed off. Run 21 misses hold by 0.004 ns at the
  fast corner on one endpoint (``core.E0.read_address[4]`` to
  ``core.E2.memory/A_ADDR[4]``), the input slew limit on eight data pins of
  ``W2`` and ``W3`` (worst 1.231 ns against 0.595 ns at slow), the output
  load limit on two read-data pins of ``W1`` and ``W2`` (worst 86.0 fF
  against 64 fF), and the clock slew limit on one clock pin (317 ps against
  150 ps at typical). The views of that build carry these misses.
* The fast corner is ``fast_1p32V_m40C``, but the kit's SRAM views go to
  ``fast_1p32V_m55C`` only, so the fast timing and the fast model use the
  m55C SRAM views beside the m40C cells. Only the nominal extraction rules
  exist, so the slow and fast parasitics are its capacitance times 1.12 and
  0.88.
* The Liberty models carry no uncertainty and no OCV derate, and the setup
  arcs of ``rst_n``, ``llr_rst_n`` and ``bist_start`` do not hold their
  10 ns bounds (Section 5.3).
* The LEF obstructs Metal1 to Metal5 over the whole die, because the GDS
  fills every free area of them. TopMetal1 is obstructed only where its
  straps are drawn, but the GDS also holds TopMetal1 fill between them, so
  the chip must not route TopMetal1 over the block.
* Load, decode and output run in series. The rate is 14.3 Mbit/s for
  6,144-bit blocks at six iterations, including the load, from 38,040
  decode cycles measured by the testbench (``test=workload``, commit
  1f7f838).
* The hardware does not check that f1 and f2 form a QPP permutation. Invalid
  coefficients give undefined hard decisions with correct framing.
* ``bist_fail`` covers all 13 macros together and does not name the failing
  macro. A mutant that holds macro ``W2`` out of BIST survives the main
  testbench. The faulty-macro run (``make bist-fault-final``) forces a read
  fault into each macro in turn and catches it, and on run 21's final
  netlist every macro failed BIST under its fault.
* The two-port macros are tested through port A. Their port B is exercised
  only in functional use.
* Only shift is constrained as a test mode. Capture cycles are not
  constrained as a mode of their own and should be applied at the shift
  frequency.
* The ``llr_clk`` domain (the FIFO write side) is not behind the root clock
  gate, so it draws power while ``llr_clk`` runs. The idle-power target is
  judged at the typical corner only.
