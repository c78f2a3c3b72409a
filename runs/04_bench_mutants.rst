=============================================================================
Run 04: Testbench and mutants
=============================================================================

1. Testbench
============

The testbench in ``tb/`` runs the 11 runs listed in ``design.json``:
``test=workload``, ``test=blocks``, ``test=flow`` (seeds 1 and 2),
``test=framing``, ``test=resets``, ``test=reset_sweep``, ``test=bist``,
``test=stall`` and ``test=random`` (seeds 1 and 2). All of them pass, and
the bench stage of ``signoff run signoff/tdec.toml --only lock,design,bench``
takes 13 s. The blocks of ``tests/cases`` are wl_a, wl_b, k40_i1, k40_i8,
k1008_i8, k512_i4, k512_ext0, k1008_i2, k6144_sat and k6144_i2. The last
three keep residual errors on purpose, so that an arithmetic fault shows in
the hard decisions.

The figures measured by the testbench are listed below.

=================================== ===================================
Figure                              Result
=================================== ===================================
``bench_decode_cycles``             38,028 (limit 38,400)
Fill and drain per half-iteration   12 cycles (limit 20)
BIST run (March C-)                 10,259 to 10,260 cycles (limit 10,342)
Line coverage                       99.3%
Branch coverage                     98.5%
=================================== ===================================

The coverage figures come from ``signoff run signoff/tdec.toml --only
coverage``. The workload run prints its figure as follows.

.. code-block:: text

   tb: 860685.000 ns (workload): block wl_b decoded, 38028 cycles after its last LLR beat
   FIGURE decode_cycles 38028

2. Mutants
==========

The mutants check draws 30 mutants over all modules and 20 more in control
logic, and the sign-off asks that the bench catch 85% and 70% of them. The
results are listed below.

=============================================== ============== ==============
Bench and RTL                                   All modules    Control logic
=============================================== ============== ==============
Before the bench was strengthened (W = 10)      24 of 30       15 of 20
Commit 2edc275 (W = 10)                         26 of 30       17 of 20
W = 11 (``build/so-mutants``)                   26 of 30       17 of 20
=============================================== ============== ==============

In the W = 11 run, mutants 12 and 22 were set aside by rule and redrawn,
because each changes only a RAM's idle pins or scan mode. Mutants 15 and 102 were
found equivalent. The survivors of that run
(``build/so-mutants/mutants/mutants.csv``) are listed below with the reason
that they cannot be seen at the ports.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - No.
     - Change
     - Why the ports do not show it
   * - 13
     - ``core.decode.handover_position`` is never reset
       (``tdec_decoder.sv``)
     - The register is written at the last pair of every window before the
       reverse QPP generator loads it, so its reset value is never read.
   * - 17
     - Bit 0 of ``sum - modulus`` stuck at 0 in the forward QPP update
       (``tdec_qpp.sv``)
     - Bit 0 of a position only repeats its lane's parity (lane 1 positions
       stay odd). The bank is chosen by the lane and the bank address is
       bits [10:1], so bit 0 never reaches a macro, and the wrap decision of
       the next update is the same.
   * - 18
     - ``window_buffer.valid_delay[0]`` stuck at 1
       (``tdec_window_buffer.sv``)
     - The capture register then loads in every cycle. Between reads the
       macros hold the word last read and the buffer select (the parity of
       the backward window) stays as it was, so the extra loads take the
       same word again.
   * - 29
     - ``core.W2.bist_enable`` stuck at 0 (``tdec_sram_1p_64x64.sv``)
     - W2 is then left out of BIST. A good memory passes either way, so only
       a faulty memory would show it, and the bench models none.
   * - 92
     - ``write_here`` stuck at 1 in the request of the second window-buffer
       macro (``tdec_window_buffer.sv``)
     - The macro makes extra reads in cycles with no write. Its output is
       selected only while its buffer is being read, when it is read in every
       cycle anyway.
   * - 99
     - ``core.O0.write_request`` is never reset (``tdec_sram_2p_1024x32.sv``)
     - The root clock gate is open during reset, so the register takes the
       idle request at the first edge. A stray write at most lands before the
       next load, which writes every word that its block reads.
   * - 108
     - ``last_address`` stuck at 1 in the condition that sets ``draining``
       (``tdec_bist.sv``)
     - ``draining`` then rises during the last March element. While the run
       is still going, the command enable is held by ``running``, and the end
       of the run waits for the drain count, which is set only when the last
       element ends.

3. Not checked
==============

The reasons in the table are reasoning from the RTL and have not been
proved. The mutants caught by the strengthening of the bench are not
recorded here. The bench has no model of a faulty macro, so a BIST fault
that only hides a failing memory (mutant 29) cannot be caught. The mutant
numbers above refer to the W = 11 run only, and the runs at W = 10 number
their mutants differently.
