=============================================================================
Run 30: Mutant proofs with a corrected miter
=============================================================================

1. Fault in the proof script
============================

``formal/prove_mutant.sh`` built its miter with
``miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter`` and
then ran ``setundef -zero -init``. The ``-ignore_gold_x`` option compares
each output bit only where the RTL's bit is not x, through a compare with an
x constant, and ``setundef -zero`` turns that constant into 0. The miter
then ignored every output bit where the RTL gave 0, and saw a difference
only where the RTL gave 1 and the mutant 0.

A new check patch, ``formal/mutants/w10_r4.patch``, applies mutant 4 and
compares both tail-metric entries of ``harness_tail`` in every cycle, a
change that the miter must see. The script as it stood proved it:

.. code-block:: text

   PROOF_TIME_LIMIT=300 bash formal/prove_mutant.sh w10_r4
     SBY  0:51:42 [proof] DONE (PASS, rc=0)
   prove_mutant: 2 s
   MUTANT w10_r4 PROVED

The miter no longer takes ``-ignore_gold_x``; ``setundef -zero -init``
leaves no x in either copy, so nothing needs it. With that change the same
patch gives a counterexample:

.. code-block:: text

   prove_mutant: 2 s
   prove_mutant: counterexample in .../new_r4/proof/engine_0
   MUTANT w10_r4 SEEN

The check patches of run 15 (``w10_b14``, ``w10_b19``, ``w10_b20``) and
``bist_we`` were seen under the old miter too, since each of their
differences has the RTL at 1.

2. Proofs again
===============

Every proof and check of ``make formal`` ran again with the corrected
script, four at a time, each with a limit of 900 s. The harness
``formal/harness/harness_tail_sync.sv`` is new: it puts the LLR load behind
the core reset synchronizer and the root clock gate as ``tdec`` does in
functional operation (``test_mode`` and ``scan_en`` at 0, every other
input free). ``w10_b4`` moves entry 0's clock-gate enable to the final tail
beat, so that the tail write reads the wrong metrics, and ``w10_b4s`` is
the same change at the new harness.

.. code-block:: text

   MUTANT w10_w4 PROVED         199 s   mutant 4 at harness_tail, abc pdr
   MUTANT w10_w4b PROVED          3 s   mutant 4 at harness_tail, abc scorr; dc2; pdr
   MUTANT w10_w4s PROVED        239 s   mutant 4 at harness_tail_sync, abc pdr
   MUTANT w10_w14 PROVED          1 s
   MUTANT w10_q19_lane0 PROVED   14 s
   MUTANT w10_q19_lane1 PROVED   51 s
   MUTANT w10_w20 PROVED          1 s
   MUTANT w10_r4 SEEN             2 s   check
   MUTANT w10_b4 SEEN             4 s   check
   MUTANT w10_b4s SEEN            9 s   check
   MUTANT w10_b14 SEEN            1 s   check
   MUTANT w10_b19 SEEN            6 s   check
   MUTANT w10_b20 SEEN            1 s   check
   MUTANT bist_we SEEN            2 s   check

Mutant 4, open since run 15, is proved at ``harness_tail``: with every
input of the LLR load free and a start of zeros, no output of the unit
differs. The proofs of mutants 14, 19 and 20 hold under the corrected
miter. ``make formal`` now also runs every check patch and fails when one
is proved or has no verdict; with ``FORMAL_CHECKS=w10_w4b`` (a proof, not a
check) it stopped:

.. code-block:: text

   MUTANT w10_w4b PROVED
   formal: check w10_w4b was not seen
   make: *** [Makefile:60: formal] Error 1

The whole target then passed in about 8 minutes (``make formal``, exit 0):
six proofs, seven checks seen.

3. Not checked
==============

The proofs are at unit level, from a start of zeros, under each harness's
stated conditions; ``harness_tail_sync`` does not cover scan shift. They do
not change the sign-off count: the mutants check of run 29 keeps mutant 4
as a survivor, since its own proof stops at its frame limit. The proofs of
the run 04 draw (``formal/mutants/13.patch`` and the others without a
``w10_`` prefix) and ``w10_c4.patch`` (mutant 4 with the tail unit cut
out) were not run again.
