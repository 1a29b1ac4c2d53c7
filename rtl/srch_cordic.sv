// ----------------------------------------------------------------------
// srch_cordic.sv
// Vectoring CORDIC on the CP sum, timing estimate
// ----------------------------------------------------------------------

module srch_cordic (
  input  logic               clk,
  input  logic               rst,
  input  logic               flush,
  input  logic               arm,
  input  logic               burst_start,

  input  logic               take,
  input  logic               sum_valid,
  input  logic signed [19:0] sum_i,
  input  logic signed [19:0] sum_q,
  input  logic               eval_sample,
  input  logic [7:0]         eval_offset,

  output logic [15:0]        angle,
  output logic [7:0]         timing_offset,
  output logic [15:0]        timing_angle,
  output logic [21:0]        timing_mag
);

  logic               active;
  logic [3:0]         iteration;
  logic               done;
  logic signed [22:0] start_i;
  logic signed [22:0] start_q;
  logic signed [22:0] x;
  logic signed [22:0] y;
  logic signed [22:0] x_shifted;
  logic signed [22:0] y_shifted;
  logic [15:0]        step_angle;
  logic               in_burst;
  logic               better;

  // Micro-rotation angles, round(atan(2^-i) * 2^16 / (2 pi))
  always_comb begin
    case (iteration)
      4'd0:    step_angle = 16'd8192;
      4'd1:    step_angle = 16'd4836;
      4'd2:    step_angle = 16'd2555;
      4'd3:    step_angle = 16'd1297;
      4'd4:    step_angle = 16'd651;
      4'd5:    step_angle = 16'd326;
      4'd6:    step_angle = 16'd163;
      4'd7:    step_angle = 16'd81;
      4'd8:    step_angle = 16'd41;
      4'd9:    step_angle = 16'd20;
      4'd10:   step_angle = 16'd10;
      4'd11:   step_angle = 16'd5;
      4'd12:   step_angle = 16'd3;
      4'd13:   step_angle = 16'd1;
      4'd14:   step_angle = 16'd1;
      default: step_angle = 16'd0;
    endcase
  end

  // Iteration control
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      active <= 1'b0;
      done   <= 1'b0;
    end else begin
      if (sum_valid) begin
        active <= 1'b1;
      end else if (iteration == 4'd15) begin
        active <= 1'b0;
      end
      done <= active & (iteration == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      iteration <= 4'd0;
    end else if (active) begin
      iteration <= iteration + 4'd1;
    end
  end

  // Pre-rotation into the right half plane, then one micro-rotation per cycle
  assign start_i   = {{3{sum_i[19]}}, sum_i};
  assign start_q   = {{3{sum_q[19]}}, sum_q};
  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      if (start_i < 0) begin
        x     <= -start_i;
        y     <= -start_q;
        angle <= 16'h8000;
      end else begin
        x     <= start_i;
        y     <= start_q;
        angle <= 16'h0000;
      end
    end else if (active) begin
      if (!y[22]) begin
        x     <= x + y_shifted;
        y     <= y - x_shifted;
        angle <= angle + step_angle;
      end else begin
        x     <= x - y_shifted;
        y     <= y + x_shifted;
        angle <= angle - step_angle;
      end
    end
  end

  // Timing estimate
  // A rotation still running when a burst starts belongs to the previous burst,
  // so in_burst is cleared by burst_start and set again by the next sample.
  always_ff @(posedge clk) begin
    if (rst || arm) begin
      in_burst <= 1'b0;
    end else if (take) begin
      in_burst <= 1'b1;
    end else if (burst_start) begin
      in_burst <= 1'b0;
    end
  end

  assign better = x[21:0] > timing_mag;

  always_ff @(posedge clk) begin
    if (rst || arm || burst_start) begin
      timing_offset <= 8'd0;
      timing_angle  <= 16'd0;
      timing_mag    <= 22'd0;
    end else if (done && in_burst && eval_sample && better) begin
      timing_offset <= eval_offset;
      timing_angle  <= angle;
      timing_mag    <= x[21:0];
    end
  end

endmodule
