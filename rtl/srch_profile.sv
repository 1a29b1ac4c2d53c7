// ----------------------------------------------------------------------
// srch_profile.sv
// Profile read, saturating accumulate and write-back
// ----------------------------------------------------------------------

module srch_profile
  import srch_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                abort,
  input  logic [7:0]          offset,
  input  logic                first_burst,
  input  logic                ahead_valid,
  input  logic [HYP_BITS-1:0] ahead_hyp,
  input  logic                energy_valid,
  input  logic [HYP_BITS-1:0] energy_hyp,
  input  logic [15:0]         energy,
  output logic                sum_valid,
  output logic [HYP_BITS-1:0] sum_hyp,
  output logic [15:0]         sum
);

  // Hypothesis h lives in RAM h mod 4, so each RAM is read and written once every four cycles.
  // The read goes out two cycles before the energy, the write one cycle after it.

  // Read and write requests
  logic [3:0]   ram_ce;
  logic [3:0]   ram_we;
  logic [7:0]   ram_addr [4];
  logic [127:0] ram_rdata [4];
  logic [127:0] write_word;

  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      ram_we[ram]   = sum_valid & (sum_hyp[1:0] == 2'(ram));
      ram_ce[ram]   = ram_we[ram] | (ahead_valid & (ahead_hyp[1:0] == 2'(ram)));
      ram_addr[ram] = ram_we[ram] ? {sum_hyp[HYP_BITS-1:2], offset[7:3]} : {ahead_hyp[HYP_BITS-1:2], offset[7:3]};
    end
  end

  ram_256x128 u_profile_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[0]),
    .we      (ram_we[0]),
    .addr    (ram_addr[0]),
    .wdata   (write_word),
    .rdata   (ram_rdata[0])
  );

  ram_256x128 u_profile_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[1]),
    .we      (ram_we[1]),
    .addr    (ram_addr[1]),
    .wdata   (write_word),
    .rdata   (ram_rdata[1])
  );

  ram_256x128 u_profile_ram2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[2]),
    .we      (ram_we[2]),
    .addr    (ram_addr[2]),
    .wdata   (write_word),
    .rdata   (ram_rdata[2])
  );

  ram_256x128 u_profile_ram3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[3]),
    .we      (ram_we[3]),
    .addr    (ram_addr[3]),
    .wdata   (write_word),
    .rdata   (ram_rdata[3])
  );

  // Read word capture
  // The macro output is valid only in the cycle after the read, so the word is held here until its write.
  logic [1:0]   read_ram;
  logic [127:0] read_word;
  logic [127:0] held_word;

  always_ff @(posedge clk) begin
    read_ram  <= ahead_hyp[1:0];
    read_word <= ram_rdata[read_ram];
    held_word <= read_word;
  end

  // Saturating accumulate
  logic [15:0] old_sum;
  logic [16:0] new_sum;

  assign old_sum = first_burst ? 16'd0 : read_word[16*offset[2:0] +: 16];
  assign new_sum = {1'b0, old_sum} + {1'b0, energy};

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= energy_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_hyp <= energy_hyp;
    sum     <= new_sum[16] ? 16'hFFFF : new_sum[15:0];
  end

  // Write-back with one slot replaced
  // Slots are chosen by a loop of constant selects, not by a computed
  // part-select on the left, which one reader of the sign-off flow narrows.
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      if (offset[2:0] == 3'(slot)) begin
        write_word[16*slot +: 16] = sum;
      end else begin
        write_word[16*slot +: 16] = held_word[16*slot +: 16];
      end
    end
  end

endmodule
