# ----------------------------------------------------------------------
# saturated_flag_rtl.patch
# STATUS bit 15 SATURATED for release 1.1
# ----------------------------------------------------------------------

--- a/rtl/adwa_srch.sv
+++ b/rtl/adwa_srch.sv
@@ -170,6 +170,8 @@
   logic             list_final;
   logic             stream_busy;
   logic             stream_done;
+  logic             energy_saturated;
+  logic             sum_saturated;
 
   srch_cmd_core u_cmd_core (
     .clk         (clk),
@@ -216,6 +218,8 @@
     .list_final        (list_final),
     .stream_busy       (stream_busy),
     .stream_done       (stream_done),
+    .energy_saturated  (energy_saturated),
+    .sum_saturated     (sum_saturated),
     .done_irq          (done_irq),
     .status_live       (status_live)
   );
@@ -277,31 +281,33 @@
   );
 
   srch_back u_back (
-    .clk         (clk),
-    .rst         (rst),
-    .scan_en     (scan_en),
-    .feed_valid  (feed_valid),
-    .feed_first  (feed_first),
-    .feed_last   (feed_last),
-    .feed_sample (feed_sample),
-    .feed_ref    (feed_ref),
-    .tag_offset  (tag_offset),
-    .tag_angle   (tag_angle),
-    .tag_first   (tag_first),
-    .tag_last    (tag_last),
-    .tag_final   (tag_final),
-    .cfg_shift   (cfg_shift),
-    .abort       (abort),
-    .res_valid   (res_valid),
-    .res_ready   (res_ready),
-    .res_last    (res_last),
-    .res_energy  (res_energy),
-    .res_hyp     (res_hyp),
-    .res_offset  (res_offset),
-    .res_angle   (res_angle),
-    .list_final  (list_final),
-    .stream_busy (stream_busy),
-    .stream_done (stream_done)
+    .clk              (clk),
+    .rst              (rst),
+    .scan_en          (scan_en),
+    .feed_valid       (feed_valid),
+    .feed_first       (feed_first),
+    .feed_last        (feed_last),
+    .feed_sample      (feed_sample),
+    .feed_ref         (feed_ref),
+    .tag_offset       (tag_offset),
+    .tag_angle        (tag_angle),
+    .tag_first        (tag_first),
+    .tag_last         (tag_last),
+    .tag_final        (tag_final),
+    .cfg_shift        (cfg_shift),
+    .abort            (abort),
+    .res_valid        (res_valid),
+    .res_ready        (res_ready),
+    .res_last         (res_last),
+    .res_energy       (res_energy),
+    .res_hyp          (res_hyp),
+    .res_offset       (res_offset),
+    .res_angle        (res_angle),
+    .list_final       (list_final),
+    .stream_busy      (stream_busy),
+    .stream_done      (stream_done),
+    .energy_saturated (energy_saturated),
+    .sum_saturated    (sum_saturated)
   );
 
 endmodule
--- a/rtl/srch_back.sv
+++ b/rtl/srch_back.sv
@@ -30,7 +30,9 @@
   output logic [15:0]             res_angle,
   output logic                    list_final,
   output logic                    stream_busy,
-  output logic                    stream_done
+  output logic                    stream_done,
+  output logic                    energy_saturated,
+  output logic                    sum_saturated
 );
 
   // Correlator
@@ -76,18 +78,19 @@
   logic [15:0]         energy;
 
   srch_energy u_energy (
-    .clk         (clk),
-    .rst         (rst),
-    .abort       (abort),
-    .shift       (cfg_shift),
-    .in_valid    (head_valid),
-    .in_hyp      (head_hyp),
-    .in_sums     (head_sums),
-    .ahead_valid (ahead_valid),
-    .ahead_hyp   (ahead_hyp),
-    .out_valid   (energy_valid),
-    .out_hyp     (energy_hyp),
-    .out_energy  (energy)
+    .clk           (clk),
+    .rst           (rst),
+    .abort         (abort),
+    .shift         (cfg_shift),
+    .in_valid      (head_valid),
+    .in_hyp        (head_hyp),
+    .in_sums       (head_sums),
+    .ahead_valid   (ahead_valid),
+    .ahead_hyp     (ahead_hyp),
+    .out_valid     (energy_valid),
+    .out_hyp       (energy_hyp),
+    .out_energy    (energy),
+    .out_saturated (energy_saturated)
   );
 
   // Profile
@@ -96,20 +99,21 @@
   logic [15:0]         sum;
 
   srch_profile u_profile (
-    .clk          (clk),
-    .rst          (rst),
-    .scan_en      (scan_en),
-    .abort        (abort),
-    .offset       (period_offset),
-    .first_burst  (period_first),
-    .ahead_valid  (ahead_valid),
-    .ahead_hyp    (ahead_hyp),
-    .energy_valid (energy_valid),
-    .energy_hyp   (energy_hyp),
-    .energy       (energy),
-    .sum_valid    (sum_valid),
-    .sum_hyp      (sum_hyp),
-    .sum          (sum)
+    .clk           (clk),
+    .rst           (rst),
+    .scan_en       (scan_en),
+    .abort         (abort),
+    .offset        (period_offset),
+    .first_burst   (period_first),
+    .ahead_valid   (ahead_valid),
+    .ahead_hyp     (ahead_hyp),
+    .energy_valid  (energy_valid),
+    .energy_hyp    (energy_hyp),
+    .energy        (energy),
+    .sum_valid     (sum_valid),
+    .sum_hyp       (sum_hyp),
+    .sum           (sum),
+    .sum_saturated (sum_saturated)
   );
 
   // Candidate list
--- a/rtl/srch_energy.sv
+++ b/rtl/srch_energy.sv
@@ -17,7 +17,8 @@
   output logic [HYP_BITS-1:0] ahead_hyp,
   output logic                out_valid,
   output logic [HYP_BITS-1:0] out_hyp,
-  output logic [15:0]         out_energy
+  output logic [15:0]         out_energy,
+  output logic                out_saturated
 );
 
   // Valid and hypothesis pipeline
@@ -126,11 +127,21 @@
 
   // Stage 4: shift and saturate
   logic [34:0] shifted_power;
+  logic        saturate;
 
   assign shifted_power = total_power >> shift;
+  assign saturate      = |shifted_power[34:16];
 
   always_ff @(posedge clk) begin
-    out_energy <= (|shifted_power[34:16]) ? 16'hFFFF : shifted_power[15:0];
+    out_energy <= saturate ? 16'hFFFF : shifted_power[15:0];
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst || abort) begin
+      out_saturated <= 1'b0;
+    end else begin
+      out_saturated <= valid3 & saturate;
+    end
   end
 
 endmodule
--- a/rtl/srch_pkg.sv
+++ b/rtl/srch_pkg.sv
@@ -57,6 +57,7 @@
 
   // Core status word, returned on every handshake
   typedef struct packed {
+    logic        saturated;
     logic [21:0] timing_mag;
     logic [15:0] timing_angle;
     logic [7:0]  timing_offset;
--- a/rtl/srch_profile.sv
+++ b/rtl/srch_profile.sv
@@ -19,7 +19,8 @@
   input  logic [15:0]         energy,
   output logic                sum_valid,
   output logic [HYP_BITS-1:0] sum_hyp,
-  output logic [15:0]         sum
+  output logic [15:0]         sum,
+  output logic                sum_saturated
 );
 
   // Hypothesis h lives in RAM h mod 4, so each RAM is read and written once every four cycles.
@@ -101,9 +102,11 @@
 
   always_ff @(posedge clk) begin
     if (rst || abort) begin
-      sum_valid <= 1'b0;
+      sum_valid     <= 1'b0;
+      sum_saturated <= 1'b0;
     end else begin
-      sum_valid <= energy_valid;
+      sum_valid     <= energy_valid;
+      sum_saturated <= energy_valid & new_sum[16];
     end
   end
 
--- a/rtl/srch_reg_bank.sv
+++ b/rtl/srch_reg_bank.sv
@@ -116,7 +116,8 @@
   assign command_accept = write_ok & (access_reg == REG_COMMAND);
 
   // STATUS layout
-  assign status_word = {17'd0,
+  assign status_word = {16'd0,
+                        shadow.saturated,
                         shadow.ref_refused,
                         shadow.arm_refused,
                         shadow.strobe_ignored,
@@ -197,6 +198,7 @@
     end else if (status_load) begin
       shadow <= core_status;
     end else if (core_in_reset) begin
+      shadow.saturated      <= 1'b0;
       shadow.ref_refused    <= 1'b0;
       shadow.arm_refused    <= 1'b0;
       shadow.strobe_ignored <= 1'b0;
--- a/rtl/srch_search_ctrl.sv
+++ b/rtl/srch_search_ctrl.sv
@@ -44,6 +44,8 @@
   input  logic             list_final,
   input  logic             stream_busy,
   input  logic             stream_done,
+  input  logic             energy_saturated,
+  input  logic             sum_saturated,
 
   // Interrupt and status
   output logic             done_irq,
@@ -73,6 +75,7 @@
   logic          strobe_ignored_flag;
   logic          arm_refused_flag;
   logic          ref_refused_flag;
+  logic          saturated_flag;
 
   logic          command_arm;
   logic          command_abort;
@@ -251,15 +254,18 @@
       strobe_ignored_flag <= 1'b0;
       arm_refused_flag    <= 1'b0;
       ref_refused_flag    <= 1'b0;
+      saturated_flag      <= 1'b0;
     end else begin
       overrun_flag        <= overrun | (overrun_flag & ~command_flag_clear);
       strobe_ignored_flag <= strobe_ignore | (strobe_ignored_flag & ~command_flag_clear);
       arm_refused_flag    <= arm_refused | (arm_refused_flag & ~command_flag_clear);
       ref_refused_flag    <= ref_refused | (ref_refused_flag & ~command_flag_clear);
+      saturated_flag      <= energy_saturated | sum_saturated | (saturated_flag & ~command_flag_clear);
     end
   end
 
   // Status
+  assign status_live.saturated      = saturated_flag;
   assign status_live.timing_mag     = timing_mag;
   assign status_live.timing_angle   = timing_angle;
   assign status_live.timing_offset  = timing_offset;
