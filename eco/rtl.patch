--- a/rtl/smu.sv
+++ b/rtl/smu.sv
@@ -89,6 +89,7 @@
   logic        core_ack;
   logic        core_drain_done;
   logic        core_error;
+  logic        core_full;
   logic        core_in_reset;
   logic [1:0]  core_phase;
   logic        core_busy;
@@ -119,6 +120,7 @@
   logic [31:0] run_cycles;
   logic        evt_drain_done;
   logic        evt_error;
+  logic        evt_full;
 
   smu_regs u_regs (
     .clk                    (cfg_clk),
@@ -152,6 +154,7 @@
     .core_ack               (core_ack),
     .core_drain_done        (core_drain_done),
     .core_error             (core_error),
+    .core_full              (core_full),
     .core_in_reset          (core_in_reset),
     .core_phase             (core_phase),
     .core_busy              (core_busy),
@@ -178,6 +181,7 @@
     .core_ack               (core_ack),
     .core_drain_done        (core_drain_done),
     .core_error             (core_error),
+    .core_full              (core_full),
     .core_in_reset          (core_in_reset),
     .core_phase             (core_phase),
     .core_busy              (core_busy),
@@ -205,7 +209,8 @@
     .max_partial_round      (max_partial_round),
     .run_cycles             (run_cycles),
     .evt_drain_done         (evt_drain_done),
-    .evt_error              (evt_error)
+    .evt_error              (evt_error),
+    .evt_full               (evt_full)
   );
 
   // ---------------------------------------------------------------------------------------
@@ -222,6 +227,7 @@
   logic       update_accepted;
   logic       result_sent;
   logic       result_error;
+  logic       result_full;
   logic [1:0] compression_start;
   logic       intake_empty;
   logic       result_empty;
@@ -243,6 +249,7 @@
     .update_accepted   (update_accepted),
     .result_sent       (result_sent),
     .result_error      (result_error),
+    .result_full       (result_full),
     .compression_start (compression_start),
     .phase             (phase),
     .root_index        (root_index),
@@ -255,7 +262,8 @@
     .errors            (errors),
     .run_cycles        (run_cycles),
     .evt_drain_done    (evt_drain_done),
-    .evt_error         (evt_error)
+    .evt_error         (evt_error),
+    .evt_full          (evt_full)
   );
 
   // ---------------------------------------------------------------------------------------
@@ -749,7 +757,8 @@
     .res_data        (res_data),
     .empty           (result_empty),
     .sent            (result_sent),
-    .sent_error      (result_error)
+    .sent_error      (result_error),
+    .sent_full       (result_full)
   );
 
 endmodule
--- a/rtl/smu_batch.sv
+++ b/rtl/smu_batch.sv
@@ -22,6 +22,7 @@
   input  logic        update_accepted,
   input  logic        result_sent,
   input  logic        result_error,
+  input  logic        result_full,
   input  logic [1:0]  compression_start,
 
   output logic [1:0]  phase,
@@ -35,7 +36,8 @@
   output logic [31:0] errors,
   output logic [31:0] run_cycles,
   output logic        evt_drain_done,
-  output logic        evt_error
+  output logic        evt_error,
+  output logic        evt_full
 );
 
   typedef enum logic [1:0] {
@@ -150,5 +152,6 @@
   end
 
   assign evt_error = result_sent && result_error;
+  assign evt_full = result_sent && result_full;
 
 endmodule
--- a/rtl/smu_cfg_bridge.sv
+++ b/rtl/smu_cfg_bridge.sv
@@ -18,6 +18,7 @@
   output logic        core_ack,
   output logic        core_drain_done,
   output logic        core_error,
+  output logic        core_full,
   output logic        core_in_reset,
   output logic [1:0]  core_phase,
   output logic        core_busy,
@@ -47,7 +48,8 @@
   input  logic [7:0]  max_partial_round,
   input  logic [31:0] run_cycles,
   input  logic        evt_drain_done,
-  input  logic        evt_error
+  input  logic        evt_error,
+  input  logic        evt_full
 );
 
   logic       gclk;
@@ -59,6 +61,7 @@
   logic       ack_pending;
   logic       drain_done_pending;
   logic       error_pending;
+  logic       full_pending;
   logic       ctrl_write;
   logic [8:0] merged_index;
 
@@ -150,4 +153,13 @@
   assign core_drain_done = drain_done_pending;
   assign core_error = error_pending;
 
+  // Full event
+  // This flop runs on the free clock, with its reset and hold in the D logic, because the spare
+  // flop that carries it in the layout sits behind a clock gate that is always open.
+  always_ff @(posedge clk) begin
+    full_pending <= !rst && (evt_full || (full_pending && !cfg_edge_next));
+  end
+
+  assign core_full = full_pending;
+
 endmodule
--- a/rtl/smu_regs.sv
+++ b/rtl/smu_regs.sv
@@ -38,6 +38,7 @@
   input  logic        core_ack,
   input  logic        core_drain_done,
   input  logic        core_error,
+  input  logic        core_full,
   input  logic        core_in_reset,
   input  logic [1:0]  core_phase,
   input  logic        core_busy,
@@ -83,6 +84,8 @@
   logic [31:0] r_data;
   logic [1:0]  irq_enable;
   logic [1:0]  irq_status;
+  logic        full_enable;
+  logic        full_status;
   logic        toggle;
 
   logic        aw_take;
@@ -96,6 +99,8 @@
   logic [1:0]  irq_enable_next;
   logic [1:0]  irq_clear;
   logic [1:0]  irq_status_next;
+  logic        full_enable_next;
+  logic        full_status_next;
   logic [31:0] read_value;
 
   // Phase reference for the core
@@ -201,6 +206,28 @@
     irq_status_next = (irq_status & ~irq_clear) | {core_error, core_drain_done};
   end
 
+  // FULL bit
+  // Both flops run on the free clock, with their reset and hold in the D logic, because the
+  // spare flops that carry them in the layout sit behind a clock gate that is always open.
+  always_comb begin
+    full_enable_next = full_enable;
+    if (write_local && w_strb[0] && aw_word == ADDR_IRQ_ENABLE) begin
+      full_enable_next = w_data[2];
+    end
+    full_status_next = full_status & !(write_local && w_strb[0] && aw_word == ADDR_IRQ_STATUS && w_data[2]);
+    full_status_next = full_status_next | core_full;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      full_enable <= 1'b0;
+      full_status <= 1'b0;
+    end else begin
+      full_enable <= full_enable_next;
+      full_status <= full_status_next;
+    end
+  end
+
   always_ff @(posedge gclk) begin
     if (rst) begin
       irq_enable <= 2'b00;
@@ -209,7 +236,7 @@
     end else begin
       irq_enable <= irq_enable_next;
       irq_status <= irq_status_next;
-      irq <= |(irq_status_next & irq_enable_next);
+      irq <= |(irq_status_next & irq_enable_next) | (full_status_next & full_enable_next);
     end
   end
 
@@ -220,8 +247,8 @@
       ADDR_ID:                read_value = ID_VALUE;
       ADDR_STATUS:            read_value = {28'h0, core_in_reset, core_busy, core_phase};
       ADDR_ROOT_INDEX:        read_value = {23'h0, core_root_index};
-      ADDR_IRQ_ENABLE:        read_value = {30'h0, irq_enable};
-      ADDR_IRQ_STATUS:        read_value = {30'h0, irq_status};
+      ADDR_IRQ_ENABLE:        read_value = {29'h0, full_enable, irq_enable};
+      ADDR_IRQ_STATUS:        read_value = {29'h0, full_status, irq_status};
       ADDR_UPDATES:           read_value = core_updates;
       ADDR_COMPRESSIONS:      read_value = core_compressions;
       ADDR_ERRORS:            read_value = core_errors;
--- a/rtl/smu_result.sv
+++ b/rtl/smu_result.sv
@@ -18,7 +18,8 @@
 
   output logic              empty,
   output logic              sent,
-  output logic              sent_error
+  output logic              sent_error,
+  output logic              sent_full
 );
 
   logic         next_slot;
@@ -54,6 +55,12 @@
     end
   end
 
+  // Status 0x81 is the only code with bits 7 and 0 both set. This flop has no reset, because
+  // it counts only together with sent.
+  always_ff @(posedge clk) begin
+    sent_full <= res_data[263] && res_data[256];
+  end
+
   always_ff @(posedge clk) begin
     if (take) begin
       res_data <= {offer_status[next_slot], offer_tag[next_slot], offer_digest[next_slot]};
