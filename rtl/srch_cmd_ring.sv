// ----------------------------------------------------------------------
// srch_cmd_ring.sv
// Ring side of the command handshake
// ----------------------------------------------------------------------

module srch_cmd_ring
  import srch_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst,
  input  logic       rst_n,

  // Command register
  input  logic       cmd_full,
  input  logic [2:0] cmd_code,
  output logic       cmd_done,
  output logic       status_load,
  output logic       core_in_reset,

  // Handshake
  output logic       req,
  output logic [2:0] req_code,
  input  logic       ack
);

  logic core_reset_copy_n;
  logic core_reset_stage1_n;
  logic core_reset_stage2_n;
  logic ack_sync;
  logic req_is_command;
  logic channel_idle;

  // Core reset copy
  reset_sync u_core_reset_sync (
    .clk    (ring_clk),
    .arst_n (rst_n),
    .rst_n  (core_reset_copy_n)
  );

  // The copy asserts asynchronously, so two more flops keep ring logic from sampling that edge.
  always_ff @(posedge ring_clk) begin
    core_reset_stage1_n <= core_reset_copy_n;
    core_reset_stage2_n <= core_reset_stage1_n;
  end

  assign core_in_reset = ~core_reset_stage2_n;

  // Acknowledge synchronizer
  sync_2ff u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // Four-phase request
  assign channel_idle = ~req & ~ack_sync;
  assign status_load  = req & ack_sync;
  assign cmd_done     = req & ack_sync & req_is_command;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      req            <= 1'b0;
      req_is_command <= 1'b0;
    end else if (req) begin
      if (ack_sync || core_in_reset) begin
        req            <= 1'b0;
        req_is_command <= 1'b0;
      end
    end else if (channel_idle && !core_in_reset) begin
      req            <= 1'b1;
      req_is_command <= cmd_full;
    end
  end

  // A refresh is sent whenever no command waits, so status follows the core without a poll.
  always_ff @(posedge ring_clk) begin
    if (channel_idle && !core_in_reset) begin
      req_code <= cmd_full ? cmd_code : CMD_REFRESH;
    end
  end

endmodule
