=============================================================================
Faille-TDEC Design Review
=============================================================================

1. Findings
===========

The plan of the block was reviewed before design work, by working concrete
cases through it and recomputing its budgets. A second review followed the
changes. Each finding below gives the failing case, its severity, the fix now
in the specification, and the testbench run or physical run that covers it.
Rows R1 to R6 are faults of the plan, N1 to N3 are notes that need a test but
are not faults, and S1 to S3 are faults found by the second review. B1 is a
fault found while the RTL was built. C1 to C3 are faults found by a review
of the frozen RTL against the requirements, which reopened the RTL, and F1
to F4 are faults that a fresh review found in the specification of C1
before its RTL was written. E1 to E5 are faults that a review of the
change request for release 1.2 (the cause code on the error beat, Section
16 of the specification) found before the request was issued.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Blocks were delimited by beat count only. With 8 beats of block n + 1
       queued, ``rst_n`` alone clears them while the demapper goes on with
       beat 9, so the next load takes beats from two blocks, computes tail
       metrics from data, and every later block stays shifted. The same
       follows from ``llr_rst_n`` alone, a K that differs from the
       demapper's, a load before any configuration, or ``rst_n`` in mid-load
       with the demapper going on with the block.
     - High
     - ``llr_tlast`` travels through the FIFO (49-bit entries) and must
       arrive on beat K/2 + 2. Otherwise the block is dropped, beats are
       discarded through the next ``llr_tlast``, and one error beat is sent.
       A load without a valid configuration is answered the same way.
       Framing does not cover ``rst_n`` in mid-load, because the aborted
       LOAD's remaining beats go to the next LOAD. The restart rule covers
       it: after either reset the demapper must restart at the beginning of
       a code block (Interface Specification, Section 7).
     - ``test=resets`` (``rst_n`` at 70 ns during block 1's decode with beats
       of block 2 queued, then blocks 3 and 4 against the model, and
       ``llr_rst_n`` alone in mid-load). ``test=framing`` (early and late
       ``llr_tlast``, mismatched K, load before configuration). The
       testbench's demapper goes on with its block after each reset, and the
       testbench adds a LOAD for the rest. No test runs a demapper that
       restarts.
   * - R2
     - ``rst_n`` falling 0.3 ns before a rising ``llr_clk`` edge cleared the
       FIFO write side at once, but the fall of ``llr_tready`` reached the pin
       0.5 to 1 ns later, so the demapper retired a beat that was never stored
       (about 5% of assertions). The same race existed on ``op_ready`` and
       ``hd_tvalid``.
     - Medium
     - Each domain is reset from its own two-flop synchronizer, asserted and
       released on its own clock edge. The cross-domain FIFO reset passes the
       destination's synchronizer, and the root clock gate is open during
       reset.
     - ``test=reset_sweep`` (each reset alone and both together, swept in
       0.5 ns steps across an LLR beat, and ``rst_n`` swept across a core
       clock period while operation words stream in). Four-state reset
       simulation (Icarus).
   * - R3
     - At W = 11 a bank word holding extrinsic plus systematic LLR needs the
       systematic LLR in the window word, which gives 134 bits against 128.
     - Medium
     - The banks store the extrinsic alone and the branch-metric unit adds
       the systematic LLR on read. The window word is 12W - 14 bits (118 at
       W = 11), held within 128 by an elaboration-time assertion.
     - Elaboration at W = 9, 10 and 11 with the assertion
       (``runs/03_width_trial.rst``). ``test=workload`` and ``test=blocks``
       pass at the chosen W = 10.
   * - R4
     - With decap in all free rows, covering every instance within 120 µm
       of a spare-cell group needs at least 83 groups, about 99 µm² each at
       1.5% of 0.55 mm². A decap cell at the top of a bank channel is
       381 µm from the logic band.
     - Medium
     - The distance rule applies to logic cells. Decap, fill and antenna
       cells have no function and are not counted. Logic is placed near 60%
       density, with groups of 150 to 250 µm² on a grid of at most 170 µm.
     - Spare-cell script on the first placed database with decap, reporting
       the worst distance for logic cells (and for decap, for information),
       recorded in ``runs/``.
   * - R5
     - With a fixed 480 µm west stripe and 40 µm gaps, a bank row needed
       2,616.5 µm of a 2,618 µm core. A cell area of 0.52 mm² gives a
       2,604 µm core, and the six banks cannot be placed.
     - Medium
     - The rows are flush with the east edge with 30 µm gaps (2,116.5 µm),
       and the west stripe takes the rest, never less than 300 µm.
     - Floorplan of the W = 11 placement (``runs/06_placement_w11.rst``),
       with a west stripe of 494.7 µm at 52.00% utilization. CI floorplan
       check on row legality and utilization.
   * - R6
     - The plan called 62,000 cells the ceiling of the size check, which in
       fact allows 1.5 times the planned size. A 50,000-cell netlist would
       pass while far off the estimate of 31,000.
     - Medium
     - The limits keep a planned size of 62,000, so the check allows 93,000.
       The block's size figure is held to 31,000 without ABC's buffers,
       and ``STATE_METRIC_WIDTH`` is set to come nearest to it.
     - Width trial at W = 9, 10 and 11 (``runs/17_width_trial.rst``).
       W = 10 gives 30,704 cells without buffers and ties.
   * - N1
     - The window-buffer ping-pong has no slack, so a bubble must stall the
       forward and backward sides together.
     - Note
     - None needed, a test only.
     - ``test=workload``, final half-iteration (46 bubbles at K = 6,144)
       against the model.
   * - N2
     - In the first iteration the backward recursion must start from uniform
       metrics and not read the boundary memories, which hold the previous
       block's data.
     - Note
     - None needed, a test only.
     - ``test=blocks`` (seven back-to-back blocks of K = 40 to 6,144
       against the model).
   * - N3
     - The load is K/2 + 2 beats (3,074 at K = 6,144), because the tail is
       carried in two beats. The throughput count starts after the last of
       them.
     - Note
     - None needed. The specification counts from the last tail beat.
     - ``test=workload`` (``FIGURE decode_cycles``).
   * - S1
     - Hard decisions live in the first decoder's half of the boundary
       memories. With ``hd_tready`` low for a long time, the next block's
       load and first half-iteration would write boundary metrics over
       unsent words, and its configuration could change the length of the
       first block's output.
     - High
     - No CONFIG, BUNDLE or LOAD is accepted until the block's ``hd_tlast``
       has transferred (``op_ready`` low while a block is in flight).
       Throughput is unaffected, because load, decode and output run in
       series.
     - ``test=stall`` (output held for 6,500 cycles after 20 beats, with the
       next block's words and beats offered during the stall).
       ``test=random`` (random gaps on all three streams).
   * - S2
     - ``llr_rst_n`` during idle left the two FIFO sides out of step, because
       the root gate was closed and the read pointer and its synchronizers
       were not cleared.
     - High
     - The root gate opens while the core-side copy of ``llr_rst_n`` is
       asserted and for 8 cycles after its release.
     - ``test=resets`` (``llr_rst_n`` alone while idle, then a block against
       the model). ``test=reset_phase``.
   * - S3
     - Memory BIST and decoding could use the macros at the same time.
     - Medium
     - BIST starts only when no block is in flight, and a LOAD is held while
       BIST is pending or running.
     - ``test=bist`` (BIST requested during a block, LOAD offered during
       BIST, and both close together).
   * - B1
     - Yosys's reading (``read_slang``) of a write with a variable index to
       a packed vector in ``always_ff``, such as
       ``word[16 * index +: 16] <= x`` or ``array[index] <= x``, wrote only
       the first slice in the Verilog that the mutants check simulates. The
       second-parity words and the QPP hand-over were wrong in that reading
       only, while the RTL simulated correctly.
     - High
     - Such writes are unrolled into loops with a constant index, one slice
       per iteration under a compare with the index.
     - Pre-run of the mutants check on the RTL as Yosys reads it
       (``runs/05_yosys_part_select.rst``). Gate-level simulation of the
       final netlist.
   * - C1
     - The requirements and the specification name a 16-entry state
       register file of eight metrics per entry on which the bundles run.
       The frozen RTL held one start register and two constant vectors, so
       the loop buffer replayed enables only, on fixed operands.
     - High
     - Sixteen entries (entry 0 the constant alpha_0, entries 1 to 15
       registers, each behind its own clock gate). The BUNDLE word names the
       forward and backward start entries and the destinations of the tail,
       boundary and end-of-window metrics (specification, Section 3.6;
       interface, Section 3.4).
     - ``test=rf``: the standard allocation programmed explicitly, a
       permuted allocation that must give the standard hard decisions, a
       never-written entry, both tail destinations on one entry, words that
       break the entry rules (dropped), and the order cases of F2, each
       against the model. Unit bench ``tdec_state_rf_tb``.
   * - C2
     - The requirements ask for clock gating throughout. Section 7.2 gated
       four groups, and most enable registers were recirculation
       multiplexers (``core.block_cfg``, ``forward_acs.metrics`` and more).
     - Medium
     - A census of every register group with a common enable. Every group
       of eight bits or more is gated through the wrapper, or its reason
       for staying ungated is given (Section 7.2).
     - ``make census``; the bench, unit benches and the sign-off
       equivalence check on the gated netlist.
   * - C3
     - The state-metric width was chosen on the RTL before C1 and C2, which
       change the cell count by thousands.
     - Low
     - The cell count is measured again at W = 9, 10 and 11 with the flow's
       synthesis settings, and W is set to the width nearest 31,000 cells.
     - ``runs/17_width_trial.rst``
   * - F1
     - The per-word rule read as rejecting every BUNDLE word, because the
       standard program has BD = ED = TD = 0 in its prologue slots while
       no destination field could name entry 0.
     - High
     - A table of the fields that each phase uses. An unused field must be
       0, and a used destination field must not be 0.
     - ``test=rf`` (``rf_malformed``: words judged against the model, the
       standard program accepted).
   * - F2
     - The access order placed only R, E and P within a window period. The
       forward start read against P(0), against the previous
       half-iteration's last end-of-window write and against the tail
       writes, and that last write against the next P(0), were free.
     - Medium
     - One total order for each block and half-iteration (Section 3.6).
     - ``test=rf`` (``rf_order``, ``rf_carry``).
   * - F3
     - The half-iteration pseudo-code read the start entry and wrote the
       end-of-window entry window by window, while Section 3.6 puts a
       window's start read before the previous window's end-of-window
       write. With BS = ED the two give different decisions.
     - Medium
     - Section 3.4 states that the register-file accesses follow the order
       of Section 3.6.
     - ``test=rf`` (``rf_order``).
   * - F4
     - The condition for an allocation to decode exactly as the standard
       program named only entry fields, so a program with EXT = 0 in a
       steady slot met it.
     - Low
     - EXT = 1 in every steady and epilogue slot is part of the condition.
     - Specification text only. ``k512_ext0`` covers EXT = 0.
   * - E1
     - A reset during a discarding load had two codes. The first-cause rule
       gave 01 or 10, and the code table gave 11 to every load that
       ``llr_rst_n`` aborts.
     - High
     - A discarding load keeps 01 or 10 when ``llr_rst_n`` aborts it. Causes
       at the same ``clk`` edge rank configuration, LLR-side reset, framing,
       so an invalid configuration always gives 01.
     - ``test=resets`` of the patched bench (reset during a configuration
       discard, 01; during a framing discard, 10; LOAD while the core-side
       copy is asserted, 11 with a valid and 01 with an invalid CONFIG).
   * - E2
     - The free-order window could not be seen at the ports. An early
       ``llr_tlast`` is found 45 to 60 ns after its transfer, and "within
       the synchronizer's uncertainty" gave the testbench no bound.
     - Medium
     - When ``llr_rst_n`` falls between the transfer of the misframing beat
       and the rise of ``hd_tvalid`` for its error beat, 10 and 11 are both
       accepted (Interface Specification, Section 9).
     - ``test=reset_sweep`` of the patched bench (three sweeps of the
       reset's fall, with and without beats queued ahead of the LOAD).
   * - E3
     - The spare flop, not the RTL, decides the new register's clock. A
       spare flop takes the clock net of its nearest register at the spare
       stage, and the kept clock tree forbids moving its clock pin.
     - High
     - The spare flops are chosen first by their clock, and the RTL
       registers are written on those clocks with the core reset
       (Section 16.2).
     - Sign-off of release 1.2: ``frozen`` with the clock tree kept,
       ``equiv`` and ``rtl`` (``runs/37_cause_eco.rst``).
   * - E4
     - The ECO route can disturb nets that cannot then be repaired, since a
       new hold miss or antenna on an untouched net would need a cell.
     - High
     - The wiring of every untouched net is held as special wiring while
       the patched nets are routed, and an antenna on a patched net is
       mended by its route (Section 16.5).
     - Sign-off of release 1.2 (timing, antenna, ``frozen``) and the
       before-and-after table of ``runs/37_cause_eco.rst``.
   * - E5
     - CI and the two sign-offs had no room for the second design. Both
       configurations would write one sign-off folder and one set of
       record rows.
     - Medium
     - CI adds only the patched bench. The two sign-offs run one after the
       other, each with its own folder and record rows.
     - ``make ci`` (``eco-bench``) and ``make signoff``
       (``runs/37_cause_eco.rst``).
