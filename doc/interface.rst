=============================================================================
Faille-TDEC Interface Specification
=============================================================================

This document specifies what is seen at the ports of ``tdec``. The decoding
algorithm, the memories and the internal timing are given in the Faille-TDEC
Specification.


1. Interfaces
=============

The block has three data interfaces. The baseband sequencer sends 64-bit
operation words on ``op_*`` (valid/ready, ``clk``). The demapper sends LLR
beats on ``llr_*`` (AXI4-Stream, ``llr_clk``). The block returns hard
decisions to the CRC and HARQ block on ``hd_*`` (AXI4-Stream, ``clk``).
``clk`` and ``llr_clk`` are asynchronous to each other.

In normal operation the sequencer sends a CONFIG word, optionally BUNDLE words,
and then one LOAD word for each code block. The demapper sends each code block
as K/2 + 2 beats ending with ``llr_tlast``. For each LOAD the block takes one
code block from the LLR stream, decodes it and sends ceil(K/32) hard-decision
beats ending with ``hd_tlast``. The sequencer may offer the next LOAD at any
time, and it is accepted once the last beat of the current block has been
transferred.

Every output is driven from a register, except ``scan_out`` until the chains
are inserted. Every handshake input lands in a register next to its pins.
A transfer takes place at a rising edge of the interface's clock on which
valid and ready are both high.


2. Ports
========

The ports are listed below. The edge is the die edge on which the pin is
placed.

=============== ==== ===== =========== ===== ==================================================
Port            Dir  Width Clock       Edge  Function
=============== ==== ===== =========== ===== ==================================================
``clk``         in   1                 west  Core clock, 100 MHz
``llr_clk``     in   1                 west  LLR clock, 61.44 MHz, asynchronous to ``clk``
``rst_n``       in   1     async       west  Core reset, active low
``llr_rst_n``   in   1     async       west  LLR-side reset, active low
``op_valid``    in   1     ``clk``     west  Operation word valid
``op_ready``    out  1     ``clk``     west  Operation word accepted
``op_data``     in   64    ``clk``     west  Operation word (Section 3)
``llr_tvalid``  in   1     ``llr_clk`` west  LLR beat valid
``llr_tready``  out  1     ``llr_clk`` west  LLR beat accepted
``llr_tdata``   in   48    ``llr_clk`` west  LLR beat (Section 4)
``llr_tlast``   in   1     ``llr_clk`` west  Last beat of a code block
``hd_tvalid``   out  1     ``clk``     east  Hard-decision beat valid
``hd_tready``   in   1     ``clk``     east  Hard-decision beat accepted
``hd_tdata``    out  32    ``clk``     east  32 hard decisions (Section 5)
``hd_tlast``    out  1     ``clk``     east  Last beat of a block's output
``hd_tuser``    out  1     ``clk``     east  1 on an error beat only
``test_mode``   in   1     static      south 0 in functional mode, 1 in scan
``scan_en``     in   1     static      south 0 in functional mode, 1 in scan shift
``scan_in``     in   8     both        south Scan chain inputs, chain n on bit n
``scan_out``    out  8     both        south Scan chain outputs, chain n on bit n
``bist_start``  in   1     async       south Rising edge requests memory BIST
``bist_done``   out  1     ``clk``     south BIST complete
``bist_fail``   out  1     ``clk``     south BIST found an error, valid with ``bist_done``
=============== ==== ===== =========== ===== ==================================================


3. Operation stream
===================

3.1 Handshake
-------------

A word is accepted at a rising edge of ``clk`` on which ``op_valid`` and
``op_ready`` are both high. ``op_ready`` is high when all of the following
hold:

* the core is out of reset
* no block is in flight
* BIST is neither pending nor running

A block is in flight from the edge that accepts its LOAD until the edge after
the one that transfers its ``hd_tlast`` beat. Words are therefore held off
from the edge after a LOAD's edge through the edge after the ``hd_tlast``
edge. BIST holds them off from the third ``clk`` edge after the edge at which
``bist_start`` is sampled high, and ``op_ready`` rises one ``clk`` edge after
``bist_done`` rises (Section 6). Every word that arrives during a block or
during BIST waits and takes effect for the next block. This holds for NOP and
malformed words as well.

3.2 Word formats
----------------

The opcode is held in ``op_data[63:60]``. Every bit that is not part of a
field below is reserved and must be 0. The opcodes are listed below.

====== ========== =========================================================
Opcode Name       Effect
====== ========== =========================================================
0x0    NOP        None
0x1    CONFIG     Stores the configuration of the next blocks
0x2    BUNDLE     Sets one slot of the loop buffer
0x3    LOAD       Loads one block with the current configuration, decodes
                  it and sends its hard decisions
others            Malformed
====== ========== =========================================================

3.3 CONFIG
----------

The fields of a CONFIG word are listed below.

============ ========== ============== ===========================================
Bits         Field      Valid range    Meaning
============ ========== ============== ===========================================
[12:0]       K          40 to 6,144    Block size, a multiple of 8
[25:13]      f1         odd, below K   QPP coefficient f1
[38:26]      f2         even, below K  QPP coefficient f2
[42:39]      iterations 1 to 8         Iterations (two half-iterations each)
[50:43]      windows    ceil(K / 128)  Window count
[54:51]      scale      0 to 15        Extrinsic multiplier, scale / 16
[59:55]                                Reserved, 0
============ ========== ============== ===========================================

A well-formed CONFIG word is always stored, even when its values are invalid.
The configuration is valid when every field lies in the range of the table,
that is when all of the following hold:

* 40 ≤ K ≤ 6,144 and K mod 8 = 0
* f1 is odd and f1 < K
* f2 is even and f2 < K
* 1 ≤ iterations ≤ 8
* windows = ceil(K / 128)

Whether f1 and f2 form a permutation is not checked. With coefficients that do
not form one, the hard decisions are undefined, but the framing of the input
and output streams still holds. After ``rst_n`` the configuration is invalid.

3.4 BUNDLE
----------

A BUNDLE word sets one of six slots of the loop buffer. Slot n = 3·d + phase
serves decoder d (0 for natural order, 1 for interleaved order) in one phase
of its half-iteration (0 prologue, 1 steady, 2 epilogue). Besides the unit
enables, a slot names the entries of the state register file that its
recursions start from and that receive its tail, boundary and end-of-window
metrics (specification, Section 3.6). The fields are listed below.

============ ========== =====================================================
Bits         Field      Meaning
============ ========== =====================================================
[2:0]        slot       0 to 5
[7:3]                   Reserved, 0
[8]          BM         Fixed by the standard program
[9]          FWD        Fixed by the standard program
[10]         BWD        Fixed by the standard program
[11]         EXT        Extrinsic write-back enable
[12]         TAIL       Fixed by the standard program
[16:13]      FS         Forward start entry (prologue)
[20:17]      BS         Backward start entry (steady and epilogue)
[24:21]      BD         Boundary prefetch destination (steady)
[28:25]      ED         End-of-window destination (steady and epilogue)
[32:29]      TD         Tail destination (epilogue)
[59:33]                 Reserved, 0
============ ========== =====================================================

BM, FWD, BWD and TAIL must equal the standard program of the slot's phase.
EXT is free in the steady and epilogue slots and must be 0 in the prologue
slots. The entry fields that each phase uses are listed below. A field that
the phase does not use must be 0. A destination field (BD, ED or TD) that
the phase uses must not be 0, because entry 0 is read-only.

========== ====== ====== ====== ====== ======
Phase      FS     BS     BD     ED     TD
========== ====== ====== ====== ====== ======
Prologue   Used   0      0      0      0
Steady     0      Used   Used   Used   0
Epilogue   0      Used   0      Used   Used
========== ====== ====== ====== ====== ======

The standard program, which is also the value after ``rst_n``, is listed
below.

========== ===== ==== ===== ===== ===== ====== == == == == ==
Slot       Phase BM   FWD   BWD   EXT   TAIL   FS BS BD ED TD
========== ===== ==== ===== ===== ===== ====== == == == == ==
0          Pro.  1    1     0     0     0      0  0  0  0  0
1          Std.  1    1     1     1     0      0  4  4  6  0
2          Epi.  1    0     1     1     1      0  2  0  6  2
3          Pro.  1    1     0     0     0      0  0  0  0  0
4          Std.  1    1     1     1     0      0  5  5  7  0
5          Epi.  1    0     1     1     1      0  3  0  7  3
========== ===== ==== ===== ===== ===== ====== == == == == ==

With EXT = 0 in a slot, the extrinsic write-back of every backward window run
under that slot is suppressed, and the extrinsic values of those positions
keep their previous values. Hard decisions of the final half-iteration are
written whatever EXT is. A slot keeps its value for all later blocks until it
is set again or ``rst_n`` is asserted.

Any other allocation of the entries that follows these rules is legal and
decodes as the specification defines in Section 3.6, which includes reads of
entries never written and two writes that meet on one entry. An allocation
with EXT = 1 in every steady and epilogue slot, FS = 0, BS = BD in each
steady slot, BS = TD in each epilogue slot, and tail entries apart from each
other and from every BD and ED decodes exactly as the standard program.

3.5 LOAD and NOP
----------------

LOAD and NOP have no fields, and bits [59:0] must be 0. A LOAD starts one
block with the configuration and the loop buffer as they stand when the LOAD
is accepted. A NOP has no effect.

3.6 Malformed words
-------------------

A word is malformed when a reserved bit is set, when its opcode is not listed,
or when it is a BUNDLE with a slot of 6 or 7 or with bits or entry fields
that break the rules of Section 3.4. A malformed word is accepted like any
other word and dropped with no other effect. A malformed CONFIG word is not stored, so the previous
configuration and its validity stay in force.


4. LLR stream
=============

4.1 Beat format
---------------

A beat carries the LLRs of two positions, 2b and 2b + 1, where b counts the
data beats of a block from 0. Each LLR is 8 bits, two's complement, and a
positive value means that bit 0 is more likely. The beat layout is listed
below.

=========== ============================================================
Bits        Content
=========== ============================================================
[7:0]       Systematic LLR of position 2b
[15:8]      First-parity LLR of position 2b
[23:16]     Second-parity LLR of interleaved index 2b
[31:24]     Systematic LLR of position 2b + 1
[39:32]     First-parity LLR of position 2b + 1
[47:40]     Second-parity LLR of interleaved index 2b + 1
=========== ============================================================

The second-parity LLR at index k is the second encoder's parity for
interleaved index k, in natural order of k.

4.2 Block framing
-----------------

A code block is K/2 data beats followed by two tail beats, K/2 + 2 beats in
all (3,074 at K = 6,144). ``llr_tlast`` is set on the last tail beat and on no
other beat. The tail beats are listed below.

======== ==================================================================
Beat     Bytes 0 to 5 (bits [7:0] to [47:40])
======== ==================================================================
K/2 + 1  x_K, z_K, x_(K+1), z_(K+1), x_(K+2), z_(K+2) of the first encoder
K/2 + 2  x'_K, z'_K, x'_(K+1), z'_(K+1), x'_(K+2), z'_(K+2) of the second
         encoder
======== ==================================================================

The block checks the framing against the configured K, counting beats from 1:

* When ``llr_tlast`` is set on beat K/2 + 2, the block is decoded.
* When ``llr_tlast`` is set on an earlier beat, the block is dropped. That
  beat ends it, and one error beat is sent.
* When beat K/2 + 2 has ``llr_tlast`` low, the block is dropped. The beats are
  discarded up to and including the next beat with ``llr_tlast`` set, and
  then one error beat is sent.

4.3 FIFO and back-pressure
--------------------------

Beats enter an eight-entry FIFO that stores each beat with its ``llr_tlast``.
``llr_tready`` is high when the FIFO is not full and the LLR side is out of
reset. A beat transferred on the port is always stored, and only a reset
clears it before it is read (Section 7). The block reads beats from the FIFO
only while a load is active. Otherwise they wait, so the demapper may send up
to eight beats of the next block while the current one is decoded, and is then
held off by ``llr_tready``. The load reads at most one beat per ``clk`` cycle,
which is faster than the ``llr_clk`` beat rate.

The sequencer must send one LOAD for each code block that the demapper sends,
because beats are taken from the FIFO only by a load.


5. Hard-decision stream
=======================

5.1 Normal block
----------------

A decoded block is sent as ceil(K/32) beats. Beat n carries positions 32n to
32n + 31, with position 32n + i in bit i. Bits for positions at or above K are
0. ``hd_tlast`` is set on the last beat and ``hd_tuser`` is 0 on every beat.
A decision of 1 means that the bit is more likely to be 1. The decisions equal
those of the decoding algorithm of the Faille-TDEC Specification, Section 3,
bit for bit. At K = 40, for example, the output is two beats, and bits 8 to 31
of the second beat are 0.

5.2 Error beat
--------------

A block that is dropped is answered with a single beat that has ``hd_tuser``
= 1 and ``hd_tlast`` = 1. Every LOAD is answered by either a normal block or
one error beat, unless ``rst_n`` aborts it. The error beat carries the cause
of the drop as a code in ``hd_tdata[1:0]``, and ``hd_tdata[31:2]`` is 0. The
codes are listed below. Release 1.1 sends ``hd_tdata`` = 0 on every error
beat, and the codes are sent from release 1.2 on.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - ``hd_tdata[1:0]``
     - Cause
   * - 01
     - Configuration. The LOAD was accepted before any configuration, or
       after an invalid CONFIG (Section 9).
   * - 10
     - Framing. ``llr_tlast`` came early, or was late or missing on beat
       K/2 + 2, which includes a K that differs from the demapper's block
       (Section 4.2).
   * - 11
     - LLR-side reset. ``llr_rst_n`` was asserted during a load that had found
       no other cause, or the LOAD was accepted while the core-side copy of
       ``llr_rst_n`` was asserted (Section 7).

Code 00 is never sent on an error beat. The beat carries the first cause
found for its block, so a load that is already discarding beats for its
configuration or its framing keeps 01 or 10 when ``llr_rst_n`` then aborts
it. Causes found at the same ``clk`` edge are ranked configuration, then
LLR-side reset, then framing, and a LOAD with an invalid configuration
therefore always gives 01. An early ``llr_tlast`` is found only when its beat
leaves the FIFO, some cycles after its transfer on the LLR side, so the
order of an early ``llr_tlast`` and ``llr_rst_n`` is free within a window
given in Section 9.

5.3 Flow control
----------------

``hd_tvalid`` stays high until the beat is transferred, and ``hd_tdata``,
``hd_tlast`` and ``hd_tuser`` are stable while it waits. Beats are sent one
per cycle while ``hd_tready`` is high. ``hd_tready`` may be low for any length
of time.


6. Memory BIST
==============

A rising edge of ``bist_start`` requests a BIST run on all 13 macros. The pin
is asynchronous and is synchronized by two flops on ``clk``. It must stay high
for at least 20 ns and then low for at least 20 ns before the next rising
edge. The request is pending, and ``op_ready`` is low, from the second
``clk`` edge after the edge at which ``bist_start`` is sampled high. A pending
run starts when no block is in flight.

``bist_done`` falls one ``clk`` edge after the request becomes pending and
rises when the run completes. It then stays high until the next request.
``bist_fail`` is valid while ``bist_done`` is high and is 1 when any read
compared wrong. After ``rst_n`` both outputs are 0. A run takes 10,259 to
10,260 ``clk`` cycles (measured by the testbench, ``test=bist``), and the
testbench allows at most 10,342. BIST overwrites the memories but not the
configuration or the loop buffer, and the next block decodes as if no run had
taken place.

A rising edge while a run is pending or running joins that run, and no second
run follows. A ``bist_start`` held high through the release of
``rst_n`` is taken as a new request after the release.


7. Resets
=========

Each reset pin must be held low for at least 70 ns, and both clocks must run
while it is low. The derivation of this length is given in the Faille-TDEC
Specification, Section 6. Each reset is taken on edges of the clock of the
domain that it resets, two or three edges after the pin changes. ``llr_clk``
may stop at any time outside a reset.

The outcome of each reset is listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - Clears all core state and both sides of the FIFO, including beats
       already queued. The configuration becomes invalid and the loop buffer
       returns to the standard program. A block in flight is aborted and sends
       no further beat, not even an error beat. A pending or running BIST is
       stopped, with ``bist_done`` and ``bist_fail`` at 0. ``op_ready`` and
       ``hd_tvalid`` are low while the core is in reset, and ``llr_tready`` is
       low while the LLR side is in reset. The demapper must restart at the
       beginning of a code block.
   * - ``llr_rst_n`` alone
     - Clears both sides of the FIFO. A load in progress, including one that
       discards beats, is aborted and answered with one error beat after the
       core-side copy of ``llr_rst_n`` is released. A LOAD accepted while that
       copy is asserted is answered in the same way. Counted from the release
       of the pin, a LOAD accepted at the first ``clk`` edge is answered with
       an error beat, one accepted at the second edge is answered with an
       error beat or loads normally, and one accepted from the third edge on
       loads normally. The beat's code follows Section 5.2. The
       configuration, the loop buffer, a decode or an output in progress and
       BIST are not affected, and ``op_ready`` stays as it was.
       ``llr_tready`` is low while the LLR side is in reset.
   * - Both together
     - As ``rst_n`` alone. The pins may be released in either order. When
       ``rst_n`` is released first, a LOAD accepted before the release of
       ``llr_rst_n`` or at the first ``clk`` edge after it is answered with
       one error beat after the core-side copy is released. One accepted at
       the second edge is answered with an error beat or loads normally, and
       one accepted from the third edge on loads normally.
   * - ``llr_rst_n`` while idle
     - Clears both sides of the FIFO, with no effect on the outputs other
       than ``llr_tready``. The gated core clock is kept running during the
       reset and for 8 cycles after its release, so both FIFO sides leave reset in
       step and the next block loads normally.

After the release of ``rst_n``, ``op_ready`` rises at the third or fourth
``clk`` edge, and after the release of the LLR side's reset ``llr_tready``
rises at the third or fourth ``llr_clk`` edge. A word or beat offered in the
first cycle in which the ready output is high is transferred and takes effect
as in normal operation. Nothing offered while a ready output is low is taken.
A transfer accepted before the ready output falls is cleared by the reset with
the rest of the state. No port accepts a transfer while the logic behind it
is in reset, because the ready outputs and that logic enter and leave reset
on the same clock edge.

After either reset the demapper must restart at the beginning of a code
block. A LOAD aborted by either reset takes no beat after the release, and
neither does a LOAD accepted while the core-side copy of ``llr_rst_n`` is
asserted (code 11, or 01 without a valid configuration). The first LOAD that
loads after the release takes the first block sent after it. With this rule
and the framing by ``llr_tlast``, a reset of one domain costs at most the
block in flight, and the blocks that follow are decoded normally.


8. Test ports
=============

``test_mode`` and ``scan_en`` are 0 in functional operation. In scan shift
both are 1, both clocks run at 25 MHz, every clock gate is open and the reset
pins drive the flops directly. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``. Chains 0 to 6 are clocked by ``clk`` and chain 7 by
``llr_clk``.


9. Meeting requests
===================

The outcome is listed below wherever two requests meet on one resource or in
time. Where the order is free, the table says so. The testbench accepts
either order there, or leaves such moments out of its random resets.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - CONFIG or BUNDLE during a block
     - Held by ``op_ready`` through the edge after the one that transfers the
       block's ``hd_tlast`` (Section 3.1). The word then takes effect for the
       next block, and the running block is not affected.
   * - Several CONFIG or BUNDLE words before a LOAD
     - Applied in order. The LOAD uses the last configuration and the last
       value of each slot.
   * - LOAD before any configuration, or after an invalid CONFIG
     - Accepted. The load discards LLR beats up to and including the next
       beat with ``llr_tlast``, and the block is answered with one error beat.
       The block stays in flight as a decoded block does (Section 3.1).
   * - ``llr_tlast`` early
     - The block is dropped at that beat and answered with one error beat.
       The next block starts with the next beat.
   * - ``llr_tlast`` late or missing on beat K/2 + 2
     - The block is dropped. Beats are discarded through the next
       ``llr_tlast``, and one error beat is sent.
   * - K differs from the demapper's block size
     - As ``llr_tlast`` early (demapper's block shorter) or late (longer).
       One error beat is sent per LOAD, and the following blocks keep their
       framing.
   * - No ``llr_tlast`` arrives
     - The load waits or keeps discarding, and the block stays in flight.
       ``llr_rst_n`` ends it with one error beat, and ``rst_n`` ends it with
       no output.
   * - LLR beats before their LOAD
     - Held in the FIFO, up to eight beats, then ``llr_tready`` is low until
       a load reads them.
   * - Malformed word
     - Accepted when ``op_ready`` is high and dropped. It waits like any other
       word during a block or BIST.
   * - BIST requested while a block is in flight
     - BIST stays pending until the block's ``hd_tlast`` has been
       transferred, then runs. ``op_ready`` stays low until one ``clk`` edge
       after ``bist_done`` rises.
   * - LOAD while BIST is pending or running
     - Held by ``op_ready`` until one ``clk`` edge after ``bist_done`` rises,
       then accepted.
   * - LOAD and a rising edge of ``bist_start`` close together
     - A LOAD accepted at or before the second ``clk`` edge after the edge at
       which ``bist_start`` is sampled high goes first, and BIST follows its
       ``hd_tlast``. Otherwise BIST runs first and the LOAD waits. The
       sampling edge of an asynchronous pin may vary by one cycle, so near
       this boundary the order is free. The hard decisions and the BIST
       result are the same in both orders.
   * - ``hd_tready`` low for a long time
     - The beat is held. The block stays in flight, so no CONFIG, BUNDLE or
       LOAD is accepted until ``hd_tlast`` has been transferred, and the
       stored hard decisions cannot be overwritten or resized by the next
       block. The demapper can place up to eight beats of the next block in
       the FIFO and is then held off by ``llr_tready``. No beat is lost on
       either stream.
   * - ``hd_tready`` low during an error beat
     - As for a normal beat.
   * - ``rst_n`` during a load, decode or output
     - The block is aborted with no further output beat (Section 7).
   * - ``llr_rst_n`` during a load
     - The load is aborted, and one error beat follows the release. Its code
       is 11 (Section 5.2).
   * - ``llr_rst_n`` during a load that discards beats
     - The load is aborted, and one error beat follows the release. It keeps
       the code of the discard, 01 after a LOAD without a valid
       configuration and 10 after a late or missing ``llr_tlast``.
   * - LOAD without a valid configuration while the core-side copy of
       ``llr_rst_n`` is asserted
     - One error beat follows the release, with code 01, and no beat is
       taken. The configuration ranks before the reset.
   * - ``llr_rst_n`` and an early ``llr_tlast``
     - When ``llr_rst_n`` falls between the transfer of the beat that carries
       the early ``llr_tlast`` and the rise of ``hd_tvalid`` for the block's
       error beat, the order is free, and the code is 10 or 11. When it falls
       before that transfer, the beat is not taken and the code is 11. When
       it falls after the rise of ``hd_tvalid``, the beat already holds 10.
   * - ``llr_rst_n`` at the end of a load
     - When ``llr_rst_n`` falls less than 50 ns after the transfer of beat
       K/2 + 2, the order is free. The load is aborted with code 11, or it
       ends as without the reset.
   * - ``llr_rst_n`` during a decode or output
     - The FIFO is cleared, including beats of the next block. The running
       block completes normally.
   * - ``llr_rst_n`` during BIST
     - The FIFO is cleared and BIST completes normally.
   * - ``rst_n`` during BIST
     - BIST stops, and ``bist_done`` and ``bist_fail`` are 0.
   * - First cycle after a reset
     - The first word or beat offered while the ready output is high is
       transferred and takes effect normally (Section 7).
