# ----------------------------------------------------------------------
# energy_flag_rtl.patch
# STATUS bit 7 ENERGY_SATURATED and ID for release 1.2
# ----------------------------------------------------------------------

--- a/rtl/srch_pkg.sv
+++ b/rtl/srch_pkg.sv
@@ -19,7 +19,7 @@
 
   // Ring node
   localparam logic [6:0]  NODE_ID  = 7'h15;
-  localparam logic [31:0] BLOCK_ID = 32'hAD5A_0001;
+  localparam logic [31:0] BLOCK_ID = 32'hAD5A_0002;
 
   // Register addresses
   localparam logic [5:0] REG_ID          = 6'h00;
@@ -57,6 +57,7 @@
 
   // Core status word, returned on every handshake
   typedef struct packed {
+    logic        energy_saturated;
     logic        saturated;
     logic [21:0] timing_mag;
     logic [15:0] timing_angle;
--- a/rtl/srch_reg_bank.sv
+++ b/rtl/srch_reg_bank.sv
@@ -123,7 +123,7 @@
                         shadow.strobe_ignored,
                         shadow.overrun,
                         shadow.bursts_done,
-                        1'b0,
+                        shadow.energy_saturated,
                         shadow.done_irq,
                         shadow.streaming,
                         shadow.in_burst,
@@ -198,16 +198,17 @@
     end else if (status_load) begin
       shadow <= core_status;
     end else if (core_in_reset) begin
-      shadow.saturated      <= 1'b0;
-      shadow.ref_refused    <= 1'b0;
-      shadow.arm_refused    <= 1'b0;
-      shadow.strobe_ignored <= 1'b0;
-      shadow.overrun        <= 1'b0;
-      shadow.bursts_done    <= '0;
-      shadow.done_irq       <= 1'b0;
-      shadow.streaming      <= 1'b0;
-      shadow.in_burst       <= 1'b0;
-      shadow.armed          <= 1'b0;
+      shadow.energy_saturated <= 1'b0;
+      shadow.saturated        <= 1'b0;
+      shadow.ref_refused      <= 1'b0;
+      shadow.arm_refused      <= 1'b0;
+      shadow.strobe_ignored   <= 1'b0;
+      shadow.overrun          <= 1'b0;
+      shadow.bursts_done      <= '0;
+      shadow.done_irq         <= 1'b0;
+      shadow.streaming        <= 1'b0;
+      shadow.in_burst         <= 1'b0;
+      shadow.armed            <= 1'b0;
     end
   end
 
--- a/rtl/srch_search_ctrl.sv
+++ b/rtl/srch_search_ctrl.sv
@@ -76,6 +76,7 @@
   logic          arm_refused_flag;
   logic          ref_refused_flag;
   logic          saturated_flag;
+  logic          energy_saturated_flag;
 
   logic          command_arm;
   logic          command_abort;
@@ -250,33 +251,36 @@
   // Sticky flags, where a new event wins over a clear in the same cycle
   always_ff @(posedge clk) begin
     if (rst) begin
-      overrun_flag        <= 1'b0;
-      strobe_ignored_flag <= 1'b0;
-      arm_refused_flag    <= 1'b0;
-      ref_refused_flag    <= 1'b0;
-      saturated_flag      <= 1'b0;
+      overrun_flag          <= 1'b0;
+      strobe_ignored_flag   <= 1'b0;
+      arm_refused_flag      <= 1'b0;
+      ref_refused_flag      <= 1'b0;
+      saturated_flag        <= 1'b0;
+      energy_saturated_flag <= 1'b0;
     end else begin
-      overrun_flag        <= overrun | (overrun_flag & ~command_flag_clear);
-      strobe_ignored_flag <= strobe_ignore | (strobe_ignored_flag & ~command_flag_clear);
-      arm_refused_flag    <= arm_refused | (arm_refused_flag & ~command_flag_clear);
-      ref_refused_flag    <= ref_refused | (ref_refused_flag & ~command_flag_clear);
-      saturated_flag      <= energy_saturated | sum_saturated | (saturated_flag & ~command_flag_clear);
+      overrun_flag          <= overrun | (overrun_flag & ~command_flag_clear);
+      strobe_ignored_flag   <= strobe_ignore | (strobe_ignored_flag & ~command_flag_clear);
+      arm_refused_flag      <= arm_refused | (arm_refused_flag & ~command_flag_clear);
+      ref_refused_flag      <= ref_refused | (ref_refused_flag & ~command_flag_clear);
+      saturated_flag        <= energy_saturated | sum_saturated | (saturated_flag & ~command_flag_clear);
+      energy_saturated_flag <= energy_saturated | (energy_saturated_flag & ~command_flag_clear);
     end
   end
 
   // Status
-  assign status_live.saturated      = saturated_flag;
-  assign status_live.timing_mag     = timing_mag;
-  assign status_live.timing_angle   = timing_angle;
-  assign status_live.timing_offset  = timing_offset;
-  assign status_live.ref_refused    = ref_refused_flag;
-  assign status_live.arm_refused    = arm_refused_flag;
-  assign status_live.strobe_ignored = strobe_ignored_flag;
-  assign status_live.overrun        = overrun_flag;
-  assign status_live.bursts_done    = bursts_done;
-  assign status_live.done_irq       = done_irq;
-  assign status_live.streaming      = (state == STREAM) | stream_busy;
-  assign status_live.in_burst       = in_burst;
-  assign status_live.armed          = (state != IDLE);
+  assign status_live.energy_saturated = energy_saturated_flag;
+  assign status_live.saturated        = saturated_flag;
+  assign status_live.timing_mag       = timing_mag;
+  assign status_live.timing_angle     = timing_angle;
+  assign status_live.timing_offset    = timing_offset;
+  assign status_live.ref_refused      = ref_refused_flag;
+  assign status_live.arm_refused      = arm_refused_flag;
+  assign status_live.strobe_ignored   = strobe_ignored_flag;
+  assign status_live.overrun          = overrun_flag;
+  assign status_live.bursts_done      = bursts_done;
+  assign status_live.done_irq         = done_irq;
+  assign status_live.streaming        = (state == STREAM) | stream_busy;
+  assign status_live.in_burst         = in_burst;
+  assign status_live.armed            = (state != IDLE);
 
 endmodule
