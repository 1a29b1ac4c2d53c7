// ----------------------------------------------------------------------
// srch_energy.sv
// Energy of one hypothesis per cycle
// ----------------------------------------------------------------------

module srch_energy
  import srch_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                abort,
  input  logic [4:0]          shift,
  input  logic                in_valid,
  input  logic [HYP_BITS-1:0] in_hyp,
  input  logic [71:0]         in_sums,
  output logic                ahead_valid,
  output logic [HYP_BITS-1:0] ahead_hyp,
  output logic                out_valid,
  output logic [HYP_BITS-1:0] out_hyp,
  output logic [15:0]         out_energy
);

  // Valid and hypothesis pipeline
  logic                valid1;
  logic                valid2;
  logic                valid3;
  logic [HYP_BITS-1:0] hyp1;
  logic [HYP_BITS-1:0] hyp2;
  logic [HYP_BITS-1:0] hyp3;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      valid1    <= 1'b0;
      valid2    <= 1'b0;
      valid3    <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid1    <= in_valid;
      valid2    <= valid1;
      valid3    <= valid2;
      out_valid <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    hyp1    <= in_hyp;
    hyp2    <= hyp1;
    hyp3    <= hyp2;
    out_hyp <= hyp3;
  end

  assign ahead_valid = valid2;
  assign ahead_hyp   = hyp2;

  // Stage 1: partial products
  // x = 512 high + low with low unsigned. |x| <= 65536, so high * high fits 15 bits.
  logic signed [8:0]  high [4];
  logic signed [9:0]  low [4];
  logic signed [17:0] high_square_full [4];
  logic signed [17:0] cross_full [4];
  logic [17:0]        low_square_full [4];
  logic [14:0]        high_square [4];
  logic signed [17:0] cross_term [4];
  logic [17:0]        low_square [4];

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      high[part]             = in_sums[18*part+9 +: 9];
      low[part]              = {1'b0, in_sums[18*part +: 9]};
      high_square_full[part] = high[part] * high[part];
      cross_full[part]       = high[part] * low[part];
      low_square_full[part]  = 18'(low[part][8:0]) * 18'(low[part][8:0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      high_square[part] <= high_square_full[part][14:0];
      cross_term[part]  <= cross_full[part];
      low_square[part]  <= low_square_full[part];
    end
  end

  // Stage 2: I^2 + Q^2 per antenna
  // Four terms per antenna, reduced carry-save in 35-bit two's complement.
  logic [34:0] term_i_square [2];
  logic [34:0] term_q_square [2];
  logic [34:0] term_i_cross [2];
  logic [34:0] term_q_cross [2];
  logic [34:0] save1 [2];
  logic [34:0] carry1 [2];
  logic [34:0] save2 [2];
  logic [34:0] carry2 [2];
  logic [34:0] antenna_full [2];
  logic [33:0] antenna_power [2];

  always_comb begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      term_i_square[antenna] = {2'b00, high_square[2*antenna], low_square[2*antenna]};
      term_q_square[antenna] = {2'b00, high_square[2*antenna+1], low_square[2*antenna+1]};
      term_i_cross[antenna]  = {{7{cross_term[2*antenna][17]}}, cross_term[2*antenna], 10'd0};
      term_q_cross[antenna]  = {{7{cross_term[2*antenna+1][17]}}, cross_term[2*antenna+1], 10'd0};
      save1[antenna]         = term_i_square[antenna] ^ term_q_square[antenna] ^ term_i_cross[antenna];
      carry1[antenna]        = ((term_i_square[antenna] & term_q_square[antenna])
                               | (term_i_square[antenna] & term_i_cross[antenna])
                               | (term_q_square[antenna] & term_i_cross[antenna])) << 1;
      save2[antenna]         = save1[antenna] ^ carry1[antenna] ^ term_q_cross[antenna];
      carry2[antenna]        = ((save1[antenna] & carry1[antenna])
                               | (save1[antenna] & term_q_cross[antenna])
                               | (carry1[antenna] & term_q_cross[antenna])) << 1;
      antenna_full[antenna]  = save2[antenna] + carry2[antenna];
    end
  end

  always_ff @(posedge clk) begin
    antenna_power[0] <= antenna_full[0][33:0];
    antenna_power[1] <= antenna_full[1][33:0];
  end

  // Stage 3: antenna sum
  logic [34:0] total_power;

  always_ff @(posedge clk) begin
    total_power <= {1'b0, antenna_power[0]} + {1'b0, antenna_power[1]};
  end

  // Stage 4: shift and saturate
  logic [34:0] shifted_power;

  assign shifted_power = total_power >> shift;

  always_ff @(posedge clk) begin
    out_energy <= (|shifted_power[34:16]) ? 16'hFFFF : shifted_power[15:0];
  end

endmodule
