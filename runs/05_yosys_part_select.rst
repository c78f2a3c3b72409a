=============================================================================
Run 05: Indexed writes in Yosys's reading
=============================================================================

1. Fault
========

The mutants check simulates the Verilog that Yosys writes after reading the
RTL with ``read_slang``, and it first runs the bench on this reading without
any mutant. That pre-run failed with the message that the bench "does not
pass on the RTL as Yosys reads it", while the same bench passed on the RTL.

The cause was a write with a variable index to a packed vector inside
``always_ff``, in either of the forms below. In Yosys's reading such a write
updated only the first slice. The second-parity words of the load were
assembled wrongly, and the QPP hand-over from the forward to the reverse
address generator was broken, in the Yosys reading only.

.. code-block:: systemverilog

   word[16 * index +: 16] <= x;
   array[index]           <= x;

2. Fix
======

Such writes are unrolled into loops with a constant index, in which each
slice is written under a compare with the index. The load now assembles the
second-parity word as follows (``rtl/tdec_llr_load.sv``), and the hand-over
registers of ``rtl/tdec_decoder.sv`` are written in the same way.

.. code-block:: systemverilog

   for (int slot = 0; slot < 4; slot++) begin
     if (beat[1:0] == 2'(slot)) begin
       parity_word[16 * slot +: 16] <= {data[47:40], data[23:16]};
     end
   end

The unrolled form is in the RTL from its first commit (56d628a). The
outcome before and after the fix is listed below.

=================================== =================== ===================
Check                               Before the fix      After the fix
=================================== =================== ===================
Bench on the RTL                    Passes              Passes
Pre-run on Yosys's reading          Fails               Passes
Second-parity words (Yosys)         First slice only    All four slices
QPP hand-over (Yosys)               Broken              As in the RTL
=================================== =================== ===================

The W = 11 run of the mutants check (``04_bench_mutants.rst``) passed, which
needs the bench to pass on Yosys's reading of the fixed RTL.

3. Not checked
==============

ORFS synthesis reads the RTL with ``read_slang`` too. Whether a synthesis of
the earlier form made the same fault was not checked. The repository has no check that finds a new write of this
form, so the rule rests on review and on the pre-run of the mutants check.
The gate-level simulation of the final netlist, which also covers this
fault, has not been run yet.
