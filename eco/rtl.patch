diff --git a/rtl/tdec_core.sv b/rtl/tdec_core.sv
index 4dcb335..1847159 100644
--- a/rtl/tdec_core.sv
+++ b/rtl/tdec_core.sv
@@ -33,11 +33,13 @@ module tdec_core import tdec_pkg::*; (
   // The configuration registers sit in the operation front end at the west
   // edge. A copy is taken at the load so that no core path starts there. The
   // copy is first read in the cycle after the load is accepted, and only
-  // cfg_valid is sampled in the load cycle itself. The bundle copy resets to
-  // the standard program, so its fixed bits need no flops. The gate also
-  // opens during reset, so the reset value lands even without a falling
-  // reset edge.
+  // cfg_valid is sampled in the load cycle itself. Its copy is the high bit
+  // of the error code, 0 for a LOAD without a valid configuration. The bundle
+  // copy resets to the standard program, so its fixed bits need no flops. The
+  // gate also opens during reset, so the reset value lands even without a
+  // falling reset edge.
   config_t       block_cfg;
+  logic          block_cfg_valid;
   bundle_t [5:0] block_bundles;
   logic          block_clk;
 
@@ -50,11 +52,13 @@ module tdec_core import tdec_pkg::*; (
 
   always_ff @(posedge block_clk or negedge rst_n) begin
     if (!rst_n) begin
-      block_cfg     <= '0;
-      block_bundles <= STANDARD_PROGRAM;
+      block_cfg       <= '0;
+      block_cfg_valid <= 1'b0;
+      block_bundles   <= STANDARD_PROGRAM;
     end else begin
-      block_cfg     <= cfg;
-      block_bundles <= bundles;
+      block_cfg       <= cfg;
+      block_cfg_valid <= cfg_valid;
+      block_bundles   <= bundles;
     end
   end
 
@@ -64,6 +68,7 @@ module tdec_core import tdec_pkg::*; (
 
   logic               load_done;
   logic               load_error;
+  logic               load_error_cause_low;
   logic               decode_done;
   metric_t [1:0][7:0] tail_metrics;
 
@@ -79,28 +84,29 @@ module tdec_core import tdec_pkg::*; (
   logic [63:0]      load_p2_wmask;
 
   tdec_llr_load llr_load (
-    .clk          (clk),
-    .rst_n        (rst_n),
-    .scan_en      (scan_en),
-    .llr_abort_n  (llr_abort_n),
-    .cfg          (block_cfg),
-    .cfg_valid    (cfg_valid),
-    .start        (start),
-    .done         (load_done),
-    .error        (load_error),
-    .fifo_valid   (fifo_valid),
-    .fifo_data    (fifo_data),
-    .fifo_ready   (fifo_ready),
-    .tail_metrics (tail_metrics),
-    .bank_wr_req  (load_bank_wr_req),
-    .bank_wr_addr (load_bank_wr_addr),
-    .bank_wr_data (load_bank_wr_data),
-    .bank_wr_mask (load_bank_wr_mask),
-    .p2_req       (load_p2_req),
-    .p2_we        (load_p2_we),
-    .p2_addr      (load_p2_addr),
-    .p2_wdata     (load_p2_wdata),
-    .p2_wmask     (load_p2_wmask)
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .scan_en         (scan_en),
+    .llr_abort_n     (llr_abort_n),
+    .cfg             (block_cfg),
+    .cfg_valid       (cfg_valid),
+    .start           (start),
+    .done            (load_done),
+    .error           (load_error),
+    .error_cause_low (load_error_cause_low),
+    .fifo_valid      (fifo_valid),
+    .fifo_data       (fifo_data),
+    .fifo_ready      (fifo_ready),
+    .tail_metrics    (tail_metrics),
+    .bank_wr_req     (load_bank_wr_req),
+    .bank_wr_addr    (load_bank_wr_addr),
+    .bank_wr_data    (load_bank_wr_data),
+    .bank_wr_mask    (load_bank_wr_mask),
+    .p2_req          (load_p2_req),
+    .p2_we           (load_p2_we),
+    .p2_addr         (load_p2_addr),
+    .p2_wdata        (load_p2_wdata),
+    .p2_wmask        (load_p2_wmask)
   );
 
   // Decoder clients
@@ -163,21 +169,22 @@ module tdec_core import tdec_pkg::*; (
   logic [1:0][7:0] output_addr;
 
   tdec_hd_output hd_output (
-    .clk        (clk),
-    .rst_n      (rst_n),
-    .scan_en    (scan_en),
-    .block_size (block_cfg.block_size),
-    .start      (decode_done),
-    .send_error (load_error),
-    .done       (block_done),
-    .mem_req    (output_req),
-    .mem_addr   (output_addr),
-    .mem_rdata  (boundary_rdata),
-    .hd_tvalid  (hd_tvalid),
-    .hd_tready  (hd_tready),
-    .hd_tdata   (hd_tdata),
-    .hd_tlast   (hd_tlast),
-    .hd_tuser   (hd_tuser)
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .scan_en     (scan_en),
+    .block_size  (block_cfg.block_size),
+    .start       (decode_done),
+    .send_error  (load_error),
+    .error_cause ({block_cfg_valid, load_error_cause_low}),
+    .done        (block_done),
+    .mem_req     (output_req),
+    .mem_addr    (output_addr),
+    .mem_rdata   (boundary_rdata),
+    .hd_tvalid   (hd_tvalid),
+    .hd_tready   (hd_tready),
+    .hd_tdata    (hd_tdata),
+    .hd_tlast    (hd_tlast),
+    .hd_tuser    (hd_tuser)
   );
 
   // --------------------------------------------------------------------------
diff --git a/rtl/tdec_hd_output.sv b/rtl/tdec_hd_output.sv
index adf4d48..d5af2bb 100644
--- a/rtl/tdec_hd_output.sv
+++ b/rtl/tdec_hd_output.sv
@@ -10,6 +10,7 @@ module tdec_hd_output import tdec_pkg::*; (
   input  logic [12:0]         block_size,
   input  logic                start,
   input  logic                send_error,
+  input  logic [1:0]          error_cause,
   output logic                done,
   output logic [1:0]          mem_req,
   output logic [1:0][7:0]     mem_addr,
@@ -254,7 +255,7 @@ module tdec_hd_output import tdec_pkg::*; (
     end else if (load_beat) begin
       hd_tdata <= entry[read_slot][32 * read_half +: 32] & beat_mask;
     end else begin
-      hd_tdata <= '0;
+      hd_tdata <= {30'h0, error_cause};
     end
   end
 
diff --git a/rtl/tdec_llr_load.sv b/rtl/tdec_llr_load.sv
index d7e41b3..1e42e44 100644
--- a/rtl/tdec_llr_load.sv
+++ b/rtl/tdec_llr_load.sv
@@ -13,6 +13,7 @@ module tdec_llr_load import tdec_pkg::*; (
   input  logic                start,
   output logic                done,
   output logic                error,
+  output logic                error_cause_low,
   input  logic                fifo_valid,
   input  logic [48:0]         fifo_data,
   output logic                fifo_ready,
@@ -148,6 +149,24 @@ module tdec_llr_load import tdec_pkg::*; (
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Error cause
+  // --------------------------------------------------------------------------
+
+  // Low bit of the error code, 0 for framing and 1 for the other causes. It
+  // is set by the LOAD and follows the abort input while the load is in
+  // LOAD, so it holds 0 only when the load left LOAD on its framing. A
+  // discarding or aborted load keeps it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      error_cause_low <= 1'b0;
+    end else if (start) begin
+      error_cause_low <= 1'b1;
+    end else if (state == LOAD) begin
+      error_cause_low <= !llr_abort_n;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Bank writes
   // --------------------------------------------------------------------------
