=============================================================================
Run 38: Clean make signoff of 29ebc6a, stopped in release 1.1's sign-off
=============================================================================

1. Run
======

A fresh clone of commit 29ebc6a (release 1.2 with corrected documents and
testbench comments, no change to the RTL, constraints or flow) ran
``make signoff NUM_CORES=7`` from an empty build folder, with every flow
stage on 7 threads. The flow ran at about half of run 36's speed on this
machine, and the run was stopped by hand during the sign-off of release
1.1's configuration, because it could not reach the ECO build and the second
sign-off within the session.

The stage times from the run's log and files are listed below.

=========================== ============ ==========================
Stage                       Ended        Time from the start
=========================== ============ ==========================
Synthesis to placement      21:24        21 min
Clock tree                  21:30        27 min
Global route and decap      21:59        56 min
Detailed route              23:16        2 h 13 min
ECO round 1                 01:09        4 h 06 min
ECO round 2 and final       02:13        5 h 10 min
GDS, fill and views         02:26        5 h 23 min
=========================== ============ ==========================

2. Result
=========

Every database and SPEF that the run wrote through the final stage has the
sha256 of run 36's builds A and B (``runs/36_release_build.rst``,
Section 5): ``1_synth.v``, ``floorplan.odb``, ``pdn.odb``, ``place.odb``,
``spares.odb``, ``scan.odb``, ``cts.odb``, ``global_route.odb``,
``decap.odb``, ``route.odb``, the three route SPEFs, ``eco_1.odb`` and its
three SPEFs, ``eco_2.odb`` and its three SPEFs, ``eco.odb`` and the final
files below, which are also in release 1.1's list.

.. code-block:: text

   c3bfbd09815bcd41f57937bbe7ca5c8ec42f2a28f7a4a9d882de655751f09538  final.odb
   5b28193753b231cf7cbce9899cd6b746ecef280725c636deafd242c6f56f2902  final.def
   ed2a529bb2ad85adc0db4227a82e1a45c1076847f19168bd76115ef4fde22bc7  final.v
   95aa43aba20d6aba92cda7909deb034a7c7f803f96d897d284b8729828aa1d0c  final.spef

The release check of release 1.1's list on this build, in
``build/flow/tdec``, passed all 23 files:

.. code-block:: text

   $ sha256sum --strict -c release/tdec.sha256
   final.odb: OK
   final.gds: OK
   ...
   views/tdec_shift_fast.sdc: OK

The own checks that run beside the sign-off command had finished these
when the run was stopped at 02:35:

.. code-block:: text

   PASS  floorplan-check
   PASS  spares-check
   PASS  decap-check
   PASS  scan-shift
   PASS  reset-final
   PASS  idle-final
   FAIL  bist-fault-final, see build/own/bist-fault-final.log

The ``bist-fault-final`` line is the stop itself: its log ends in
``make[2]: *** [Makefile:114: bist-fault-final] Terminated``. The sign-off
command gave no verdict.

3. Not run
==========

The sign-off command of either configuration gave no verdict, the
faulty-macro BIST and the view checks on the final netlist did not finish,
and the ECO build of release 1.2, its own checks and its release check did
not run. A clean ``make signoff`` at
a release 1.2 commit from an empty build folder therefore stays open.
