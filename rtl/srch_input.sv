// ----------------------------------------------------------------------
// srch_input.sv
// Sample port registers, acceptance and overrun
// ----------------------------------------------------------------------

module srch_input
  import srch_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        rx_valid,
  input  logic [11:0] rx_ant0_i,
  input  logic [11:0] rx_ant0_q,
  input  logic [11:0] rx_ant1_i,
  input  logic [11:0] rx_ant1_q,

  input  logic        searching,
  input  logic        arm,
  input  logic        abort,

  output logic        take,
  output logic [47:0] sample,
  output logic        sample_accepted,
  output logic        overrun,
  output logic [7:0]  sample_addr,
  output logic        cp_valid,
  output logic        line_valid
);

  logic       rx_valid_port;
  logic [8:0] gap;
  logic       candidate;
  logic       spacing_met;
  logic [7:0] next_addr;

  // Port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_valid_port <= 1'b0;
    end else begin
      rx_valid_port <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample <= {rx_ant1_q, rx_ant1_i, rx_ant0_q, rx_ant0_i};
  end

  // Acceptance
  // A sample that arrives together with arm or abort is dropped without a flag.
  assign candidate   = rx_valid_port & searching & ~arm & ~abort;
  assign spacing_met = gap[8];
  assign take        = candidate & spacing_met;

  // Cycles since the last accepted sample, held at 256
  always_ff @(posedge clk) begin
    if (rst || arm) begin
      gap <= 9'd256;
    end else if (take) begin
      gap <= 9'd1;
    end else if (!spacing_met) begin
      gap <= gap + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_accepted <= 1'b0;
      overrun         <= 1'b0;
    end else begin
      sample_accepted <= take;
      overrun         <= candidate & ~spacing_met;
    end
  end

  // Sample index since arm
  // Only the address n mod 256 is kept. The two flags mark the current sample as
  // n >= CP_LENGTH and n >= 256, so entries not yet written since arm read as zero.
  assign next_addr = sample_addr + 8'd1;

  always_ff @(posedge clk) begin
    if (rst || arm) begin
      sample_addr <= 8'hff;
      cp_valid    <= 1'b0;
      line_valid  <= 1'b0;
    end else if (take) begin
      sample_addr <= next_addr;
      cp_valid    <= cp_valid | (next_addr == 8'(CP_LENGTH));
      line_valid  <= line_valid | ((next_addr == 8'd0) & cp_valid);
    end
  end

endmodule
