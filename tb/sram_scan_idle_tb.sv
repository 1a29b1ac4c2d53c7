// ----------------------------------------------------------------------
// sram_scan_idle_tb.sv
// SRAM macros idle while scan_en is high
// ----------------------------------------------------------------------

// Bound into every SRAM wrapper. It counts, at each rising clock edge
// taken with scan_en high, the edges at which the wrapper's own logic asks
// for the macro, those at which the macro's chip enable is high and those
// after which the read word moved.
module sram_scan_idle_probe #(
  parameter int BITS = 64
) (
  input logic            clk,
  input logic            scan_en,
  input logic            ce,
  input logic            ce_gated,
  input logic [BITS-1:0] rdata
);

  int            busy_edges    = 0;
  int            enabled_edges = 0;
  int            moved_reads   = 0;
  logic          held          = 1'b0;
  logic [BITS-1:0] held_rdata;

  always @(posedge clk) begin
    if (scan_en) begin
      busy_edges    += int'(ce);
      enabled_edges += int'(ce_gated);
    end
    if (held && rdata !== held_rdata) begin
      moved_reads++;
    end
    held       <= scan_en;
    held_rdata <= rdata;
  end

endmodule

bind ram_256x32  sram_scan_idle_probe #(.BITS(32))  idle_probe (.*);
bind ram_256x64  sram_scan_idle_probe #(.BITS(64))  idle_probe (.*);
bind ram_256x128 sram_scan_idle_probe #(.BITS(128)) idle_probe (.*);

// The project's bench runs one test, and scan_en is raised from the first
// cycle in which the third profile macro is asked for, over a window in
// which the delay line also takes samples.
module sram_scan_idle_tb;

  localparam int WINDOW = 2048;

  adwa_srch_tb bench ();

  // Probes
  `define IDLE_PROBE(path) bench.dut.path.idle_probe
  `define IDLE_ROW(name, path) \
    report(name, `IDLE_PROBE(path).busy_edges, `IDLE_PROBE(path).enabled_edges, `IDLE_PROBE(path).moved_reads)

  int failures = 0;

  function automatic void report(input string name, input int busy, input int enabled, input int moved);
    $display("  %8s %6d %8d %6d", name, busy, enabled, moved);
    if (enabled != 0 || moved != 0) begin
      failures++;
    end
  endfunction

  initial begin : window
    int delay_busy;
    int profile_busy;

    @(posedge bench.rst_n);
    do begin
      @(negedge bench.clk);
    end while (bench.dut.u_back.u_profile.u_profile_ram2.ce !== 1'b1);

    bench.scan_en = 1'b1;
    repeat (WINDOW) @(negedge bench.clk);
    bench.scan_en = 1'b0;

    // Table
    $display("SRAM scan idle window of %0d cycles: edges asked for, enabled, reads moved", WINDOW);
    `IDLE_ROW("DLY",  u_front.u_delay_ram);
    `IDLE_ROW("WIN0", u_front.u_window_ram0);
    `IDLE_ROW("WIN1", u_front.u_window_ram1);
    `IDLE_ROW("REF",  u_front.u_ref_ram);
`ifdef H40
    `IDLE_ROW("REF_EXT", u_front.u_ref_ext_ram);
`endif
    `IDLE_ROW("PRF0", u_back.u_profile.u_profile_ram0);
    `IDLE_ROW("PRF1", u_back.u_profile.u_profile_ram1);
    `IDLE_ROW("PRF2", u_back.u_profile.u_profile_ram2);
    `IDLE_ROW("PRF3", u_back.u_profile.u_profile_ram3);
`ifdef H40
    `IDLE_ROW("PRF4", u_back.u_profile.u_profile_ram4);
`endif

    // A window in which neither mutated macro is asked for proves nothing.
    delay_busy   = `IDLE_PROBE(u_front.u_delay_ram).busy_edges;
    profile_busy = `IDLE_PROBE(u_back.u_profile.u_profile_ram2).busy_edges;
    if (delay_busy == 0 || profile_busy == 0) begin
      $display("SRAM SCAN IDLE FAIL: DLY asked for at %0d and PRF2 at %0d edges of the window", delay_busy, profile_busy);
      $fatal(1, "window without macro requests");
    end
    if (failures != 0) begin
      $display("SRAM SCAN IDLE FAIL: %0d macros enabled or read while scan_en was high", failures);
      $fatal(1, "macro active in scan mode");
    end
    $display("SRAM SCAN IDLE PASS: no macro enabled or read in %0d cycles with scan_en high", WINDOW);
    $finish;
  end

endmodule
