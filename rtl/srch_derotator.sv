// ----------------------------------------------------------------------
// srch_derotator.sv
// NCO, quarter-wave table and shared derotation multiplier
// ----------------------------------------------------------------------

module srch_derotator (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        arm,

  input  logic        take,
  input  logic [47:0] sample,
  input  logic [23:0] nco_inc,

  output logic        rot_valid,
  output logic [31:0] rot_sample
);

  // Schedule
  // One 12x12 multiplier does the eight products of a sample in eight steps
  // (count 0 to 7), accumulates them in pairs (count 1 to 8) and rounds each
  // pair into its byte of rot_sample (count 3, 5, 7 and 9).
  //   step   0      1      2      3      4      5      6      7
  //   term   a0*c   b0*s   b0*c   a0*s   a1*c   b1*s   b1*c   a1*s
  //   sum    +      +      +      -      +      +      +      -
  //   output di0           dq0           di1           dq1
  localparam logic [24:0] ROUND_HALF = 25'd16384;

  logic [23:0]        phase;
  logic [1:0]         quadrant;
  logic [5:0]         table_index;
  logic [10:0]        sine_base;
  logic [10:0]        cosine_base;
  logic signed [11:0] cosine_next;
  logic signed [11:0] sine_next;

  logic [47:0]        operands;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  logic               active;
  logic [3:0]         count;
  logic [2:0]         step;
  logic [1:0]         sum_step;
  logic               multiply_step;
  logic               sum_valid;
  logic               round_valid;
  logic [1:0]         round_slot;

  logic [11:0]        operand_x_bits;
  logic signed [11:0] operand_x;
  logic signed [11:0] operand_y;
  logic signed [5:0]  operand_y_high;
  logic signed [6:0]  operand_y_low;
  logic signed [17:0] product_high;
  logic signed [17:0] product_low;
  logic signed [24:0] high_extended;
  logic signed [24:0] low_extended;
  logic signed [24:0] term;
  logic signed [24:0] accumulator;
  logic signed [9:0]  rounded;
  logic [7:0]         saturated;

  // Quarter-wave sine table, round(2047 * sin(2 pi k / 256)) for k = 0 to 64
  function automatic logic [10:0] quarter_sine(input logic [6:0] index);
    case (index)
      7'd0:    quarter_sine = 11'd0;
      7'd1:    quarter_sine = 11'd50;
      7'd2:    quarter_sine = 11'd100;
      7'd3:    quarter_sine = 11'd151;
      7'd4:    quarter_sine = 11'd201;
      7'd5:    quarter_sine = 11'd251;
      7'd6:    quarter_sine = 11'd300;
      7'd7:    quarter_sine = 11'd350;
      7'd8:    quarter_sine = 11'd399;
      7'd9:    quarter_sine = 11'd449;
      7'd10:   quarter_sine = 11'd497;
      7'd11:   quarter_sine = 11'd546;
      7'd12:   quarter_sine = 11'd594;
      7'd13:   quarter_sine = 11'd642;
      7'd14:   quarter_sine = 11'd690;
      7'd15:   quarter_sine = 11'd737;
      7'd16:   quarter_sine = 11'd783;
      7'd17:   quarter_sine = 11'd830;
      7'd18:   quarter_sine = 11'd875;
      7'd19:   quarter_sine = 11'd920;
      7'd20:   quarter_sine = 11'd965;
      7'd21:   quarter_sine = 11'd1009;
      7'd22:   quarter_sine = 11'd1052;
      7'd23:   quarter_sine = 11'd1095;
      7'd24:   quarter_sine = 11'd1137;
      7'd25:   quarter_sine = 11'd1179;
      7'd26:   quarter_sine = 11'd1219;
      7'd27:   quarter_sine = 11'd1259;
      7'd28:   quarter_sine = 11'd1299;
      7'd29:   quarter_sine = 11'd1337;
      7'd30:   quarter_sine = 11'd1375;
      7'd31:   quarter_sine = 11'd1411;
      7'd32:   quarter_sine = 11'd1447;
      7'd33:   quarter_sine = 11'd1483;
      7'd34:   quarter_sine = 11'd1517;
      7'd35:   quarter_sine = 11'd1550;
      7'd36:   quarter_sine = 11'd1582;
      7'd37:   quarter_sine = 11'd1614;
      7'd38:   quarter_sine = 11'd1644;
      7'd39:   quarter_sine = 11'd1674;
      7'd40:   quarter_sine = 11'd1702;
      7'd41:   quarter_sine = 11'd1729;
      7'd42:   quarter_sine = 11'd1756;
      7'd43:   quarter_sine = 11'd1781;
      7'd44:   quarter_sine = 11'd1805;
      7'd45:   quarter_sine = 11'd1828;
      7'd46:   quarter_sine = 11'd1850;
      7'd47:   quarter_sine = 11'd1871;
      7'd48:   quarter_sine = 11'd1891;
      7'd49:   quarter_sine = 11'd1910;
      7'd50:   quarter_sine = 11'd1927;
      7'd51:   quarter_sine = 11'd1944;
      7'd52:   quarter_sine = 11'd1959;
      7'd53:   quarter_sine = 11'd1973;
      7'd54:   quarter_sine = 11'd1986;
      7'd55:   quarter_sine = 11'd1997;
      7'd56:   quarter_sine = 11'd2008;
      7'd57:   quarter_sine = 11'd2017;
      7'd58:   quarter_sine = 11'd2025;
      7'd59:   quarter_sine = 11'd2032;
      7'd60:   quarter_sine = 11'd2037;
      7'd61:   quarter_sine = 11'd2041;
      7'd62:   quarter_sine = 11'd2045;
      7'd63:   quarter_sine = 11'd2046;
      default: quarter_sine = 11'd2047;
    endcase
  endfunction

  // NCO
  always_ff @(posedge clk) begin
    if (arm) begin
      phase <= 24'd0;
    end else if (take) begin
      phase <= phase + nco_inc;
    end
  end

  // Cosine and sine of the current phase
  assign quadrant    = phase[23:22];
  assign table_index = phase[21:16];
  assign sine_base   = quarter_sine({1'b0, table_index});
  assign cosine_base = quarter_sine(7'd64 - {1'b0, table_index});

  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine_next = $signed({1'b0, cosine_base});
        sine_next   = $signed({1'b0, sine_base});
      end
      2'd1: begin
        cosine_next = -$signed({1'b0, sine_base});
        sine_next   = $signed({1'b0, cosine_base});
      end
      2'd2: begin
        cosine_next = -$signed({1'b0, cosine_base});
        sine_next   = -$signed({1'b0, sine_base});
      end
      default: begin
        cosine_next = $signed({1'b0, sine_base});
        sine_next   = -$signed({1'b0, cosine_base});
      end
    endcase
  end

  // Operand capture
  always_ff @(posedge clk) begin
    if (take) begin
      operands <= sample;
      cosine   <= cosine_next;
      sine     <= sine_next;
    end
  end

  // Step counter
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      active <= 1'b0;
    end else if (take) begin
      active <= 1'b1;
    end else if (count == 4'd9) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      count <= 4'd0;
    end else if (active) begin
      count <= count + 4'd1;
    end
  end

  assign step          = count[2:0];
  assign sum_step      = step[1:0] - 2'd1;
  assign multiply_step = active & ~count[3];
  assign sum_valid     = active & (count >= 4'd1) & (count <= 4'd8);
  assign round_valid   = active & count[0] & (count >= 4'd3);
  assign round_slot    = 2'(count[3:1] - 3'd1);

  // Half products
  // The y operand is split into a signed upper and an unsigned lower six bits,
  // so that each half product is a short 12x6 multiply.
  always_comb begin
    case ({step[2], step[0] ^ step[1]})
      2'b00:   operand_x_bits = operands[11:0];
      2'b01:   operand_x_bits = operands[23:12];
      2'b10:   operand_x_bits = operands[35:24];
      default: operand_x_bits = operands[47:36];
    endcase
  end

  assign operand_x      = $signed(operand_x_bits);
  assign operand_y      = step[0] ? sine : cosine;
  assign operand_y_high = operand_y[11:6];
  assign operand_y_low  = $signed({1'b0, operand_y[5:0]});

  always_ff @(posedge clk) begin
    if (multiply_step) begin
      product_high <= operand_x * operand_y_high;
      product_low  <= operand_x * operand_y_low;
    end
  end

  // Pair sums, with the rounding half added at the first term
  assign high_extended = {{7{product_high[17]}}, product_high};
  assign low_extended  = {{7{product_low[17]}}, product_low};
  assign term          = (high_extended <<< 6) + low_extended;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      if (!sum_step[0]) begin
        accumulator <= $signed(ROUND_HALF) + term;
      end else if (sum_step[1]) begin
        accumulator <= accumulator - term;
      end else begin
        accumulator <= accumulator + term;
      end
    end
  end

  // Shift by 15 and saturate to eight bits
  assign rounded = accumulator[24:15];

  always_comb begin
    if (rounded > 10'sd127) begin
      saturated = 8'h7f;
    end else if (rounded < -10'sd128) begin
      saturated = 8'h80;
    end else begin
      saturated = rounded[7:0];
    end
  end

  // rot_sample also serves the window as its holding register. Byte 0 of the next
  // sample is written five cycles after that sample is taken.
  // The byte is picked by a case, not by a computed part-select on the left,
  // which one reader of the sign-off flow narrowed to byte 0.
  always_ff @(posedge clk) begin
    if (round_valid) begin
      case (round_slot)
        2'd0:    rot_sample[7:0]   <= saturated;
        2'd1:    rot_sample[15:8]  <= saturated;
        2'd2:    rot_sample[23:16] <= saturated;
        default: rot_sample[31:24] <= saturated;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      rot_valid <= 1'b0;
    end else begin
      rot_valid <= active & (count == 4'd9);
    end
  end

endmodule
