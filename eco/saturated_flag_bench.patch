# ----------------------------------------------------------------------
# saturated_flag_bench.patch
# Testbench checks of STATUS bit 15 SATURATED for release 1.1
# ----------------------------------------------------------------------

--- a/tb/adwa_srch_tb.sv
+++ b/tb/adwa_srch_tb.sv
@@ -165,11 +165,11 @@
   endfunction
 
   function automatic string status_text(input logic [31:0] status);
-    return $sformatf("0x%08h (in_reset %0b pending %0b discard %0b armed %0b burst %0b streaming %0b done %0b bursts %0d overrun %0b strobe_ignored %0b arm_refused %0b ref_refused %0b)",
+    return $sformatf("0x%08h (in_reset %0b pending %0b discard %0b armed %0b burst %0b streaming %0b done %0b bursts %0d overrun %0b strobe_ignored %0b arm_refused %0b ref_refused %0b saturated %0b)",
                      status, status[ST_CORE_IN_RESET], status[ST_CMD_PENDING], status[ST_DISCARD],
                      status[ST_ARMED], status[ST_IN_BURST], status[ST_STREAMING], status[ST_DONE_IRQ],
                      status[ST_BURSTS_DONE +: 3], status[ST_OVERRUN], status[ST_STROBE_IGNORED],
-                     status[ST_ARM_REFUSED], status[ST_REF_REFUSED]);
+                     status[ST_ARM_REFUSED], status[ST_REF_REFUSED], status[ST_SATURATED]);
   endfunction
 
   initial begin
@@ -757,22 +757,33 @@
       fail($sformatf("%s: ARM not refused, status %s", what, status_text(status)));
   endtask
 
+  // SATURATED as the status shows it once every sum before the burst is formed
+  function automatic logic [31:0] saturated_before(input int burst);
+    int first;
+    first = saturated_burst(case_name);
+    return (first >= 0 && first < burst) ? (32'h1 << ST_SATURATED) : 32'h0;
+  endfunction
+
   // Reads the status in the middle of each burst and in the gap after it
   task automatic probe_bursts();
     logic [31:0] status;
     logic [31:0] expected;
+    logic [31:0] mask;
     for (int burst = 0; burst < case_bursts; burst++) begin
       wait_samples(case_t0[burst] + 8);
-      expected = current_state() | (32'h1 << ST_IN_BURST) | (32'(burst % 8) << ST_BURSTS_DONE);
+      expected = current_state() | saturated_before(burst) | (32'h1 << ST_IN_BURST) | (32'(burst % 8) << ST_BURSTS_DONE);
       reg_read(REG_STATUS, status);
       if (status !== expected)
         fail($sformatf("burst %0d running: status %s, expected %s", burst, status_text(status), status_text(expected)));
       if (burst + 1 < case_bursts && case_t0[burst + 1] >= final_sample(burst) + 3) begin
         wait_samples(final_sample(burst));
         ring_wait(15);
-        expected = current_state() | (32'((burst + 1) % 8) << ST_BURSTS_DONE);
+
+        // The sums of the last offset are still in the pipeline, so a burst that saturates may not show yet
+        mask = (saturated_burst(case_name) == burst) ? ~(32'h1 << ST_SATURATED) : '1;
+        expected = current_state() | saturated_before(burst) | (32'((burst + 1) % 8) << ST_BURSTS_DONE);
         reg_read(REG_STATUS, status);
-        if (status !== expected)
+        if ((status & mask) !== (expected & mask))
           fail($sformatf("after burst %0d: status %s, expected %s", burst, status_text(status), status_text(expected)));
       end
     end
@@ -826,6 +837,8 @@
     if (done_irq !== 1'b1)
       fail("done_irq not set after the eighth transfer");
     state_bits = (32'h1 << ST_DONE_IRQ) | (32'(case_bursts % 8) << ST_BURSTS_DONE);
+    if (saturated_burst(case_name) >= 0)
+      expected_flags[ST_SATURATED] = 1'b1;
     status_wait(32'h1 << ST_DONE_IRQ, 32'h1 << ST_DONE_IRQ, "search end", status);
     if (status !== current_state())
       fail($sformatf("search end: status %s, expected %s", status_text(status), status_text(current_state())));
@@ -1498,6 +1511,139 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // Run: candidate list and saturation
+  // ----------------------------------------------------------------------
+
+  // First SATURATED event of an offset (hypothesis 0) in cycles from the rx_valid of its start
+  // sample. A profile sum reaches the flag one cycle after its energy.
+  localparam int ENERGY_EVENT  = 267;
+  localparam int PROFILE_EVENT = 268;
+  localparam int HYPOTHESES    = 32;
+
+  // The cycle in which a FLAG_CLEAR executes depends on the refresh in flight on the channel, so the
+  // frame is queued at a delay after the start sample that steps from trial to trial.
+  localparam int CLEAR_DELAY = 225;
+  localparam int CLEAR_STEP  = 6;
+  localparam int CLEAR_STEPS = 5;
+
+  // FLAG_CLEAR against the 32 SATURATED events of every other offset of the last burst. Strobes held
+  // at the port two cycles ahead raise STROBE_IGNORED in exactly the same cycles. The status returned
+  // by a FLAG_CLEAR is loaded one cycle after it executes and shows only the events of that cycle,
+  // so both flags must agree in it.
+  task automatic clear_sweep(input int first_event);
+    int          start_sample;
+    int          trial;
+    int          hits;
+    int          misses;
+    longint      start;
+    logic [31:0] status;
+
+    // rise with the sums of offset 0
+    start_sample = case_t0[case_bursts - 1] + FILL;
+    wait_samples(start_sample);
+    start = sample_cycle[start_sample];
+    at_cycle(start + first_event - 60);
+    reg_read(REG_STATUS, status);
+    if (status[ST_SATURATED] !== 1'b0)
+      fail($sformatf("SATURATED set before the first saturating sum: status %s", status_text(status)));
+    at_cycle(start + first_event + HYPOTHESES);
+    status_fresh(status);
+    if (status[ST_SATURATED] !== 1'b1)
+      fail($sformatf("SATURATED not raised by the sums of offset 0: status %s", status_text(status)));
+
+    hits   = 0;
+    misses = 0;
+    trial  = 0;
+    for (int offset = 2; offset + 1 < case_window; offset += 2) begin
+      wait_samples(start_sample + offset);
+      start = sample_cycle[start_sample + offset];
+      fork
+        begin
+          at_cycle(start + first_event - 2);
+          tmr_win_start = 1'b1;
+          repeat (HYPOTHESES)
+            @(negedge clk);
+          tmr_win_start = 1'b0;
+        end
+        begin
+          at_cycle(start + CLEAR_DELAY + CLEAR_STEP * (trial % CLEAR_STEPS));
+          command(CMD_FLAG_CLEAR, status);
+        end
+      join
+      if (status[ST_SATURATED] !== status[ST_STROBE_IGNORED])
+        fail($sformatf("FLAG_CLEAR in offset %0d: SATURATED and STROBE_IGNORED differ, status %s",
+                       offset, status_text(status)));
+      else if (status[ST_SATURATED] === 1'b1)
+        hits++;
+      else
+        misses++;
+      trial++;
+    end
+    note($sformatf("case %s: %0d of %0d FLAG_CLEAR commands met an event in their own cycle", case_name, hits, trial));
+    if (hits == 0)
+      fail("no FLAG_CLEAR executed in a cycle with a SATURATED event");
+    if (misses == 0)
+      fail("no FLAG_CLEAR executed outside the SATURATED events");
+
+    // one more ignored strobe, so that STROBE_IGNORED is known at the end
+    pulse_strobe();
+    expected_flags[ST_STROBE_IGNORED] = 1'b1;
+  endtask
+
+  task automatic saturation_search(input string name, input int first_event);
+    int done_before;
+    prepare_case(name);
+    done_before = streams_done;
+    arm_search();
+    fork
+      drive_samples(0, case_samples);
+      probe_bursts();
+      clear_sweep(first_event);
+    join
+    finish_search(done_before);
+    status_expect(current_state(), $sformatf("case %s: flags after the search", name));
+  endtask
+
+  task automatic test_list_sat();
+    logic [31:0] status;
+
+    // ties and repeats, with SATURATED left at 0
+    run_search("list_ties");
+
+    // energy and profile saturation together, held through ARM and ABORT
+    run_search("sat");
+    status_expect(current_state(), "SATURATED after the search");
+    arm_search();
+    state_bits = '0;
+    command_expect(CMD_ABORT, current_state(), "ABORT with SATURATED set");
+    flag_clear();
+    status_expect(current_state(), "after FLAG_CLEAR");
+
+    // energy saturation alone
+    saturation_search("sat_energy", ENERGY_EVENT);
+    state_bits = state_bits & ~(32'h1 << ST_DONE_IRQ);
+    command_expect(CMD_IRQ_CLEAR, current_state(), "IRQ_CLEAR with SATURATED set");
+    flag_clear();
+    status_expect(current_state(), "after FLAG_CLEAR");
+
+    // profile saturation alone, then a core reset with a read while it lasts
+    saturation_search("sat_profile", PROFILE_EVENT);
+    fork
+      core_reset_pulse(0.0, 100.0);
+      begin
+        ring_wait(5);
+        reg_read(REG_STATUS, status);
+        if (status[ST_CORE_IN_RESET] !== 1'b1 || (status & STATUS_FLAGS) !== 32'h0)
+          fail($sformatf("status during the core reset: %s", status_text(status)));
+      end
+    join
+    state_bits     = '0;
+    expected_flags = '0;
+    status_wait(32'h1 << ST_CORE_IN_RESET, 32'h0, "core reset release", status);
+    status_expect(32'h0, "after a core reset");
+  endtask
+
+  // ----------------------------------------------------------------------
   // Main
   // ----------------------------------------------------------------------
 
@@ -1521,7 +1667,6 @@
       "r1_profile": names = '{"r1_profile", "r1_profile8"};
       "r2_tail":    names = '{"r2_tail"};
       "r4":         names = '{"r4_zero", "r4_silent", "r4_few"};
-      "list_sat":   names = '{"list_ties", "sat"};
       "cordic":     names = '{"cordic_quadrants"};
       default:      names = '{};
     endcase
@@ -1576,8 +1721,15 @@
       -> run_done;
     end
 
+  always @(run_start)
+    if (test_name == "list_sat") begin
+      test_list_sat();
+      -> run_done;
+    end
+
   initial begin : main
-    string test;
+    string       test;
+    logic [31:0] status;
     if (!$value$plusargs("test=%s", test))
       test = "workload";
     test_name = test;
@@ -1589,6 +1741,11 @@
       fail($sformatf("unknown test %s", test));
     end
 
+    // SATURATED is 0 at the end of every run but where the run itself expects it
+    status_fresh(status);
+    if (status[ST_SATURATED] !== expected_flags[ST_SATURATED])
+      fail($sformatf("SATURATED at the end of the run: status %s", status_text(status)));
+
     ring_wait(4);
     if (error_count == 0)
       $display("BENCH PASS");
--- a/tb/adwa_srch_tb_pkg.sv
+++ b/tb/adwa_srch_tb_pkg.sv
@@ -97,8 +97,9 @@
   localparam int ST_STROBE_IGNORED = 12;
   localparam int ST_ARM_REFUSED    = 13;
   localparam int ST_REF_REFUSED    = 14;
+  localparam int ST_SATURATED      = 15;
 
-  localparam logic [31:0] STATUS_FLAGS = 32'h0000_7800;
+  localparam logic [31:0] STATUS_FLAGS = 32'h0000_F800;
 
   function automatic string command_name(input logic [2:0] code);
     case (code)
@@ -150,6 +151,15 @@
     logic        last;
   } result_t;
 
+  // First burst with a SATURATED event in a case, or -1, as the vector generator's table gives it
+  function automatic int saturated_burst(input string name);
+    case (name)
+      "sat", "sat_energy": return 0;
+      "sat_profile":       return 1;
+      default:             return -1;
+    endcase
+  endfunction
+
   function automatic result_t expected_result(input logic [63:0] word, input logic last);
     result_t result;
     result.energy = word[47:32];
