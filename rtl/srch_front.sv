// ----------------------------------------------------------------------
// srch_front.sv
// Searcher front end from sample port to correlator feed
// ----------------------------------------------------------------------

module srch_front (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        rx_valid,
  input  logic [11:0] rx_ant0_i,
  input  logic [11:0] rx_ant0_q,
  input  logic [11:0] rx_ant1_i,
  input  logic [11:0] rx_ant1_q,

  input  logic        arm,
  input  logic        abort,
  input  logic        searching,
  input  logic        burst_start,
  input  logic [23:0] cfg_nco_inc,

  output logic        sample_accepted,
  output logic        overrun,
  input  logic        role_fill,
  input  logic        role_eval,
  input  logic [7:0]  role_offset,
  input  logic        role_first,
  input  logic        role_last,
  input  logic        role_final,

  input  logic        ref_wr_en,
  input  logic [7:0]  ref_wr_addr,
  input  logic [63:0] ref_wr_data,
  output logic        ref_busy,

  output logic        feed_valid,
  output logic        feed_first,
  output logic        feed_last,
  output logic [31:0] feed_sample,
  output logic [63:0] feed_ref,
  output logic [7:0]  tag_offset,
  output logic [15:0] tag_angle,
  output logic        tag_first,
  output logic        tag_last,
  output logic        tag_final,

  output logic [7:0]  timing_offset,
  output logic [15:0] timing_angle,
  output logic [21:0] timing_mag
);

  logic               flush;
  logic               take;
  logic [47:0]        sample;
  logic [7:0]         sample_addr;
  logic               cp_valid;
  logic               line_valid;
  logic               rot_valid;
  logic [31:0]        rot_sample;
  logic               sum_valid;
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;
  logic               eval_sample;
  logic [7:0]         eval_offset;
  logic               read_active;
  logic [7:0]         read_index;
  logic               load_valid;

  logic               delay_ce;
  logic               delay_we;
  logic [7:0]         delay_addr;
  logic [63:0]        delay_wdata;
  logic [63:0]        delay_rdata;
  logic               bank0_ce;
  logic               bank0_we;
  logic [7:0]         bank0_addr;
  logic [31:0]        bank0_rdata;
  logic               bank1_ce;
  logic               bank1_we;
  logic [7:0]         bank1_addr;
  logic [31:0]        bank1_rdata;
  logic [31:0]        bank_wdata;
  logic               ref_ce;
  logic               ref_we;
  logic [7:0]         ref_addr;
  logic [63:0]        ref_wdata;
  logic [63:0]        ref_rdata;

  assign flush    = arm | abort;
  assign ref_busy = read_active;

  // Sample path
  srch_input u_input (
    .clk             (clk),
    .rst             (rst),
    .rx_valid        (rx_valid),
    .rx_ant0_i       (rx_ant0_i),
    .rx_ant0_q       (rx_ant0_q),
    .rx_ant1_i       (rx_ant1_i),
    .rx_ant1_q       (rx_ant1_q),
    .searching       (searching),
    .arm             (arm),
    .abort           (abort),
    .take            (take),
    .sample          (sample),
    .sample_accepted (sample_accepted),
    .overrun         (overrun),
    .sample_addr     (sample_addr),
    .cp_valid        (cp_valid),
    .line_valid      (line_valid)
  );

  srch_derotator u_derotator (
    .clk        (clk),
    .rst        (rst),
    .flush      (flush),
    .arm        (arm),
    .take       (take),
    .sample     (sample),
    .nco_inc    (cfg_nco_inc),
    .rot_valid  (rot_valid),
    .rot_sample (rot_sample)
  );

  // CP autocorrelation and timing estimate
  srch_cp_autocorr u_cp_autocorr (
    .clk             (clk),
    .rst             (rst),
    .flush           (flush),
    .arm             (arm),
    .sample_accepted (sample_accepted),
    .sample_addr     (sample_addr),
    .cp_valid        (cp_valid),
    .line_valid      (line_valid),
    .rot_valid       (rot_valid),
    .rot_sample      (rot_sample),
    .delay_ce        (delay_ce),
    .delay_we        (delay_we),
    .delay_addr      (delay_addr),
    .delay_wdata     (delay_wdata),
    .delay_rdata     (delay_rdata),
    .sum_valid       (sum_valid),
    .sum_i           (sum_i),
    .sum_q           (sum_q)
  );

  ram_256x64 u_delay_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (delay_ce),
    .we      (delay_we),
    .addr    (delay_addr),
    .wdata   (delay_wdata),
    .rdata   (delay_rdata)
  );

  // The angle register of the CORDIC is the tag angle. It holds from the end of
  // a rotation until the next sample's rotation starts, past the period's feed_last.
  srch_cordic u_cordic (
    .clk           (clk),
    .rst           (rst),
    .flush         (flush),
    .arm           (arm),
    .burst_start   (burst_start),
    .take          (take),
    .sum_valid     (sum_valid),
    .sum_i         (sum_i),
    .sum_q         (sum_q),
    .eval_sample   (eval_sample),
    .eval_offset   (eval_offset),
    .angle         (tag_angle),
    .timing_offset (timing_offset),
    .timing_angle  (timing_angle),
    .timing_mag    (timing_mag)
  );

  // Window and feed
  srch_window u_window (
    .clk             (clk),
    .rst             (rst),
    .flush           (flush),
    .sample_accepted (sample_accepted),
    .role_fill       (role_fill),
    .role_eval       (role_eval),
    .role_offset     (role_offset),
    .role_first      (role_first),
    .role_last       (role_last),
    .role_final      (role_final),
    .sample_addr     (sample_addr),
    .rot_valid       (rot_valid),
    .rot_sample      (rot_sample),
    .bank0_ce        (bank0_ce),
    .bank0_we        (bank0_we),
    .bank0_addr      (bank0_addr),
    .bank0_rdata     (bank0_rdata),
    .bank1_ce        (bank1_ce),
    .bank1_we        (bank1_we),
    .bank1_addr      (bank1_addr),
    .bank1_rdata     (bank1_rdata),
    .bank_wdata      (bank_wdata),
    .read_active     (read_active),
    .read_index      (read_index),
    .load_valid      (load_valid),
    .eval_sample     (eval_sample),
    .eval_offset     (eval_offset),
    .feed_valid      (feed_valid),
    .feed_first      (feed_first),
    .feed_last       (feed_last),
    .feed_sample     (feed_sample),
    .tag_offset      (tag_offset),
    .tag_first       (tag_first),
    .tag_last        (tag_last),
    .tag_final       (tag_final)
  );

  ram_256x32 u_window_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank0_ce),
    .we      (bank0_we),
    .addr    (bank0_addr),
    .wdata   (bank_wdata),
    .rdata   (bank0_rdata)
  );

  ram_256x32 u_window_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank1_ce),
    .we      (bank1_we),
    .addr    (bank1_addr),
    .wdata   (bank_wdata),
    .rdata   (bank1_rdata)
  );

  // Reference
  srch_ref_store u_ref_store (
    .clk         (clk),
    .read_active (read_active),
    .read_index  (read_index),
    .load_valid  (load_valid),
    .ref_wr_en   (ref_wr_en),
    .ref_wr_addr (ref_wr_addr),
    .ref_wr_data (ref_wr_data),
    .ref_ce      (ref_ce),
    .ref_we      (ref_we),
    .ref_addr    (ref_addr),
    .ref_wdata   (ref_wdata),
    .ref_rdata   (ref_rdata),
    .feed_ref    (feed_ref)
  );

  ram_256x64 u_ref_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ref_ce),
    .we      (ref_we),
    .addr    (ref_addr),
    .wdata   (ref_wdata),
    .rdata   (ref_rdata)
  );

endmodule
