=============================================================================
Faille-TDEC Integration Notes
=============================================================================

1. Block
========

``tdec`` is a hardened flat block in IHP SG13G2 with 13 SRAM macros and
30,938 cell instances without buffers and ties (38,922 in all), as measured
by synthesis at the chosen state-metric width of 11. Its outline is fixed at
RTL freeze. The placement at W = 11 (run 06 of ``runs/runs.rst``) has a die
of 2659.20 µm × 2060.10 µm. The block runs on ``clk`` (100 MHz) and ``llr_clk`` (61.44 MHz), which
are asynchronous to each other. The operation and LLR streams, clocks and
resets enter on the west edge, the hard decisions leave on the east edge, and
the test and BIST pins lie on the south edge. Signals route on Metal2 to
Metal5 inside the block, and the block grid uses Metal1, Metal5 and
TopMetal1. TopMetal2 over the block holds only metal fill, which the chip may
replace, and the fill leaves corridors over the supply taps free for the chip
grid (Section 5).

The block is not yet signed off. Figures below that are not yet measured are
marked as such or given as planned.


2. Hand-off views
=================

``make views`` builds every view from the final routed database and the
filled GDS and places them in ``build/flow/tdec/views/``. The views are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - View
     - File
     - Content
   * - GDS
     - ``final.gds``
     - Final layout with metal fill, as checked by DRC and LVS
   * - LEF
     - ``tdec.lef``
     - Abstract with signal pins on Metal2 and Metal3, supply taps on
       TopMetal1 and obstructions on Metal1 to TopMetal1
   * - Liberty
     - ``tdec_slow.lib``, ``tdec_typ.lib``, ``tdec_fast.lib``
     - Timing models of the routed block in functional mode, one for each
       corner, each written in a session of its own
   * - Netlist
     - ``tdec.v``, ``tdec_pg.v``
     - Final netlist, and the same with supply connections for LVS at the
       top
   * - LVS netlist
     - ``tdec.cdl``
     - SPICE netlist of the final layout, physical cells included; the
       kit's cell and SRAM CDL files are read beside it
   * - SPEF
     - ``tdec_slow.spef``, ``tdec_typ.spef``, ``tdec_fast.spef``
     - Parasitics of the final layout, the nominal extraction with its
       capacitance times 1.12, 1.00 and 0.88
   * - SDC
     - ``tdec_func.sdc``, ``tdec_shift.sdc``
     - Constraints of the two modes as timed after the clock tree
       (Section 3)
   * - Spare-cell map
     - ``spare_map.txt``
     - Every spare cell with its master, group and position (Section 10)

The Liberty models leave out the driving cell of each input, so that a top
does not count it twice. The LEF carries no antenna values, so the top
protects its own nets into the block's pins. The IR-drop figures and the
checklist results are taken from the sign-off report of the final run
(``build/signoff/tdec/report.json``).


3. Constraint modes
===================

The block is constrained in two modes. Their settings are listed below.

======== ============= =========== ============== ============== =============
Mode     ``test_mode`` ``scan_en`` ``clk``        ``llr_clk``    Port budgets
======== ============= =========== ============== ============== =============
func     0             0           10.000 ns      16.276 ns      Section 4
shift    1             1           40 ns          40 ns          10 ns in/out
======== ============= =========== ============== ============== =============

``test_mode`` and ``scan_en`` are fixed by case analysis in both modes. Setup
uncertainty is 0.3 ns and hold uncertainty 0.05 ns. Timing is signed off at
``slow_1p08V_125C`` for setup and hold with 5% OCV, and at
``fast_1p32V_m40C`` for hold. The clock-domain crossings are bounded by a
maximum delay of at most 10 ns that ignores clock latency, with the hold check
removed. The two clocks are not placed in clock groups, because a clock group
would remove these bounds. The chip-level SDC should keep them in the same
form.


4. Port budgets and loads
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
=========================== =========== ============ ============ ========

The driver is ``sg13g2_buf_4``. The east edge carries 20 fF because its route
crosses the die to the CRC and HARQ block. In shift mode every port has 10 ns
of input and output delay and a 10 fF load. Every output is driven from a
register, and every input of a handshake lands in a register next to its pin,
so the chip top sees one register-to-pin path on each port. The asynchronous
inputs are covered in Section 6.


5. Supply taps
==============

The supply enters at ten block pins on TopMetal1, five for each rail, along
the north and south edges. The chip's TopMetal2 grid connects to them from
above. Each position near a sixth of the die width carries one strap of each
rail, so a pin lies 1 to 11 µm off its sixth. The positions are listed below
as fractions of the die width from its west edge, with the centres measured
on the grid of the W = 11 placement (run 06).

====== ====== ============= ============================
Rail   Edge   Position      x at W = 11 (µm)
====== ====== ============= ============================
VDD    north  1/6, 3/6, 5/6 444.20, 1,330.60, 2,217.00
VDD    south  2/6, 4/6      887.40, 1,773.80
VSS    south  1/6, 3/6, 5/6 432.20, 1,318.60, 2,205.00
VSS    north  2/6, 4/6      875.40, 1,761.80
====== ====== ============= ============================

The macros' ``VDD!`` and ``VDDARRAY!`` pins are connected to VDD and their
``VSS!`` pins to VSS inside the block. The block's static IR drop is held to
1.6% per rail at the power of the sustained decode workload, which is 2% at
1.25 times that power. The drop of the chip grid up to the taps adds to it and
must be budgeted at chip level. The block's drop and power are not yet
measured.

The block draws no TopMetal2 shapes other than metal fill, which lies on the
kit's TopMetal2 fill layer (134/22). The fill keeps one corridor over each
tap position free over the whole height of the die, so that the chip's
TopMetal2 straps can cross the block over the taps and land on them without
removing fill. A corridor spans the two tap pins of its position and 4 µm on
each side, the fill's own space to TopMetal2 (the layout rules ask 3 µm for
TopMetal2 fill, rule TM2Fil.c). Every corridor is therefore 30 µm wide, and
it holds the chip's two straps of its position at the width of their pins,
2 µm apart. The fill script finds the pins in the layout and derives the
corridors from them. The corridors of the run 13 layout are listed below.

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
as read by the kit's density check on the run 13 layout.


6. Asynchronous inputs
======================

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


7. Reset sequencing
===================

Both clocks must run while a reset is asserted, because each reset is taken
on clock edges. At power-up, both resets are held low for at least 70 ns after
both clocks run, and may then be released in either order. Each reset may
also be asserted alone at any time for at least 70 ns. ``rst_n`` clears the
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
   cycles (measured by the testbench, ``test=bist``) after any block in flight
   has completed.
3. Read ``bist_fail``, which is 1 when any macro failed.

``op_ready`` is low while BIST is pending or running, so the sequencer cannot
start a block meanwhile. BIST overwrites the macros but not the configuration,
and the next block decodes normally without a new CONFIG.


10. Spare cells
===============

The flow places spare-cell groups on a 160 µm grid over every cell row, the
channels beside the macros included, so that every point of every row lies
within 114 µm of a group and every cell within the 120 µm reach. A group is
one run of five cells on one row: one ``sg13g2_dfrbpq_1``, one
``sg13g2_nand2_1``, one ``sg13g2_nor2_1`` and two ``sg13g2_tielo`` cells,
78.03 µm² in all. Every input is tied low, and the spare flop takes the
clock of the nearest flop, so that the clock tree gives it a leaf. The groups
are fixed in place, and the gates and their ties are marked ``dont_touch``. A
group is named ``spare_X_Y`` after the position of its centre in µm. The grid
and the group size are derived in the Faille-TDEC Specification, Section 11.4.

The flow writes the spare-cell map (``spare_map.txt``), listing each cell with
its master, group and position. The spares stage run on the placement of run
13 gave the figures below.

=============================== ==========================================
Item                            Placement of run 13
=============================== ==========================================
Groups                          126, all on the grid
Spare area                      9,830 µm², 1.70% of the placed logic
Worst row point to a group      112.9 µm
Worst logic cell to a group     112.6 µm
=============================== ==========================================

The share on the final database and its worst distance are given in the
README.


11. Known limits
================

The limits known at this stage are listed below.

* The block is not yet signed off. Placed timing at W = 11 has a worst slack
  of -0.24 ns at the slow corner with ideal clocks (run 06), and routed
  timing, power, IR drop and chain lengths are not yet measured.
* Hold at the SRAM mask pins fails by up to 0.66 ns before the clock tree
  and is not yet repaired.
* Load, decode and output run in series. The measured rate is 14.3 Mbit/s
  for 6,144-bit blocks at six iterations, including the load (38,028 decode
  cycles in the testbench).
* The hardware does not check that f1 and f2 form a QPP permutation. Invalid
  coefficients give undefined hard decisions with correct framing.
* ``bist_fail`` covers all 13 macros together and does not name the failing
  macro.
* The two-port macros are tested through port A. Their port B is exercised
  only in functional use.
* Only shift is constrained as a test mode. Capture cycles are not
  constrained as a mode of their own and should be applied at the shift
  frequency.
* The ``llr_clk`` domain (the FIFO write side) is not behind the root clock
  gate, so it draws power while ``llr_clk`` runs. The idle-power target is
  judged at the typical corner only.
