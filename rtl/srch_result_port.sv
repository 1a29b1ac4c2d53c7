// ----------------------------------------------------------------------
// srch_result_port.sv
// Valid/ready stream of the candidate list
// ----------------------------------------------------------------------

module srch_result_port
  import srch_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            abort,
  input  logic                            list_final,
  input  logic                            res_ready,
  output logic [$clog2(LIST_ENTRIES)-1:0] read_index,
  input  logic [15:0]                     read_energy,
  input  logic [HYP_BITS-1:0]             read_hyp,
  input  logic [7:0]                      read_offset,
  input  logic [15:0]                     read_angle,
  output logic                            res_valid,
  output logic                            res_last,
  output logic [15:0]                     res_energy,
  output logic [5:0]                      res_hyp,
  output logic [7:0]                      res_offset,
  output logic [15:0]                     res_angle,
  output logic                            stream_busy,
  output logic                            stream_done
);

  localparam int INDEX_BITS = $clog2(LIST_ENTRIES);

  // Stream control
  // An abort in the list_final cycle cancels the stream before its first entry is offered.
  logic start;
  logic transfer;
  logic advance;

  assign start    = list_final & ~abort & ~res_valid;
  assign transfer = res_valid & res_ready;
  assign advance  = start | (transfer & ~res_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid   <= 1'b0;
      res_last    <= 1'b0;
      read_index  <= '0;
      stream_done <= 1'b0;
    end else begin
      stream_done <= transfer & res_last;
      if (start) begin
        res_valid <= 1'b1;
      end else if (transfer && res_last) begin
        res_valid <= 1'b0;
      end
      if (advance) begin
        res_last   <= read_index == INDEX_BITS'(LIST_ENTRIES - 1);
        read_index <= read_index + 1'b1;
      end
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (advance) begin
      res_energy <= read_energy;
      res_hyp    <= 6'(read_hyp);
      res_offset <= read_offset;
      res_angle  <= read_angle;
    end
  end

  assign stream_busy = res_valid;

endmodule
