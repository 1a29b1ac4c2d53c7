// ----------------------------------------------------------------------
// sync_2ff.sv
// Two-flop synchronizer for one level signal
// ----------------------------------------------------------------------

module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset, so the stages always hold real samples of d (see the crossing rules).
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
