=============================================================================
Run 19: Build of the W = 10 netlist at placement density 0.50
=============================================================================

1. Run
======

The run builds commit aa5a053 (RTL of 1f7f838, placement density 0.50) in
the build folder of a work tree at that commit. Synthesis and the floorplan
came from the main build of the same content, and the stamps of
``flow/flow.mk`` showed them unchanged. Placement to global routing ran on
four threads, and ``make signoff NUM_CORES=12`` then went on from detailed
routing. It is not a run from a fresh clone with an empty build folder.
That run (run 18) stopped in global routing on the density of 0.60, so the
clean rebuild of this content is still owed.

2. Stages
=========

Global routing cleared its overflow in 15 iterations. Detailed routing
ended with no violations. The flow's own timing, read in one session per
mode and corner on extracted parasitics with the sign-off settings of
run 14, gave the figures below (``reports/*_modes.rpt``).

.. code-block:: text

   route   func slow  setup -1.454 (52 ends, TNS -23.37)  hold -0.360 (88)  slew 95  cap 36
           func fast  hold -0.113 (131)
   eco_1   func slow  setup -0.297 (2 ends, TNS -0.54)    hold  0.034       slew 31  cap 2
           func typ   hold  0.035                          slew 3
           func fast  hold  0.013                          slew 2
           shift slow setup  6.102                         hold  0.034
           shift fast hold  0.013

The first ECO round repaired 137 slew, 91 capacitance and 7 fanout misses
(131 buffers, 51 resized cells), setup from -0.663 to +0.110 ns within its
own session, and 273 hold endpoints with 24 buffers, then rerouted 792 nets.
Its penalty fell from 3.442 to 0.633, so a second round followed.


The second round read -0.386 ns (2 endpoints, TNS -0.47 ns) and 29 slew
pins, a penalty of 0.701 against 0.633, so the stage stopped and kept the
first round's database, as run 16 intended:

.. code-block:: text

   eco: eco_1 penalty 0.633
   eco: round 2 from eco_1
   eco: eco_2 penalty 0.701
   eco: eco_1 is the ECO database

3. Remaining paths
==================

Two setup endpoints remain after the first round.

* ``core_reset_sync.second_stage`` to the enable of ``core.W1.capture_gate``
  (-0.297 ns). The reset term holds the register gates open during reset.
  The synchronizer sits on the ungated clock branch, which the tree
  balances to the gated leaves with about 30 delay buffers (3.4 ns), while
  the clock pin of a register gate is reached before its own subtree. The
  clock-gating check therefore loses about 2 ns against a flop-to-flop
  path, and the 66 gates spread the reset net over the die.
* ``core.decode.backward[106]`` to ``window_buffer.selected_word[25]``
  (-0.239 ns): the buffer select of the window-buffer read word drives
  118 multiplexers through a fanout tree, and one ``a21oi_2`` on it drives
  382 fF.

The remaining slew misses are the next-address and data inputs of the
window memories ``W2`` and ``W3`` (limit 0.60 ns) and the same select net
(3.18 ns against 2.51 ns).

4. Not checked
==============

The final stage, the GDS and the sign-off command were still running when
this record was written. Their figures are added
below when they are in.
