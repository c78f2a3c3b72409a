=============================================================================
Faille-TDEC Integration Notes
=============================================================================

1. Block
========

``tdec`` is a hardened flat block in IHP SG13G2 with 13 SRAM macros and
30,700 logic cells without buffers, ties and macros (sign-off size check,
run 29) at a state-metric width of 10 bits, the width chosen by the width
trial (``runs/17_width_trial.rst``). Its outline is fixed at RTL freeze,
with a die of 2658.24 µm × 2063.88 µm. The
block runs on ``clk`` (100 MHz) and ``llr_clk`` (61.44 MHz), which are
asynchronous to each other. The operation and LLR streams, clocks and
resets enter on the west edge, the hard decisions leave on the east edge, and
the test and BIST pins lie on the south edge. Signals route on Metal2 to
Metal5 inside the block, and the block grid uses Metal1, Metal5 and
TopMetal1. TopMetal2 over the block holds only metal fill, which the chip may
replace, and the fill leaves corridors over the supply taps free for the chip
grid (Section 3.2).

The released block is release 1.1, commit 9bce962 as run 36 built it
(Faille-TDEC Releases, Section 2; ``runs/36_release_build.rst``): two
builds side by side in fresh clones on 7 flow threads, equal in every file
through the views, and SIGNOFF PASS with 29 checks passed and every own
check of ``make signoff`` passing. Release 1.0 passed sign-off in run 29
(SIGNOFF PASS, 29 checks passed), one uninterrupted ``make signoff`` of
commit 631baaa from an empty build folder in a fresh clone
(``runs/29_clean_release_run.rst``). The figures below come from the build
of run 29 unless a figure names another run; they were not all read again
on run 36's build, whose sign-off figures Faille-TDEC Releases, Section 2
gives. Both releases are made with one release bar (mutants) and one
target (utilization) missed (Section 11). The Faille-TDEC Tapeout Checklist gives
every target with its figure.

The sign-off of run 29 judged five checks not applicable. They are listed
below with the reason that its output gives for each.

=========== ==============================================================
Check       Reason given by the sign-off of run 29
=========== ==============================================================
frozen      The configuration freezes nothing
rebuilt     No ``[[rebuilt]]`` view is listed
levels      No macro is a hardened block with a GDS and no netlist
faults      No ``[[fault]]`` is listed for this run
record      18 figures were written to ``runs/signoff.csv``, not compared
=========== ==============================================================

The record check is not applicable because run 29 was started with
``--record`` and wrote the record that later runs are compared with.

The state register file is internal and needs no action at the chip top. Its
entries are named by BUNDLE words, and the loop buffer returns to the
standard program after ``rst_n`` (Faille-TDEC Interface Specification,
Section 3.4), so a sequencer that sends no BUNDLE word decodes as before.


2. Hand-off views
=================

``make views`` builds every view from the final routed database and the
filled GDS and places them in ``build/flow/tdec/views/``. The first line of
each view names the database by its SHA-256 hash, and the GDS carries the
same text as its library name. The views of run 29 name ``final.odb``
``eba4f5a8…0574``, whose full hash is given in Faille-TDEC Releases,
Section 2.1. The views are listed below.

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

The released abstracts are the files that chip integration reads to place
and time the block: ``tdec.lef`` and ``tdec_slow.lib``, ``tdec_typ.lib`` and
``tdec_fast.lib``. Release 1.0's are identified by their sha256 in
Faille-TDEC Releases, Section 3.2, and are not in the repository. Release
1.1's are committed in ``release/abstracts/`` as run 36's build B wrote
them, and ``[[rebuilt]]`` in ``signoff/tdec.toml`` names them,
so that the sign-off command fails when a rebuild no longer gives the LEF
byte for byte or the Liberty figures within 1%. GDS, netlists and SPEF stay
out of the repository. ``release/tdec.sha256`` then lists the sha256 of
``final.odb``, ``final.gds``, ``final.def``, ``final.v``, ``final.spef`` and
every view of the release build; ``make release-check`` compares a build
with that list (``sha256sum -c``) and fails on a missing or different file,
and ``make release-files`` writes the list and the abstracts from a build.
Both are committed for release 1.1 (Faille-TDEC Releases, Section 2).


3. Pins and supply taps
=======================

3.1 Signal pins
---------------

Every signal pin lies on the die edge with its side given by its data flow.
West and east pins are 0.72 µm × 0.20 µm on Metal3, and south pins are
0.20 µm × 0.72 µm on Metal2. The pins are listed below by side, with the
range of their centres along the edge, as read from the LEF view and the
final DEF of run 29.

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

The layouts of releases 1.1 and 1.2 have no antenna diode at the input
pins. The flow at the head of the project puts one (``sg13g2_antennanp``,
2.0154 µm² of diffusion) inside the block within 40 µm of each input pin
and within 15 µm of each cell that an input pin drives (Faille-TDEC
Specification, Section 11.2); no release has them yet. The LEF carries no
antenna values, so the top protects its own nets into these pins.

3.2 Supply taps
---------------

The supply enters at ten block pins on TopMetal1, five for each rail, along
the north and south edges. Each pin is a 10 µm × 10 µm square at the die
edge, at one end of a 10 µm TopMetal1 strap of its rail that runs from die
edge to die edge. Each position near a sixth of the die width carries one
strap of each rail, 2 µm apart, so a pin lies 1 to 11 µm off its sixth. The
pin centres, as read from the LEF view and the final DEF of run 29, are
listed below.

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
corridors from them. The corridors that the fill step of run 29 derived
(its log in ``build/flow/tdec/logs/fill.log``) are listed below.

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
as read by the sign-off density check on the filled layout of run 29.

3.3 Static IR drop
------------------

The specification allows a static drop of 2% per rail at 1.25 times the
power of the sustained decode workload. The drop of a resistive grid scales
with its current, so the block holds 2% / 1.25 = 1.6% at the workload's
power, and sign-off checks that figure with the grid fed at the ten taps.
The drops listed below were measured by the sign-off of run 29 at the
workload's power of 71.53 mW (Section 3.4), as a share of 1.20 V. The drop
at 1.25 times that power (89.42 mW) is the measured drop scaled by 1.25.

====== ============ ============ ===================== ===================================================
Rail   Drop         Drop         At 1.25 times power   Worst point (µm)
====== ============ ============ ===================== ===================================================
VSS    8.09 mV      0.675%       0.843% (10.12 mV)     ``ANTENNA_347`` (1099.44, 714.42)
VDD    9.40 mV      0.783%       0.979% (11.75 mV)     ``clkbuf_7_12__f_bist.clk_regs`` (1348.56, 936.93)
====== ============ ============ ===================== ===================================================

The drop of the chip grid up to the taps adds to the block's drop, so the 2%
is shared between the two levels. The block's limit of 1.6% takes the whole
of it, and the chip's share is what the block leaves, that is 2% less the
block's drop at 1.25 times the workload's power. With the figures of run 29
that is 2% − 0.98% = 1.02% on VDD and 2% − 0.84% = 1.16% on VSS.

3.4 Power
---------

The power of the block at ``typ_1p20V_25C`` is listed below. The busy
figures take the activity of the testbench's sustained decode run
(``test=workload``, two 6,144-bit blocks at six iterations) from 50,158 ns
to 860,935 ns. The idle window runs from 862,135 ns to 867,135 ns, with the
block configured and no block in flight. The activity comes from a
simulation without cell delays, so glitch power is left out.

========================== ========== ============================================================
Figure                     Run 29     Source
========================== ========== ============================================================
Busy power, whole block    71.53 mW   Sign-off power check, final database and typical parasitics
Internal power             52.54 mW   Sign-off power check
Switching power            18.88 mW   Sign-off power check
Leakage power              0.108 mW   Sign-off power check (0.090 mW of it in the decap
                                      and other physical cells, 0.013 mW in logic and
                                      0.005 mW in the macros, from its instance table)
Clock network              23.56 mW   Sign-off power check
Sequential cells           13.43 mW   Sign-off power check
Combinational cells        13.75 mW   Sign-off power check
Macros                     20.79 mW   Sign-off power check
Energy of the busy window  58.00 µJ   Sign-off power check, over 810,777 ns
Busy power, standard cells 51.05 mW   ``make idle-final``, macros excluded
Idle power, standard cells 2.10 mW    ``make idle-final``, of which 1.96 mW is clock
Idle against busy          4.12%      ``make idle-final``, against the specification's
                                      15%
========================== ========== ============================================================

Sign-off reports no current per rail. Both rails carry the whole supply
current, which follows from the busy power as 71.53 mW / 1.20 V = 59.6 mA.
The IR analysis of run 29 gives the largest current in one resistor of the
grid, 13.7 mA on VSS and 14.8 mA on VDD. The idle figures cover the standard
cells, as the specification's idle-power target does. The analysis of
``make idle-final`` gives the macros 0.005 mW in the idle window, which is
their leakage alone.


4. Clocks
=========

The block has two clocks, asynchronous to each other. Their periods and the
insertion delay of the block's tree are listed below. The insertion delay is
the mean clock arrival at the registers of each clock at each corner
(``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``), as the
sign-off of run 29 measured it. It is the same in both modes. The tree holds
66 register clock gates (Faille-TDEC Specification, Section 7.2).

============= ============ ============ =========== =========== ===========
Clock         ``func``     ``shift``    Slow        Typical     Fast
============= ============ ============ =========== =========== ===========
``clk``       10.000 ns    40 ns        3.321 ns    2.114 ns    1.434 ns
``llr_clk``   16.276 ns    40 ns        1.017 ns    0.649 ns    0.436 ns
============= ============ ============ =========== =========== ===========

The port registers' clock arrivals measured by the same sign-off are listed
below as their largest distance from the mean arrival. The specification
allows 0.5 ns in functional mode, and none of the 129 port registers of
``clk`` or the 53 of ``llr_clk`` is over at any corner.

============= =========== =========== ===========
Clock         Slow        Typical     Fast
============= =========== =========== ===========
``clk``       0.379 ns    0.227 ns    0.187 ns
``llr_clk``   0.042 ns    0.021 ns    0.024 ns
============= =========== =========== ===========

The worst clock slew is 77.7 ps at ``typ_1p20V_25C`` against 150 ps, with
none of the 5,601 clock pins over (run 29).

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
typical corner ``typ_1p20V_25C`` is timed as well, and it is the corner of
the clock-slew limit, the power and the IR drop. The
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
the final database and the SPEF of its corner, each view gave the worst
setup and hold slack of the sign-off report of run 29 within 0.05 ps, as
``make view-checks`` showed on that database. The report prints five
significant digits, and the check allows 1 ps.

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
* After either reset the demapper must restart at the beginning of a code
  block. A LOAD aborted by either reset takes no beat after the release, and
  the first LOAD that loads after the release takes the first block sent
  after it.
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
The chain lengths that the scan stage of run 29 stitched (its log in
``build/flow/tdec/logs/scan.log``) are listed below, 5,475 scan flops in
all. Every chain shifted through on the final netlist of run 29
(``make scan-shift``).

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
   cycles after any block in flight has completed (measured by the
   testbench, ``test=bist``, in the sign-off of run 29).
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
final database of run 29 (``make spares-check``) are listed below.

=============================== ================================
Item                            Run 29
=============================== ================================
Groups                          126, all on the grid, 96.16 µm²
Spare area                      12,116.6 µm²
Share of the final logic        1.48% of 819,898 µm²
Worst row point to a group      112.8 µm
Worst logic cell to a group     112.7 µm
Spare cells in use              0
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
six cells, 756 cells in all, and the map of run 29 holds 126 ``group``
lines and 756 ``cell`` lines. The tie cells drive the group's tie nets. Net
names are written as the database holds them, with escaped brackets. The
lines of one group of the run 29 map are shown below.

.. code-block:: text

   group spare_104_28    104.040     28.350   6
   cell  spare_104_28 spare_104_28_dfrbpq_1    sg13g2_dfrbpq_1      91.680     26.460 R0  CLK=clknet_3_1__leaf_llr_fifo.g_entry\[6\].entry_gate.gated_clk D=spare_104_28_low_1 Q=- RESET_B=spare_104_28_low_1
   cell  spare_104_28 spare_104_28_mux2_1      sg13g2_mux2_1       110.400     26.460 R0  A0=spare_104_28_low_2 A1=spare_104_28_low_2 S=spare_104_28_low_2 X=-
   cell  spare_104_28 spare_104_28_nand2_1     sg13g2_nand2_1      106.560     26.460 R0  A=spare_104_28_low_2 B=spare_104_28_low_2 Y=-
   cell  spare_104_28 spare_104_28_nor2_1      sg13g2_nor2_1       108.480     26.460 R0  A=spare_104_28_low_2 B=spare_104_28_low_2 Y=-
   cell  spare_104_28 spare_104_28_tie_1       sg13g2_tielo         89.760     26.460 R0  L_LO=spare_104_28_low_1
   cell  spare_104_28 spare_104_28_tie_2       sg13g2_tielo        104.640     26.460 R0  L_LO=spare_104_28_low_2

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

* Releases 1.0 and 1.1 are made with one release bar and one target
  missed (Faille-TDEC Releases, Sections 2.4 and 3.4). In run 29 the main testbench
  catches 25 of the 30 mutants against the bar of 26, so
  ``signoff run --release`` fails on the mutants check, and the utilization
  at the floorplan is 53.28% against the specification's 52%, because the
  outline stays as frozen.
* The sign-off of run 29 treats the kit's four SRAM masters as black
  boxes in DRC and LVS and does not check inside them. Its equivalence
  checks compare the netlists with ``scan_en`` and ``test_mode`` at 0 only,
  and shift is covered by the scan-shift simulation on the final netlist
  (Section 8).
* The views of release 1.1 are those of run 36 and are identified by
  their hashes in ``release/tdec.sha256`` (Faille-TDEC Releases, Section
  2.2); ``make release-check`` compares a build with them. Release 1.1's
  flow repeats its build byte for byte through the views at 7 flow
  threads (run 36, two builds); other thread counts were not compared.
  Release 1.0's views are those of run 29 (Faille-TDEC Releases, Section
  3.2), whose ECO stage is not repeatable (run 31). Views of one release
  replace those of the other all together, never one by one.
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
  decode cycles measured by the testbench (``test=workload``, in the
  sign-off of run 29).
* The hardware does not check that f1 and f2 form a QPP permutation. Invalid
  coefficients give undefined hard decisions with correct framing.
* ``bist_fail`` covers all 13 macros together and does not name the failing
  macro. A mutant that holds macro ``W2`` out of BIST survives the main
  testbench. The faulty-macro run (``make bist-fault-final``) forces a read
  fault into each macro in turn and catches it. On the final netlist of
  run 29 every one of the 13 macros failed BIST under its fault, and BIST
  passed with the fault released, from both start states.
* The two-port macros are tested through port A. Their port B is exercised
  only in functional use.
* Only shift is constrained as a test mode. Capture cycles are not
  constrained as a mode of their own and should be applied at the shift
  frequency.
* The ``llr_clk`` domain (the FIFO write side) is not behind the root clock
  gate, so it draws power while ``llr_clk`` runs. The idle-power target is
  judged at the typical corner only.


12. Release 1.2
===============

Release 1.2 adds the cause code to the error beat (Faille-TDEC Interface
Specification, Section 5.2) as a metal-only ECO of release 1.1 on its
spare cells (Faille-TDEC Releases, Section 1). The CRC and HARQ block can
then tell a block dropped for its configuration (01), which a second try
only repeats, from one dropped for its framing (10) or an LLR-side reset
(11). Release 1.1 sends 0, so a reader that must serve both releases can
take 00 on an error beat as "cause not given".

The table below says what chip integration takes again and what it keeps.

============================== ===============================================
View                           Release 1.2
============================== ===============================================
LEF abstract                   Kept. Release 1.2's equals release 1.1's below
                               its first line, which names the database
Pins, supply taps, floorplan   Kept, unchanged (frozen check)
GDS                            Taken again. Base layers, TopMetal1 and
                               TopMetal2 are equal to release 1.1's, and
                               Metal1 to Metal5 differ in 50 nets and fill
Liberty views                  Taken again, since the rerouted nets move
                               some arcs by a few picoseconds
Netlists, CDL, SPEF            Taken again (19 spare cells connected)
SDC views                      Taken again; the constraints are unchanged
Spare-cell map                 Taken again; 19 cells of 10 groups are used
============================== ===============================================

The port budgets, modes and resets of Sections 4 to 7 are unchanged. The
timing of ``hd_tdata[1:0]`` is that of the other data bits: each is driven
from its register.
