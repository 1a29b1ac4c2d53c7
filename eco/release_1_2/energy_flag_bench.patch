# ----------------------------------------------------------------------
# energy_flag_bench.patch
# Testbench checks of STATUS bit 7 and the 1.2 ID
# ----------------------------------------------------------------------

--- a/tb/adwa_srch_tb.sv
+++ b/tb/adwa_srch_tb.sv
@@ -165,11 +165,11 @@
   endfunction
 
   function automatic string status_text(input logic [31:0] status);
-    return $sformatf("0x%08h (in_reset %0b pending %0b discard %0b armed %0b burst %0b streaming %0b done %0b bursts %0d overrun %0b strobe_ignored %0b arm_refused %0b ref_refused %0b saturated %0b)",
+    return $sformatf("0x%08h (in_reset %0b pending %0b discard %0b armed %0b burst %0b streaming %0b done %0b energy_saturated %0b bursts %0d overrun %0b strobe_ignored %0b arm_refused %0b ref_refused %0b saturated %0b)",
                      status, status[ST_CORE_IN_RESET], status[ST_CMD_PENDING], status[ST_DISCARD],
                      status[ST_ARMED], status[ST_IN_BURST], status[ST_STREAMING], status[ST_DONE_IRQ],
-                     status[ST_BURSTS_DONE +: 3], status[ST_OVERRUN], status[ST_STROBE_IGNORED],
-                     status[ST_ARM_REFUSED], status[ST_REF_REFUSED], status[ST_SATURATED]);
+                     status[ST_ENERGY_SATURATED], status[ST_BURSTS_DONE +: 3], status[ST_OVERRUN],
+                     status[ST_STROBE_IGNORED], status[ST_ARM_REFUSED], status[ST_REF_REFUSED], status[ST_SATURATED]);
   endfunction
 
   initial begin
@@ -588,6 +588,61 @@
     tmr_win_start = 1'b0;
   endtask
 
+  // Correlator activity as the samples give it
+  // The lane clock of the correlator runs from cycle 5 after the rx_valid of a sample that starts an
+  // offset, its first feed cycle, to cycle 261, which adds the sample of its last feed cycle (Adwa-SRCH
+  // specification, section 4.3). A cycle is named and timed by the clk edge that ends it, as
+  // sample_cycle is. Only the workload run watches it.
+  localparam int LANE_FIRST = 5;
+  localparam int LANE_LAST  = 261;
+
+  bit      lane_watch     = 1'b0;
+  longint  lane_from [$];
+  longint  lane_to [$];
+  longint  lane_run       = 0;
+  realtime lane_run_from_ns;
+  longint  search_cycles  = 0;
+  realtime search_from_ns = 0.0;
+  realtime search_to_ns   = 0.0;
+
+  function automatic bit starts_offset(input int index);
+    for (int burst = 0; burst < case_bursts; burst++)
+      if (index >= case_t0[burst] + FILL && index <= final_sample(burst))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic void lane_expect(input longint rx_cycle);
+    if (lane_to.size() != 0 && rx_cycle + LANE_FIRST <= lane_to[$] + 1) begin
+      lane_to[$] = rx_cycle + LANE_LAST;
+    end else begin
+      lane_from.push_back(rx_cycle + LANE_FIRST);
+      lane_to.push_back(rx_cycle + LANE_LAST);
+    end
+  endfunction
+
+  // Longest stretch of consecutive cycles with the lane clock running
+  always @(posedge clk) begin : lane_monitor
+    longint edge_cycle;
+    edge_cycle = cycle + 1;
+    while (lane_to.size() != 0 && lane_to[0] < edge_cycle) begin
+      void'(lane_from.pop_front());
+      void'(lane_to.pop_front());
+    end
+    if (lane_from.size() != 0 && lane_from[0] <= edge_cycle) begin
+      if (lane_run == 0)
+        lane_run_from_ns = $realtime;
+      lane_run++;
+      if (lane_run > search_cycles) begin
+        search_cycles  = lane_run;
+        search_from_ns = lane_run_from_ns;
+        search_to_ns   = $realtime;
+      end
+    end else begin
+      lane_run = 0;
+    end
+  end
+
   // Returns once sample `index` has been driven
   task automatic wait_samples(input int index);
     while (samples_sent <= index)
@@ -625,6 +680,8 @@
       at_cycle(target);
       sample_cycle[index] = cycle + 1;
       last_rx_cycle = cycle + 1;
+      if (lane_watch && starts_offset(index))
+        lane_expect(sample_cycle[index]);
       pulse_rx(case_smp[index]);
       samples_sent = index + 1;
       -> sample_event;
@@ -757,11 +814,19 @@
       fail($sformatf("%s: ARM not refused, status %s", what, status_text(status)));
   endtask
 
-  // SATURATED as the status shows it once every sum before the burst is formed
+  // SATURATED and ENERGY_SATURATED as the status shows them once every sum before the burst is formed
   function automatic logic [31:0] saturated_before(input int burst);
-    int first;
-    first = saturated_burst(case_name);
-    return (first >= 0 && first < burst) ? (32'h1 << ST_SATURATED) : 32'h0;
+    int          first;
+    int          energy_first;
+    logic [31:0] flags;
+    first        = saturated_burst(case_name);
+    energy_first = energy_saturated_burst(case_name);
+    flags        = '0;
+    if (first >= 0 && first < burst)
+      flags[ST_SATURATED] = 1'b1;
+    if (energy_first >= 0 && energy_first < burst)
+      flags[ST_ENERGY_SATURATED] = 1'b1;
+    return flags;
   endfunction
 
   // Reads the status in the middle of each burst and in the gap after it
@@ -780,7 +845,11 @@
         ring_wait(15);
 
         // The sums of the last offset are still in the pipeline, so a burst that saturates may not show yet
-        mask = (saturated_burst(case_name) == burst) ? ~(32'h1 << ST_SATURATED) : '1;
+        mask = '1;
+        if (saturated_burst(case_name) == burst)
+          mask[ST_SATURATED] = 1'b0;
+        if (energy_saturated_burst(case_name) == burst)
+          mask[ST_ENERGY_SATURATED] = 1'b0;
         expected = current_state() | saturated_before(burst) | (32'((burst + 1) % 8) << ST_BURSTS_DONE);
         reg_read(REG_STATUS, status);
         if ((status & mask) !== (expected & mask))
@@ -839,6 +908,8 @@
     state_bits = (32'h1 << ST_DONE_IRQ) | (32'(case_bursts % 8) << ST_BURSTS_DONE);
     if (saturated_burst(case_name) >= 0)
       expected_flags[ST_SATURATED] = 1'b1;
+    if (energy_saturated_burst(case_name) >= 0)
+      expected_flags[ST_ENERGY_SATURATED] = 1'b1;
     status_wait(32'h1 << ST_DONE_IRQ, 32'h1 << ST_DONE_IRQ, "search end", status);
     if (status !== current_state())
       fail($sformatf("search end: status %s, expected %s", status_text(status), status_text(current_state())));
@@ -902,7 +973,9 @@
     longint gap;
     longint offset_cycles;
     longint fill_cycles;
+    lane_watch = 1'b1;
     run_search("workload");
+    lane_watch = 1'b0;
 
     // Offset results leave a constant latency after their samples, so the
     // gaps between offset-start samples are the gaps between offset results.
@@ -921,6 +994,13 @@
     end
     $display("FIGURE offset_cycles %0d", offset_cycles);
 
+    // Window of the power check for IR drop while searching
+    if (search_cycles == 0)
+      fail("no cycle with the lane clock running");
+    $display("FIGURE search_from_ns %0.3f", search_from_ns);
+    $display("FIGURE search_to_ns %0.3f", search_to_ns);
+    $display("FIGURE search_cycles %0d", search_cycles);
+
     command_expect(CMD_IRQ_CLEAR, (32'(case_bursts % 8) << ST_BURSTS_DONE), "interrupt clear");
     if (done_irq !== 1'b0)
       fail("done_irq still set after IRQ_CLEAR");
@@ -1529,27 +1609,33 @@
   // FLAG_CLEAR against the 32 SATURATED events of every other offset of the last burst. Strobes held
   // at the port two cycles ahead raise STROBE_IGNORED in exactly the same cycles. The status returned
   // by a FLAG_CLEAR is loaded one cycle after it executes and shows only the events of that cycle,
-  // so both flags must agree in it.
+  // so both flags must agree in it. ENERGY_SATURATED must agree with them where the energies clamp,
+  // and stay 0 where only the sums carry.
   task automatic clear_sweep(input int first_event);
     int          start_sample;
     int          trial;
     int          hits;
     int          misses;
     longint      start;
+    logic        energy;
     logic [31:0] status;
 
     // rise with the sums of offset 0
+    energy       = (energy_saturated_burst(case_name) >= 0);
     start_sample = case_t0[case_bursts - 1] + FILL;
     wait_samples(start_sample);
     start = sample_cycle[start_sample];
     at_cycle(start + first_event - 60);
     reg_read(REG_STATUS, status);
-    if (status[ST_SATURATED] !== 1'b0)
-      fail($sformatf("SATURATED set before the first saturating sum: status %s", status_text(status)));
+    if (status[ST_SATURATED] !== 1'b0 || status[ST_ENERGY_SATURATED] !== 1'b0)
+      fail($sformatf("saturation flag set before the first saturating sum: status %s", status_text(status)));
     at_cycle(start + first_event + HYPOTHESES);
     status_fresh(status);
     if (status[ST_SATURATED] !== 1'b1)
       fail($sformatf("SATURATED not raised by the sums of offset 0: status %s", status_text(status)));
+    if (status[ST_ENERGY_SATURATED] !== energy)
+      fail($sformatf("ENERGY_SATURATED after the sums of offset 0: status %s, expected %0b",
+                     status_text(status), energy));
 
     hits   = 0;
     misses = 0;
@@ -1573,6 +1659,9 @@
       if (status[ST_SATURATED] !== status[ST_STROBE_IGNORED])
         fail($sformatf("FLAG_CLEAR in offset %0d: SATURATED and STROBE_IGNORED differ, status %s",
                        offset, status_text(status)));
+      else if (status[ST_ENERGY_SATURATED] !== (energy & status[ST_STROBE_IGNORED]))
+        fail($sformatf("FLAG_CLEAR in offset %0d: ENERGY_SATURATED %0b with STROBE_IGNORED %0b, status %s",
+                       offset, status[ST_ENERGY_SATURATED], status[ST_STROBE_IGNORED], status_text(status)));
       else if (status[ST_SATURATED] === 1'b1)
         hits++;
       else
@@ -1607,27 +1696,27 @@
   task automatic test_list_sat();
     logic [31:0] status;
 
-    // ties and repeats, with SATURATED left at 0
+    // ties and repeats, with both saturation flags left at 0
     run_search("list_ties");
 
     // energy and profile saturation together, held through ARM and ABORT
     run_search("sat");
-    status_expect(current_state(), "SATURATED after the search");
+    status_expect(current_state(), "SATURATED and ENERGY_SATURATED after the search");
     arm_search();
     state_bits = '0;
-    command_expect(CMD_ABORT, current_state(), "ABORT with SATURATED set");
+    command_expect(CMD_ABORT, current_state(), "ABORT with both saturation flags set");
     flag_clear();
     status_expect(current_state(), "after FLAG_CLEAR");
 
-    // energy saturation alone
-    saturation_search("sat_energy", ENERGY_EVENT);
+    // profile saturation alone, with ENERGY_SATURATED left at 0
+    saturation_search("sat_profile", PROFILE_EVENT);
     state_bits = state_bits & ~(32'h1 << ST_DONE_IRQ);
     command_expect(CMD_IRQ_CLEAR, current_state(), "IRQ_CLEAR with SATURATED set");
     flag_clear();
     status_expect(current_state(), "after FLAG_CLEAR");
 
-    // profile saturation alone, then a core reset with a read while it lasts
-    saturation_search("sat_profile", PROFILE_EVENT);
+    // energy saturation alone, which sets both flags, then a core reset with a read while it lasts
+    saturation_search("sat_energy", ENERGY_EVENT);
     fork
       core_reset_pulse(0.0, 100.0);
       begin
@@ -1741,10 +1830,12 @@
       fail($sformatf("unknown test %s", test));
     end
 
-    // SATURATED is 0 at the end of every run but where the run itself expects it
+    // SATURATED and ENERGY_SATURATED are 0 at the end of every run but where the run itself expects them
     status_fresh(status);
     if (status[ST_SATURATED] !== expected_flags[ST_SATURATED])
       fail($sformatf("SATURATED at the end of the run: status %s", status_text(status)));
+    if (status[ST_ENERGY_SATURATED] !== expected_flags[ST_ENERGY_SATURATED])
+      fail($sformatf("ENERGY_SATURATED at the end of the run: status %s", status_text(status)));
 
     ring_wait(4);
     if (error_count == 0)
--- a/tb/adwa_srch_tb_pkg.sv
+++ b/tb/adwa_srch_tb_pkg.sv
@@ -61,7 +61,7 @@
   localparam logic [5:0] REG_TIMING_MAG  = 6'h09;
   localparam int         REG_COUNT       = 10;
 
-  localparam logic [31:0] ID_VALUE = 32'hAD5A_0001;
+  localparam logic [31:0] ID_VALUE = 32'hAD5A_0002;
 
   // Bits that hold state in each read-write register
   function automatic logic [31:0] register_mask(input logic [5:0] register);
@@ -85,21 +85,22 @@
   localparam logic [2:0] CMD_REF_WRITE  = 3'd4;
   localparam logic [2:0] CMD_FLAG_CLEAR = 3'd5;
 
-  localparam int ST_CORE_IN_RESET  = 0;
-  localparam int ST_CMD_PENDING    = 1;
-  localparam int ST_DISCARD        = 2;
-  localparam int ST_ARMED          = 3;
-  localparam int ST_IN_BURST       = 4;
-  localparam int ST_STREAMING      = 5;
-  localparam int ST_DONE_IRQ       = 6;
-  localparam int ST_BURSTS_DONE    = 8;
-  localparam int ST_OVERRUN        = 11;
-  localparam int ST_STROBE_IGNORED = 12;
-  localparam int ST_ARM_REFUSED    = 13;
-  localparam int ST_REF_REFUSED    = 14;
-  localparam int ST_SATURATED      = 15;
+  localparam int ST_CORE_IN_RESET    = 0;
+  localparam int ST_CMD_PENDING      = 1;
+  localparam int ST_DISCARD          = 2;
+  localparam int ST_ARMED            = 3;
+  localparam int ST_IN_BURST         = 4;
+  localparam int ST_STREAMING        = 5;
+  localparam int ST_DONE_IRQ         = 6;
+  localparam int ST_ENERGY_SATURATED = 7;
+  localparam int ST_BURSTS_DONE      = 8;
+  localparam int ST_OVERRUN          = 11;
+  localparam int ST_STROBE_IGNORED   = 12;
+  localparam int ST_ARM_REFUSED      = 13;
+  localparam int ST_REF_REFUSED      = 14;
+  localparam int ST_SATURATED        = 15;
 
-  localparam logic [31:0] STATUS_FLAGS = 32'h0000_F800;
+  localparam logic [31:0] STATUS_FLAGS = 32'h0000_F880;
 
   function automatic string command_name(input logic [2:0] code);
     case (code)
@@ -159,6 +160,14 @@
       default:             return -1;
     endcase
   endfunction
+
+  // First burst with an ENERGY_SATURATED event in a case, or -1, as the vector generator's table gives it
+  function automatic int energy_saturated_burst(input string name);
+    case (name)
+      "sat", "sat_energy": return 0;
+      default:             return -1;
+    endcase
+  endfunction
 
   function automatic result_t expected_result(input logic [63:0] word, input logic last);
     result_t result;
