// ----------------------------------------------------------------------
// reset_x_unreset.v
// Bad netlist: interrupt flop without reset
// ----------------------------------------------------------------------

// The interrupt toggles in a flop that no reset clears, so it stays
// unknown and the four-state reset check must reject it.
module adwa_srch (clk, rst_n, rx_valid, rx_ant0_i, rx_ant0_q, rx_ant1_i, rx_ant1_q, tmr_win_start,
    res_valid, res_ready, res_last, res_energy, res_hyp, res_offset, res_angle, done_irq,
    ring_clk, ring_rst_n, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data,
    scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input rx_valid;
  input [11:0] rx_ant0_i;
  input [11:0] rx_ant0_q;
  input [11:0] rx_ant1_i;
  input [11:0] rx_ant1_q;
  input tmr_win_start;
  output res_valid;
  input res_ready;
  output res_last;
  output [15:0] res_energy;
  output [5:0] res_hyp;
  output [7:0] res_offset;
  output [15:0] res_angle;
  output done_irq;
  input ring_clk;
  input ring_rst_n;
  input ring_in_valid;
  input [47:0] ring_in_data;
  output ring_out_valid;
  output [47:0] ring_out_data;
  input scan_en;
  input [8:0] scan_in;
  output [8:0] scan_out;
  wire valid_next_n;
  wire ring_valid_next_n;
  wire irq_state_n;

  NAND2xp33_ASAP7_75t_R valid_gate (.A(rst_n), .B(rx_valid), .Y(valid_next_n));
  DFFHQNx1_ASAP7_75t_R valid_flop (.CLK(clk), .D(valid_next_n), .QN(res_valid));
  NAND2xp33_ASAP7_75t_L ring_valid_gate (.A(ring_rst_n), .B(ring_in_valid), .Y(ring_valid_next_n));
  DFFHQNx1_ASAP7_75t_SL ring_valid_flop (.CLK(ring_clk), .D(ring_valid_next_n), .QN(ring_out_valid));
  DFFHQNx1_ASAP7_75t_R irq_flop (.CLK(clk), .D(irq_state_n), .QN(irq_state_n));
  INVx1_ASAP7_75t_R irq_driver (.A(irq_state_n), .Y(done_irq));

  assign res_last = 1'b0;
  assign res_energy = 16'h0000;
  assign res_hyp = 6'h00;
  assign res_offset = 8'h00;
  assign res_angle = 16'h0000;
  assign ring_out_data = 48'h000000000000;
  assign scan_out = 9'h000;
endmodule
