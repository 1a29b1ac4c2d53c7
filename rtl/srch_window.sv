// ----------------------------------------------------------------------
// srch_window.sv
// Ping-pong window banks and the period feed
// ----------------------------------------------------------------------

module srch_window (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,

  input  logic        sample_accepted,
  input  logic        role_fill,
  input  logic        role_eval,
  input  logic [7:0]  role_offset,
  input  logic        role_first,
  input  logic        role_last,
  input  logic        role_final,
  input  logic [7:0]  sample_addr,

  input  logic        rot_valid,
  input  logic [31:0] rot_sample,

  output logic        bank0_ce,
  output logic        bank0_we,
  output logic [7:0]  bank0_addr,
  input  logic [31:0] bank0_rdata,
  output logic        bank1_ce,
  output logic        bank1_we,
  output logic [7:0]  bank1_addr,
  input  logic [31:0] bank1_rdata,
  output logic [31:0] bank_wdata,

  output logic        read_active,
  output logic [7:0]  read_index,
  output logic        load_valid,

  output logic        eval_sample,
  output logic [7:0]  eval_offset,

  output logic        feed_valid,
  output logic        feed_first,
  output logic        feed_last,
  output logic [31:0] feed_sample,
  output logic [7:0]  tag_offset,
  output logic        tag_first,
  output logic        tag_last,
  output logic        tag_final
);

  logic       start;
  logic       fill_sample;
  logic       eval_first;
  logic       eval_last;
  logic       eval_final;
  logic       read_bank;
  logic [7:0] read_addr;
  logic       bank_read;
  logic       load_first;
  logic       load_last;
  logic       previous_write;
  logic [7:0] previous_addr;
  logic       write_previous0;
  logic       write_previous1;
  logic       write_current0;
  logic       write_current1;
  logic       write0;
  logic       write1;

  // Role of the current sample
  assign start = sample_accepted & role_eval & ~flush;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      eval_sample <= 1'b0;
      fill_sample <= 1'b0;
    end else if (sample_accepted) begin
      eval_sample <= role_eval;
      fill_sample <= role_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_accepted) begin
      eval_offset <= role_offset;
      eval_first  <= role_first;
      eval_last   <= role_last;
      eval_final  <= role_final;
    end
  end

  // Bank roles swap at every evaluated sample
  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank <= 1'b0;
    end else if (start) begin
      read_bank <= ~read_bank;
    end
  end

  // Read sequencer
  // Index k runs 0 to 255 on the reference RAM, the active bank is read for
  // k = 0 to 254 at address n + 1 + k, and k = 255 is taken from rot_sample.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      read_active <= 1'b0;
    end else if (start) begin
      read_active <= 1'b1;
    end else if (read_index == 8'd255) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_index <= 8'd0;
      read_addr  <= sample_addr + 8'd1;
    end else if (read_active) begin
      read_index <= read_index + 8'd1;
      read_addr  <= read_addr + 8'd1;
    end
  end

  assign bank_read = read_active & (read_index != 8'd255);

  // Stage at the RAM outputs
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      load_valid <= 1'b0;
      load_first <= 1'b0;
      load_last  <= 1'b0;
    end else begin
      load_valid <= read_active;
      load_first <= read_active & (read_index == 8'd0);
      load_last  <= read_active & (read_index == 8'd255);
    end
  end

  // Feed registers
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      feed_valid <= 1'b0;
      feed_first <= 1'b0;
      feed_last  <= 1'b0;
    end else begin
      feed_valid <= load_valid;
      feed_first <= load_first;
      feed_last  <= load_last;
    end
  end

  // read_bank may already have swapped for the next sample when k = 255 is loaded,
  // which is why that word never goes through the bank select.
  always_ff @(posedge clk) begin
    if (load_valid) begin
      if (load_last) begin
        feed_sample <= rot_sample;
      end else if (read_bank) begin
        feed_sample <= bank1_rdata;
      end else begin
        feed_sample <= bank0_rdata;
      end
    end
  end

  // The tag is loaded with the first word of a period and holds past its last word
  always_ff @(posedge clk) begin
    if (load_first) begin
      tag_offset <= eval_offset;
      tag_first  <= eval_first;
      tag_last   <= eval_last;
      tag_final  <= eval_final;
    end
  end

  // Bank writes
  // An evaluated sample first writes the previous sample, still in rot_sample, to
  // the idle bank (cycle after start), then its own sample once derotated.
  // A fill sample is written to both banks.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      previous_write <= 1'b0;
    end else begin
      previous_write <= start;
    end
  end

  assign previous_addr   = sample_addr - 8'd1;
  assign write_previous0 = previous_write & read_bank;
  assign write_previous1 = previous_write & ~read_bank;
  assign write_current0  = rot_valid & (fill_sample | (eval_sample & read_bank));
  assign write_current1  = rot_valid & (fill_sample | (eval_sample & ~read_bank));
  assign write0          = write_previous0 | write_current0;
  assign write1          = write_previous1 | write_current1;

  // Bank ports
  assign bank_wdata = rot_sample;
  assign bank0_ce   = write0 | (bank_read & ~read_bank);
  assign bank0_we   = write0;
  assign bank1_ce   = write1 | (bank_read & read_bank);
  assign bank1_we   = write1;

  always_comb begin
    if (write_previous0) begin
      bank0_addr = previous_addr;
    end else if (write_current0) begin
      bank0_addr = sample_addr;
    end else begin
      bank0_addr = read_addr;
    end
  end

  always_comb begin
    if (write_previous1) begin
      bank1_addr = previous_addr;
    end else if (write_current1) begin
      bank1_addr = sample_addr;
    end else begin
      bank1_addr = read_addr;
    end
  end

endmodule
