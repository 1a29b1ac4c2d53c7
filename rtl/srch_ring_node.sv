// ----------------------------------------------------------------------
// srch_ring_node.sv
// Ring frame decode, answer and pass-through
// ----------------------------------------------------------------------

module srch_ring_node
  import srch_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,

  // Ring ports
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  // Register access
  output logic        access,
  output logic        access_write,
  output logic [5:0]  access_reg,
  output logic [31:0] access_data,
  input  logic [1:0]  access_resp,
  input  logic [31:0] access_read_data
);

  logic        addressed;
  logic        fill_data;
  logic [31:0] answer_data;
  logic [47:0] frame_out;

  // Frame fields
  assign addressed    = ring_in_valid & (ring_in_data[46:40] == NODE_ID);
  assign access       = addressed;
  assign access_write = ring_in_data[47];
  assign access_reg   = ring_in_data[39:34];
  assign access_data  = ring_in_data[31:0];

  // Answer
  assign fill_data   = ~ring_in_data[47] & (access_resp == RESP_OK);
  assign answer_data = fill_data ? access_read_data : ring_in_data[31:0];

  always_comb begin
    frame_out = ring_in_data;
    if (addressed) begin
      frame_out[33:32] = access_resp;
      frame_out[31:0]  = answer_data;
    end
  end

  // Output registers
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= frame_out;
  end

endmodule
