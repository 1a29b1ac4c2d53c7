// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Shift test of every scan chain
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime SHIFT_PERIOD = 10.0;
  localparam int      CHAINS       = 9;
  localparam int      PATTERN_BITS = 256;
  localparam int      REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  logic        res_valid;
  logic        res_last;
  logic [15:0] res_energy;
  logic [5:0]  res_hyp;
  logic [7:0]  res_offset;
  logic [15:0] res_angle;
  logic        done_irq;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;

  // Functional inputs rest at 0 with both resets released.
  adwa_srch dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .rx_valid       (1'b0),
    .rx_ant0_i      (12'd0),
    .rx_ant0_q      (12'd0),
    .rx_ant1_i      (12'd0),
    .rx_ant1_q      (12'd0),
    .tmr_win_start  (1'b0),
    .res_valid      (res_valid),
    .res_ready      (1'b0),
    .res_last       (res_last),
    .res_energy     (res_energy),
    .res_hyp        (res_hyp),
    .res_offset     (res_offset),
    .res_angle      (res_angle),
    .done_irq       (done_irq),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------
  // Chain table
  // ----------------------------------------------------------------------

  // One word a chain, derived from the netlist: bit 31 is the parity of
  // the inversions along the chain, bits 23:0 its length in flops.
  logic [31:0] chain_words [CHAINS];
  int          chain_length [CHAINS];
  logic        chain_parity [CHAINS];
  int          longest;

  initial begin
    string chain_file;
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +chains=FILE given");
    end
    chain_words = '{default: 'x};
    $readmemh(chain_file, chain_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_words[chain]) || chain_words[chain][23:0] == 0) begin
        $fatal(1, "SCAN SHIFT FAIL: %s gives no length for chain %0d", chain_file, chain);
      end
      chain_length[chain] = int'(chain_words[chain][23:0]);
      chain_parity[chain] = chain_words[chain][31];
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
    end
  end

  // ----------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------

  // Each chain gets its own LFSR sequence, so that swapped or merged
  // chains show up as well as wrong lengths or inversions.
  logic [15:0] lfsr [CHAINS];
  logic        sent [CHAINS][$];
  int          checks;
  int          failures;

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;
  always #(SHIFT_PERIOD / 2.0) ring_clk = ~ring_clk;

  initial begin
    int shifts;
    logic expected;

    #0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1357);
    end
    shifts = longest + PATTERN_BITS;

    // Inputs change and outputs are read on the falling edge.
    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (cycle >= chain_length[chain]) begin
            expected = sent[chain][cycle - chain_length[chain]] ^ chain_parity[chain];
            checks++;
            if (scan_out[chain] !== expected) begin
              failures++;
              if (failures <= REPORT_LIMIT) begin
                $error("chain %0d, shift %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
              end
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
        lfsr[chain]    = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
    end

    if (checks == 0) begin
      $fatal(1, "SCAN SHIFT FAIL: no bit was checked");
    end
    if (failures != 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d bits wrong", failures, checks);
    end
    $display("SCAN SHIFT PASS: %0d chains, longest %0d flops, %0d bits checked", CHAINS, longest, checks);
    $finish;
  end

endmodule
