// ----------------------------------------------------------------------
// vt_share_slvt.v
// Bad netlist: SLVT above its share
// ----------------------------------------------------------------------

// Two instances of a lane with two SLVT cells each, and two RVT cells
// at the top: four SLVT of six cells (67 %), so the check must reject
// it. The filler is physical only and stays out of the count.
module lane_cells (a, b, y);
  input a;
  input b;
  output y;
  wire sum_n;

  NAND2xp33_ASAP7_75t_SL sum_gate (.A(a), .B(b), .Y(sum_n));
  INVx1_ASAP7_75t_SL sum_driver (.A(sum_n), .Y(y));
endmodule

module adwa_srch (clk, data_in, data_out);
  input clk;
  input [3:0] data_in;
  output [1:0] data_out;
  wire [1:0] lane_out;

  lane_cells lane0 (.a(data_in[0]), .b(data_in[1]), .y(lane_out[0]));
  lane_cells lane1 (.a(data_in[2]), .b(data_in[3]), .y(lane_out[1]));
  BUFx2_ASAP7_75t_R output0 (.A(lane_out[0]), .Y(data_out[0]));
  DFFHQNx1_ASAP7_75t_R output1 (.CLK(clk), .D(lane_out[1]), .QN(data_out[1]));
  FILLERxp5_ASAP7_75t_R filler0 ();
endmodule
