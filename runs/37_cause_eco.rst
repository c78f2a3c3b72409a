=============================================================================
Run 37: Release 1.2, the cause code on the error beat as a metal-only ECO
of release 1.1
=============================================================================

1. Release 1.1 rebuilt
======================

A fresh clone of commit 0a1f7b5 ran ``make NUM_CORES=7`` from an empty
build folder (build R, 2 h 30 min to the views). Its 23 release files equal release
1.1's list (``sha256sum -c release/tdec.sha256``: 23 of 23 OK), so
``final.odb`` is release 1.1's (c3bfbd09…). Every ECO build below starts
from that database. The sign-off of release 1.1's configuration on build R
(``signoff run signoff/tdec.toml``, without ``--record``, so that the
record check compares with run 36) and the release's own checks are given
in Section 6.

2. Patch and spare cells
========================

The RTL patch (``eco/rtl.patch``) adds ``block_cfg_valid`` beside the
configuration copy on ``block_clk`` and ``error_cause_low`` in the load
unit, and loads them into ``hd_tdata[1:0]`` on an error beat (Faille-TDEC
Specification, Section 16.1). Its synthesized copy, which only the
equivalence check reads, has 37,670 cells against 37,590 in release 1.1,
buffers included (ABC maps the changed logic afresh).

The spare flops were chosen by clock before the RTL was written: 40 of the
126 sit on root-gate leaves and 6 on ``core.block_gate``. On release 1.1's
final database with extracted parasitics, every spare flop's clock-pin slew
is at most 70.3 ps at typical (99.5 ps at slow, 53.2 ps at fast), so all
126 meet the 150 ps limit with 79.7 ps to spare; the two used read 21.2
and 34.3 ps at typical. Run 36's 254.5 ps were read on the first global
routes of the clock-slew session.

The patch uses 19 cells of 10 groups and adds 19 nets (Specification,
Section 16.3). It touches 40 nets: the 19 new ones, 10 existing signal
nets that gain or change a load (``cfg_valid``, the LOAD pulse after its
hold delay, ``core.llr_load.state[3]``, the inverted LLR-side abort
``_27995_``, two branches of the core reset tree, two copies of the
output unit's idle select and the next-state nets of ``hd_tdata[0]`` and
``hd_tdata[1]``) and 11 tie nets that lose loads.

3. Held-wiring route
====================

The first route held every other net as special wiring and could not clear
13 violations after 30 iterations: held Metal2 wires lay over the access
points of spare pins that the patch connects, and beside the new route of
``core.llr_load.state[3]``:

.. code-block:: text

   Viol/Layer      Metal2
   Metal Spacing        3
   Short               10
   srcs: net:eco_cause_high net:net7138 ... on Layer Metal2

The route therefore runs in rounds, and a held net named in a violation is
released for the next round. The final build took three rounds:

.. code-block:: text

   held route: round 1, 40 nets routed, 15 violations, 9 held nets in them: _00069_
     clknet_4_15_0_core.llr_load.g_tail_metrics\[1\].tail_metrics_gate.gated_clk
     eco_1_guard_2_net12142 net4678 net4809 net7138 net7779 net7877 net8648
   held route: round 2, 49 nets routed, 1 violations, 1 held nets in them: net5330
   held route: round 3, 50 nets routed, 0 violations, 0 held nets in them

The 10 released nets are listed below with their drivers. One is a clock
net, a leaf of the tail-metrics gate with 4 registers; the clock tree's
cells, places and sinks are kept, and its rerouted wire is timed by the
sign-off like any other.

================================================================ ======================== =====
Net                                                              Driver                   Loads
================================================================ ======================== =====
``_00069_``                                                      ``sg13g2_inv_1``         2
``clknet_4_15_0_core.llr_load.g_tail_metrics[1]...gated_clk``    ``sg13g2_buf_16``        4
``eco_1_guard_2_net12142``                                       ``sg13g2_buf_4``         1
``net4678``                                                      ``sg13g2_buf_1``         8
``net4809``                                                      ``sg13g2_buf_1``         8
``net5330``                                                      ``sg13g2_buf_2``         2
``net7138``                                                      ``sg13g2_buf_1``         4
``net7779``                                                      ``sg13g2_buf_1``         8
``net7877``                                                      ``sg13g2_buf_1``         8
``net8648``                                                      ``sg13g2_buf_8``         5
================================================================ ======================== =====

Three faults of the first builds were found by the sign-off and fixed:

- The final database was first read back from the spliced DEF. It put the
  supply pins first in the LEF abstract, since DEF lists special pins
  first, and lost the clock type of the cells' clock pins, which the
  spare-cell check reads (124 spare clock pins "not tied"). The new wires
  are now written into the patched database, which keeps release 1.1's
  object order and library data (``eco/copy_wires.py``).
- The held shapes came from the database's wire iterator, which leaves out
  the router's minimum-area patches. The sign-off's routing check found 15
  spacing and short violations against such patches (for example
  ``_00300_`` and ``net4246`` on Metal3 at 2398.09, 1047.90 µm). The
  patches are now read from the DEF and held too: routing 6 of 6 passed.
- The reset and idle-select taps first took the nets of the load unit's
  state register and of ``hd_tdata[0]``'s gate, which then drove 10 and 9
  pins against the fanout limit of 8 (electrical: 2 pins over). Branches
  with four loads are taken now: electrical 19 of 19 passed.

4. Frozen check and layers
==========================

The frozen check of release 1.2's sign-off compares the ECO database with
release 1.1's:

================= ===== ======================================================
Figure or item    Value Note
================= ===== ======================================================
cells_added       0     goal: at most 0
cells_removed     0     goal: at most 0
cells_moved       0     goal: at most 0
cells_resized     0     goal: at most 0
nets_rerouted     50    40 touched by the patch, 10 released from the hold
ports             pass  0 changes
placement         pass  0 changes
base_layers       pass  0 changes, fill included
pins, pin_order   pass  0 changes each
outline           pass  0 changes
clock_tree        pass  0 changes (cells, places, sinks)
TopVia1 to        pass  0 changes on each of TopVia1, TopMetal1, TopVia2
TopMetal2               and TopMetal2, fill included
================= ===== ======================================================

A first configuration listed Metal1 to Metal5 and Via1 to Via4 under
``layers``, read as the layers that the patch may change; the check reads
the list as the layers that must not change, and failed on all nine. The
list now names the layers above Metal5.

The rerouted nets changed wires or vias on the layers below (nets with a
changed shape on each layer, read from both databases):

======== ====== ======== ======
Layer    Nets   Layer    Nets
======== ====== ======== ======
Metal2   49     Via1     45
Metal3   46     Via2     46
Metal4   17     Via3     17
Metal5   8      Via4     8
======== ====== ======== ======

The 50 rerouted nets hold 9,965 µm of wire against 3,960 µm before, of
which the 19 new nets take 5,413 µm.

5. Timing before and after
==========================

The sign-off's worst slack in each mode and corner, release 1.1 on build R
against release 1.2 on build E (ns):

======= ===== ============= ============= ============= =============
Mode    Corner Setup 1.1    Setup 1.2     Hold 1.1      Hold 1.2
======= ===== ============= ============= ============= =============
func    slow  0.105         0.099         0.060         0.058
func    typ   2.478         2.350         0.060         0.060
func    fast  3.319         3.243         0.030         0.027
shift   slow  6.366         6.292         0.060         0.058
shift   typ   7.801         7.759         0.060         0.060
shift   fast  8.603         8.580         0.030         0.027
======= ===== ============= ============= ============= =============

The own timing table (``make -f eco/eco.mk timing-table``, OpenSTA on each
build's corner SPEF of the views) gives the same slacks within 1 ps and
sets apart the four registers whose data the patch changed
(``hd_tdata[0]``, ``hd_tdata[1]`` and the two spare flops). No worst path of
either build ends at one of them, so the worst slack of the unpatched paths
equals the figures above: setup at slow moved from
``core.decode.backward_acs.metrics[16]`` (+0.105) to
``core.decode.forward_acs.metrics[69]`` (+0.099), and hold at fast stays at
``core.decode.read_path.branch_parity_llr[11]`` (+0.030 to +0.027). The
unpatched paths lost up to 6 ps of setup at slow and 3 ps of hold at fast,
through the coupling and the load of the rerouted nets. The worst slew and
load slacks are unchanged at every corner and mode (slew +0.120, +0.080,
+0.050 ns and load +0.010, +0.020, +0.020 pF at slow, typical and fast),
and the sign-off found no slew, load or fanout pin over. The patched paths
have several nanoseconds to spare: the code bits reach ``hd_tdata``'s
multiplexers with 5.2 ns of setup slack at slow on the first build's
parasitics.

6. Sign-off
===========

Release 1.2's configuration, ``signoff run signoff/tdec_eco.toml -j 7
--out build/signoff/tdec_eco --record`` (through ``make eco-signoff``) on
build E:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 352 s
   PASS  equiv        6 of 6 items passed, 249 s
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 80 of 22523 compare points rest on 20000 random cycles
         (core.decode.backward_acs.metrics[10], ...)
   PASS  routing      6 of 6 items passed
   PASS  electrical   19 of 19 items passed, 445 s
   SIGNOFF PASS tdec_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its main figures: setup +0.099 ns at slow, hold +0.027 ns at fast, worst
clock-pin slew 88.5 ps, port skew of ``clk`` 0.392 ns, IR drop 0.691%,
67.59 mW at the workload, 30,803 logic cells (the spare cells in use
count as logic), mutants 26 of 30 and 17 of 20, coverage 99.8% of lines
and 99.2% of branches, DRC and LVS clean. It wrote the 18 ``tdec_eco``
rows of ``runs/signoff.csv``; the 18 ``tdec`` rows stayed as run 36 wrote
them. The rtl check's 80 points resting on random runs are release 1.1's
ACS metrics, as in its own sign-off; the two new registers are proved.

The own checks of the ECO build passed: spare cells (1.46% of the logic,
19 spare cells in use, every group 96.16 µm², worst reach 112.7 µm),
decap, scan shift (8 of 8 chains), four-state reset with both new
registers known after reset (``RESET_REGISTERS``; the check fails on a
macro's read data, which is unknown then), idle power, faulty-macro BIST,
the cause runs of the patched bench on the final netlist
(``eco/cause_final.sh``: three runs from two starts each, 6 of 6 passed;
on release 1.1's final netlist 6 of 6 failed), the LEF comparison (equal to release
1.1's abstract below its first line), the timing table, and the view
checks. The view checks first failed: the SDC check took the report of an
ECO, which also names its frozen start's ``final.odb``, as the report of
another database. ``scripts/check_sdc_views.py`` now accepts a report
that names the checked database among several, and the view checks then
passed (pins, netlists, Liberty at three corners and the six SDC views).

``make eco-release-files`` wrote ``release/1.2/tdec.sha256`` and the
abstracts from build E; ``signoff run signoff/tdec_eco.toml --only
rebuilt`` with them passed 4 of 4, ``sha256sum -c`` of the list in build F
passed 23 of 23, and a copy of the list with one hash changed failed.
After the release commit, ``make eco-release-check`` in build R's clone
built the ECO stage a third time at 7 threads (its stamp had recorded 4)
and passed 23 of 23.

Release 1.1's configuration on build R (``signoff run signoff/tdec.toml -j
7 --out build/signoff/tdec``, without ``--record``) gave SIGNOFF PASS with
31 passed, the rebuilt (4 of 4) and record checks included, and its own
checks passed: floorplan, spare cells, decap, scan shift, four-state
reset, idle power and faulty-macro BIST. Its view checks were not run on
build R.

7. Repeatability
================

The ECO stage ran twice from build R's release 1.1 database, in two
build folders, on 7 threads each: E, a second clone whose release 1.1
stages are build R's, which the sign-off read, and F, the ECO folder of
build R itself, started after E's views. The 23 files of the
release list (``final.odb``, ``final.gds``, ``final.def``, ``final.v``,
``final.spef`` and every view) have the same sha256 in both:

.. code-block:: text

   $ cd F/build/eco/flow/tdec && sha256sum --strict -c E.sha256 | grep -c ': OK'
   23
   a92395468df0e7d8c518f0e29f9e445897a88d0021ab412cdb2c8150d02421a6  final.odb
   6ec497a5d235db9dc570a7b646f1c2103ee93134913cb84490fdba267da1840c  final.gds

Both ran the same three route rounds and released the same 10 nets. In F
the ECO stage took 16 min beside two sign-off runs, 15 of them in the three
route rounds, then the GDS stream and fill 5 min and the views 5 min.

8. Not run or not checked
=========================

- No ``make signoff`` ran from a fresh clone with an empty build folder at
  the release 1.2 commit. Release 1.1 was rebuilt so (build R, commit
  0a1f7b5, whose flow equals release 1.1's), and the ECO build and both
  sign-offs ran on that build in the steps above, with the scripts of the
  release commit.
- ``signoff run --release`` was not run. At a release only the main bench
  counts for mutants, and the patched main bench alone catches 25 of 30
  (83.3%), as at release 1.1, against the bar of 26.
- The ECO was built at 7 flow threads; one repeat of its layout stage at 4
  threads gave the same ``final.odb`` (the timing table's make invocation
  changed the stamp's thread count and rebuilt it), and no other count was
  compared.
- The patched bench's extra mutant draws (seeds 2 and 3) left survivors in
  the load and output error paths (seed 2: 91 and 103; seed 3: 96) that no
  new test answers; the official draw has no mutant on the patch's lines.
- The testbench treats the late-framing window as free for 16 ``clk``
  edges after beat K/2 + 2, not up to the rise of ``hd_tvalid``, and it
  takes a beat offered while ``llr_rst_n`` is low as lost. A reset at the
  end of a decoding block and a LOAD at the release of the core-side reset
  copy are still not predicted.
- One clock net (a leaf of the tail-metrics gate) was released from the
  hold and routed again.
- The own checks' Verilator runs of the patched bench need the bench's
  real variables taken out of the power dump (``eco/checks.patch``), since
  OpenSTA's VCD reader stops on a real value with a fraction.
