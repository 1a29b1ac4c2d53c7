// ----------------------------------------------------------------------
// srch_lane.sv
// One correlator lane, sign-only complex accumulate
// ----------------------------------------------------------------------

module srch_lane (
  input  logic        clk,
  input  logic        first,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  input  logic        sign_i,
  input  logic        sign_q,
  output logic [17:0] acc_i,
  output logic [17:0] acc_q
);

  logic [17:0] wide_i;
  logic [17:0] wide_q;
  logic [17:0] base_i;
  logic [17:0] base_q;

  assign wide_i = {{10{sample_i[7]}}, sample_i};
  assign wide_q = {{10{sample_q[7]}}, sample_q};
  assign base_i = first ? 18'd0 : acc_i;
  assign base_q = first ? 18'd0 : acc_q;

  // Operand terms
  // A negated term is inverted here, and its +1 enters the adder as a carry.
  logic [17:0] term_a_i;
  logic [17:0] term_b_i;
  logic [17:0] term_a_q;
  logic [17:0] term_b_q;

  assign term_a_i = wide_i ^ {18{sign_i}};
  assign term_b_i = wide_q ^ {18{sign_q}};
  assign term_a_q = wide_q ^ {18{sign_i}};
  assign term_b_q = wide_i ^ {18{~sign_q}};

  // Carry-save
  logic [17:0] save_i;
  logic [16:0] carry_i;
  logic [17:0] save_q;
  logic [16:0] carry_q;

  assign save_i  = base_i ^ term_a_i ^ term_b_i;
  assign carry_i = (base_i[16:0] & term_a_i[16:0]) | (base_i[16:0] & term_b_i[16:0]) | (term_a_i[16:0] & term_b_i[16:0]);
  assign save_q  = base_q ^ term_a_q ^ term_b_q;
  assign carry_q = (base_q[16:0] & term_a_q[16:0]) | (base_q[16:0] & term_b_q[16:0]) | (term_a_q[16:0] & term_b_q[16:0]);

  // Carry-propagate
  always_ff @(posedge clk) begin
    acc_i <= save_i + {carry_i, sign_i} + {17'd0, sign_q};
    acc_q <= save_q + {carry_q, sign_i} + {17'd0, ~sign_q};
  end

endmodule
