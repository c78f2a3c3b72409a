=============================================================================
Run 36: Clock buffers for registers with slow clock edges, an ECO repair
without buffer removal, and two builds of the release commit
=============================================================================

1. Registers with slow clock edges
==================================

Run 35 failed sign-off on the slew of one clock pin,
``core.decode.backward[67]`` (167.5 ps at typical against 150), which the
global-route stage's move of registers from trunk nets had found no leaf
for within 120 µm. A trial that gave every register left on a trunk net a
buffer of its own picked 14 registers by distance, of which only that one
had missed (run 35, Section 9).

The clock-pin slew of every register was read on the ``cts.odb`` of commit
0dff08b after the move of registers from trunk nets (trial T1, 4 threads,
the functional SDC):

.. code-block:: text

   estimate                        corner   backward[67]   state_rf.tail_second   next register
   placement                       typ        42.8 ps         42.8 ps              (all under 44 ps)
   placement                       slow       63.3 ps         63.3 ps
   first global route, kit RC      typ       131.6 ps        103.4 ps              bist.error_sample[12] 82.3 ps
   first global route, kit RC      slow      159.6 ps        148.4 ps              bist.error_sample[12] 114.5 ps
   first global route, stage RC    slow      166.3 ps        153.6 ps

The placement estimate does not see the long clock wires, so the pick
needs a global route. The spare registers read up to 254.5 ps at typical,
and the sign-off's clock-pin slew check did not report them (run 35's
worst pin was ``core.decode.backward[67]`` at 167.5 ps); the stage leaves
them out, as the move of registers from trunk nets does. The
register of run 35 read 131.6 ps at typical on the global routes and
167.5 ps in sign-off, a factor of 1.27, which puts a guard at 118 ps at
typical; the slow corner read 1.21 to 1.44 times the typical figure for the
registers over 100 ps, which gives the guard of 140 ps at slow
(``clock_pin_slew_guard`` in ``flow/settings.tcl``).

Commit 019cce7 gives each register over the guard a clock buffer of its
own (``sg13g2_buf_2``) beside it on its clock net, legalized with every
other cell held (``buffer_slow_clock_pins`` in ``flow/repair.tcl``). The
edit was first made after the stage's own first global route and
parasitic estimate: the repair that follows then stopped on an
inconsistent parasitics state (EST-0104), with or without a full global
route after the edit, and the resizer's ``insert_buffer`` stopped the
session in the detailed placer (a floating-point exception in
``dpl::Opendp::pointOffMacro``). So the slews are read in a session of its
own (``flow/clock_slew_session.tcl``: the stage's libraries, wire
estimates, layer adjustments and SDC, one global route), which writes the
registers over the guard to a listing that the stage reads before it
estimates anything; a missing listing, a listing with no measured pin or
an unparsed line stops the stage. On the tree of 0dff08b the session read
5,668 clock pins in 50 s and listed two registers, both on
``clknet_6_9_0_bist.clk_regs``: ``core.decode.backward[67]`` (166.3 ps) and
``core.decode.state_rf.tail_second`` (153.6 ps).

The global-route stage of T1 then gave setup -0.30 ns at slow and hold
-0.15 ns at slow and -0.14 ns at fast after its repair (0dff08b without the
buffers: -0.17, -0.15 and -0.18 ns), no global cell over capacity. The
worst setup paths run from ``core.decode.read_path.branch_first`` to the
forward recursion's metric registers, away from the two buffers.

2. Two builds of the release commit
===================================

Two fresh clones of the repository, A and B, each with ``build/`` linked
to an empty folder, built commit 019cce7 side by side on this machine from
18:38 UTC, every stage on ``FLOW_THREADS`` = 7 threads:

- A: ``make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record``
- B: ``make NUM_CORES=7`` (the flow to the filled GDS and the views)

Stage times of build A, by its files' times: synthesis and floorplan 9 min,
placement, spares and scan 3, clock tree 3, global route 13, detailed
route 32. Both builds gave the same ``cts.odb``, ``global_route.odb``,
``decap.odb`` and ``route.odb`` (Section 5), and the clock slew session of
both listed the two registers of Section 1.

The routed database (penalty 1.587 at the ECO margins):

.. code-block:: text

   mode   corner     setup       tns   ends      hold       tns   ends  slew   cap fanout
   func   slow     -0.774   -22.523     41    -0.056    -0.202      6     9    19      0
   func   typ       2.477     0.000      0    -0.144    -0.436      8     5     9      0
   func   fast      3.318     0.000      0    -0.266    -1.263     29     4     2      0
   shift  slow      6.370     0.000      0    -0.056    -0.202      6     9    19      0
   shift  fast      8.604     0.000      0    -0.266    -1.263     29     4     2      0

The worst setup paths run from ``core.decode.read_path.branch_first`` to
``core.decode.forward_acs.metrics``; the slew pins are W0 to W3 data
inputs and W1's BIST data inputs, and the load pins are outputs of W0's and
W1's capture registers (4) and of ``core.decode.qpp_setup`` registers (8),
of three hold buffers, three logic cells and one macro output (P's
``A_DOUT[55]``). The aim of a routed database with setup and hold within
0.1 ns of zero and no slew or load pin over is not met.

3. The first ECO round stopped with GRT-0703
============================================

In both builds the first ECO round's setup repair stopped the session:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 327 GRT-0703

The ECO stage then kept the routed database as its result, as it does for
a round that fails, and build B went on to the final stage with the
routed database's misses. Both builds were stopped (A in its ECO stage at
19:39, B in its fill stage at 19:40 UTC).

The round was run again from B's ``route.odb`` in a folder of its own on 7
threads (trial E3); it stopped the same way after 2 minutes, after the
repair's 13th reported iteration. Variants of the round, each run once on
that database:

.. code-block:: text

   variant of the round                                   result
   as committed (019cce7)                                  GRT-0703
   clock buffers of Section 1 and their trunk net held     GRT-0703
   a full global route before the incremental route        GRT-0703
   setup repair with -skip_buffering                       GRT-0703
   setup repair with -skip_gate_cloning                    GRT-0703
   setup repair with -skip_pin_swap                        GRT-0703
   setup repair with -skip_buffer_removal                  ran through the repair to detailed routing

A global-routing estimate on the ECO start's routes reports missing routes
to pins for many nets (EST-0026, beyond its message limit) on this
database and on run 35's alike, so the stale guides alone do not tell the
two apart. The net that the router failed on is not named by the message
and was not found. Commit 9bce962 runs the ECO's setup repair without
buffer removal. The variant's round was stopped once it reached detailed
routing, and its figures were not read.

Both clones were brought to 9bce962, which changes ``flow/eco.tcl`` alone,
and the same commands were started again in the same build folders at
20:01 UTC. By the content stamps, synthesis through detailed routing were
kept, and the ECO stage and everything after it ran at 9bce962. So every
file of the two builds is what a clean build of 9bce962 gives only by that
equality of inputs: no build of 9bce962 ran from an empty folder.

4. The ECO rounds
=================

The ECO stage of both builds ran from 20:01 to 21:13 UTC at 9bce962: two
rounds, 45 and 27 minutes. The final stage and GDS took 5 minutes and the
views 4; B finished its views at 21:21 UTC.

.. code-block:: text

   database  penalty  setup slow  hold slow  hold typ  hold fast  slew  load  work
             (ECO margins)  (ns)      (ns)       (ns)      (ns)   pins  pins
   route      1.587    -0.774     -0.056     -0.144    -0.266       9    19
   eco_1      0.132    -0.074     +0.057     +0.022    +0.003       0     2    245 cells added (hold 56,
                                                                                guard 33, antenna 41, repair 115),
                                                                                184 resized, none removed
   eco_2      0.000    +0.105     +0.060     +0.060    +0.030       0     0    36 added (hold 3, guard 4,
                                                                                driver 8, antenna 19, repair 2),
                                                                                19 resized, none removed

The first round's worst setup path ran from
``core.decode.read_path.branch_parity_llr[3]`` to
``core.decode.forward_acs.metrics[69]`` (-0.074 ns), and its two load pins
were capture-register outputs of W1 (``core.W1.rdata[28]``, 0.38 pF
against 0.30) and W0 (``core.W0.rdata[27]``, 0.31 pF). The second round put
driver buffers behind both, and behind six other nets, and stopped at a
penalty of zero, with every view within the ECO margins and no slew or
load pin over. The legalizations: in the first round 33 guard buffers and
then 364 repaired cells, 30 of them beyond the reach (up to 387.4 µm) and 9
resized cells put back to their masters; in the second, 12 and 29, 1
beyond the reach and 5 put back. The first round made three antenna
repairs (28, 4 and 1 nets) and the second one (6 nets).

5. Equal builds
===============

Every file that both builds wrote is equal. The table gives each with its
sha256 in build A; the column B says whether build B's file is equal.

.. code-block:: text

   1_synth.v              1098f6052735dc630c3688a80cf6c108e4e6b73fd3a0289c9cc69d5ed154924a  equal
   floorplan.odb          46bc7916a4b46340acec317261a19efc095eeda0c291482d27262ebe052c1f3b  equal
   pdn.odb                4121c8b19b513bf67e9b4f6427a02bbf32c3586b853f03e08e8d0537740de6ee  equal
   place.odb              f830bd63abdb90879f4bfc0cae8d8d1736df70bffaebf0a76865f6d3daece18c  equal
   spares.odb             fe3e1d251e3c24a29c974b2776172203ccc993f190e6def18b7d6ca286f388ff  equal
   scan.odb               db265ee366db064646a0d103bf550f03162b8fe074365b91b129cf18cf8d14aa  equal
   cts.odb                278072cfb025c2ac0d3d339322958317b8acd015e18201c36a6210e4b8f4e963  equal
   global_route.odb       e0ba2ee1c77e0040adda98ae47420ab491ec5505f6e4801a57c2097c8276d1e4  equal
   decap.odb              5984866e999594d8721aa45b4e2ad2a6644f5483b360c6059892239991bbd5f7  equal
   route.odb              f2fe02f155118bff7dfcdf9a5ca5dbbc696b47af486fe52ed9dabe19785b6737  equal
   route_slow.spef        b9b981e2ab8fcac44ac6197f2b0c5888cd932ef0d5fd427432de62883bede6f3  equal
   route_typ.spef         d52fa5a1040c3e4129aa8b4f371a151d8fb5b4d9dae08b0ced5ed4a3943a2200  equal
   route_fast.spef        b7c967df59ad39cfbf435e3846466fc53b225f528c9a93a79628a0874e864343  equal
   eco_1.odb              c30fc0516f5c56a403280af89a62acdbd7eb618f751e1fc53895c8649bae03a4  equal
   eco_1_slow.spef        3a65027cd48b7b636921dcd60cfa152a260fcb8c2df3f40239d7df9258901d8b  equal
   eco_1_typ.spef         f69b3bc90349dc91ffcdf8453bbcef09e7cbc2c566369ceafba561d19d7458fe  equal
   eco_1_fast.spef        1145249164f867526b27f4dd05c285ffaf08370e1f26e14c8a13a9d2d7b28e1b  equal
   eco_2.odb              c3bfbd09815bcd41f57937bbe7ca5c8ec42f2a28f7a4a9d882de655751f09538  equal
   eco_2_slow.spef        e1dcb19c4d42bad48310cf6dbe8dfbb60b5a7ace35df509237809e3bfd2f1469  equal
   eco_2_typ.spef         270811fb0b9f5c8213c67f5c7eb15f0031dab232b1f15d256f88d648b2e33c95  equal
   eco_2_fast.spef        53c5951ef08df7cc499b9fb55a578d380cfa39025f4ab4763d0d2d7b4b58a01d  equal
   eco.odb                c3bfbd09815bcd41f57937bbe7ca5c8ec42f2a28f7a4a9d882de655751f09538  equal
   final.odb              c3bfbd09815bcd41f57937bbe7ca5c8ec42f2a28f7a4a9d882de655751f09538  equal
   final.def              5b28193753b231cf7cbce9899cd6b746ecef280725c636deafd242c6f56f2902  equal
   final.v                ed2a529bb2ad85adc0db4227a82e1a45c1076847f19168bd76115ef4fde22bc7  equal
   final.spef             95aa43aba20d6aba92cda7909deb034a7c7f803f96d897d284b8729828aa1d0c  equal
   final.gds              bf8f97b3c7e04630437a24c87564ef570eb4c0b9c271536129e7097a421a79cc  equal
   views/tdec.lef         c568ce3ff8f37a22bfaa591e3bc6b841eaa4da6f36c025ec6a3d98449a9171dd  equal
   views/tdec.v           7aeeed3117f305b54a0dbccdfa0dc6abc86fb74e7f6c55c004bd05507a3be99b  equal
   views/tdec_pg.v        07288fb3d00c52e32e1248f75cf8fd4b1995df475f975e9736558c778ce77fbd  equal
   views/tdec.cdl         4d53bf256dfcd7e377b69ae8d2b188c82df0a0d4db78337d9b4c097e63a4d7c3  equal
   views/tdec.gds         00cb277071253070f99cdabeecfe4fe5b069b5931c04df50c9154b7bd247a096  equal
   views/spare_map.txt    9fb29e93c9354fc018f643c47103eb68bc97563f688653c57681ccb629068030  equal
   views/tdec_slow.lib    8d5f5399a608c34171e1a44bf4152fe926e88663a0d482f34d4fa5834950be0d  equal
   views/tdec_typ.lib     f7039be9cf9519d3b14752caf30f0b6a0e2d665febb02510c40c070a111cf24a  equal
   views/tdec_fast.lib    1f8ac68eb82f20967623c8a1a38fb055743952e9746104b1e1d69a6fcdbcf8a1  equal
   views/tdec_slow.spef   ea1c5c3bd89167b6d94c43f9a0485a828db085669ea26d557fd6fe4138ba4e0d  equal
   views/tdec_typ.spef    6c69ea53c6a7542f8efb34057e094b706cbc0a479f84ba361be9163018eb8e1a  equal
   views/tdec_fast.spef   870cd8cf4c92d03c0988f56eeac69d87d984127b47a2e8113e086b3c5f295b5d  equal
   views/tdec_func_slow.sdc ed996bcb12319cc5036c836641acdd1438024344db1d86fcc077969ef80be27f  equal
   views/tdec_func_typ.sdc 8d08f47d1abcae620f5066a1519d682321da24cbefadc3a55fff5e698f6746e3  equal
   views/tdec_func_fast.sdc f99e93e4d8a8aeb27edb81bc821a8477dadb6df019bce6d18f94cd388576e6da  equal
   views/tdec_shift_slow.sdc afc65dc831ff12a9492abd85981500a41581c031d127c74e5d8c4deda4a3c622  equal
   views/tdec_shift_typ.sdc f261ada318b6316dbbdebd31c22a0dab90cc8b468ab5162e8999f32a1ee399de  equal
   views/tdec_shift_fast.sdc 3c6b4dda31d3c2d553d59fa4398a94fab41cf7be8bb9761622c2cbaa1aacf33b  equal

6. Sign-off
===========

Build A's sign-off command (``signoff`` 1.6d, ``-j 7 --record``) ran beside
the own checks on the final database from 21:22 UTC and ended at 21:56
UTC:

.. code-block:: text

   SIGNOFF PASS tdec: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record

Every own check of ``make signoff`` passed (floorplan-check,
spares-check, decap-check, scan-shift, reset-final, idle-final,
bist-fault-final, view-checks), and ``make signoff`` ended with status 0.
The clock items that failed in run 35:

.. code-block:: text

   port_skew/func/slow_1p08V_125C/clk  0.393 ns (at most 0.5),
       core.O0.write_data[14]$_DFF_P_/CLK at 4.255, mean 3.862;
       0 of 129 port registers over (0.310 ns at typical, 0.255 ns at fast)
   slew/func/typ_1p20V_25C  88.467 ps (at most 150),
       core.hd_output.beat[5]$_DFF_PN0_/CLK; 0 of 5601 pins over

The other figures of the sign-off report: setup +0.105 ns at slow (func;
+2.478 at typical, +3.319 at fast), hold +0.060 ns at slow and typical and
+0.030 ns at fast (both modes within 0.001 ns of each other), no slew, load
or fanout pin over at any corner (``clkbuf_6_9_0_bist.clk_regs`` at 8 of
8), 0 routing violations and 0 open of 45,960 signal nets, 3.90 m of wire,
DRC clean on 862 rules of the kit's deck with density, antenna and LVS
clean, IR drop 0.691% VSS (8.29 mV) and 0.582% VDD (6.98 mV), 67.58 mW at
the workload, 46,332 placed cells and 822,068 µm² of cell area at 57.43%
utilization, 30,700 logic cells, mutants 26 of 30 (17 of 20 control) with
the faulty-macro bench, lines 99.35% and branches 98.62%. The record check
wrote 18 figures to build A's ``runs/signoff.csv``, which is committed
with the release.

The own checks' main figures: 126 spare groups, 1.50% of 808,281 µm² of
logic, worst distance 112.7 µm; 8 of 8 scan chains shift (716 × 4,
717 × 3, 460); idle power 4.93% of busy (2.33 mW against 47.22 mW); every
view read back against the final database.

7. Release files
================

In build B, ``make release-files`` wrote ``release/tdec.sha256`` (the 23
files of the release list) and copied ``tdec.lef`` and the three Liberty
views to ``release/abstracts/``; make rebuilt nothing before it. With the
two ``[[rebuilt]]`` entries added to ``signoff/tdec.toml`` in that clone:

.. code-block:: text

   signoff validate signoff/tdec.toml
     The keys, types and limits are valid. No check was run.
   signoff run signoff/tdec.toml --only rebuilt -j 1 --out <own folder>
     PASS  rebuilt      4 of 4 items passed, 0 s
   make release-check
     every file of the list: OK

``make release-check`` with a list whose first hash was altered (a copy
under ``build/``, ``RELEASE_DIR`` set to it) failed with ``final.odb:
FAILED`` and status 2.

The layout picture of build B, drawn by ``make layout_image``, is
``runs/tdec_final_36.png``.

8. Outcome
==========

The flow of commit 9bce962 repeats byte for byte from the synthesized
netlist to every view in two builds side by side on 7 threads, and its
block passes sign-off with every own check: SIGNOFF PASS, 29 passed.
Release 1.1 is made from it (Faille-TDEC Releases, Section 2).

What the two builds do not show:

- no build of 9bce962 among A and B ran wholly from an empty folder: both
  ran synthesis through detailed routing at 019cce7, whose stage inputs
  through detailed routing are equal to 9bce962's, and were started again
  at the ECO stage (Section 3); build C (Section 9) did;
- builds at thread counts other than 7 were not compared;
- the routed database still carries misses that the ECO rounds close
  (setup -0.774 ns, 9 slew and 19 load pins at slow), so the routed
  database is not within trim range; the net behind the GRT-0703 stop was
  not found.

9. A build of the release commit from an empty folder
=====================================================

A third fresh clone, C, with ``build/`` linked to an empty folder, ran
``make NUM_CORES=7`` of commit 9bce962 in one go from 21:57 UTC, beside a
fourth clone D (``make signoff NUM_CORES=7`` of the release commit bee31b6,
started at 22:03 UTC). C finished its views at 00:29 UTC, 2 h 31 min
later: routed database at 22:57, ECO database at 00:21, the two ECO rounds
with the same penalties as A and B (1.587, 0.132, 0.000). All 45 files of
the table of Section 5 are equal in A and C, and the release list checks
against C's build:

.. code-block:: text

   cd build/flow/tdec && sha256sum --strict -c release/tdec.sha256
     23 of 23 files OK, status 0

Build D, ``make signoff NUM_CORES=7`` of the release commit bee31b6 in a
fresh clone with an empty build folder, finished its views at 00:39 UTC
and its sign-off at 01:24 UTC. All 45 files of Section 5 are equal in A
and D, and every own check passed (``make signoff`` status 0):

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS tdec: 31 passed; not applicable: frozen, levels, faults
