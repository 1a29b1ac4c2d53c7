// ----------------------------------------------------------------------
// scan_enable_open.v
// Bad netlist: one scan flop without shift enable
// ----------------------------------------------------------------------

// Nine chains of two flops each, stitched like the layout's. The second
// flop of chain 5 has its SE pin tied low, so the chain traces correctly
// but loses the pattern, and the scan shift run must reject it.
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
  wire chain0_q0;
  wire chain0_q1;
  wire chain1_q0;
  wire chain1_q1;
  wire chain2_q0;
  wire chain2_q1;
  wire chain3_q0;
  wire chain3_q1;
  wire chain4_q0;
  wire chain4_q1;
  wire chain5_q0;
  wire chain5_q1;
  wire chain6_q0;
  wire chain6_q1;
  wire chain7_q0;
  wire chain7_q1;
  wire chain8_q0;
  wire chain8_q1;
  wire chain3_q0_n;
  wire chain3_si1;
  wire gated_clk;

  ICGx1_ASAP7_75t_R chain2_clock_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));

  // chain 0
  SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
  SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
  BUFx2_ASAP7_75t_R chain0_output (.A(chain0_q1), .Y(scan_out[0]));

  // chain 1
  SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
  SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
  BUFx2_ASAP7_75t_R chain1_output (.A(chain1_q1), .Y(scan_out[1]));

  // chain 2
  SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(gated_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
  SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(gated_clk), .D(1'b0), .SE(scan_en), .SI(chain2_q0), .QN(chain2_q1));
  BUFx2_ASAP7_75t_R chain2_output (.A(chain2_q1), .Y(scan_out[2]));

  // chain 3
  SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
  INVx1_ASAP7_75t_L chain3_inverter (.A(chain3_q0), .Y(chain3_q0_n));
  BUFx2_ASAP7_75t_SL chain3_buffer (.A(chain3_q0_n), .Y(chain3_si1));
  SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain3_si1), .QN(chain3_q1));
  BUFx2_ASAP7_75t_R chain3_output (.A(chain3_q1), .Y(scan_out[3]));

  // chain 4
  SDFHx1_ASAP7_75t_R chain4_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_q0));
  SDFHx1_ASAP7_75t_R chain4_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain4_q0), .QN(chain4_q1));
  BUFx2_ASAP7_75t_R chain4_output (.A(chain4_q1), .Y(scan_out[4]));

  // chain 5
  SDFHx1_ASAP7_75t_R chain5_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
  SDFHx1_ASAP7_75t_R chain5_flop1 (.CLK(clk), .D(1'b0), .SE(1'b0), .SI(chain5_q0), .QN(chain5_q1));
  BUFx2_ASAP7_75t_R chain5_output (.A(chain5_q1), .Y(scan_out[5]));

  // chain 6
  SDFHx1_ASAP7_75t_R chain6_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q0));
  SDFHx1_ASAP7_75t_R chain6_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain6_q0), .QN(chain6_q1));
  BUFx2_ASAP7_75t_R chain6_output (.A(chain6_q1), .Y(scan_out[6]));

  // chain 7
  SDFHx1_ASAP7_75t_R chain7_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q0));
  SDFHx1_ASAP7_75t_R chain7_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain7_q0), .QN(chain7_q1));
  BUFx2_ASAP7_75t_R chain7_output (.A(chain7_q1), .Y(scan_out[7]));

  // chain 8
  SDFHx1_ASAP7_75t_R chain8_flop0 (.CLK(ring_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(chain8_q0));
  SDFHx1_ASAP7_75t_R chain8_flop1 (.CLK(ring_clk), .D(1'b0), .SE(scan_en), .SI(chain8_q0), .QN(chain8_q1));
  BUFx2_ASAP7_75t_R chain8_output (.A(chain8_q1), .Y(scan_out[8]));

  assign res_valid = 1'b0;
  assign res_last = 1'b0;
  assign res_energy = 16'h0000;
  assign res_hyp = 6'h00;
  assign res_offset = 8'h00;
  assign res_angle = 16'h0000;
  assign done_irq = 1'b0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data = 48'h000000000000;
endmodule
