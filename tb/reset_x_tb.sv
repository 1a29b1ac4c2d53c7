// ----------------------------------------------------------------------
// reset_x_tb.sv
// Four-state check of the outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD  = 1.017;
  localparam realtime RING_PERIOD  = 10.0;
  localparam int      RESET_CYCLES = 40;
  localparam int      RUN_CYCLES   = 80;
  localparam int      REPORT_LIMIT = 10;
  localparam logic [6:0] NODE_ID   = 7'h15;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        rx_valid = 1'b0;
  logic [11:0] rx_ant0_i = '0;
  logic [11:0] rx_ant0_q = '0;
  logic [11:0] rx_ant1_i = '0;
  logic [11:0] rx_ant1_q = '0;
  logic        tmr_win_start = 1'b0;
  logic        res_ready = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;

  logic        res_valid;
  logic        res_last;
  logic [15:0] res_energy;
  logic [5:0]  res_hyp;
  logic [7:0]  res_offset;
  logic [15:0] res_angle;
  logic        done_irq;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic [8:0]  scan_out;

  adwa_srch dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx_valid       (rx_valid),
    .rx_ant0_i      (rx_ant0_i),
    .rx_ant0_q      (rx_ant0_q),
    .rx_ant1_i      (rx_ant1_i),
    .rx_ant1_q      (rx_ant1_q),
    .tmr_win_start  (tmr_win_start),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_last       (res_last),
    .res_energy     (res_energy),
    .res_hyp        (res_hyp),
    .res_offset     (res_offset),
    .res_angle      (res_angle),
    .done_irq       (done_irq),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD / 2.0) clk = ~clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  bit core_released;
  bit ring_released;
  bit frame_sent;
  int checks;
  int failures;

  task automatic expect_known(string name, logic [47:0] value, bit known);
    checks++;
    if (!known) begin
      failures++;
      if (failures <= REPORT_LIMIT) begin
        $error("%s is %h at time %0t, after reset", name, value, $realtime);
      end
    end
  endtask

  // Outputs are sampled in the middle of each cycle, away from the edges.
  always @(negedge clk) begin
    if (core_released) begin
      expect_known("res_valid", 48'(res_valid), !$isunknown(res_valid));
      expect_known("res_last", 48'(res_last), !$isunknown(res_last));
      expect_known("done_irq", 48'(done_irq), !$isunknown(done_irq));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released) begin
      expect_known("ring_out_valid", 48'(ring_out_valid), !$isunknown(ring_out_valid));
    end
    if (frame_sent) begin
      expect_known("ring_out_data", ring_out_data, !$isunknown(ring_out_data));
    end
  end

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  // Reads of every register of the node, then a frame for another node.
  task automatic send_read(logic [6:0] node, logic [5:0] register_address);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {1'b0, node, register_address, 2'b00, 32'h0000_0000};
    @(negedge ring_clk);
    frame_sent    = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);

    // Releases fall between edges and apart, as two outside resets would.
    #(RING_PERIOD / 4.0);
    ring_rst_n    = 1'b1;
    ring_released = 1'b1;
    #(CORE_PERIOD * 3.3);
    rst_n         = 1'b1;
    core_released = 1'b1;

    repeat (8) @(posedge ring_clk);
    for (int register_address = 0; register_address < 10; register_address++) begin
      send_read(NODE_ID, 6'(register_address));
    end
    send_read(NODE_ID + 7'd1, 6'h00);

    repeat (RUN_CYCLES) @(posedge ring_clk);
    if (checks == 0) begin
      $fatal(1, "RESET X CHECK FAIL: no output was checked");
    end
    if (failures != 0) begin
      $fatal(1, "RESET X CHECK FAIL: %0d of %0d samples unknown", failures, checks);
    end
    $display("RESET X CHECK PASS: %0d samples known", checks);
    $finish;
  end

endmodule
