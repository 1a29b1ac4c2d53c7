// ----------------------------------------------------------------------
// srch_back.sv
// Correlator, energy, profile, candidate list and result port
// ----------------------------------------------------------------------

module srch_back
  import srch_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    feed_valid,
  input  logic                    feed_first,
  input  logic                    feed_last,
  input  logic [31:0]             feed_sample,
  input  logic [2*HYPOTHESES-1:0] feed_ref,
  input  logic [7:0]              tag_offset,
  input  logic [15:0]             tag_angle,
  input  logic                    tag_first,
  input  logic                    tag_last,
  input  logic                    tag_final,
  input  logic [4:0]              cfg_shift,
  input  logic                    abort,
  output logic                    res_valid,
  input  logic                    res_ready,
  output logic                    res_last,
  output logic [15:0]             res_energy,
  output logic [5:0]              res_hyp,
  output logic [7:0]              res_offset,
  output logic [15:0]             res_angle,
  output logic                    list_final,
  output logic                    stream_busy,
  output logic                    stream_done
);

  // Correlator
  logic [7:0]          period_offset;
  logic [15:0]         period_angle;
  logic                period_first;
  logic                period_last;
  logic                period_final;
  logic                head_valid;
  logic [HYP_BITS-1:0] head_hyp;
  logic [71:0]         head_sums;

  srch_correlator u_correlator (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .abort         (abort),
    .feed_valid    (feed_valid),
    .feed_first    (feed_first),
    .feed_last     (feed_last),
    .feed_sample   (feed_sample),
    .feed_ref      (feed_ref),
    .tag_offset    (tag_offset),
    .tag_angle     (tag_angle),
    .tag_first     (tag_first),
    .tag_last      (tag_last),
    .tag_final     (tag_final),
    .period_offset (period_offset),
    .period_angle  (period_angle),
    .period_first  (period_first),
    .period_last   (period_last),
    .period_final  (period_final),
    .head_valid    (head_valid),
    .head_hyp      (head_hyp),
    .head_sums     (head_sums)
  );

  // Energy
  logic                ahead_valid;
  logic [HYP_BITS-1:0] ahead_hyp;
  logic                energy_valid;
  logic [HYP_BITS-1:0] energy_hyp;
  logic [15:0]         energy;

  srch_energy u_energy (
    .clk         (clk),
    .rst         (rst),
    .abort       (abort),
    .shift       (cfg_shift),
    .in_valid    (head_valid),
    .in_hyp      (head_hyp),
    .in_sums     (head_sums),
    .ahead_valid (ahead_valid),
    .ahead_hyp   (ahead_hyp),
    .out_valid   (energy_valid),
    .out_hyp     (energy_hyp),
    .out_energy  (energy)
  );

  // Profile
  logic                sum_valid;
  logic [HYP_BITS-1:0] sum_hyp;
  logic [15:0]         sum;

  srch_profile u_profile (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .abort        (abort),
    .offset       (period_offset),
    .first_burst  (period_first),
    .ahead_valid  (ahead_valid),
    .ahead_hyp    (ahead_hyp),
    .energy_valid (energy_valid),
    .energy_hyp   (energy_hyp),
    .energy       (energy),
    .sum_valid    (sum_valid),
    .sum_hyp      (sum_hyp),
    .sum          (sum)
  );

  // Candidate list
  logic                            last_hyp;
  logic                            insert_valid;
  logic                            insert_final;
  logic [$clog2(LIST_ENTRIES)-1:0] read_index;
  logic [15:0]                     read_energy;
  logic [HYP_BITS-1:0]             read_hyp;
  logic [7:0]                      read_offset;
  logic [15:0]                     read_angle;

  assign last_hyp     = sum_hyp == HYP_BITS'(HYPOTHESES - 1);
  assign insert_valid = sum_valid & period_last;
  assign insert_final = period_final & last_hyp;

  srch_cand_list u_cand_list (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .abort         (abort),
    .stream_busy   (stream_busy),
    .insert_valid  (insert_valid),
    .insert_final  (insert_final),
    .insert_energy (sum),
    .insert_hyp    (sum_hyp),
    .insert_offset (period_offset),
    .insert_angle  (period_angle),
    .read_index    (read_index),
    .read_energy   (read_energy),
    .read_hyp      (read_hyp),
    .read_offset   (read_offset),
    .read_angle    (read_angle),
    .list_final    (list_final)
  );

  // Result port
  srch_result_port u_result_port (
    .clk         (clk),
    .rst         (rst),
    .abort       (abort),
    .list_final  (list_final),
    .res_ready   (res_ready),
    .read_index  (read_index),
    .read_energy (read_energy),
    .read_hyp    (read_hyp),
    .read_offset (read_offset),
    .read_angle  (read_angle),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_energy  (res_energy),
    .res_hyp     (res_hyp),
    .res_offset  (res_offset),
    .res_angle   (res_angle),
    .stream_busy (stream_busy),
    .stream_done (stream_done)
  );

endmodule
