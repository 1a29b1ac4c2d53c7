// ----------------------------------------------------------------------
// srch_cp_autocorr.sv
// Lag-256 product, delay line and CP moving sum
// ----------------------------------------------------------------------

module srch_cp_autocorr
  import srch_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               flush,
  input  logic               arm,

  input  logic               sample_accepted,
  input  logic [7:0]         sample_addr,
  input  logic               cp_valid,
  input  logic               line_valid,

  input  logic               rot_valid,
  input  logic [31:0]        rot_sample,

  output logic               delay_ce,
  output logic               delay_we,
  output logic [7:0]         delay_addr,
  output logic [63:0]        delay_wdata,
  input  logic [63:0]        delay_rdata,

  output logic               sum_valid,
  output logic signed [19:0] sum_i,
  output logic signed [19:0] sum_q
);

  // Schedule (count after rot_valid)
  // One 8x8 multiplier forms the eight terms of p[n] (count 0 to 7) and they are
  // summed one cycle later, the I part first. Word n - CP_LENGTH is read at count 8.
  // Word n is written at count 9, and the moving sum drops p[n - CP_LENGTH] at count 9
  // and adds p[n] at count 10.
  //   step   0        1        2        3        4        5        6        7
  //   term   i0*i0'   q0*q0'   i1*i1'   q1*q1'   q0*i0'   i0*q0'   q1*i1'   i1*q1'
  //   sum    +        +        +        +        +        -        +        -
  // A primed value is d[n - 256] from the delay line.
  localparam logic [7:0]  CP_OFFSET  = 8'(CP_LENGTH);
  localparam logic [17:0] ROUND_HALF = 18'd2;

  logic               old_pending;
  logic [31:0]        old_sample;

  logic               active;
  logic [3:0]         count;
  logic [2:0]         step;
  logic               multiply_step;
  logic               read_cp;
  logic               write_line;
  logic               add_power;

  logic [7:0]         current_byte;
  logic [7:0]         old_byte;
  logic signed [15:0] product;
  logic               product_valid;
  logic               product_first;
  logic               product_subtract;
  logic signed [17:0] product_extended;
  logic signed [17:0] accumulator;
  logic signed [15:0] power_i;
  logic signed [15:0] power_q;
  logic signed [15:0] leaving_i;
  logic signed [15:0] leaving_q;
  logic signed [19:0] entering_i;
  logic signed [19:0] entering_q;
  logic signed [19:0] leaving_i_extended;
  logic signed [19:0] leaving_q_extended;

  // Old sample d[n - 256]
  // The word at address n is read in the cycle after acceptance, before word n is written.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      old_pending <= 1'b0;
    end else begin
      old_pending <= sample_accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (old_pending) begin
      old_sample <= line_valid ? delay_rdata[31:0] : 32'd0;
    end
  end

  // Step counter
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      active <= 1'b0;
    end else if (rot_valid) begin
      active <= 1'b1;
    end else if (count == 4'd10) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rot_valid) begin
      count <= 4'd0;
    end else if (active) begin
      count <= count + 4'd1;
    end
  end

  assign step          = count[2:0];
  assign multiply_step = active & ~count[3];
  assign read_cp       = active & (count == 4'd8);
  assign write_line    = active & (count == 4'd9);
  assign add_power     = active & (count == 4'd10);

  // Products
  assign current_byte = rot_sample[8*{step[1], step[0] ^ step[2]} +: 8];
  assign old_byte     = old_sample[8*{step[1], step[0]} +: 8];

  always_ff @(posedge clk) begin
    if (multiply_step) begin
      product          <= $signed(current_byte) * $signed(old_byte);
      product_first    <= (step[1:0] == 2'd0);
      product_subtract <= step[2] & step[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= multiply_step;
    end
  end

  // Sums of p18, with the rounding half added at the first term
  assign product_extended = {{2{product[15]}}, product};

  always_ff @(posedge clk) begin
    if (product_valid) begin
      if (product_first) begin
        accumulator <= $signed(ROUND_HALF) + product_extended;
      end else if (product_subtract) begin
        accumulator <= accumulator - product_extended;
      end else begin
        accumulator <= accumulator + product_extended;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active && count == 4'd5) begin
      power_i <= accumulator[17:2];
    end
  end

  assign power_q = accumulator[17:2];

  // Delay line port
  assign delay_ce    = sample_accepted | read_cp | write_line;
  assign delay_we    = write_line;
  assign delay_wdata = {power_q, power_i, rot_sample};

  always_comb begin
    if (read_cp) begin
      delay_addr = sample_addr - CP_OFFSET;
    end else begin
      delay_addr = sample_addr;
    end
  end

  // Moving sum over the CP
  // The leaving term is taken straight from the macro output, so the update is split
  // over two cycles to keep that path to one 20-bit adder.
  assign leaving_i = cp_valid ? $signed(delay_rdata[47:32]) : 16'sd0;
  assign leaving_q = cp_valid ? $signed(delay_rdata[63:48]) : 16'sd0;

  assign entering_i         = {{4{power_i[15]}}, power_i};
  assign entering_q         = {{4{power_q[15]}}, power_q};
  assign leaving_i_extended = {{4{leaving_i[15]}}, leaving_i};
  assign leaving_q_extended = {{4{leaving_q[15]}}, leaving_q};

  always_ff @(posedge clk) begin
    if (arm) begin
      sum_i <= 20'sd0;
      sum_q <= 20'sd0;
    end else if (write_line) begin
      sum_i <= sum_i - leaving_i_extended;
      sum_q <= sum_q - leaving_q_extended;
    end else if (add_power) begin
      sum_i <= sum_i + entering_i;
      sum_q <= sum_q + entering_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= add_power;
    end
  end

endmodule
