=============================================================================
Run 35: Capture registers kept at their pins, ECO neighbours on long nets
held, and two builds of the release commit
=============================================================================

1. The first ECO round's 0.443 pF net
=====================================

Run 34's first ECO round left ``_46419_`` (``sg13g2_nand2b_1``) driving
0.443 pF at 4.127 ns of slew on net ``_12554_`` to its one load,
``_46420_``, a setup miss of 2.315 ns, and was dropped. The cells' places
and the net's wire were read from run 34's databases (build A):

.. code-block:: text

   database           _46419_ (um)       _46420_ (um)      _12554_ routed    slow SPEF
   global placement   817.59, 1001.52    300.65, 1000.47   -                 -
   place.odb          817.44, 1001.70    300.48, 1001.70   -                 -
   route.odb          817.44, 1001.70    300.48, 1001.70   563 um            0.110 pF
   eco_1.odb          821.28, 1020.60    300.48, 1001.70   1,907 um          0.393 pF

The two cells were 517 µm apart from the global placement on, in the rows
between W0's and W1's keep-outs; the routed net of 563 µm at 0.110 pF was
within every limit. The round's legalization of its 345 repaired cells
found no placement within the guard reach (60 µm along and 12 µm across
the rows) and placed them within twice the reach with 442 neighbours free
to shift, up to 81.8 µm; ``_46419_`` was one of them and moved 19 µm
across the rows. Its net was then destroyed and routed again, and came
back 1,907 µm long, reaching x = 1,362.7 µm and y = 1,155.8 µm, east of
W0's end and its keep-out, before it returned west to ``_46420_``.

Commit 8028bc4 keeps a neighbour held when any of its nets spans more than
150 µm (half perimeter of its pins' cells, ``eco_shift_net_limit``), so
that a shifted cell has only short nets to route again.

2. The rows between W0 and W1
=============================

The cell area in the rows between W0's and W1's keep-outs (x 517.8 to
1,302.3 µm, y 968.1 to 1,029.7 µm) was summed by kind in run 34's
databases (build A):

.. code-block:: text

   database           filled   registers  logic  buffers  clock  hold
   place.odb           55%       33%       13%      9%      0%    0%
   cts.odb             81%       33%       13%     12%     15%    6%
   global_route.odb    83%       33%       13%     14%     15%    8%

The clock tree puts 63 of its 250 delay buffers (``delaybuf_*_clk``, each
an ``sg13g2_buf_16``, 2,858 µm² in all) and 31 of W0's and W1's capture
clock buffers in these rows. A cell that a repair adds or enlarges there
finds few free sites within the reach, in keeping with the legalizations of
Sections 1 and 3 that failed within the reach (a cause not proved). The tree was not changed in this
run; the rows stay an open item.

3. Trials at global route on run 34's tree
==========================================

The global-route stage was run on run 34's ``cts.odb`` (build A) with
three ways of legalizing its 999 repaired cells, each in its own build
folder on 7 threads:

.. code-block:: text

   trial  legalization                                  clk setup  hold slow  hold fast  setup TNS  overflow
                                                        (ns, slow) (ns)       (ns)       (ns)
   run 34 unchanged cells held, repaired cells alone     -0.32     -0.11      -0.24      -8.32        0
   G1     neighbours within the reach free to shift      not finished (stopped after its legalization)
   G2     as G1, cells the placer names go alone first   -0.71     -0.13      -0.42     -32.58        0
          and the rest retry; resized cells named go
          back to their masters
   G3     unchanged cells held; a resized cell moved     -0.24     +0.01      -0.09      -4.70        0
          beyond the reach goes back to its master at
          its place, and the rest are legalized again

G1's attempts within the reach and within twice the reach all failed
(DPL-0036, 17 cells not placed in the first), and every repaired cell went
alone to the nearest free sites, 19,727 µm in all, up to 358.3 µm, as in
run 34. G2 placed them within twice the reach after four attempts within
the reach, but shifted 1,501 neighbours up to 95.5 µm, and setup after the
stage's repair fell to -0.71 ns. G3 moved 12 resized cells back to their
masters, among them the ten capture registers of W0 and W1 (bits 28 and 31
of W0, 28 to 34 of W1) that run 34 had moved 100 to 358 µm from their
pins, and gave the best timing of the four; it is the stage of commit
8028bc4. A removal of hold cells with more hold slack than their own
delay on paths under the setup margin was tried in G3's stage, removed
none there, and is not kept.

4. Trials of the ECO rounds on run 34's routed database
=======================================================

The ECO rounds were run on run 34's ``route.odb`` (penalty 0.890 at the
ECO margins) in two build folders side by side, 7 threads each:

.. code-block:: text

   trial  ECO legalization                       round 1          round 2          round 3
   run 34 as at 6db4c99                          3.140, dropped   -                -
   E1     neighbours on nets over 150 um held    0.102            0.010            0.010, dropped
   E2     as E1, cells the placer names go       stopped: antenna nets left after three repairs
          alone first and the rest retry;
          resized cells named go back

E1's first round placed its 345 repaired cells alone (8,734 µm in all, up
to 388.7 µm, 40 beyond the reach), since no attempt within the reach
succeeded with the neighbours on long nets held, and still met setup to
-0.022 ns with hold +0.021 ns at fast and 6 load pins (W1's outputs). Its
second round met setup (+0.024 ns) and hold (+0.031 ns) at every corner
and mode with one load pin over, ``core.W1.memory/A_DOUT[11]`` at 0.08 pF
against 0.06; the third left ``A_DOUT[17]`` at 0.15 pF instead and was
dropped. E2's first round placed its cells within twice the reach
(5,425 µm, up to 319.7 µm, 22 beyond the reach, 230 neighbours shifted,
9 resized cells back to their masters), and its antenna repair left 31, 3,
2 and 1 nets after the first four detailed routes; the round stopped at
the limit of three repairs and was dropped with no timing read. Commit
e544ae5 allows five repairs in a round.

5. Two builds of the release commit
===================================

Two fresh clones of the repository, A and B, each with ``build/`` linked
to an empty folder, built commit 8028bc4 side by side on this machine from
13:18 UTC, every stage on ``FLOW_THREADS`` = 7 threads:

- A: ``make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record``
- B: ``make NUM_CORES=7`` (the flow to the filled GDS and the views)

Trial E2 (Section 4) stopped on the antenna limit while both builds were in
detailed routing, and commit e544ae5 raised the ECO's limit; it changes
``flow/eco.tcl`` alone. Both builds were stopped when their ECO stage began
(A at 14:39, B at 14:40 UTC), both clones were brought to e544ae5, and the
same commands were started again in the same build folders. By the content
stamps, synthesis through detailed routing, whose inputs are equal in the
two commits, were kept, and the ECO stage and everything after it ran at
e544ae5. So every file of the two builds is what a clean build of e544ae5
gives only by that equality of inputs: no build of e544ae5 ran from an
empty folder.

Stage times of build A, by its files' times: synthesis 10 min, floorplan
to scan 5, clock tree 3, global route 13, detailed route 49 (two antenna
repairs, 13 and then 1 net, then clean), and after the restart the ECO 84
(two rounds, 35 and 48 min; the second made three antenna repairs, 7, 3
and 1 nets), the final stage and GDS 5, the views 3. B finished its views
at 16:12 UTC.

The routed database and the ECO rounds, identical in A and B:

.. code-block:: text

   database  penalty  setup slow  hold slow  hold typ  hold fast  slew  load  work
             (ECO margins)  (ns)      (ns)       (ns)      (ns)   pins  pins
   route      0.903    -0.371     -0.090     -0.044    -0.038      14    20
   eco_1      0.060    +0.039     +0.068     +0.048    +0.030       0     6    227 cells added (hold 35,
                                                                                guard 30, antenna 65, repair 97),
                                                                                184 resized, 2 removed
   eco_2      0.000    +0.099     +0.068     +0.048    +0.030       0     0    44 added (hold 3, guard 3,
                                                                                driver 9, antenna 24, repair 5),
                                                                                12 resized

The routed database's 20 load pins were capture-register outputs (W0's and
W1's read data, ten of them, and six of ``core.decode.qpp_setup``) and
none was a macro pin; in run 34 six macro outputs of W0 and W1 were among
them. The first round put 15 resized capture registers of W0 and W1 back
to their masters for want of room and left six of W1's capture-register
outputs over 0.30 pF; the second round's driver buffers took them off.
The rounds stopped at the second, with every view within the ECO margins
and no slew or load pin over.

6. Equal builds
===============

Every file that both builds wrote is equal. The table gives each with its
sha256 in build A; the column B says whether build B's file is equal.

.. code-block:: text

   file                   sha256 (build A)                                                  B
   1_synth.v              1098f6052735dc630c3688a80cf6c108e4e6b73fd3a0289c9cc69d5ed154924a  equal
   floorplan.odb          46bc7916a4b46340acec317261a19efc095eeda0c291482d27262ebe052c1f3b  equal
   pdn.odb                4121c8b19b513bf67e9b4f6427a02bbf32c3586b853f03e08e8d0537740de6ee  equal
   place.odb              f830bd63abdb90879f4bfc0cae8d8d1736df70bffaebf0a76865f6d3daece18c  equal
   spares.odb             fe3e1d251e3c24a29c974b2776172203ccc993f190e6def18b7d6ca286f388ff  equal
   scan.odb               b6f348ef2396eee8ad9ea6ec23bc984747ac16bde288b492aeaa96a9de700b34  equal
   cts.odb                e62ca40f4f0b98e8257f3a88532372be150e7092c64c95707b66567b4b6bce68  equal
   global_route.odb       d4193ad67be3d16bd0f364b9947b77b8854ec67ed9a9cb570fdd9e0e10e42ffd  equal
   decap.odb              12808943dc6b6b8c901db3335b8dc11e5d6298ea3f9b3937c93bb12c25435254  equal
   route.odb              65748592f1c0f26b6b7d5a35b12306dbc73e10c58bd67f2773d089abfac26bd4  equal
   route_slow.spef        e469b3f5bef4113f219904e3fd029113ab74a080e5e2df2f7e6dfee0a111c0f4  equal
   route_typ.spef         4513058dad8eaaad03c11333060b4928c5b7e09d09ab3e8c292f48195e39d2a0  equal
   route_fast.spef        74017d80782c8c93c70135244debeb0ba21982a6d3f89dd21e19c8d0143b9d1a  equal
   eco_1.odb              7cfa6aa648378b84a29e8b91d50ae9376a1c34ac54bf496518c8d9aae5dfa113  equal
   eco_1_slow.spef        f6e44baa055e673cc99041d2ddb508eb513a9fc176501583c912cefdb209e0c5  equal
   eco_1_typ.spef         e138c2192153ce72f5d836632eb0299e7e83d89809959348f004351f02d93d08  equal
   eco_1_fast.spef        404c76b1ef47ab8b9ebeb4eac6cc2b974df646ec4de4d17baab8598e2d0f2cfc  equal
   eco_2.odb              83a91941f5c13dfe8e5e6bd9fff7c96cd73ff5cb396be3666338bffe04a4bb4a  equal
   eco_2_slow.spef        536e1b668c15c66fcb4211f068acdfe61e5fb01410ce0bb7114c580d99210776  equal
   eco_2_typ.spef         a89660dd432cd1ed7a0bb76af7d3f30c0c6f0b8107d2bbc4e9a8b274718087e0  equal
   eco_2_fast.spef        813f4ab8fc448a896bcb9496a2ef9ae934eb41707e00654101e8584bdec5c586  equal
   eco.odb                83a91941f5c13dfe8e5e6bd9fff7c96cd73ff5cb396be3666338bffe04a4bb4a  equal
   final.odb              83a91941f5c13dfe8e5e6bd9fff7c96cd73ff5cb396be3666338bffe04a4bb4a  equal
   final.def              e720b8bd46c35c0544c48f27835fdc9e67fd1ff20ba26045603eea1d3458400e  equal
   final.v                1a598cd17422455709412fe6cf30a6f5ac62236d542b811ad577146089c15305  equal
   final.spef             4d4e1bdd7e1483594314485c066de83ee1be3268b715f7c429a585a522d8586a  equal
   final.gds              b30096d1b5c26f5e68718186a0352f2b349a3a072e7caf2e70c328b54cc71e76  equal
   views/tdec.lef         de8198ff54c11f36f44fff5b4f60f5574c578d5566ecb33055cea452db27e0e6  equal
   views/tdec.v           c11ddc8c88c220eb6983acf32070ec0f9fb63d00927a730b08823eeed9fe24fc  equal
   views/tdec_pg.v        78a54c1437da5d5bae8334c48c2e5c13ef9bf0c7b57d612e1942ede27450a08f  equal
   views/tdec.cdl         0cc8833fffa0f10c2af0ebc500d1c96f33b9201de97c384424b861a338a957ca  equal
   views/tdec.gds         1f259a107bfe9edd14d28b633432da8b4aeb5db61487d3244eff071e23f1532d  equal
   views/spare_map.txt    c524f5124cc81ab6257d43696193d70743d775f71238157eb380f300b6527818  equal
   views/tdec_slow.lib    474a46f112af5a663116f43c05620e0d26ee852c348f2b006cb09596dcde06bd  equal
   views/tdec_typ.lib     a5132f97eaeaa0cf822e68f781e3dee711730208a8d5793c6e1ac653a5e424df  equal
   views/tdec_fast.lib    96a3654a7b5663eee218dc824196cf2f3d58ad5e6776409edb730b6a024d3c8c  equal
   views/tdec_slow.spef   c59761199463e2fea81bdf65333c9df2e70854ff252d7663d8b0c3de213c8638  equal
   views/tdec_typ.spef    fa6466ecbaf8e5c066d9b23432ebb67df17ea6af132513a9530619be37c71380  equal
   views/tdec_fast.spef   7f528ce91a4ecfa249d04316688f293a362564055b9261cf9a7db560a9e885c0  equal
   views/tdec_func_slow.sdc 4091e2b07936629cd85268d48db1a430cf8baccc8167b2215ef4b9d2b96f004a  equal
   views/tdec_func_typ.sdc 478598680fe1023547ed00d89f8f0814cc55027c3fdef5403a5f03a9580a3aef  equal
   views/tdec_func_fast.sdc a17489a0776ab9ec45807f6753afde1fc894b33e9026a63907a19ff462da5345  equal
   views/tdec_shift_slow.sdc b861b7b1acb568de443abcb0e42a1d2a0e8e92b9c48cc7eb36d874aa8c03bee0  equal
   views/tdec_shift_typ.sdc 56c7191d7e9facfb19250ac0e31258146520c6e250e1dd15884c565d879d8487  equal
   views/tdec_shift_fast.sdc c3c9a0d15cb6f47aa90988e81b8ecfd46cc407465a1674de7ee9dd08ddeedf09  equal

7. Sign-off
===========

Build A's sign-off command (``signoff`` 1.6d, ``-j 7 --record``) ran beside
the own checks on the final database from 16:12 UTC and ended at 16:53
UTC:

.. code-block:: text

   SIGNOFF FAIL tdec (not signed off): 28 passed; failed: clocks;
   not applicable: frozen, rebuilt, levels, faults, record

Every own check of ``make signoff`` passed (floorplan-check,
spares-check, decap-check, scan-shift, reset-final, idle-final,
bist-fault-final, view-checks). The clocks check failed on two items:

.. code-block:: text

   port_skew/func/slow_1p08V_125C/clk  0.657 ns (at most 0.5),
       core.O0.rd_data[8]$_DFF_PN0_/CLK at 3.048, mean 3.705;
       3 of 129 port registers over (0.404 ns at typical, 0.278 ns at fast;
       the shift mode's bound of 1.2 ns is met)
   slew/func/typ_1p20V_25C and slew/shift/typ_1p20V_25C  167.5 ps (at most
       150), core.decode.backward[67]$_DFF_PN0_/CLK; 1 of 5601 pins over

``core.O0.rd_data[8]`` is the last register of scan chain 1 and so drives
``scan_out[1]``: a capture register of O0, which since b8221bf stands with
its group and its clock gate in front of O0's pins on the south edge, where
the scan stitching by location ends chains, and whose gated branch arrives
0.657 ns before the mean at slow. In run 29, with O0's group left where the
placer put it, the port skew was 0.379 ns. ``core.decode.backward[67]``
hangs on the trunk net ``clknet_6_9_0_bist.clk_regs``: the global-route
stage's move of registers from trunk nets to leaves found no leaf of
``root_gate.gate`` with room within 120 µm of it and left it there, as the
stage log says; that buffer is at the fanout limit of 8 in the sign-off
report (9 in the flow's electrical report). Both come from the clock tree and placement stages, which this
run did not change (its ``cts.odb`` equals run 34's), and neither was met
by a trial.

The other figures of the sign-off report: setup +0.099 ns at slow, hold
+0.068 ns at slow, +0.048 ns at typical and +0.030 ns at fast (both modes
within 0.001 ns of each other), no slew or load pin over the Liberty
limits, 0 routing violations, DRC clean, antenna and LVS clean, IR drop
0.677% (8.13 mV), 67.45 mW at the workload, 46,217 placed cells and
819,815 µm² of cell area at 57.39% utilization, 30,700 logic cells. The
record check wrote 18 figures to build A's ``runs/signoff.csv``, which is
not committed, since the run did not pass.

8. Outcome
==========

The flow of e544ae5 repeats byte for byte from the synthesized netlist to
every view, in two builds side by side on 7 threads, and its ECO rounds
reach every view within the ECO margins with no electrical pin over. Its
block fails sign-off on the clock port skew and one clock pin's slew, so
release 1.1 is not made: no release list, abstracts or ``[[rebuilt]]``
entries are committed, and release 1.0 stays the released design.

The two clock items are the next work, each in the stage it comes from:

- scan stitching (``flow/scan.tcl``) ends no chain on a register of a
  capture group whose clock gate stands in front of its macro, or the
  capture branches of the tree are balanced to the mean; either reruns
  the flow from that stage, about three and a half hours to a sign-off
  verdict at 7 threads;
- the move of registers from trunk nets to leaves (``rehang_trunk_registers``
  in the global-route stage) gives a register with no leaf in reach a
  clock buffer of its own, or the tree builder is kept from leaving it on
  the trunk.

The rows between W0 and W1 stay nearly full after the clock tree (83% at
global route), so that repaired and resized cells there find no room
within the reach (Section 2).

The routed block of build B, drawn by ``make layout_image``, is
``runs/tdec_final_35.png``.

9. Trials on the clock items
============================

Both clock items were tried after the builds, on build A's databases, in
a build folder of their own on 7 threads (trial S1: the scan, clock-tree
and global-route stages from build A's ``spares.odb``).

Scan chain ends. ``flow/scan.tcl`` now moves to each end of a chain the
unit nearest to that end whose registers no capture clock gate clocks.
In S1 no chain begins or ends on a capture register. The clock arrivals of
the chains' end registers of ``clk`` at slow, on the clock-tree stage's
placement estimate, were 3.406 to 3.923 ns in build A (O0's capture
registers 3.406, 3.484 and 3.597 ns, the rest 3.668 to 3.923) and 3.694 to
4.028 ns in S1; the sign-off mean of the port registers was 3.705 ns after
routing in build A. ``make groute`` of commit 0dff08b in the main
checkout, whose build folder held build A's stages, ran the scan stage and
the stages after it (its ``scan.odb`` and ``cts.odb`` equal S1's): at
global route setup -0.17 ns, hold -0.15 ns at slow and -0.18 ns at fast
(build A: -0.24, +0.01 and -0.09), no global cell over capacity, 10
resized cells put back, and ``core.decode.backward[67]`` again left on its
trunk net. The change was not built further, and no sign-off ran on it.

Registers left on trunk nets. A trial version of the global-route
stage's move of registers from trunk nets gave each register with no leaf
in reach a clock buffer of its own on its trunk net. It gave 14 registers
such a buffer, of which only ``core.decode.backward[67]`` had missed the
slew limit in build A; the distances of the 14 from their trunk drivers
on build A's tree were 127 to 379 µm, ``core.decode.backward[67]`` the
farthest at 379 µm. The trial is not kept: a rule that picks the registers
by their clock slew, not by distance alone, is the next step.
