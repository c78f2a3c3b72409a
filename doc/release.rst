=============================================================================
Faille-TDEC Releases
=============================================================================

Each release of ``tdec`` to chip integration is recorded here: release 1.2,
the current release, in Section 1, release 1.1 in Section 2 and release
1.0, as it was recorded at its release, in Section 3.


1. Release 1.2
==============

1.1 Release
-----------

Release 1.2 sends the cause of a dropped block in ``hd_tdata[1:0]`` of its
error beat (Faille-TDEC Interface Specification, Section 5.2): 01 for the
configuration, 10 for the framing and 11 for an LLR-side reset. Release 1.1
sends 0. The change is a metal-only ECO of release 1.1's final database on
its spare cells (Faille-TDEC Specification, Section 16). The cells and the
base layers of release 1.1 are kept, and the LEF abstract is release 1.1's
below its first line, so the block's footprint, pins and blockages at the
chip top stay as they are.

It is the design of commit 57a1240 as run 37 built it
(``runs/37_cause_eco.rst``): release 1.1 rebuilt by ``make NUM_CORES=7`` in
a fresh clone from an empty build folder, whose 23 release files equal
release 1.1's list, and the ECO build of ``eco/eco.mk`` on that database,
run twice with equal results in all 23 files. The sign-off of
``signoff/tdec_eco.toml`` gave SIGNOFF PASS with 30 checks passed,
``frozen``, ``equiv`` and ``rtl`` included, and every own check of the ECO
build passed; release 1.1's configuration on the rebuilt database gave
SIGNOFF PASS with 31 passed. No ``make signoff`` ran from an empty build
folder at this commit (Section 1.4).

The list below gives the release's main entries.

=================================== ==========================================
Item                                Entry
=================================== ==========================================
Base                                Release 1.1, ``final.odb`` c3bfbd09…
Change                              19 spare cells of 10 groups wired in
                                    metal, 19 new nets, 50 nets routed again
                                    (10 of them released from the hold)
Frozen check                        0 cells added, removed, moved or resized;
                                    ports, placement, base layers, pins, pin
                                    order, outline, clock tree and TopVia1
                                    to TopMetal2 unchanged
Spare groups                        116 of 126 whole; 8 flops and 13 gates of
                                    the used groups left
Sign-off verdict                    SIGNOFF PASS, 30 passed; not applicable:
                                    rebuilt (written after the run), levels,
                                    faults, record (written by it)
Rebuilt abstracts                   ``signoff run --only rebuilt``: PASS,
                                    4 of 4
``final.odb`` sha256                a92395468df0e7d8c518f0e29f9e445897a88d0021ab412cdb2c8150d02421a6
``final.gds`` sha256                6ec497a5d235db9dc570a7b646f1c2103ee93134913cb84490fdba267da1840c
=================================== ==========================================

The main figures of its sign-off: setup +0.099 ns at slow (release 1.1:
+0.105), hold +0.058 ns at slow and +0.027 ns at fast (+0.060 and +0.030),
no slew, load or fanout pin over, worst clock-pin slew 88.5 ps, port skew
of ``clk`` 0.392 ns, IR drop 0.691%, 67.59 mW at the workload, DRC,
antenna and LVS clean, 0 routing violations.

1.2 Delivered views
-------------------

The files of release 1.2 are listed with their sha256 in
``release/1.2/tdec.sha256``, written by ``make eco-release-files``, and
``make eco-release-check`` compares an ECO build with that list. The
abstracts are committed in ``release/1.2/abstracts/`` and named by
``[[rebuilt]]`` in ``signoff/tdec_eco.toml``. ``tdec.lef`` equals release
1.1's below its first line, which names the database. Chip integration
takes the Liberty views, the GDS, the netlists, the SPEF, the SDC views and
the spare-cell map again, and keeps the LEF abstract, the pins, the supply
taps and the floorplan (Faille-TDEC Integration Notes, Section 12).

1.3 Change from release 1.1
---------------------------

The RTL, bench, model and check changes are patches in ``eco/`` applied to
a copy of the sources (Faille-TDEC Specification, Section 16). The frozen
RTL, flow and constraints of release 1.1 are unchanged, and ``make``
still rebuilds release 1.1's list. Outside the patches, the SDC view check
now accepts a sign-off report that names the checked database among
several, and the Makefile gained the release 1.2 targets.

1.4 Open items
--------------

Release 1.1's open items (Section 2.4) stand, with the mutants at a
release (the patched main bench alone catches 25 of 30 against 26) and
the utilization (53.28% against 52%). Release 1.2 adds these:

=========================== ================================================
Item                        Figure and reason
=========================== ================================================
Clean sign-off              No ``make signoff`` ran from an empty build
                            folder at the release commit; release 1.1 was
                            rebuilt from empty and the ECO built and
                            signed off on it (run 37).
Released nets               10 untouched nets, one a clock leaf, were
                            routed again because held wires blocked the
                            patch's pins.
Unpatched slack             Setup at slow lost 6 ps and hold at fast 3 ps
                            on unpatched paths.
Scan                        The 19 cells of the patch are outside the scan
                            chains.
Antenna on the GDS          The four SRAM input nets of release 1.1's
                            layout (Section 2.4) are over the limit on the
                            ECO build of commit 3ccfef9 too, with the same
                            figures; a metal-only ECO cannot add the
                            diodes, which the flow now adds
                            (``flow/diodes.tcl``).
=========================== ================================================


2. Release 1.1
==============

2.1 Release
-----------

Release 1.1 hands ``tdec`` to chip integration in place of release 1.0. It
is the design of commit 9bce962 as run 36 built it
(``runs/36_release_build.rst``): two fresh clones with empty build folders,
built side by side on 7 flow threads, A by ``make signoff NUM_CORES=7
SIGNOFF_FLAGS=--record`` and B by ``make NUM_CORES=7``. Both ran synthesis
through detailed routing at commit 019cce7, whose stage inputs through
detailed routing are equal to 9bce962's, and were started again in the
same folders at the ECO stage at 9bce962. Every file that the two builds
wrote, from the synthesized netlist through ``final.odb``, ``final.gds``
and every view, has the same sha256. A third clone, C, then ran ``make
NUM_CORES=7`` of 9bce962 wholly from an empty folder and wrote the same 45
files; the release list checks 23 of 23 against its build. A fourth
clone, D, ran ``make signoff NUM_CORES=7`` of the release commit wholly
from an empty folder: the same 45 files, and SIGNOFF PASS with 31 passed,
the rebuilt and record checks included (``runs/36_release_build.rst``,
Section 9). Build A gave SIGNOFF PASS with 29 checks passed and every
own check passing. The RTL, testbench, constraints and locked limits are
those of release 1.0; the flow changed (Section 2.3).

The block is not signed off for release in one respect, as release 1.0:
the release bar on mutants and the utilization target are missed
(Section 2.4). ``signoff run --release`` was not run on run 36's build;
the RTL and the benches are those of release 1.0, whose release run failed
on the mutants check alone.

=================================== ==========================================
Item                                Entry
=================================== ==========================================
Release commit                      9bce962 (design, flow, constraints and
                                    sign-off configuration); the commit after
                                    it adds the release files, the
                                    ``[[rebuilt]]`` entries and the record
Run                                 Run 36 (``runs/36_release_build.rst``)
Flow threads                        7 (``NUM_CORES=7``); builds at other
                                    counts were not compared
Sign-off verdict                    SIGNOFF PASS, 29 passed; not applicable:
                                    frozen, rebuilt, levels, faults, record
Rebuilt abstracts                   ``signoff run --only rebuilt`` on build B
                                    with the committed abstracts: PASS, 4 of 4
``final.odb`` sha256                c3bfbd09815bcd41f57937bbe7ca5c8ec42f2a28f7a4a9d882de655751f09538
``final.gds`` sha256                bf8f97b3c7e04630437a24c87564ef570eb4c0b9c271536129e7097a421a79cc
Tools                               OpenROAD 26Q2, Yosys 0.69+post,
                                    KLayout 0.30.8, Verilator 5.046,
                                    Icarus Verilog 13.0, SBY 0.68,
                                    ``signoff`` 1.6d
=================================== ==========================================

The main figures of run 36's sign-off: setup +0.105 ns at slow, hold
+0.060 ns at slow and typical and +0.030 ns at fast, no slew, load or
fanout pin over, worst clock-pin slew 88.5 ps, port skew of ``clk``
0.393 ns at slow, IR drop 0.691% (VSS), 67.58 mW at the workload, DRC,
antenna and LVS clean, 0 routing violations, 3.90 m of wire, 822,068 µm²
of cell area and 30,700 logic cells. ``runs/signoff.csv`` is run 36's
record (build A, ``--record``).


2.2 Delivered views
-------------------

The files of the release are listed with their sha256 in
``release/tdec.sha256``, written by ``make release-files`` from build B,
and ``make release-check`` compares a build with that list. The abstracts
that chip integration reads, ``tdec.lef`` and the Liberty views of the
three corners, are committed in ``release/abstracts/``, and ``[[rebuilt]]``
in ``signoff/tdec.toml`` names them, so that the sign-off command fails
when a rebuild no longer gives them. GDS, netlists and SPEF stay out of
the repository. The views are those of Section 3.2 in kind; each names
``final.odb`` by its hash in its first line (the GDS in its library name).

============================== ================================================================
File                           sha256
============================== ================================================================
``final.odb``                  c3bfbd09815bcd41f57937bbe7ca5c8ec42f2a28f7a4a9d882de655751f09538
``final.gds``                  bf8f97b3c7e04630437a24c87564ef570eb4c0b9c271536129e7097a421a79cc
``final.def``                  5b28193753b231cf7cbce9899cd6b746ecef280725c636deafd242c6f56f2902
``final.v``                    ed2a529bb2ad85adc0db4227a82e1a45c1076847f19168bd76115ef4fde22bc7
``final.spef``                 95aa43aba20d6aba92cda7909deb034a7c7f803f96d897d284b8729828aa1d0c
``views/tdec.lef``             c568ce3ff8f37a22bfaa591e3bc6b841eaa4da6f36c025ec6a3d98449a9171dd
``views/tdec.v``               7aeeed3117f305b54a0dbccdfa0dc6abc86fb74e7f6c55c004bd05507a3be99b
``views/tdec_pg.v``            07288fb3d00c52e32e1248f75cf8fd4b1995df475f975e9736558c778ce77fbd
``views/tdec.cdl``             4d53bf256dfcd7e377b69ae8d2b188c82df0a0d4db78337d9b4c097e63a4d7c3
``views/tdec.gds``             00cb277071253070f99cdabeecfe4fe5b069b5931c04df50c9154b7bd247a096
``views/spare_map.txt``        9fb29e93c9354fc018f643c47103eb68bc97563f688653c57681ccb629068030
``views/tdec_slow.lib``        8d5f5399a608c34171e1a44bf4152fe926e88663a0d482f34d4fa5834950be0d
``views/tdec_slow.spef``       ea1c5c3bd89167b6d94c43f9a0485a828db085669ea26d557fd6fe4138ba4e0d
``views/tdec_typ.lib``         f7039be9cf9519d3b14752caf30f0b6a0e2d665febb02510c40c070a111cf24a
``views/tdec_typ.spef``        6c69ea53c6a7542f8efb34057e094b706cbc0a479f84ba361be9163018eb8e1a
``views/tdec_fast.lib``        1f8ac68eb82f20967623c8a1a38fb055743952e9746104b1e1d69a6fcdbcf8a1
``views/tdec_fast.spef``       870cd8cf4c92d03c0988f56eeac69d87d984127b47a2e8113e086b3c5f295b5d
``views/tdec_func_slow.sdc``   ed996bcb12319cc5036c836641acdd1438024344db1d86fcc077969ef80be27f
``views/tdec_func_typ.sdc``    8d08f47d1abcae620f5066a1519d682321da24cbefadc3a55fff5e698f6746e3
``views/tdec_func_fast.sdc``   f99e93e4d8a8aeb27edb81bc821a8477dadb6df019bce6d18f94cd388576e6da
``views/tdec_shift_slow.sdc``  afc65dc831ff12a9492abd85981500a41581c031d127c74e5d8c4deda4a3c622
``views/tdec_shift_typ.sdc``   f261ada318b6316dbbdebd31c22a0dab90cc8b468ab5162e8999f32a1ee399de
``views/tdec_shift_fast.sdc``  3c6b4dda31d3c2d553d59fa4398a94fab41cf7be8bb9761622c2cbaa1aacf33b
============================== ================================================================


2.3 Changes from release 1.0
----------------------------

Release 1.0's build did not repeat: run 31 rebuilt its routed database byte
for byte, and its ECO rounds then gave another final database, and a third
build gave a third outcome. Its routed database carried 1.094 ns of setup
and 0.556 ns of hold misses and 35 electrical pins into the ECO, W1's
capture registers lay away from W1's pins, and the ECO rounds stopped on a
penalty of zero, which left a passing build a few picoseconds. The flow
changed as follows (commits b8221bf to 9bce962; runs 32 to 36):

- every legalization runs in a fresh session of one thread, since the
  detailed placer gave two placements of identical databases inside a
  session (run 32), and a cell that it leaves in place keeps its
  orientation; every SPEF has a fixed date line;
- the placement stage puts W1's and O0's capture groups and clock gates in
  front of their pins (runs 33 and 34);
- the ECO rounds stop on a margin of 0.020 ns in every view, and each
  round's work is reported (cells added by kind, resized, removed);
- the routing stage repeats antenna repair and detailed routing until the
  check is clean, and the ECO rounds make up to five antenna repairs
  (runs 34 and 35);
- the global-route stage puts a resized cell that it cannot legalize within
  the reach back to its former master, and the ECO rounds keep neighbours
  on nets over 150 µm in place (run 35);
- no scan chain begins or ends on a capture register (0dff08b), which took
  the port skew of ``clk`` from 0.657 ns in run 35 to 0.393 ns;
- a register whose clock pin reads over 140 ps of slew at slow on a
  global route gets a clock buffer of its own (019cce7), which took the
  worst clock-pin slew from 167.5 ps in run 35 to 88.5 ps;
- the ECO's setup repair removes no buffer (9bce962), since buffer removal
  stopped the first round with GRT-0703 on run 36's routed database.


2.4 Open items
--------------

=========================== ================================================
Item                        Figure and reason
=========================== ================================================
Mutants at a release        25 of 30 by the main testbench, one below the
                            bar of 26, as in release 1.0 (Section 3.4);
                            26 of 30 with the faulty-macro bench in run 36.
Utilization                 53.28% at the floorplan against 52%, because the
                            outline stays as frozen.
Routed database             Setup -0.774 ns, hold -0.266 ns at fast, 9 slew
                            and 19 load pins at slow after detailed routing
                            (run 36), closed by two ECO rounds; the
                            routed database is not within trim range.
Configuration copy          The ``core.block_cfg`` registers still drive
                            their loads from the edge of their loads' box;
                            its paths are closed by repair, not placement.
W0 to W1 rows               83% full at global route in run 35, with 63 of
                            the tree's delay buffers there, so that
                            repaired cells there find little room.
GRT-0703                    The net on which buffer removal stopped the
                            ECO's repair was not found (run 36).
SRAM masters                The sign-off's DRC and LVS treat them as black
                            boxes.
Antenna on the GDS          Counted with the metal and gates inside the
                            SRAMs, a diode or driver counting only from
                            the metal that joins it, four SRAM input nets
                            are over the limit of 200 on the GDS of the
                            build of commit 3ccfef9, whose flow inputs are
                            this release's: O0 ``B_ADDR[9]`` 263 on Metal3,
                            O0 ``A_BIST_ADDR[0]`` 241 on Metal3, B1
                            ``A_BIST_ADDR[7]`` 230 on Metal4 and B0
                            ``A_BIST_ADDR[6]`` 224 on Metal4, as
                            measured outside the project (run 39,
                            Section 1). Sign-off's antenna check passes
                            them. The flow now puts
                            diodes at the macro inputs and input ports
                            (``flow/diodes.tcl``); this release does not
                            have them.
=========================== ================================================


3. Release 1.0
==============

3.1 Release
-----------

Release 1.0 hands ``tdec`` to chip integration. It is the design of commit
631baaa as run 29 built it: one uninterrupted ``make signoff NUM_CORES=14
SIGNOFF_FLAGS=--record`` of that commit in a fresh clone with an empty
build folder, which gave SIGNOFF PASS with 29 checks passed and every own
check passing (``runs/29_clean_release_run.rst``). The block is not signed
off for release: one release bar and one target are missed and listed in
Section 3.4. The main testbench catches 25 of the 30 mutants drawn over all
modules against the bar of 26, so ``signoff run --release`` fails on the
mutants check, and the utilization at the floorplan is 53.28% against the
specification's 52%. The mutant
survivors were answered by new tests, equivalence proofs and port-level
stimuli (``runs/15_mutant_survivors.rst``), and the utilization follows
from the outline frozen at 52% and the review changes C1 and C2, which
added the state register file and the clock gates
(``runs/17_width_trial.rst``, ``runs/18_congestion.rst``). The release goes
on with both open.

The commits after 631baaa change documents, the run record
(``runs/signoff.csv``, the layout pictures), ``.ci/run``, the wording of one
reason in ``signoff/pending``, and the Makefile's sign-off recipe, which now
makes the own checks through ``OWN_MAKE`` so that ``make -n signoff`` does
not start the sign-off command, and the mutant proofs in ``formal/`` with
the ``make formal`` target, whose miter run 30 corrected
(``runs/30_mutant_proofs.rst``). No flow stage, constraint, RTL file,
testbench or sign-off configuration key changed after 631baaa.

=================================== ==========================================
Item                                Entry
=================================== ==========================================
Release commit                      631baaa (design, flow, constraints and
                                    sign-off configuration)
Run                                 Run 29 (``runs/29_clean_release_run.rst``)
Sign-off verdict                    SIGNOFF PASS, 29 passed; not applicable:
                                    frozen, rebuilt, levels, faults, record
Release bars                        ``signoff run signoff/tdec.toml --release``
                                    on run 29's build: SIGNOFF FAIL, 29
                                    passed; failed: mutants (25 of 30 by the
                                    main bench, 83.3% against 85%)
``final.odb`` sha256                eba4f5a8388d768b3c4a5b5c1f526301a7d42355b352ce0226b01320e89d0574
``final.gds`` sha256                48bf1e1ea4b4abcd8934a7da00860e81dd94b80678d3b3733cc608c409e28271
Tools                               OpenROAD 26Q2, Yosys 0.69+post,
                                    KLayout 0.30.8, Verilator 5.046,
                                    Icarus Verilog 13.0, SBY 0.68,
                                    ``signoff`` 1.6d
=================================== ==========================================

The ECO stage is not repeatable, so ``make`` of the release commit builds
another final layout. Run 31, a second clean ``make signoff`` at the same
thread count, built run 29's routed database byte for byte, and its ECO
rounds then differed; it passed sign-off (30 passed, the record check
against run 29 included) with setup +0.041 ns
(``runs/31_second_clean_run.rst``). The files of run 29 are identified by
the hashes of Section 3.2.


3.2 Delivered views
-------------------

The views of ``make views`` are delivered as run 29 built them. Each names
``final.odb`` by its hash in its first line (the GDS in its library name),
and ``make view-checks`` read each back against that database in run 29.
The delivered files are listed below.

==================================== ====================================
View                                 Files
==================================== ====================================
Filled GDS                           ``tdec.gds``
LVS netlist                          ``tdec.cdl``, ``tdec_pg.v``
Netlist                              ``tdec.v``
Abstract                             ``tdec.lef``
Timing models                        ``tdec_slow.lib``, ``tdec_typ.lib``,
                                     ``tdec_fast.lib``
Parasitics                           ``tdec_slow.spef``, ``tdec_typ.spef``,
                                     ``tdec_fast.spef``
Constraints                          ``tdec_func_CORNER.sdc``,
                                     ``tdec_shift_CORNER.sdc``
Spare-cell map                       ``spare_map.txt``
IR and checklist results             Faille-TDEC Tapeout Checklist,
                                     sign-off ``report.json``
==================================== ====================================

The sha256 of each file of run 29's ``build/flow/tdec/views/`` is listed
below. ``tdec.gds`` carries the database's hash as its library name and so
differs from ``final.gds``.

======================== ================================================================
File                     sha256
======================== ================================================================
``spare_map.txt``        71514054d22640c2d731439b6e8b2f16424f4c46be132b511039d9b7fbb7b540
``tdec.cdl``             7b63a16b7dc2b0e59cf49c97509578b26797740f7fafc9f875d6558f034581f4
``tdec.gds``             5d27b316abca209c056fbf1e88b7903c32f022296f45bb5bab0c2b9212844e41
``tdec.lef``             716db70d1fcc6e279d83a7011a0e6fe563a2407903d68a65ff9651490bfb484a
``tdec.v``               2c3319a8fecedb98e1cb729a1b7748556436402d99502baa07c763afbcd060ad
``tdec_fast.lib``        1dca8223abc270ae9b07ccd6cd5ebfec5b8042c90a458d18bd7cf1e4ee563e8d
``tdec_fast.spef``       b7d118cd54bfdb2f55b251a6a3ec0e094bfad0302127609f6eb3f87c34ece54b
``tdec_func_fast.sdc``   3eda93ef00f1b8e67ce51df20c15a3c17051d3f112e7655e8602ae10011ae65d
``tdec_func_slow.sdc``   8e19f645a81091d685eb5b0930b2c2478290c3ae9c2ed86fc4362c95f9cf9301
``tdec_func_typ.sdc``    5625325eae7e5096e8bfc96cfd224467f555d903b1dbc961b5d96dab179c91a7
``tdec_pg.v``            0a808dbc59d099c086880f44f696c9c8038df92c74e55b604bc50600d40283c8
``tdec_shift_fast.sdc``  408ff542ed188c65bde0e9891fcbee1f2ed63fa90bd532c2c73af3b98dbefb96
``tdec_shift_slow.sdc``  25ddc6ad068e83ad36ecb716befa8020cce8f56e98c0aae5af74ea9b2781a2ac
``tdec_shift_typ.sdc``   9a4f21e67a627fa5be3d8c0622306aea67797fa0d7ba5d62f425cec888c06c04
``tdec_slow.lib``        d7b10afed84a0f93b917e46e586b65e6d66a940941d393d64935d09d5f1d9d51
``tdec_slow.spef``       f3a20c09a402de9e275b6ee973d7318a4c32c03e5bd854d08d5aae9c2eb737bb
``tdec_typ.lib``         d0ec9fb9c4363b8a7b411980b4c9fc0094a1c26102d366a7820f97c96825854d
``tdec_typ.spef``        7eca8f471193433da0b968a92914da2742f03469cf5a6ad524a8acd4c0f97c3e
======================== ================================================================


3.3 Results
-----------

Run 29's figure for every target is given in the Faille-TDEC Tapeout
Checklist, and the main ones in the README's table of targets.


3.4 Open items
--------------

Every missed target and every open design item at the release is listed
below with its figure; the mutants and utilization items stand in
``signoff/pending``. The caveats of Section 3.5 come on top.

=========================== ================================================
Item                        Figure and reason
=========================== ================================================
Mutants at a release        25 of 30 by the main testbench, one below the
                            bar of 26. Mutant 30 (macro ``W2`` held out of
                            BIST) is caught only by the faulty-macro bench,
                            which does not count at a release. Mutants 4,
                            14, 19 and 20 are proved unobservable at unit
                            level (``runs/30_mutant_proofs.rst``).
Utilization                 53.28% at the floorplan against 52%, because the
                            outline stays as frozen (run 18, a714aef).
Capture-register placement  W1's capture registers lie away from W1's pins,
                            so its capture clock gate drives 232 fF (run
                            29); hold there is met by hold buffers, not by
                            placement (Faille-TDEC Specification, Section
                            11.3).
=========================== ================================================


3.5 Caveats
-----------

The caveats for integration are those of the Faille-TDEC Integration Notes,
Section 11, as they stand at the release commit.
