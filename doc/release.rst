=============================================================================
Faille-TDEC Releases
=============================================================================

Each release of ``tdec`` to chip integration is recorded here: release 1.1
in Section 1 and release 1.0, as it was recorded at its release, in
Section 2.


1. Release 1.1
==============

Release 1.1 is not made. It was to be release 1.0's design rebuilt by a
flow that repeats byte for byte, with the largest misses of the routed
database removed before the ECO rounds, released with committed abstracts
and a list of hashes. Release 1.0 (Section 2) stays the released design.

Run 35 built the flow of commit e544ae5 twice, side by side in two fresh
clones with empty build folders on 7 flow threads (8028bc4 through the
routed database, whose inputs are equal to e544ae5's, and e544ae5 from the
ECO stage on; ``runs/35_release_build.rst``). Every file the two builds
wrote, from the synthesized netlist through ``final.odb``, ``final.gds``
and every view, has the same sha256. The ECO rounds reached every view
within their margins with no slew or load pin over (setup +0.099 ns, hold
+0.030 ns at fast, by the sign-off command too). The sign-off command gave
SIGNOFF FAIL with 28 checks passed and the clocks check failed, on two
items: the port skew of ``clk`` at slow in the functional mode, 0.657 ns
against 0.5, at ``core.O0.rd_data[8]``, a capture register of O0 that ends
scan chain 1; and the slew of one clock pin at typical, 167.5 ps against
150, at ``core.decode.backward[67]``, which the tree left on a trunk net.
Every own check passed. So nothing of run 35 is released, and no release
list, abstracts or ``[[rebuilt]]`` entries are committed.

Run 34 (6db4c99) had stopped before the views. Since then, the routing
stage repeats its antenna repair until the check is clean, the
global-route stage puts a resized cell that it cannot legalize within the
reach back to its former master (the capture registers of W0 and W1 stay
in front of their pins), and the ECO rounds keep neighbours on long nets
in place, which removed the 0.443 pF net of run 34's first round (cause in
``runs/35_release_build.rst``, Section 1).

What a release 1.1 needs now:

- no scan chain begins or ends on a capture register, so that the port
  registers of ``clk`` lie within 0.5 ns: ``flow/scan.tcl`` does so since
  commit 0dff08b, checked on the clock-tree stage's estimate
  (``runs/35_release_build.rst``, Section 9) and not yet built through;
- a register that the tree leaves on a trunk net with too much clock slew
  gets a leaf of its own, picked by its slew (a trial that picked by
  distance alone gave 14 registers a buffer where one had missed);
- two clean builds of the release commit give equal hashes through the
  views and SIGNOFF PASS; ``make release-files`` then writes
  ``release/tdec.sha256`` and ``release/abstracts/``, and ``[[rebuilt]]``
  names the abstracts in ``signoff/tdec.toml``.

The two misses of release 1.0 (mutants at a release, utilization in the
frozen outline) stand as in Section 2.4.


2. Release 1.0
==============

2.1 Release
-----------

Release 1.0 hands ``tdec`` to chip integration. It is the design of commit
631baaa as run 29 built it: one uninterrupted ``make signoff NUM_CORES=14
SIGNOFF_FLAGS=--record`` of that commit in a fresh clone with an empty
build folder, which gave SIGNOFF PASS with 29 checks passed and every own
check passing (``runs/29_clean_release_run.rst``). The block is not signed
off for release: one release bar and one target are missed and listed in
Section 2.4. The main testbench catches 25 of the 30 mutants drawn over all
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
the hashes of Section 2.2.


2.2 Delivered views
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

======================= ================================================================
File                    sha256
======================= ================================================================
``spare_map.txt``       71514054d22640c2d731439b6e8b2f16424f4c46be132b511039d9b7fbb7b540
``tdec.cdl``            7b63a16b7dc2b0e59cf49c97509578b26797740f7fafc9f875d6558f034581f4
``tdec.gds``            5d27b316abca209c056fbf1e88b7903c32f022296f45bb5bab0c2b9212844e41
``tdec.lef``            716db70d1fcc6e279d83a7011a0e6fe563a2407903d68a65ff9651490bfb484a
``tdec.v``              2c3319a8fecedb98e1cb729a1b7748556436402d99502baa07c763afbcd060ad
``tdec_fast.lib``       1dca8223abc270ae9b07ccd6cd5ebfec5b8042c90a458d18bd7cf1e4ee563e8d
``tdec_fast.spef``      b7d118cd54bfdb2f55b251a6a3ec0e094bfad0302127609f6eb3f87c34ece54b
``tdec_func_fast.sdc``  3eda93ef00f1b8e67ce51df20c15a3c17051d3f112e7655e8602ae10011ae65d
``tdec_func_slow.sdc``  8e19f645a81091d685eb5b0930b2c2478290c3ae9c2ed86fc4362c95f9cf9301
``tdec_func_typ.sdc``   5625325eae7e5096e8bfc96cfd224467f555d903b1dbc961b5d96dab179c91a7
``tdec_pg.v``           0a808dbc59d099c086880f44f696c9c8038df92c74e55b604bc50600d40283c8
``tdec_shift_fast.sdc`` 408ff542ed188c65bde0e9891fcbee1f2ed63fa90bd532c2c73af3b98dbefb96
``tdec_shift_slow.sdc`` 25ddc6ad068e83ad36ecb716befa8020cce8f56e98c0aae5af74ea9b2781a2ac
``tdec_shift_typ.sdc``  9a4f21e67a627fa5be3d8c0622306aea67797fa0d7ba5d62f425cec888c06c04
``tdec_slow.lib``       d7b10afed84a0f93b917e46e586b65e6d66a940941d393d64935d09d5f1d9d51
``tdec_slow.spef``      f3a20c09a402de9e275b6ee973d7318a4c32c03e5bd854d08d5aae9c2eb737bb
``tdec_typ.lib``        d0ec9fb9c4363b8a7b411980b4c9fc0094a1c26102d366a7820f97c96825854d
``tdec_typ.spef``       7eca8f471193433da0b968a92914da2742f03469cf5a6ad524a8acd4c0f97c3e
======================= ================================================================


2.3 Results
-----------

Run 29's figure for every target is given in the Faille-TDEC Tapeout
Checklist, and the main ones in the README's table of targets.


2.4 Open items
--------------

Every missed target and every open design item at the release is listed
below with its figure; the mutants and utilization items stand in
``signoff/pending``. The caveats of Section 2.5 come on top.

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


2.5 Caveats
-----------

The caveats for integration are those of the Faille-TDEC Integration Notes,
Section 11, as they stand at the release commit.
