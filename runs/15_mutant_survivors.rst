=============================================================================
Run 15: Mutant survivors
=============================================================================

1. Run
======

The mutants check of run 04 left seven survivors at W = 11: mutants 13, 17,
18 and 29 of the 30 drawn over all modules, and 92, 99 and 108 of the 20 in
control logic. Each was answered here by a test or by an equivalence proof
attempt. The RTL and the mutant draw are unchanged, and the draw of this run
is the same as that of run 04.

The commands were the following, each in its own build folder.

.. code-block:: text

   make bench NUM_CORES=2
   signoff run signoff/tdec.toml --only mutants -j 2 --out build/so-mutants
   bash tests/bist_fault/bist_fault.sh
   bash tests/bist_fault/bist_fault.sh FINAL_NETLIST
   bash formal/prove_mutant.sh 13
   bash formal/prove_mutant.sh 108
   bash formal/prove_mutant.sh bist_we

The bench passed (``PASS  bench        15 of 15 items passed, 27 s``) with
the decode figure of run 04 (``bench_decode_cycles=38028``). The final
netlist (``final.v``) was that of the clean build, whose sign-off
inputs list the same RTL files as this run.

2. Faulty macro run
===================

Mutant 29 leaves W2 out of BIST, which a memory without faults cannot show.
The run ``test=bist_fault`` forces read bit 0 of one macro at a time, stuck
at 0 and at 1 in turn, and expects ``bist_fail`` at the end of each of the 13
BIST runs. A last run with the fault released must pass. The force sits in
``tb/tdec_tb_macro_fault.sv``, bound by module name into the kit's macro
models, and finds its macro by the wrapper's name in its own path
(``core.W2.memory`` in the RTL, ``\core.W2.memory`` in a flat netlist).

The design check rejects a bind in the main bench, so the run is an extra
bench of ``signoff/tdec.toml``.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 4 places where the bench reaches inside the design: tb/tdec_tb_macro_fault.sv:82 bind RM_IHPSG13_2P_1024x32_c2_bm_bist, ...

An extra bench counts for the mutants and coverage checks, but not at a
release. The gatesim check was not run here, and its help names no extra
bench, so the netlist run is the own script ``tests/bist_fault/bist_fault.sh`` (``make bist-fault-final``,
added to the own checks of ``make signoff``). On the final netlist every
macro failed BIST under its fault, from a start of all ones and from a
random start.

.. code-block:: text

   tb: 1026405.000 ns (bist_fault): BIST done after 10260 cycles (10260 after it could start), bist_fail 1
   tb: 1026415.000 ns (bist_fault): BIST failed with read bit 0 of W2 stuck at 1
   tb: 1436925.000 ns (bist_fault): BIST done after 10260 cycles (10260 after it could start), bist_fail 0
   bist_fault: random start passed in 4 s
   BIST FAULT PASS

The script was seen to fail on the RTL with mutant 29 applied
(``formal/mutants/29.patch`` on a copy, through ``BIST_FAULT_RTL``).

.. code-block:: text

   tb: error at 1026415.000 ns (bist_fault): BIST passed with read bit 0 of W2 stuck at 1
   bist_fault: ones start failed, see build/bist_fault/rtl29/sim.ones.log

3. Equivalence proofs
=====================

``formal/prove_mutant.sh NUMBER`` applies ``formal/mutants/NUMBER.patch`` to
a copy of ``rtl/``, builds a miter of the RTL and the copy at the top named in
the patch, and runs SymbiYosys with ``abc pdr`` from a start of zeros, every
input free. The patch carries context lines, so it still applies where other
edits move its lines. Only a proof counts. A counterexample, an undecided
run or a time-out leaves the mutant open. The script was seen to find a
counterexample at once for ``formal/mutants/bist_we.patch``, which inverts
the BIST write enable of every macro.

.. code-block:: text

   SBY [proof] summary:   failed assertion miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_768 at  step 7
   MUTANT bist_we SEEN

The harness of mutant 108 (``formal/tdec_formal_bist.sv``) holds the
operation decode, the root clock gate and the BIST controller as the top
connects them, so the proof runs with ``multiclock on``. Mutant 13 is
compared at the output of the reverse QPP generator, the only reader of
``handover_position``.

4. Results
==========

The outcome of each survivor is listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - No.
     - Change
     - Outcome
   * - 13
     - ``handover_position`` is never reset
     - Open. The proof at ``tdec_decoder`` had no verdict after 2,400 s
       (frame 18 of ``pdr``).
   * - 17
     - Bit 0 of ``sum - modulus`` stuck at 0 in the forward QPP update
     - Open, no proof run. Equivalence rests on the parity of the positions,
       which holds only for a configuration that the operation decode
       accepts, so a proof needs that decode, the configuration copy, the
       QPP setup, both generators, the read path and the write-back. The draw
       does not name the lane, so the patch takes it as ``MUTANT_LANE``.
   * - 18
     - ``valid_delay[0]`` stuck at 1 in the window buffer
     - Open, no proof run. The argument needs the macros' read register to
       hold between reads, which a miter with the macros cut out cannot see.
   * - 29
     - ``core.W2.bist_enable`` stuck at 0
     - Caught by ``tdec_tb.test=bist_fault``.
   * - 92
     - ``write_here`` stuck at 1 in the request of window macro 1
     - Open, no proof run, for the reason of mutant 18.
   * - 99
     - ``core.O0.write_request`` is never reset
     - Open, no proof run. The mutant completes a write in flight when
       ``rst_n`` falls. Run 04 argues that the word is written again by the
       next load or BIST run before any read, which a proof can only show
       with the bank's contents. The patch changes every instance of the
       wrapper.
   * - 108
     - ``last_address`` stuck at 1 in the logic of ``draining``
     - Open. The proof at ``tdec_formal_bist`` had no verdict after 2,400 s,
       nor after 900 s with the whole operation decode compared.

The counts before and after are listed below.

=============================================== ============== ==============
Bench                                           All modules    Control logic
=============================================== ============== ==============
Run 04, W = 11                                  26 of 30       17 of 20
This run, main and fault benches                27 of 30       17 of 20
This run, main bench alone (binds at release)   26 of 30       17 of 20
=============================================== ============== ==============

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 385 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release

5. Draw at W = 10
=================

Note: the proofs of this section used a miter that ignored every output
bit where the RTL gave 0 (``-ignore_gold_x`` ahead of ``setundef -zero``).
Run 30 (``30_mutant_proofs.rst``) corrected it and ran them again: the
proofs of mutants 14, 19 and 20 hold, and mutant 4 is proved too.

The register file, the clock gates, the four-stage extrinsic unit and W = 10
changed the RTL, so ``make mutants`` drew again on commit 1f7f838:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 383 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release

The main bench alone catches 25 of 30 in the all-modules draw, one below
the bar of 26 that binds at a release, and 17 of 20 in control logic. The
all-modules survivors of the main bench are mutants 4, 14, 19, 20 and 30
(``core.W2.bist_enable`` stuck at 0, which only the faulty-macro bench
catches). Each of 4, 14, 19 and 20 was applied to a copy of the RTL and run
through all twelve bench runs with a monitor on every output, and the port
traces equalled those of the unmutated RTL in every run. The proofs below
use ``formal/prove_mutant.sh`` with the harnesses in ``formal/harness/``
(patches ``formal/mutants/w10_*.patch``). Each harness was first seen to
fail on a change that its reader must see (``w10_b14``, ``w10_b19``,
``w10_b20``: SEEN).

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - No.
     - Change
     - Outcome
   * - 4
     - ``core.llr_load.g_tail_metrics[0].entry`` is never reset
     - Open here; proved in run 30. Every read of the entry, by the tail write of the register
       file, follows its write by a tail beat of the same load. The proof
       at ``harness_tail`` had no verdict after 540 s.
   * - 14
     - ``~rst_n`` inverted in the enable of ``core.E0.capture_gate``
     - Proved at ``harness_bank`` (``w10_w14``): the capture register
       differs only between reset and the first read, when nothing reads
       it. The harness keeps functional reads and BIST three cycles apart.
   * - 19
     - Bit 0 of ``sum - modulus`` stuck at 0 in the forward QPP generator
     - Proved for both lanes at ``harness_qpp`` (``w10_q19_lane0``,
       ``w10_q19_lane1``), with an even block size and even steps as every
       accepted configuration gives. No reader takes position bit 0.
   * - 20
     - ``window_buffer.valid_delay[0]`` stuck at 1
     - Proved at ``harness_window`` (``w10_w20``) with the read data free:
       the word is read only five edges after its request.

These proofs are at unit level under the stated conditions, not at the
block's ports, and they do not change the sign-off count. The all-modules
bar therefore stays one mutant short at a release.

6. Not checked
==============

Six survivors stay open, and the reasons of run 04 for them remain
unproved. The kill of mutant 29 does not count at a release, and the
faulty macro run reaches the final netlist through the own script alone.
The extra bench repeats the main bench's file list, so a file added there
must be added to it too. The force sticks bit 0 of port A's
read data only. The proofs start from zeros, as the mutant draw's own
proofs do, and not from an arbitrary state common to both copies.

7. Port-level stimuli at W = 10
===============================

The survivors of the main bench were attacked once more from the ports,
with stimuli whose outcome the Faille-TDEC Interface Specification defines.
A copy of the testbench in the build folder, which is not kept, took one
more sequence and printed every output on each ``clk`` edge where one
changed. It was built on the mutated netlist of the mutants check and run
without a mutant and with each survivor selected by ``+signoff_mutant``. The
sequence held the following stimuli:

* ``rst_n`` at 12 points spread over a K = 40, 8-iteration decode, and a
  K = 512 block after each reset
* ``rst_n`` at 7 points around the first tail beat of a K = 40 load, and a
  block with other tail LLRs (``k40_tails``) after each reset
* a LOAD with no configuration after the reset
* BIST after functional traffic, and a block after BIST
* 27 BIST runs, each with a second rising edge of ``bist_start`` placed from
  23 cycles before the end of the run to 3 cycles after it
* a BIST request right after ``bist_done``, then a block
* ``llr_rst_n`` during BIST, then a block

The 510 trace lines of every survivor (4, 14, 19, 20, 30, 92, 100 and 111)
equalled those of the unmutated netlist. The trace was seen to differ for
mutant 0, which the bench catches. The reasons found for each survivor are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - No.
     - Why no port stimulus shows it
   * - 4
     - The entry's clock gate is open during reset and the tail beat resets to
       zero, whose tail metrics are all zero, so the entry takes its reset
       value at the first gated edge of every reset. Every decoded block also
       writes it at its first tail beat before the tail write reads it.
   * - 14
     - The extra captures repeat the macro's output, which changes only on a
       port A read. Between reset and the first read no unit reads the
       capture register.
   * - 19
     - Bit 0 of the difference is 0 for every accepted configuration. A
       configuration that is not accepted is never decoded.
   * - 20
     - The window word is taken only three edges after its read request (the
       proof of Section 5).
   * - 30
     - W2 leaves BIST, which a macro without faults cannot show. The bench
       would have to reach inside the design to plant a fault (Section 2).
   * - 92
     - An extra read of W1 in the cycle after a real one is captured at the
       edge that takes the real read's word, so the word taken is unchanged.
   * - 100
     - The mutant completes one O0 write in flight when ``rst_n`` falls.
       After ``rst_n`` the configuration is invalid, every decoded block
       first loads all positions that its decode reads, and BIST writes
       before it reads, so the word is never read.
   * - 111
     - The early ``draining`` flag in the last March element could end the
       run early only with ``drain_count`` at 1. The count is 0 at every
       start, because a new request is taken only after ``finish``, and the
       sequencer does not count while ``running`` is set.

The joining of BIST requests, which none of the bench runs tested, was
added to ``test=bist``. In the first run a second request arrives 3,000
cycles into the run and a third during the drain of the last compares,
10 cycles before ``bist_done`` rises. In the run behind a decode a second
request arrives while the first is pending. The scoreboard counts a rising
edge during a pending or running run as joined, and the test checks that
no further run follows. The runs take no extra time. The check was seen to
fail on a copy of the RTL in which a joining request was kept pending until
the run ended:

.. code-block:: text

   tb: error at 103045.000 ns (bist): a BIST request that joined a run started another one
   BENCH FAIL

On the unmutated RTL the bench passed, and the mutants check drew again
with the new bench, with the same verdict for every mutant as before.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 26 s
   PASS  mutants      2 of 2 items passed, 394 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release

The counts of the main bench alone are listed below.

=============================================== ============== ==============
Bench                                           All modules    Control logic
=============================================== ============== ==============
Section 5, main bench alone                     25 of 30       17 of 20
This section, main bench alone                  25 of 30       17 of 20
This section, main and fault benches            26 of 30       17 of 20
=============================================== ============== ==============

The all-modules bar of 26 therefore stays one mutant short at a release.
The reasons above were worked out by reading the RTL and the kit's macro
models, and only those of Section 5 rest on a proof. The trace comparison
covers the stimuli listed here and no other traffic.
