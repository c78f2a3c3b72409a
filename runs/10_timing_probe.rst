=============================================================================
Run 10: Sign-off timing of the run 09 database
=============================================================================

1. Run
======

The timing group of the sign-off command (corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions) was run with ``--only`` on
the routed database of run 09, through a copy of ``signoff/tdec.toml`` whose
``[files]`` pointed at that build. It took about two and a half minutes on
four threads. The other groups were not run.

2. Result
=========

Parasitics, corners, constrained, sdc and exceptions passed. Slack, clocks
and electrical failed.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.2672 ns (at least 0), core.O2.expected_bit$_DFF_PN0_/Q to core.W2.bist_error$_DFF_PN0_/D; 185 of 9905 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.10533 ns (at least 0), core.P.write_data[15]$_DFF_P_/Q to core.P.memory/A_DIN[15]; 24 of 9890 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.1113 ns (at least 0), bist.finish$_DFF_PN0_/Q to op_decode.bist_go$_DFF_PN0_/SCD; 29 of 9890 endpoints miss
   fail setup/shift/slow_1p08V_125C: -5.7755 ns (at least 0), rst_n to root_gate.gate/GATE; 203 of 9902 endpoints miss
   fail slew/func/slow_1p08V_125C: 186 pins over; worst _70893_/B1 4.421 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 50 pins over; worst core.decode.sequencer.state[1]$_DFF_PN0_/Q 399.9 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 293.25 ps (at most 150), core.P.rdata[13]$_DFFE_PN0P_/CLK; 1 of 4017 pins over
   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

3. Diagnosis and fixes
======================

The sign-off setup slack was 0.9 ns worse than the flow's own figure
(-1.35 ns), because the flow read one nominal extraction at both corners.
The routing stages now extract once for each corner, with the capacitance
scaled by 1.12 for the slow corner and 0.88 for the fast one.

The worst setup path was the merged BIST expected-bit register. The compare
was moved into the BIST controller (commit f727d63).

The 186 slew and 50 capacitance misses are on nets that cross the die, which
the placement estimate underrated. The new ECO stage repairs setup, hold,
slew and capacitance on the extracted parasitics of the routed block.

The clock slew miss is one register hung directly on a 750 µm wire between
two levels of the tree. Buffering long wires in the tree stage was tried in
run 11 and dropped, because it overflowed global routing.

In shift mode the reset pins bypass their synchronizers and drive every
flop, so the 10 ns shift budget on ``rst_n`` left no room within the 10 ns
bound of the asynchronous inputs. Both resets are held inactive and
``bist_start`` low by case analysis in shift mode, which is how the chains
are shifted.
