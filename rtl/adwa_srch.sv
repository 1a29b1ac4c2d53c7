// ----------------------------------------------------------------------
// adwa_srch.sv
// Sync searcher top level
// ----------------------------------------------------------------------

module adwa_srch
  import srch_pkg::*;
(
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Samples and timer
  input  logic        rx_valid,
  input  logic [11:0] rx_ant0_i,
  input  logic [11:0] rx_ant0_q,
  input  logic [11:0] rx_ant1_i,
  input  logic [11:0] rx_ant1_q,
  input  logic        tmr_win_start,

  // Results
  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_last,
  output logic [15:0] res_energy,
  output logic [5:0]  res_hyp,
  output logic [7:0]  res_offset,
  output logic [15:0] res_angle,
  output logic        done_irq,

  // Control ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  // Scan
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  logic rst_n_sync;
  logic rst;
  logic ring_rst_n_sync;
  logic ring_rst;

  reset_sync u_core_reset_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (rst_n_sync)
  );

  reset_sync u_ring_reset_sync (
    .clk    (ring_clk),
    .arst_n (ring_rst_n),
    .rst_n  (ring_rst_n_sync)
  );

  assign rst      = ~rst_n_sync;
  assign ring_rst = ~ring_rst_n_sync;

  // The chains are stitched after placement, so the ports only reserve the pins here.
  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Ring domain
  // ----------------------------------------------------------------------

  logic             access;
  logic             access_write;
  logic [5:0]       access_reg;
  logic [31:0]      access_data;
  logic [1:0]       access_resp;
  logic [31:0]      access_read_data;
  logic             cmd_full;
  logic [2:0]       cmd_code_ring;
  command_payload_t cmd_payload_ring;
  logic             cmd_done;
  logic             status_load;
  logic             core_in_reset;
  logic             req;
  logic [2:0]       req_code;
  logic             ack;
  core_status_t     status_held;

  srch_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .access           (access),
    .access_write     (access_write),
    .access_reg       (access_reg),
    .access_data      (access_data),
    .access_resp      (access_resp),
    .access_read_data (access_read_data)
  );

  srch_reg_bank u_reg_bank (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .access           (access),
    .access_write     (access_write),
    .access_reg       (access_reg),
    .access_data      (access_data),
    .access_resp      (access_resp),
    .access_read_data (access_read_data),
    .cmd_full         (cmd_full),
    .cmd_code         (cmd_code_ring),
    .cmd_payload      (cmd_payload_ring),
    .core_in_reset    (core_in_reset),
    .cmd_done         (cmd_done),
    .status_load      (status_load),
    .core_status      (status_held)
  );

  srch_cmd_ring u_cmd_ring (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .rst_n         (rst_n),
    .cmd_full      (cmd_full),
    .cmd_code      (cmd_code_ring),
    .cmd_done      (cmd_done),
    .status_load   (status_load),
    .core_in_reset (core_in_reset),
    .req           (req),
    .req_code      (req_code),
    .ack           (ack)
  );

  // ----------------------------------------------------------------------
  // Core control
  // ----------------------------------------------------------------------

  logic             cmd_valid;
  logic [2:0]       cmd_code;
  command_payload_t cmd_payload;
  core_status_t     status_live;

  logic             arm;
  logic             abort;
  logic             searching;
  logic             burst_start;
  logic [23:0]      cfg_nco_inc;
  logic [4:0]       cfg_shift;
  logic             sample_accepted;
  logic             overrun;
  logic             role_fill;
  logic             role_eval;
  logic [7:0]       role_offset;
  logic             role_first;
  logic             role_last;
  logic             role_final;
  logic             ref_busy;
  logic             ref_wr_en;
  logic [7:0]       ref_wr_addr;
  logic [63:0]      ref_wr_data;
  logic [7:0]       timing_offset;
  logic [15:0]      timing_angle;
  logic [21:0]      timing_mag;
  logic             list_final;
  logic             stream_busy;
  logic             stream_done;

  srch_cmd_core u_cmd_core (
    .clk         (clk),
    .rst         (rst),
    .req         (req),
    .req_code    (req_code),
    .req_payload (cmd_payload_ring),
    .ack         (ack),
    .cmd_valid   (cmd_valid),
    .cmd_code    (cmd_code),
    .cmd_payload (cmd_payload),
    .status_live (status_live),
    .status_held (status_held)
  );

  srch_search_ctrl u_search_ctrl (
    .clk               (clk),
    .rst               (rst),
    .tmr_win_start     (tmr_win_start),
    .cmd_valid         (cmd_valid),
    .cmd_code          (cmd_code),
    .cmd_payload       (cmd_payload),
    .arm               (arm),
    .abort             (abort),
    .searching         (searching),
    .burst_start       (burst_start),
    .cfg_nco_inc       (cfg_nco_inc),
    .sample_accepted   (sample_accepted),
    .overrun           (overrun),
    .role_fill         (role_fill),
    .role_eval         (role_eval),
    .role_offset       (role_offset),
    .role_first        (role_first),
    .role_last         (role_last),
    .role_final        (role_final),
    .ref_busy          (ref_busy),
    .ref_wr_en         (ref_wr_en),
    .ref_wr_addr       (ref_wr_addr),
    .ref_wr_data       (ref_wr_data),
    .timing_offset     (timing_offset),
    .timing_angle      (timing_angle),
    .timing_mag        (timing_mag),
    .cfg_shift         (cfg_shift),
    .list_final        (list_final),
    .stream_busy       (stream_busy),
    .stream_done       (stream_done),
    .done_irq          (done_irq),
    .status_live       (status_live)
  );

  // ----------------------------------------------------------------------
  // Datapath
  // ----------------------------------------------------------------------

  logic        feed_valid;
  logic        feed_first;
  logic        feed_last;
  logic [31:0] feed_sample;
  logic [63:0] feed_ref;
  logic [7:0]  tag_offset;
  logic [15:0] tag_angle;
  logic        tag_first;
  logic        tag_last;
  logic        tag_final;

  srch_front u_front (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .rx_valid          (rx_valid),
    .rx_ant0_i         (rx_ant0_i),
    .rx_ant0_q         (rx_ant0_q),
    .rx_ant1_i         (rx_ant1_i),
    .rx_ant1_q         (rx_ant1_q),
    .arm               (arm),
    .abort             (abort),
    .searching         (searching),
    .burst_start       (burst_start),
    .cfg_nco_inc       (cfg_nco_inc),
    .sample_accepted   (sample_accepted),
    .overrun           (overrun),
    .role_fill         (role_fill),
    .role_eval         (role_eval),
    .role_offset       (role_offset),
    .role_first        (role_first),
    .role_last         (role_last),
    .role_final        (role_final),
    .ref_wr_en         (ref_wr_en),
    .ref_wr_addr       (ref_wr_addr),
    .ref_wr_data       (ref_wr_data),
    .ref_busy          (ref_busy),
    .timing_offset     (timing_offset),
    .timing_angle      (timing_angle),
    .timing_mag        (timing_mag),
    .feed_valid        (feed_valid),
    .feed_first        (feed_first),
    .feed_last         (feed_last),
    .feed_sample       (feed_sample),
    .feed_ref          (feed_ref),
    .tag_offset        (tag_offset),
    .tag_angle         (tag_angle),
    .tag_first         (tag_first),
    .tag_last          (tag_last),
    .tag_final         (tag_final)
  );

  srch_back u_back (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .feed_valid  (feed_valid),
    .feed_first  (feed_first),
    .feed_last   (feed_last),
    .feed_sample (feed_sample),
    .feed_ref    (feed_ref),
    .tag_offset  (tag_offset),
    .tag_angle   (tag_angle),
    .tag_first   (tag_first),
    .tag_last    (tag_last),
    .tag_final   (tag_final),
    .cfg_shift   (cfg_shift),
    .abort       (abort),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_last    (res_last),
    .res_energy  (res_energy),
    .res_hyp     (res_hyp),
    .res_offset  (res_offset),
    .res_angle   (res_angle),
    .list_final  (list_final),
    .stream_busy (stream_busy),
    .stream_done (stream_done)
  );

endmodule
