diff --git a/scripts/idle_power.sh b/scripts/idle_power.sh
index 5ae06e4..4e9065a 100755
--- a/scripts/idle_power.sh
+++ b/scripts/idle_power.sh
@@ -235,6 +235,13 @@ wait $busy_job || cannot_run "the busy dump run failed, see $out/busy.run.log"
 wait $idle_job || cannot_run "the idle dump run failed, see $out/idle.run.log"
 echo "idle_power: dump runs in $((SECONDS - start)) s"
 
+# OpenSTA's VCD reader stops on a real value with a fraction, such as the
+# bench's LLR clock period of 16.276 ns. No cell reads a real variable, so
+# their declarations and value changes are taken out of both dumps.
+for vcd in "$out/busy.vcd" "$out/idle.vcd"; do
+  sed -i -e '/^r/d' -e '/\$var real /d' "$vcd" || cannot_run "cannot take the real variables out of $vcd"
+done
+
 # A dump must span its window, since OpenSTA divides the toggles by the span
 check_span() {
   local vcd=$1 from_ns=$2 to_ns=$3 first last
diff --git a/scripts/reset_x_check.sh b/scripts/reset_x_check.sh
index 02c7f6d..25e7098 100755
--- a/scripts/reset_x_check.sh
+++ b/scripts/reset_x_check.sh
@@ -87,11 +87,39 @@ else
   DESIGN=$TARGET
 fi
 
+# ============================================================================
+# Registers
+# ============================================================================
+
+# RESET_REGISTERS names registers that must also be known after reset, as
+# NAME=PATH pairs with the path below the bench's dut, so that registers
+# without a port of their own are checked too
+DEFINES=""
+rm -f "$OUT/reset_registers.svh"
+if [ -n "${RESET_REGISTERS:-}" ]; then
+  {
+    echo "  task automatic check_registers();"
+    for entry in $RESET_REGISTERS; do
+      name=${entry%%=*}
+      path=${entry#*=}
+      [ -n "$name" ] && [ -n "$path" ] && [ "$name" != "$entry" ] || fail "RESET_REGISTERS entry $entry is not NAME=PATH"
+      echo "    if (\$isunknown(dut.$path )) begin"
+      echo "      failures++;"
+      echo "      \$display(\"UNKNOWN register $name = %b at %0.3f ns\", dut.$path , \$realtime);"
+      echo "    end else begin"
+      echo "      \$display(\"REGISTER $name = %b, known\", dut.$path );"
+      echo "    end"
+    done
+    echo "  endtask"
+  } > "$OUT/reset_registers.svh"
+  DEFINES="-DRESET_REGISTERS -I$OUT"
+fi
+
 # ============================================================================
 # Build and run
 # ============================================================================
 
-timeout "$TIME_LIMIT" iverilog -g2012 -DFUNCTIONAL -s tdec_reset_x_tb -o "$OUT/sim.vvp" \
+timeout "$TIME_LIMIT" iverilog -g2012 -DFUNCTIONAL $DEFINES -s tdec_reset_x_tb -o "$OUT/sim.vvp" \
   "$ROOT/tests/reset/tdec_reset_x_tb.sv" "$DESIGN" $MODELS > "$OUT/build.log" 2>&1
 status=$?
 [ $status -eq 124 ] && fail "$TARGET: iverilog timed out after $TIME_LIMIT s"
@@ -99,7 +127,7 @@ status=$?
 
 timeout "$TIME_LIMIT" vvp -n "$OUT/sim.vvp" > "$OUT/sim.log" 2>&1
 status=$?
-grep -E "^(START|UNKNOWN|RESET|CONTROL|DATA|FAIL) " "$OUT/sim.log"
+grep -E "^(START|UNKNOWN|RESET|CONTROL|REGISTER|DATA|FAIL) " "$OUT/sim.log"
 [ $status -eq 124 ] && fail "$TARGET: simulation timed out after $TIME_LIMIT s"
 [ $status -eq 0 ] && grep -q "^PASS tdec_reset_x_tb" "$OUT/sim.log" || fail "$TARGET: simulation exit $status, see $OUT/sim.log"
 
diff --git a/tests/reset/tdec_reset_x_tb.sv b/tests/reset/tdec_reset_x_tb.sv
index 777e337..e7e9492 100644
--- a/tests/reset/tdec_reset_x_tb.sv
+++ b/tests/reset/tdec_reset_x_tb.sv
@@ -171,6 +171,10 @@ module tdec_reset_x_tb;
     join
   end
 
+`ifdef RESET_REGISTERS
+  `include "reset_registers.svh"
+`endif
+
   initial begin
     #1;
     $display("START   control outputs at 1 ns = %b", {op_ready, llr_tready, hd_tvalid, hd_tlast, hd_tuser, bist_done, bist_fail});
@@ -180,6 +184,10 @@ module tdec_reset_x_tb;
     checking     = 1'b0;
     llr_checking = 1'b0;
 
+`ifdef RESET_REGISTERS
+    check_registers();
+`endif
+
     // Results
     $display("RESET   released at %0.1f ns, checked %0d clk and %0d llr_clk cycles in reset, %0d and %0d after it until %0.1f ns",
              RESET_LENGTH, core_reset_samples, llr_reset_samples, core_samples, llr_samples, $realtime);
diff --git a/tests/unit/tb_hd_output.sv b/tests/unit/tb_hd_output.sv
index 29f0410..d4f2270 100644
--- a/tests/unit/tb_hd_output.sv
+++ b/tests/unit/tb_hd_output.sv
@@ -11,6 +11,7 @@ module tb_hd_output;
   logic [12:0]     block_size = '0;
   logic            start = 1'b0;
   logic            send_error = 1'b0;
+  logic [1:0]      error_cause = 2'b00;
   logic            done;
   logic [1:0]      mem_req;
   logic [1:0][7:0] mem_addr;
@@ -24,21 +25,22 @@ module tb_hd_output;
   always #5 clk = !clk;
 
   tdec_hd_output dut (
-    .clk        (clk),
-    .rst_n      (rst_n),
-    .scan_en    (1'b0),
-    .block_size (block_size),
-    .start      (start),
-    .send_error (send_error),
-    .done       (done),
-    .mem_req    (mem_req),
-    .mem_addr   (mem_addr),
-    .mem_rdata  (mem_rdata),
-    .hd_tvalid  (hd_tvalid),
-    .hd_tready  (hd_tready),
-    .hd_tdata   (hd_tdata),
-    .hd_tlast   (hd_tlast),
-    .hd_tuser   (hd_tuser)
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .scan_en     (1'b0),
+    .block_size  (block_size),
+    .start       (start),
+    .send_error  (send_error),
+    .error_cause (error_cause),
+    .done        (done),
+    .mem_req     (mem_req),
+    .mem_addr    (mem_addr),
+    .mem_rdata   (mem_rdata),
+    .hd_tvalid   (hd_tvalid),
+    .hd_tready   (hd_tready),
+    .hd_tdata    (hd_tdata),
+    .hd_tlast    (hd_tlast),
+    .hd_tuser    (hd_tuser)
   );
 
   // --------------------------------------------------------------------------
@@ -145,26 +147,31 @@ module tb_hd_output;
     $display("  K=%-5d ready %3d%%  %3d beats in %4d cycles", size, ready, received.size(), last_cycle - first_cycle + 1);
   endtask
 
-  task automatic run_error(input int ready);
+  // The cause input changes after the request, so a beat that took it
+  // late shows the wrong code
+  task automatic run_error(input int ready, input logic [1:0] cause);
     int timeout;
     ready_percent = ready;
     received.delete();
     done_count = 0;
     reads = 0;
     @(negedge clk);
-    send_error = 1'b1;
+    error_cause = cause;
+    send_error  = 1'b1;
     @(negedge clk);
     send_error = 1'b0;
+    repeat (2) @(negedge clk);
+    error_cause = ~cause;
     timeout = 0;
     while (done_count == 0 && timeout < 1000) begin
       @(posedge clk);
       timeout++;
     end
     repeat (10) @(posedge clk);
-    if (received.size() != 1 || received[0] !== {1'b1, 1'b1, 32'h0}) fail("error beat wrong");
+    if (received.size() != 1 || received[0] !== {1'b1, 1'b1, 30'h0, cause}) fail("error beat wrong");
     if (done_count != 1) fail("error beat: done count");
     if (reads != 0) fail("error beat: memory read");
-    $display("  error beat, ready %3d%%", ready);
+    $display("  error beat %b, ready %3d%%", cause, ready);
   endtask
 
   int sizes [8] = '{40, 48, 64, 96, 520, 1008, 6112, 6144};
@@ -176,8 +183,9 @@ module tb_hd_output;
     foreach (sizes[i]) run_block(sizes[i], 100);
     foreach (sizes[i]) run_block(sizes[i], 60);
     run_block(6144, 10);
-    run_error(100);
-    run_error(20);
+    run_error(100, 2'b01);
+    run_error(20, 2'b10);
+    run_error(50, 2'b11);
     run_block(40, 50);
     if (errors == 0) $display("PASS tb_hd_output");
     else $fatal(1, "FAIL tb_hd_output: %0d errors", errors);
