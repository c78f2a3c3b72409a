diff --git a/model/selftest.py b/model/selftest.py
index 3bdcec8..de5e9f2 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -4,6 +4,7 @@
 # ============================================================================
 
 import argparse
+import itertools
 import random
 import sys
 import time
@@ -19,7 +20,8 @@ from model.gen_cases import RESIDUAL_ERRORS
 from model import lte
 from model import vectors
 from model.tdec_model import (
-    BlockConfig, MetricBoundError, TurboDecoder, Widths, ERROR_BEAT, STANDARD_EXT_MASK, WINDOW_LENGTH,
+    BlockConfig, MetricBoundError, TurboDecoder, Widths, STANDARD_EXT_MASK, WINDOW_LENGTH,
+    CAUSE_CONFIG, CAUSE_FRAMING, CAUSE_LLR_RESET, CAUSE_RANK, error_beat, error_cause,
     backward_step, backward_step_wrapped, bmu_gammas, config_from_case, forward_step,
     forward_step_wrapped, frame_block, output_beats, pack_output_beat, saturate, tail_metrics, wrap,
     extrinsic_step, extrinsic_step_wrapped, STANDARD_ALLOCATION, BlockState, SlotEntries, StateRegisterFile,
@@ -367,16 +369,126 @@ def check_units(report):
     early = [(0, 0)] * 5 + [(1, 0)] + good
     late = [(0, 0)] * 22 + [(0, 0), (1, 0)] + good
     outputs, used = frame_block(config, early)
-    report.check((outputs, used) == ([ERROR_BEAT], 6), "early llr_tlast ends the block with an error beat")
+    report.check((outputs, used) == ([error_beat(CAUSE_FRAMING)], 6),
+                 "early llr_tlast ends the block with an error beat of cause 10")
     outputs, used = frame_block(config, late)
-    report.check((outputs, used) == ([ERROR_BEAT], 24), "missing llr_tlast discards through the next one")
+    report.check((outputs, used) == ([error_beat(CAUSE_FRAMING)], 24),
+                 "missing llr_tlast discards through the next one, cause 10")
     invalid = BlockConfig(44, 3, 10, 1, 1, 11)
     outputs, used = frame_block(invalid, good)
-    report.check((outputs, used) == ([ERROR_BEAT], 22), "invalid configuration gives an error beat")
+    report.check((outputs, used) == ([error_beat(CAUSE_CONFIG)], 22),
+                 "invalid configuration gives an error beat of cause 01")
     outputs, used = frame_block(config, good)
     report.check(len(outputs) == 2 and outputs[-1][:2] == (0, 1) and used == 22, "valid block gives two beats")
 
 
+# ----------------------------------------------------------------------------
+# Error-beat cause codes
+# ----------------------------------------------------------------------------
+
+def cause_by_edges(valid, beats, reset_edge):
+    """Cause code of one load stepped edge by edge, None for a decoded block.
+
+    A load state machine written apart from the model: the LOAD at edge 0,
+    beat n at edge n, and a reset at reset_edge clearing whatever is left.
+    """
+    expected = 22
+    cause = None
+    discarding = not valid
+    if not valid:
+        cause = CAUSE_CONFIG
+    if reset_edge == 0:
+        return cause or CAUSE_LLR_RESET
+    count = 0
+    for edge, (tlast, _) in enumerate(beats, 1):
+        if edge == reset_edge:
+            return cause or CAUSE_LLR_RESET
+        count += 1
+        if discarding:
+            if tlast:
+                return cause
+            continue
+        if tlast:
+            return None if count == expected else CAUSE_FRAMING
+        if count == expected:
+            cause = cause or CAUSE_FRAMING
+            discarding = True
+    return cause or CAUSE_LLR_RESET
+
+
+def cause_streams():
+    """Beat lists at K = 40 around every framing case."""
+    good = [(0, 0)] * 21 + [(1, 0)]
+    streams = {"good": good}
+    for last in (1, 2, 5, 21):
+        streams[f"early at {last}"] = [(0, 0)] * (last - 1) + [(1, 0)]
+    for extra in (1, 3, 9):
+        streams[f"late by {extra}"] = [(0, 0)] * (21 + extra) + [(1, 0)]
+    streams["no llr_tlast"] = [(0, 0)] * 40
+    return streams
+
+
+def check_causes(report):
+    print("error-beat causes")
+    valid = BlockConfig(40, 3, 10, 1, 1, 11)
+    invalid = BlockConfig(40, 3, 10, 0, 1, 11)
+
+    # Codes and ranking
+    report.check(error_cause([]) is None, "no event, no error beat")
+    report.check(expect_raise(lambda: error_beat(0), ValueError), "code 00 is never sent")
+    report.check(error_cause([(0, CAUSE_FRAMING), (0, CAUSE_LLR_RESET), (0, CAUSE_CONFIG)]) == CAUSE_CONFIG,
+                 "configuration ranks first at one edge")
+    report.check(error_cause([(4, CAUSE_FRAMING), (4, CAUSE_LLR_RESET)]) == CAUSE_LLR_RESET,
+                 "LLR-side reset ranks before framing at one edge")
+    report.check(error_cause([(5, CAUSE_LLR_RESET), (4, CAUSE_FRAMING)]) == CAUSE_FRAMING,
+                 "an earlier framing cause is kept through a later reset")
+
+    # Named cases
+    streams = cause_streams()
+    named = [
+        ("reset during the load",               valid,   "good",        10, CAUSE_LLR_RESET),
+        ("LOAD during the reset",               valid,   "good",        0,  CAUSE_LLR_RESET),
+        ("LOAD during the reset, invalid CONFIG", invalid, "good",      0,  CAUSE_CONFIG),
+        ("reset during a configuration discard", invalid, "good",       10, CAUSE_CONFIG),
+        ("reset during a framing discard",      valid,   "late by 9",   26, CAUSE_FRAMING),
+        ("reset on the beat found late",        valid,   "late by 9",   22, CAUSE_LLR_RESET),
+        ("reset on the early llr_tlast",        valid,   "early at 5",  5,  CAUSE_LLR_RESET),
+        ("reset after the early llr_tlast",     valid,   "early at 5",  6,  CAUSE_FRAMING),
+        ("reset with no llr_tlast",             valid,   "no llr_tlast", 30, CAUSE_FRAMING),
+    ]
+    for label, config, stream, reset_edge, cause in named:
+        outputs, _ = frame_block(config, streams[stream], reset_edge=reset_edge)
+        report.check(outputs == [error_beat(cause)], f"{label}: cause {cause:02b}")
+    outputs, used = frame_block(valid, streams["good"], reset_edge=23)
+    report.check(len(outputs) == 2 and outputs[-1][0] == 0 and used == 22, "reset after the last beat: decoded")
+
+    # Every stream, validity and reset edge against the edge-by-edge load
+    cases = []
+    for name, beats in streams.items():
+        for config in (valid, invalid):
+            for reset_edge in [None] + list(range(0, len(beats) + 2)):
+                if reset_edge is None and not any(tlast for tlast, _ in beats):
+                    continue
+                cases.append((name, config, beats, reset_edge))
+
+    def model_cause(config, beats, reset_edge, rank=CAUSE_RANK):
+        outputs, _ = frame_block(config, beats, reset_edge=reset_edge, rank=rank)
+        return outputs[0][2] if outputs[0][0] else None
+
+    disagree = [(name, config.valid(), edge) for name, config, beats, edge in cases
+                if model_cause(config, beats, edge) != cause_by_edges(config.valid(), beats, edge)]
+    report.check(not disagree, f"{len(cases)} loads agree with the edge-by-edge load"
+                               + (f", first disagreement {disagree[0]}" if disagree else ""))
+
+    # Every other ranking is told apart by some case
+    for rank in itertools.permutations(CAUSE_RANK):
+        if rank == CAUSE_RANK:
+            continue
+        told = any(model_cause(config, beats, edge, rank) != cause_by_edges(config.valid(), beats, edge)
+                   for _, config, beats, edge in cases)
+        report.check(told, "ranking " + ", ".join(f"{cause:02b}" for cause in rank) + " is told apart")
+
+
 def check_case(report, name, directory, expected_files, widths, widths_to_try, start_rf=None):
     print(f"block {name}")
     values, beats, expected, info = vectors.read_case(name, directory)
@@ -574,6 +686,7 @@ def main():
 
     report.guard("unit checks", check_units, report)
     report.guard("BUNDLE words", check_bundles, report)
+    report.guard("error-beat causes", check_causes, report)
     report.guard("floating-point comparison", check_float, report)
 
     names = []
diff --git a/model/tdec_model.py b/model/tdec_model.py
index 4aa31f3..b05bbbc 100644
--- a/model/tdec_model.py
+++ b/model/tdec_model.py
@@ -25,7 +25,14 @@ WINDOW_LENGTH     = 64
 EXT_WIDTH         = 8
 BEAT_BITS         = 32
 STANDARD_EXT_MASK = 0x36
-ERROR_BEAT        = (1, 1, 0)
+
+# Cause codes of an error beat, sent in hd_tdata[1:0]
+CAUSE_CONFIG      = 0b01
+CAUSE_FRAMING     = 0b10
+CAUSE_LLR_RESET   = 0b11
+
+# Causes found at one clk edge are taken in this order
+CAUSE_RANK        = (CAUSE_CONFIG, CAUSE_LLR_RESET, CAUSE_FRAMING)
 
 PROLOGUE = 0
 STEADY   = 1
@@ -686,28 +693,62 @@ def pack_output_beat(beat):
     return (tuser << 33) | (tlast << 32) | data
 
 
-def frame_block(config, beats, widths=Widths(), rf=None):
+def error_beat(cause):
+    """Error beat as (tuser, tlast, tdata) for one cause code."""
+    if cause not in CAUSE_RANK:
+        raise ValueError(f"cause code {cause:02b} is never sent on an error beat")
+    return (1, 1, cause)
+
+
+def error_cause(events, rank=CAUSE_RANK):
+    """Cause code of a dropped block from its (clk edge, cause) events, None when nothing drops it.
+
+    The first cause found wins, and causes found at one edge are taken in the
+    order of rank.
+    """
+    if not events:
+        return None
+    return min(events, key=lambda event: (event[0], rank.index(event[1])))[1]
+
+
+def frame_block(config, beats, widths=Widths(), rf=None, reset_edge=None, rank=CAUSE_RANK):
     """Consume one block from a beat list of (tlast, data); return (output beats, beats used).
 
-    A dropped block leaves the register file as it was.
+    The LOAD is accepted at clk edge 0 and beat n leaves the FIFO at edge n.
+    With reset_edge given, the core-side copy of llr_rst_n is found asserted at
+    that edge, which at edge 0 means a LOAD accepted during the reset. The
+    reset clears the FIFO, so beats that would leave at or after its edge are
+    never taken. A dropped block leaves the register file as it was.
     """
+    expected = config.llr_beats
+    events = []
+    misframe = None
+    end = None
+
+    # Beats of this load and the beat that misframes it
     if not config.valid():
-        for used, (tlast, _) in enumerate(beats, 1):
-            if tlast:
-                return [ERROR_BEAT], used
+        events.append((0, CAUSE_CONFIG))
+    for used, (tlast, _) in enumerate(beats, 1):
+        early = tlast and used < expected
+        late = used == expected and not tlast
+        if config.valid() and misframe is None and (early or late):
+            misframe = used
+        if tlast:
+            end = used
+            break
+    if misframe is not None:
+        events.append((misframe, CAUSE_FRAMING))
+
+    # LLR-side reset before the load ends
+    reset = reset_edge is not None and (end is None or reset_edge <= end)
+    if reset:
+        events.append((reset_edge, CAUSE_LLR_RESET))
+    elif end is None:
         raise ValueError("stream ends before llr_tlast")
 
-    expected = config.llr_beats
-    for used, (tlast, _) in enumerate(beats[:expected], 1):
-        if tlast and used < expected:
-            return [ERROR_BEAT], used
-    if len(beats) < expected:
-        raise ValueError("stream ends inside a block")
-    if not beats[expected - 1][0]:
-        for used, (tlast, _) in enumerate(beats[expected:], expected + 1):
-            if tlast:
-                return [ERROR_BEAT], used
-        raise ValueError("stream ends before llr_tlast")
+    cause = error_cause(events, rank)
+    if cause is not None:
+        return [error_beat(cause)], max(reset_edge - 1, 0) if reset else end
 
     llrs = vectors.split_llr_beats(beats[:expected], config.block_size)
     hard = TurboDecoder(config, widths, rf=rf).decode(*llrs)
diff --git a/tb/tdec_tb.sv b/tb/tdec_tb.sv
index 265caf6..d446c77 100644
--- a/tb/tdec_tb.sv
+++ b/tb/tdec_tb.sv
@@ -8,6 +8,7 @@ module tdec_tb;
   import tdec_tb_pkg::*;
 
   localparam realtime LLR_HALF_PERIOD = 8.138;
+  localparam realtime LLR_PERIOD      = 2.0 * LLR_HALF_PERIOD;
   localparam realtime RESET_LENGTH    = 70.0;
   localparam int      DECODE_LIMIT    = 38400;
 
@@ -43,6 +44,7 @@ module tdec_tb;
   bit          check_answers = 1;
   bit          closing       = 0;
   int          expected_outcomes[$];
+  logic [1:0]  expected_causes[$];
 
   // --------------------------------------------------------------------------
   // Design and models
@@ -251,10 +253,18 @@ module tdec_tb;
   // --------------------------------------------------------------------------
   task automatic expect_block(input int block);
     expected_outcomes.push_back(block);
+    expected_causes.push_back(CAUSE_NONE);
   endtask
 
+  // An error beat whose cause the scoreboard alone predicts
   task automatic expect_error();
     expected_outcomes.push_back(-1);
+    expected_causes.push_back(CAUSE_NONE);
+  endtask
+
+  task automatic expect_cause(input logic [1:0] cause);
+    expected_outcomes.push_back(-1);
+    expected_causes.push_back(cause);
   endtask
 
   task automatic close_bench();
@@ -266,11 +276,16 @@ module tdec_tb;
     if (check_answers && seen != expected_outcomes.size())
       report_error($sformatf("%0d blocks answered, the test expected %0d", seen,
                              expected_outcomes.size()));
-    for (int i = 0; check_answers && i < seen && i < expected_outcomes.size(); i++)
+    for (int i = 0; check_answers && i < seen && i < expected_outcomes.size(); i++) begin
       if (u_scoreboard.outcomes[i] != expected_outcomes[i])
         report_error($sformatf("answer %0d was %s, the test expected %s", i,
                                u_scoreboard.outcome_name(u_scoreboard.outcomes[i]),
                                u_scoreboard.outcome_name(expected_outcomes[i])));
+      else if (expected_causes[i] != CAUSE_NONE && u_scoreboard.outcome_causes[i] != expected_causes[i])
+        report_error($sformatf("answer %0d was an error beat of cause %02b, the test expected %02b (%s)", i,
+                               u_scoreboard.outcome_causes[i], expected_causes[i],
+                               cause_name(expected_causes[i])));
+    end
     if (u_scoreboard.stream.size() != 0)
       report_error($sformatf("%0d accepted LLR beats were never loaded", u_scoreboard.stream.size()));
     if (u_demapper.accepted != u_scoreboard.llr_accepted)
@@ -397,15 +412,46 @@ module tdec_tb;
   endtask
 
   // After a reset the next load takes whatever is left of a block cut by it.
-  task automatic load_after_reset(input int block);
+  // The rest is shorter than a block, or longer than the one configured, so it
+  // is dropped for its framing under a valid configuration.
+  task automatic load_fragment();
     if (u_scoreboard.fragment_pending()) begin
       u_sequencer.push(load_word());
       expect_error();
     end
+  endtask
+
+  task automatic load_after_reset(input int block);
+    load_fragment();
     u_sequencer.push(load_word());
     expect_block(block);
   endtask
 
+  // Until the discarding load in flight has taken the given number of beats
+  task automatic wait_discard_beats(input int beats);
+    realtime deadline;
+    deadline = $realtime + 200_000.0;
+    do begin
+      @(posedge clk);
+      if ($realtime > deadline) begin
+        report_error("discarding load did not progress");
+        close_bench();
+      end
+    end while (!(u_scoreboard.discarding() && u_scoreboard.load_taken >= beats));
+  endtask
+
+  task automatic wait_accepted(input int loads);
+    realtime deadline;
+    deadline = $realtime + 100_000.0;
+    while (u_scoreboard.loads < loads) begin
+      @(posedge clk);
+      if ($realtime > deadline) begin
+        report_error("LOAD was not accepted in time");
+        close_bench();
+      end
+    end
+  endtask
+
   // rst_n, llr_rst_n or both for the minimum length; a CONFIG waits on the
   // operation port whenever the core is reset.
   task automatic pulse_reset(input bit core, input bit llr, input int config_block);
@@ -527,7 +573,7 @@ module tdec_tb;
     // LOAD before any CONFIG
     u_sequencer.push(load_word());
     u_demapper.push_block(K40_I1);
-    expect_error();
+    expect_cause(CAUSE_CONFIG);
     u_sequencer.push_block(K40_I1);
     u_demapper.push_block(K40_I1);
     expect_block(K40_I1);
@@ -535,13 +581,13 @@ module tdec_tb;
     // llr_tlast early, on the first beat and one beat early
     u_sequencer.push_block(K40_I8);
     u_demapper.push_early_tlast(K40_I8, 10);
-    expect_error();
+    expect_cause(CAUSE_FRAMING);
     u_sequencer.push(load_word());
     u_demapper.push_early_tlast(K40_I8, 1);
-    expect_error();
+    expect_cause(CAUSE_FRAMING);
     u_sequencer.push(load_word());
     u_demapper.push_early_tlast(K40_I8, llr_count(K40_I8) - 1);
-    expect_error();
+    expect_cause(CAUSE_FRAMING);
     u_sequencer.push(load_word());
     u_demapper.push_block(K40_I8);
     expect_block(K40_I8);
@@ -549,10 +595,10 @@ module tdec_tb;
     // llr_tlast late, one beat and three beats
     u_sequencer.push_block(K40_I1);
     u_demapper.push_late_tlast(K40_I1, 1);
-    expect_error();
+    expect_cause(CAUSE_FRAMING);
     u_sequencer.push(load_word());
     u_demapper.push_late_tlast(K40_I1, 3);
-    expect_error();
+    expect_cause(CAUSE_FRAMING);
     u_sequencer.push(load_word());
     u_demapper.push_block(K40_I1);
     expect_block(K40_I1);
@@ -560,10 +606,10 @@ module tdec_tb;
     // Block size different from the block sent
     u_sequencer.push_block(K512_I4);
     u_demapper.push_block(K40_I1);
-    expect_error();
+    expect_cause(CAUSE_FRAMING);
     u_sequencer.push_block(K40_I1);
     u_demapper.push_block(K512_I4);
-    expect_error();
+    expect_cause(CAUSE_FRAMING);
     u_sequencer.push(load_word());
     u_demapper.push_block(K40_I1);
     expect_block(K40_I1);
@@ -587,7 +633,7 @@ module tdec_tb;
       u_sequencer.push(word);
       u_sequencer.push(load_word());
       u_demapper.push_block(K40_I1);
-      expect_error();
+      expect_cause(CAUSE_CONFIG);
       u_sequencer.push_block(K40_I1);
       u_demapper.push_block(K40_I1);
       expect_block(K40_I1);
@@ -767,7 +813,7 @@ module tdec_tb;
     u_sequencer.push_block(K512_I4);
     u_demapper.push_block(K512_I4);
     u_demapper.push_block(K512_I4);
-    expect_error();
+    expect_cause(CAUSE_LLR_RESET);
     wait_load_beats(100);
     pulse_reset(0, 1, 0);
     wait_cycles(4);
@@ -829,6 +875,104 @@ module tdec_tb;
     rst_n = 1'b1;
     load_after_reset(K512_I4);
     wait_quiet(100_000.0);
+
+    test_reset_causes();
+  endtask
+
+  // An llr_rst_n that meets a load keeps the cause found first, and a LOAD
+  // accepted during the reset takes the configuration cause ahead of it.
+  task automatic test_reset_causes();
+    logic [63:0] invalid;
+    invalid = config_fields(44, 3, 10, 1, 1, 11);
+
+    // During the discard after an invalid CONFIG. The next LOAD discards the
+    // rest of the block for the same reason.
+    u_sequencer.push(invalid);
+    u_sequencer.push(load_word());
+    u_demapper.push_block(K512_I4);
+    expect_cause(CAUSE_CONFIG);
+    wait_discard_beats(100);
+    pulse_reset(0, 1, 0);
+    wait_cycles(4);
+    if (u_scoreboard.fragment_pending()) begin
+      u_sequencer.push(load_word());
+      expect_cause(CAUSE_CONFIG);
+    end
+    u_sequencer.push_block(K40_I1);
+    u_demapper.push_block(K40_I1);
+    expect_block(K40_I1);
+    wait_quiet(100_000.0);
+
+    // During the discard after beat K/2 + 2 came without llr_tlast
+    u_sequencer.push_block(K512_I4);
+    u_demapper.push_late_tlast(K512_I4, 200);
+    expect_cause(CAUSE_FRAMING);
+    wait_discard_beats(llr_count(K512_I4) + 80);
+    pulse_reset(0, 1, 0);
+    wait_cycles(4);
+    u_sequencer.push(load_word());
+    expect_cause(CAUSE_FRAMING);
+    u_sequencer.push(load_word());
+    u_demapper.push_block(K512_I4);
+    expect_block(K512_I4);
+    wait_quiet(100_000.0);
+
+    // During the discard of a demapper's block longer than K
+    u_sequencer.push_block(K40_I1);
+    u_demapper.push_block(K512_I4);
+    expect_cause(CAUSE_FRAMING);
+    wait_discard_beats(120);
+    pulse_reset(0, 1, 0);
+    wait_cycles(4);
+    u_sequencer.push(load_word());
+    expect_cause(CAUSE_FRAMING);
+    u_sequencer.push(load_word());
+    u_demapper.push_block(K40_I1);
+    expect_block(K40_I1);
+    wait_quiet(100_000.0);
+
+    // LOAD accepted while the core-side copy of llr_rst_n is asserted, after a
+    // valid and after an invalid CONFIG. The pin stays low well past both
+    // edges of the copy, so the LOAD cannot meet them.
+    for (int valid = 1; valid >= 0; valid--) begin
+      u_sequencer.push(valid ? config_word(K40_I1) : invalid);
+      wait_quiet(10_000.0);
+      llr_rst_n = 1'b0;
+      #(RESET_LENGTH);
+      u_sequencer.push(load_word());
+      expect_cause(valid ? CAUSE_LLR_RESET : CAUSE_CONFIG);
+      wait_accepted(u_scoreboard.loads + 1);
+      #(RESET_LENGTH);
+      if (hd_tvalid !== 1'b0)
+        report_error("error beat sent while llr_rst_n is asserted");
+      llr_rst_n = 1'b1;
+      wait_quiet(100_000.0);
+    end
+    u_sequencer.push_block(K40_I1);
+    u_demapper.push_block(K40_I1);
+    expect_block(K40_I1);
+    wait_quiet(100_000.0);
+
+    // Both pins, rst_n released first: a LOAD before any CONFIG, then one after
+    // a CONFIG, both accepted before the core-side copy of llr_rst_n is released
+    for (int configured = 0; configured < 2; configured++) begin
+      rst_n     = 1'b0;
+      llr_rst_n = 1'b0;
+      #(RESET_LENGTH);
+      rst_n = 1'b1;
+      if (configured)
+        u_sequencer.push(config_word(K40_I1));
+      u_sequencer.push(load_word());
+      expect_cause(configured ? CAUSE_LLR_RESET : CAUSE_CONFIG);
+      wait_accepted(u_scoreboard.loads + 1);
+      #(RESET_LENGTH);
+      llr_rst_n = 1'b1;
+      wait_quiet(100_000.0);
+    end
+    u_sequencer.push(load_word());
+    u_demapper.push_block(K40_I1);
+    expect_block(K40_I1);
+    wait_quiet(100_000.0);
   endtask
 
   // Each reset swept over one LLR clock period during a load, in 0.5 ns steps
@@ -845,7 +989,7 @@ module tdec_tb;
         u_demapper.push_block(K40_I1);
         u_demapper.push_block(K40_I1);
         if (llr && !core)
-          expect_error();
+          expect_cause(CAUSE_LLR_RESET);
         wait_load_beats(6);
         @(posedge llr_clk);
         #(0.37 + 0.5 * step);
@@ -868,6 +1012,198 @@ module tdec_tb;
       expect_block(K40_I1);
       wait_quiet(100_000.0);
     end
+
+    // llr_rst_n swept across the free order of a misframing beat and the reset
+    u_sequencer.push(config_word(K40_I1));
+    wait_quiet(10_000.0);
+    sweep_misframe(0, 0);
+    sweep_misframe(1, 0);
+    sweep_misframe(0, 1);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Misframing beat against llr_rst_n
+  // --------------------------------------------------------------------------
+  localparam int EARLY_BEATS = 5;
+  localparam int LATE_EXTRA  = 20;
+
+  // Edges within which the core must have found a late beat K/2 + 2, equal to
+  // RACE_EDGES of the scoreboard
+  localparam int LATE_EDGES  = 16;
+
+  int      sweep_target    = 0;
+  realtime sweep_transfer  = 0;
+  realtime sweep_rise      = 0;
+  realtime sweep_fall      = 0;
+  realtime sweep_delay     = 0;
+  bit      sweep_resetting = 0;
+
+  // One load at K = 40 misframed by an early llr_tlast on beat EARLY_BEATS, or
+  // by beat K/2 + 2 without llr_tlast and a closing one LATE_EXTRA beats later.
+  // When queued, the early block waits in the FIFO before the LOAD. With reset
+  // set, llr_rst_n falls offset ns after the reference: the misframing beat's
+  // transfer, or the LOAD's edge when queued. Returns the cause seen.
+  task automatic misframe_once(input bit queued, input bit late, input bit reset, input realtime offset,
+                               output realtime reference, output logic [1:0] cause);
+    int misframe_beat;
+    int answer;
+    misframe_beat  = late ? llr_count(K40_I1) : EARLY_BEATS;
+    answer         = u_scoreboard.outcomes.size();
+    sweep_target   = u_scoreboard.llr_accepted + misframe_beat;
+    sweep_transfer = 0;
+    sweep_rise     = 0;
+    sweep_fall     = 0;
+    fork
+      begin
+        wait (u_scoreboard.llr_accepted >= sweep_target);
+        sweep_transfer = $realtime;
+      end
+      begin
+        wait (hd_tvalid === 1'b1);
+        sweep_rise = $realtime;
+      end
+    join_none
+
+    if (queued) begin
+      u_demapper.push_early_tlast(K40_I1, EARLY_BEATS);
+      while (u_scoreboard.stream.size() < EARLY_BEATS)
+        @(posedge clk);
+      wait_cycles(2);
+      @(posedge clk);
+      reference = $realtime + 5 * period_ns;
+    end else begin
+      u_sequencer.push(load_word());
+      wait_accepted(u_scoreboard.loads + 1);
+      wait_cycles(3);
+      @(posedge llr_clk);
+      reference = $realtime + misframe_beat * LLR_PERIOD;
+    end
+
+    if (reset) begin
+      sweep_resetting = 1;
+      sweep_delay     = reference + offset - $realtime;
+      fork
+        begin
+          #(sweep_delay);
+          llr_rst_n  = 1'b0;
+          sweep_fall = $realtime;
+          #(RESET_LENGTH);
+          llr_rst_n       = 1'b1;
+          sweep_resetting = 0;
+        end
+      join_none
+    end
+
+    // The demapper drives the first beat 3 ns after this llr_clk edge, and the
+    // sequencer the LOAD 2 ns after the fourth clk edge from here.
+    if (queued) begin
+      wait_cycles(4);
+      u_sequencer.push(load_word());
+    end else if (late) begin
+      u_demapper.push_late_tlast(K40_I1, LATE_EXTRA);
+    end else begin
+      u_demapper.push_early_tlast(K40_I1, EARLY_BEATS);
+    end
+    expect_error();
+
+    // The rest of a block cut by the reset may not fit in the FIFO, so its
+    // load is pushed before the traffic can settle.
+    wait_answers();
+    while (sweep_resetting)
+      @(posedge clk);
+    wait_cycles(4);
+    if (queued && (u_scoreboard.load_time < reference - 0.5 || u_scoreboard.load_time > reference + 0.5))
+      report_error($sformatf("bench: LOAD accepted at %0.3f ns, the sweep placed it at %0.3f ns",
+                             u_scoreboard.load_time, reference));
+    cause = u_scoreboard.outcome_causes[answer];
+    load_fragment();
+    wait_quiet(100_000.0);
+  endtask
+
+  // The fall of llr_rst_n is swept from before the misframing beat's transfer
+  // (or, queued, from before the LOAD) to past the rise of hd_tvalid for the
+  // error beat. The order is free in between, and each answer outside is also
+  // checked here against the times seen at the ports.
+  task automatic sweep_misframe(input bit queued, input bit late);
+    realtime     reference;
+    realtime     window;
+    realtime     offset;
+    realtime     first;
+    realtime     fine_end;
+    realtime     last;
+    realtime     latest_reset;
+    realtime     earliest_framing;
+    logic [1:0]  cause;
+    logic [1:0]  fixed;
+    int          fixed_reset;
+    int          fixed_framing;
+    int          free_reset;
+    int          free_framing;
+    string       label;
+    string       origin;
+    label  = "early llr_tlast";
+    origin = "misframing beat";
+    if (queued) begin
+      label  = "early llr_tlast, queued";
+      origin = "LOAD";
+    end else if (late) begin
+      label  = "late llr_tlast";
+    end
+
+    // Window without a reset
+    misframe_once(queued, late, 0, 0.0, reference, cause);
+    if (cause != CAUSE_FRAMING)
+      report_error($sformatf("%s without a reset: cause %02b", label, cause));
+    window   = sweep_rise - (queued ? reference : sweep_transfer);
+    first    = queued ? -45.0 : (late ? -15.0 : -35.0);
+    fine_end = late ? 60.0 : window + 25.0;
+    last     = window + 45.0;
+    note($sformatf("%s: hd_tvalid rose %0.3f ns after the %s", label, window, origin));
+
+    fixed_reset      = 0;
+    fixed_framing    = 0;
+    free_reset       = 0;
+    free_framing     = 0;
+    latest_reset     = -1000.0;
+    earliest_framing = 1000.0;
+    offset           = first;
+    while (offset <= last) begin
+      misframe_once(queued, late, 1, offset, reference, cause);
+
+      // Fixed where the core cannot have met the beat, or has sent its answer
+      if (sweep_fall > sweep_rise)
+        fixed = CAUSE_FRAMING;
+      else if (queued && sweep_fall < reference - 3 * period_ns)
+        fixed = CAUSE_LLR_RESET;
+      else if (!queued && sweep_fall < sweep_transfer)
+        fixed = CAUSE_LLR_RESET;
+      else if (late && sweep_fall > sweep_transfer + LATE_EDGES * period_ns)
+        fixed = CAUSE_FRAMING;
+      else
+        fixed = CAUSE_NONE;
+
+      if (fixed != CAUSE_NONE && cause != fixed)
+        report_error($sformatf("%s: llr_rst_n fell %0.3f ns after the %s, hd_tvalid rose at %0.3f ns: cause %02b, expected %02b",
+                               label, sweep_fall - reference, origin, sweep_rise - reference, cause, fixed));
+      else if (fixed == CAUSE_NONE && cause != CAUSE_FRAMING && cause != CAUSE_LLR_RESET)
+        report_error($sformatf("%s: llr_rst_n fell %0.3f ns after the reference: cause %02b, 10 or 11 expected",
+                               label, sweep_fall - reference, cause));
+
+      fixed_reset   += int'(fixed == CAUSE_LLR_RESET);
+      fixed_framing += int'(fixed == CAUSE_FRAMING);
+      free_reset    += int'(fixed == CAUSE_NONE && cause == CAUSE_LLR_RESET);
+      free_framing  += int'(fixed == CAUSE_NONE && cause == CAUSE_FRAMING);
+      if (cause == CAUSE_LLR_RESET && sweep_fall - reference > latest_reset)
+        latest_reset = sweep_fall - reference;
+      if (cause == CAUSE_FRAMING && sweep_fall - reference < earliest_framing)
+        earliest_framing = sweep_fall - reference;
+      offset += (offset < fine_end) ? 1.1 : 4.7;
+    end
+
+    note($sformatf("%s: fixed 11 %0d, free 11 %0d, free 10 %0d, fixed 10 %0d; 11 up to %0.3f ns, 10 from %0.3f ns",
+                   label, fixed_reset, free_reset, free_framing, fixed_framing, latest_reset, earliest_framing));
+    if (fixed_reset < 2 || fixed_framing < 2 || free_reset + free_framing < 2)
+      report_error($sformatf("%s: the sweep did not reach past both ends of the free window", label));
   endtask
 
   // Leftovers of resets get a load that discards them, and a load left without
@@ -917,10 +1253,10 @@ module tdec_tb;
     u_sequencer.hold = 1;
     #(0.1 * (next_random() % 170));
 
-    // An llr_rst_n alone that meets a load's last beats, or a LOAD accepted during
-    // it, may end either way, and the scoreboard predicts one, so it is skipped.
-    if (llr && !core && u_scoreboard.in_flight
-        && u_scoreboard.clk_edges - u_scoreboard.last_tlast_edge < 80) begin
+    // An llr_rst_n alone that meets the last beats of a block that decodes, or a
+    // LOAD accepted during it, may end either way, and the scoreboard predicts
+    // one, so such moments are skipped.
+    if (llr && !core && u_scoreboard.llr_reset_unpredictable()) begin
       u_sequencer.hold = 0;
       return;
     end
diff --git a/tb/tdec_tb_pkg.sv b/tb/tdec_tb_pkg.sv
index 4ecdff6..c092f55 100644
--- a/tb/tdec_tb_pkg.sv
+++ b/tb/tdec_tb_pkg.sv
@@ -275,8 +275,23 @@ package tdec_tb_pkg;
            && ext_mask == block_cfg[block][CFG_EXT_MASK][5:0];
   endfunction
 
-  function automatic logic [33:0] error_beat();
-    return {1'b1, 1'b1, 32'd0};
+  // Cause codes of an error beat, in hd_tdata[1:0]
+  localparam logic [1:0] CAUSE_NONE      = 2'b00;
+  localparam logic [1:0] CAUSE_CONFIG    = 2'b01;
+  localparam logic [1:0] CAUSE_FRAMING   = 2'b10;
+  localparam logic [1:0] CAUSE_LLR_RESET = 2'b11;
+
+  function automatic logic [33:0] error_beat(input logic [1:0] cause);
+    return {1'b1, 1'b1, 30'd0, cause};
+  endfunction
+
+  function automatic string cause_name(input logic [1:0] cause);
+    case (cause)
+      CAUSE_CONFIG:    return "configuration";
+      CAUSE_FRAMING:   return "framing";
+      CAUSE_LLR_RESET: return "LLR-side reset";
+      default:         return "none";
+    endcase
   endfunction
 
   // --------------------------------------------------------------------------
diff --git a/tb/tdec_tb_scoreboard.sv b/tb/tdec_tb_scoreboard.sv
index f90e728..58e2b5e 100644
--- a/tb/tdec_tb_scoreboard.sv
+++ b/tb/tdec_tb_scoreboard.sv
@@ -29,6 +29,7 @@ module tdec_tb_scoreboard
 );
 
   typedef enum int {LOAD_NONE, LOAD_COLLECT, LOAD_DISCARD, LOAD_OUTPUT} load_state_t;
+  typedef enum int {FRAME_OPEN, FRAME_MISFRAMED, FRAME_COMPLETE} framing_t;
 
   localparam int ERROR_OUTCOME     = -1;
   localparam int UNKNOWN_OUTCOME   = -2;
@@ -36,6 +37,15 @@ module tdec_tb_scoreboard
   localparam int BIST_BLOCK_EDGES  = 5;
   localparam int BIST_MIN_EDGES    = 10240;
 
+  // The core finds a misframing beat some edges after the scoreboard takes it,
+  // at most the FIFO's eight beats plus its pointer synchronizer later. Within
+  // that many edges an llr_rst_n may beat the framing cause to the core.
+  localparam int RACE_EDGES        = 16;
+
+  // A LOAD accepted within this many edges of the llr_rst_n fall may still read
+  // the beats that the reset clears, because its copy takes two or three edges.
+  localparam int LOAD_RACE_EDGES   = 3;
+
   // March C- is 10,240 accesses at one per cycle. A run may take 1% longer for
   // the request synchronizer and the compare pipeline, no more.
   localparam int BIST_MAX_EDGES    = 10342;
@@ -78,6 +88,19 @@ module tdec_tb_scoreboard
   bit          expect_abort     = 0;
   longint      last_beat_edge   = 0;
   realtime     last_beat_time   = 0;
+  realtime     load_time        = 0;
+
+  // Cause of the block's error beat, and the one also accepted where the order is free
+  logic [1:0]  load_cause       = CAUSE_NONE;
+  logic [1:0]  other_cause      = CAUSE_NONE;
+  bit          release_free     = 0;
+  longint      misframe_edge    = -1000;
+  bit          misframe_early   = 0;
+  logic [1:0]  answer_cause     = CAUSE_NONE;
+
+  // Last fall of llr_rst_n alone, and whether the beats that it cleared misframe the next load
+  longint      llr_fall_edge    = -1000;
+  bit          llr_fall_misframe = 0;
 
   // Results
   int          ops_accepted     = 0;
@@ -90,12 +113,15 @@ module tdec_tb_scoreboard
   int          normal_blocks    = 0;
   int          error_beats      = 0;
   int          outcomes[$];
+  logic [1:0]  outcome_causes[$];
+  bit          outcome_free[$];
   longint      outcome_cycles[$];
   realtime     outcome_start[$];
   realtime     outcome_end[$];
   int          info_errors      = 0;
   bit          allow_unknown    = 0;
   int          unknown_blocks   = 0;
+  int          free_answers     = 0;
 
   // Memory BIST
   logic        bist_pin_before  = 1'b0;
@@ -121,6 +147,46 @@ module tdec_tb_scoreboard
     return load_state == LOAD_OUTPUT;
   endfunction
 
+  function automatic bit discarding();
+    return load_state == LOAD_DISCARD;
+  endfunction
+
+  // What the beats waiting in the stream do to a collecting load that has taken
+  // the given count
+  function automatic framing_t stream_framing(input int taken, input logic [63:0] word);
+    int expected;
+    int count;
+    expected = int'(word[12:0]) / 2 + 2;
+    count    = taken;
+    foreach (stream[i]) begin
+      count++;
+      if (stream[i][48])
+        return (count == expected) ? FRAME_COMPLETE : FRAME_MISFRAMED;
+      if (count == expected)
+        return FRAME_MISFRAMED;
+    end
+    return FRAME_OPEN;
+  endfunction
+
+  function automatic bit stream_has_tlast();
+    foreach (stream[i])
+      if (stream[i][48])
+        return 1;
+    return 0;
+  endfunction
+
+  // An llr_rst_n alone now could meet the end of a block that decodes, which
+  // may then end either way
+  function automatic bit llr_reset_unpredictable();
+    if (!in_flight)
+      return 0;
+    if (load_state == LOAD_COLLECT)
+      return stream_framing(load_taken, load_config) == FRAME_COMPLETE;
+    if (load_state == LOAD_OUTPUT && expect_block != ERROR_OUTCOME)
+      return clk_edges - last_tlast_edge < AMBIGUOUS_EDGES;
+    return 0;
+  endfunction
+
   // The next load would start inside a block that a reset has cut
   function automatic bit fragment_pending();
     if (stream.size() > 0)
@@ -136,6 +202,17 @@ module tdec_tb_scoreboard
   // --------------------------------------------------------------------------
   // Load prediction
   // --------------------------------------------------------------------------
+  function automatic void find_cause(input logic [1:0] cause);
+    if (load_cause == CAUSE_NONE)
+      load_cause = cause;
+  endfunction
+
+  function automatic void misframed(input bit early);
+    find_cause(CAUSE_FRAMING);
+    misframe_edge  = clk_edges;
+    misframe_early = early;
+  endfunction
+
   function automatic void resolve_error(input bit abort);
     expect_block = ERROR_OUTCOME;
     expect_index = 0;
@@ -189,11 +266,14 @@ module tdec_tb_scoreboard
         load_beats[load_taken] = beat;
         load_taken++;
         if (load_taken == expected_beats) begin
-          if (beat[48])
+          if (beat[48]) begin
             resolve_block(load_taken);
-          else
+          end else begin
+            misframed(0);
             load_state = LOAD_DISCARD;
+          end
         end else if (beat[48]) begin
+          misframed(1);
           resolve_error(0);
         end
       end
@@ -207,17 +287,39 @@ module tdec_tb_scoreboard
     load_ext_mask = ext_mask;
     load_entries  = slot_entries;
     load_taken    = 0;
+    load_time     = $realtime;
     load_state    = config_valid ? LOAD_COLLECT : LOAD_DISCARD;
+    load_cause    = CAUSE_NONE;
+    other_cause   = CAUSE_NONE;
+    release_free  = 0;
+    misframe_edge = -1000;
+    if (!config_valid)
+      find_cause(CAUSE_CONFIG);
+    if (config_valid && llr_fall_misframe && clk_edges - llr_fall_edge <= LOAD_RACE_EDGES)
+      other_cause = CAUSE_FRAMING;
+
+    // A LOAD accepted while the core-side copy of llr_rst_n is asserted
+    if (!core_llr_sync2) begin
+      find_cause(CAUSE_LLR_RESET);
+      resolve_error(1);
+    end
   endfunction
 
   function automatic void finish_block();
     outcomes.push_back(expect_block);
+    outcome_causes.push_back(answer_cause);
+    outcome_free.push_back(expect_block == ERROR_OUTCOME && other_cause != CAUSE_NONE);
     outcome_cycles.push_back(clk_edges - last_beat_edge);
     outcome_start.push_back(last_beat_time);
     outcome_end.push_back($realtime);
     if (expect_block == ERROR_OUTCOME) begin
       error_beats++;
-      note("error beat received");
+      free_answers += int'(other_cause != CAUSE_NONE);
+      if (other_cause != CAUSE_NONE)
+        note($sformatf("error beat received, cause %02b (%02b or %02b accepted)", answer_cause, load_cause,
+                       other_cause));
+      else
+        note($sformatf("error beat received, cause %02b", answer_cause));
     end else if (expect_block == UNKNOWN_OUTCOME) begin
       unknown_blocks++;
     end else begin
@@ -291,6 +393,7 @@ module tdec_tb_scoreboard
   function automatic void take_output(input logic [33:0] seen);
     logic [33:0] expected;
     int          errors;
+    bit          took_other;
     hd_transfers++;
     if (load_state != LOAD_OUTPUT) begin
       report_error($sformatf("hd beat %09h sent with no block ready for output (loads %0d)",
@@ -298,15 +401,27 @@ module tdec_tb_scoreboard
       return;
     end
     if (expect_block == ERROR_OUTCOME) begin
-      expected = error_beat();
-      if (expect_abort && !core_llr_sync2)
-        report_error("error beat for an aborted load sent before llr_rst_n was released");
+      if (load_cause == CAUSE_NONE)
+        report_error("bench: error beat predicted with no cause");
+      expected = error_beat(load_cause);
+      took_other = other_cause != CAUSE_NONE && seen === error_beat(other_cause);
+      if (took_other)
+        expected = seen;
+      if (!core_llr_sync2 && (seen[1:0] == CAUSE_LLR_RESET || (expect_abort && !took_other && !release_free)))
+        report_error($sformatf("error beat of cause %02b for an aborted load sent before llr_rst_n was released",
+                               seen[1:0]));
+      answer_cause = seen[1:0];
     end else if (expect_block == UNKNOWN_OUTCOME) begin
-      expected = unknown_beat(seen);
+      expected     = unknown_beat(seen);
+      answer_cause = CAUSE_NONE;
     end else begin
-      expected = hd_beat(expect_block, expect_index);
+      expected     = hd_beat(expect_block, expect_index);
+      answer_cause = CAUSE_NONE;
     end
-    if (seen !== expected)
+    if (seen !== expected && expect_block == ERROR_OUTCOME)
+      report_error($sformatf("error beat (load %0d): expected %09h (cause %s), seen %09h",
+                             loads, expected, cause_name(load_cause), seen));
+    else if (seen !== expected)
       report_error($sformatf("hd beat %0d of %s (load %0d): expected %09h, seen %09h",
                              expect_index, outcome_name(expect_block), loads, expected, seen));
     if (expect_block >= 0 && block_clean[expect_block]) begin
@@ -339,20 +454,56 @@ module tdec_tb_scoreboard
     bist_requested = 0;
     bist_blocking  = 0;
     bist_cleared   = 1;
+    llr_fall_edge  = -1000;
   endfunction
 
   function automatic void llr_abort();
     if (load_state == LOAD_COLLECT || load_state == LOAD_DISCARD) begin
-      note("load aborted by llr_rst_n, error beat expected");
+      find_cause(CAUSE_LLR_RESET);
+      note($sformatf("load aborted by llr_rst_n, error beat of cause %02b expected", load_cause));
       resolve_error(1);
     end
   endfunction
 
+  // Until the core-side copy of llr_rst_n acts, the core may still take beats
+  // and find a cause of its own, and the order of the two is then free. A load
+  // that decodes cannot be told from one that is aborted there.
+  function automatic void llr_reset_falls();
+    llr_fall_edge     = clk_edges;
+    llr_fall_misframe = config_valid && stream_framing(0, config_stored) == FRAME_MISFRAMED;
+    if (!in_flight)
+      return;
+    case (load_state)
+      LOAD_COLLECT: begin
+        case (stream_framing(load_taken, load_config))
+          FRAME_MISFRAMED: other_cause = CAUSE_FRAMING;
+          FRAME_COMPLETE:  report_error("bench: llr_rst_n asserted too close to the end of a load to predict it");
+          default: ;
+        endcase
+      end
+      LOAD_DISCARD: begin
+        if (load_cause == CAUSE_FRAMING && clk_edges - misframe_edge <= RACE_EDGES)
+          other_cause = CAUSE_LLR_RESET;
+        if (stream_has_tlast())
+          release_free = 1;
+      end
+      LOAD_OUTPUT: begin
+        if (expect_block == ERROR_OUTCOME && !expect_abort && hd_tvalid !== 1'b1) begin
+          release_free = 1;
+          if (load_cause == CAUSE_FRAMING && (misframe_early || clk_edges - misframe_edge <= RACE_EDGES))
+            other_cause = CAUSE_LLR_RESET;
+        end else if (expect_block != ERROR_OUTCOME && clk_edges - last_tlast_edge < AMBIGUOUS_EDGES) begin
+          report_error("bench: llr_rst_n asserted too close to the end of a load to predict it");
+        end
+      end
+      default: ;
+    endcase
+  endfunction
+
   // The FIFO loses everything it holds as soon as either pin falls.
   always @(negedge rst_n or negedge llr_rst_n) begin
-    if (llr_rst_n === 1'b0 && rst_n === 1'b1 && in_flight
-        && clk_edges - last_tlast_edge < AMBIGUOUS_EDGES)
-      report_error("bench: llr_rst_n asserted too close to the end of a load to predict it");
+    if (llr_rst_n === 1'b0 && rst_n === 1'b1)
+      llr_reset_falls();
     stream.delete();
     stream_edge.delete();
     stream_time.delete();
