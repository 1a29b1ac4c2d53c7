// ----------------------------------------------------------------------
// srch_correlator.sv
// Lane array, broadcast registers and snapshot chain
// ----------------------------------------------------------------------

module srch_correlator
  import srch_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    abort,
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
  output logic [7:0]              period_offset,
  output logic [15:0]             period_angle,
  output logic                    period_first,
  output logic                    period_last,
  output logic                    period_final,
  output logic                    head_valid,
  output logic [HYP_BITS-1:0]     head_hyp,
  output logic [71:0]             head_sums
);

  // Period tracking
  // A period whose first sample came before an abort is never snapshotted.
  logic accum_live;
  logic bcast_valid;
  logic bcast_last;
  logic load_snapshot;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      accum_live <= 1'b0;
    end else if (feed_valid && feed_first) begin
      accum_live <= 1'b1;
    end
  end

  // Period end
  logic period_end;

  assign period_end = feed_valid & feed_last & accum_live & ~abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      bcast_valid   <= 1'b0;
      bcast_last    <= 1'b0;
      load_snapshot <= 1'b0;
    end else begin
      bcast_valid   <= feed_valid;
      bcast_last    <= period_end;
      load_snapshot <= bcast_last & ~abort;
    end
  end

  // Offset tag
  always_ff @(posedge clk) begin
    if (feed_valid && feed_last) begin
      period_offset <= tag_offset;
      period_angle  <= tag_angle;
      period_first  <= tag_first;
      period_last   <= tag_last;
      period_final  <= tag_final;
    end
  end

  // Clock gates
  logic lane_enable;
  logic lane_clk;
  logic shift_active;
  logic snapshot_enable;
  logic snapshot_clk;

  assign lane_enable     = feed_valid | bcast_valid;
  assign snapshot_enable = load_snapshot | shift_active;

  clock_gate u_lane_gate (
    .clk     (clk),
    .enable  (lane_enable),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  clock_gate u_snapshot_gate (
    .clk     (clk),
    .enable  (snapshot_enable),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  // Lane groups
  // Each group has its own copy of the broadcast registers to split the fanout.
  logic [71:0] lane_sums [HYPOTHESES];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [31:0]             bcast_sample;
    logic [2*GROUP_SIZE-1:0] bcast_signs;
    logic                    bcast_first;

    always_ff @(posedge lane_clk) begin
      bcast_sample <= feed_sample;
      bcast_signs  <= feed_ref[2*GROUP_SIZE*group +: 2*GROUP_SIZE];
      bcast_first  <= feed_first;
    end

    for (genvar member = 0; member < GROUP_SIZE; member++) begin : g_hyp
      localparam int HYP = GROUP_SIZE * group + member;

      srch_lane u_lane0 (
        .clk      (lane_clk),
        .first    (bcast_first),
        .sample_i (bcast_sample[7:0]),
        .sample_q (bcast_sample[15:8]),
        .sign_i   (bcast_signs[2*member]),
        .sign_q   (bcast_signs[2*member+1]),
        .acc_i    (lane_sums[HYP][17:0]),
        .acc_q    (lane_sums[HYP][35:18])
      );

      srch_lane u_lane1 (
        .clk      (lane_clk),
        .first    (bcast_first),
        .sample_i (bcast_sample[23:16]),
        .sample_q (bcast_sample[31:24]),
        .sign_i   (bcast_signs[2*member]),
        .sign_q   (bcast_signs[2*member+1]),
        .acc_i    (lane_sums[HYP][53:36]),
        .acc_q    (lane_sums[HYP][71:54])
      );
    end
  end

  // Snapshot chain
  // The top of the chain reloads from its lane while shifting, because nothing behind it is read.
  logic [71:0] snapshot [HYPOTHESES];

  always_ff @(posedge snapshot_clk) begin
    for (int hyp = 0; hyp < HYPOTHESES - 1; hyp++) begin
      snapshot[hyp] <= load_snapshot ? lane_sums[hyp] : snapshot[hyp+1];
    end
    snapshot[HYPOTHESES-1] <= lane_sums[HYPOTHESES-1];
  end

  // Shift control
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      shift_active <= 1'b0;
    end else if (load_snapshot) begin
      shift_active <= 1'b1;
    end else if (head_hyp == HYP_BITS'(HYPOTHESES - 1)) begin
      shift_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || load_snapshot) begin
      head_hyp <= '0;
    end else if (shift_active) begin
      head_hyp <= head_hyp + 1'b1;
    end
  end

  assign head_valid = shift_active;
  assign head_sums  = snapshot[0];

endmodule
