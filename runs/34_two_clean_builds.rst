=============================================================================
Run 34: Two clean builds of one commit, side by side, and release 1.1
=============================================================================

1. Run
======

Two fresh clones of the repository, A and B, each with ``build/`` linked
to an empty folder, built one commit side by side on this machine, every
stage on ``FLOW_THREADS`` = 7 threads:

- A: ``make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record``
- B: ``make NUM_CORES=7`` (the flow to the filled GDS and the views); its
  sign-off was to follow on a release commit with the built abstracts

The first attempt, at commit b8221bf from 08:13 UTC, stopped in both
clones in detailed routing: the antenna repair's legalization, in a fresh
session (run 32), turned 18,593 cells that ``optimize_mirroring`` had
mirrored back to their rows' orientations without moving them, under their
wires, and the next detailed route began with 145,136 violations and
stopped on a pin without access (DRT-1231, ``_50039_/Y``). Commit 6db4c99
keeps a cell's orientation where the fresh session leaves it in place,
unless its row forbids it; on the database before detailed routing the
same legalization then moved and turned no cell. The second attempt, at
6db4c99, started at 09:25 UTC in two new clones.

2. Where the builds stopped
===========================

Both builds of 6db4c99 stopped in the final stage (A after 106 min, B
after 110 min): ``final.tcl`` requires an ECO database without antenna
violations, and one net, ``core.W1.rdata[0]`` (the output of W1's capture
register of bit 0 to the read logic), had a cumulative ratio of 335
against 200 on Metal2. The routing stage had repaired 26 antenna nets
after its first detailed route, routed again, and written the database
with this one left, since it checks and repairs only once; the ECO
database was the routed one (Section 4). So neither build wrote
``final.odb``, a GDS or views, and no sign-off ran.

Stage times of build A, by its logs: synthesis 10 min, floorplan to
scan 3, clock tree 3, global route 10, detailed route 38, ECO 42 (its
first round 39, of which the legalization sessions of its 61
legalizations took an estimated 8), to 11:11 UTC.

3. The two builds
=================

Every file that both builds wrote is equal. The table gives each with its
sha256 in build A; the column B says whether build B's file is equal.

.. code-block:: text

   file               sha256 (build A)                                                  B
   1_synth.v          1098f6052735dc630c3688a80cf6c108e4e6b73fd3a0289c9cc69d5ed154924a  equal
   floorplan.odb      46bc7916a4b46340acec317261a19efc095eeda0c291482d27262ebe052c1f3b  equal
   pdn.odb            4121c8b19b513bf67e9b4f6427a02bbf32c3586b853f03e08e8d0537740de6ee  equal
   place.odb          f830bd63abdb90879f4bfc0cae8d8d1736df70bffaebf0a76865f6d3daece18c  equal
   spares.odb         fe3e1d251e3c24a29c974b2776172203ccc993f190e6def18b7d6ca286f388ff  equal
   scan.odb           b6f348ef2396eee8ad9ea6ec23bc984747ac16bde288b492aeaa96a9de700b34  equal
   cts.odb            e62ca40f4f0b98e8257f3a88532372be150e7092c64c95707b66567b4b6bce68  equal
   global_route.odb   1b0f7d4310190813ba670b714ae29e226263c4101bec92b818b68f82f0676320  equal
   decap.odb          dc03b2938f1d65bb7c3192e12113349e0ccc25a4c894373b22634daf162ceb74  equal
   route.odb          2dffedfc3c40c57ab2ca51e07fa572e465e935af823fff54e3a07715ff500abc  equal
   route_slow.spef    c32925996e300452de7788e028825fedbc73c1e23c37bbc21544b7e4003f404e  equal
   route_typ.spef     fbef35b142032663ffc0bfb8460bb3e0e008fb131ab18cd7933263629a809a1d  equal
   route_fast.spef    d63937e3e8e84aedc745f4cd98380e5e8381abf0b0a9f4bfd23c6cd8ed3f7a04  equal
   eco_1.odb          410a3b69858c2fee10afc0e936c59d6c30ae3ee4e042ce26cc74ea8d4b94482a  equal
   eco_1_slow.spef    9cc03ee44f494c7eb729699f56df429777da3997b90c88cf864c2598c0133fc2  equal
   eco_1_typ.spef     21a4e7890fa0d3fa5801e11d49f829647c1743b49904aa7430de011982705bb7  equal
   eco_1_fast.spef    5c8a718573bdb301301581e69aeb2a207992a742870ab2722d7f8ec45387f39f  equal
   eco.odb            2dffedfc3c40c57ab2ca51e07fa572e465e935af823fff54e3a07715ff500abc  equal

The ECO round, run from one routed database in two sessions, gave one
database, and its log differs from the other build's only in elapsed times
and memory figures. The SPEF files carry the flow's fixed date line. The
synthesized netlist, ``floorplan.odb`` and ``pdn.odb`` also equal run 29's,
built on 14 threads; no later database can be compared, since the flow
changed after ``pdn``. Whether the whole build depends on the thread count
was not tried.

4. Flow figures
===============

The placement left W1's and O0's capture registers all within 49.4 µm of
their pins, and the other groups at a mean of 60 to 105 µm
(``place_capture.rpt``). The global routes had no cell over capacity,
before or after the repair (run 29: none). The repair's legalization,
with every other cell held, moved its cells up to 367 µm, among them six
capture registers that the setup repair had resized (W1's of bits 28 to
31, W0's of bits 28 and 31): they went from the rows in front of the
pins, which were full, about 290 µm into the W2 to W3 channel.

The routed database, in the flow's views (run 29's in brackets):

.. code-block:: text

   mode   corner     setup       tns   ends      hold       tns   ends  slew   cap
   func   slow     -0.321    -3.273     28    -0.073    -0.134      2    19    20   (-1.094, -0.556, 17, 18)
   func   typ       2.579     0.000      0    -0.072    -0.542     11     3    13
   func   fast      3.379     0.000      0    -0.105    -1.341     31     2     8   (hold -0.189)
   shift  slow      6.032     0.000      0    -0.073    -0.134      2    19    19
   shift  fast      8.495     0.000      0    -0.105    -1.341     31     2     8
   penalty 0.850 (run 29: 2.167); 0.890 at the ECO margins of 0.020 ns

Setup and hold came nearer to zero than in run 29, the slew and load
misses did not: the six displaced capture registers left W1's outputs
``A_DOUT[28]`` to ``[31]`` and W0's ``A_DOUT[28]`` and ``[31]`` at 230 to
350 fF against 64 fF, and the setup paths' registers
(``core.decode.qpp_setup``, ``core.block_cfg[3]``) 0.31 to 0.36 pF against
0.30 pF.

The ECO's first round, as its work report and log give it:

.. code-block:: text

   eco: route  penalty    0.890  kept
   eco: eco_1  penalty    3.140  dropped, last round
   eco: eco_1  added  331 (hold 47, guard 40, driver 0, clock 0, antenna 128, repair 116), removed 1, resized 182
   eco: route is the ECO database

   eco_1 views: setup -2.315 ns at slow (40 endpoints, TNS -75.4 ns), hold +0.019 ns at fast, 2 slew and 3 load pins

The round met hold and removed most electrical misses, and its repair
left ``_46419_`` (``sg13g2_nand2b_1``) driving 0.443 pF at 4.1 ns of
slew on the paths from ``core.decode.read_path.branch_first`` to
``core.decode.forward_acs.metrics``. How the repair came to that was not
traced. The round was worse than the routed database by more than the
retry band, so the rounds stopped and kept the routed database.

5. The routing stage's antenna loop
===================================

The commit after 4a9c137 makes the routing stage repeat its antenna repair
and detailed route until the check is clean, at most three times. That
stage alone was run again on build A's ``decap.odb`` (14 threads, 11:17 to
11:49 UTC): the first pass repaired 26 nets as before, the second found
``core.W1.rdata[0]`` again (1 net) and repaired it, and the stage ended
with no antenna violation and no routing violation after two passes. No
later stage was run on that database.

6. Not checked
==============

Neither build reached a GDS, views or the sign-off command, so the
release's abstracts, ``release/tdec.sha256`` and release 1.1 were not
made. The cause of the ECO round's 0.443 pF net was not traced. The global-route
stage's legalization of repaired cells alone is the next fix (README, open
items) and was not tried. The routing stage's antenna loop was run on one
database only (Section 5).
