// ----------------------------------------------------------------------
// fakeram_256x64_idle_x.sv
// fakeram_256x64 model whose output is lost on idle edges
// ----------------------------------------------------------------------

// As the project's model, but a clock edge with ce_in low makes rd_out
// unknown, as the kit's own model does. The count of such edges is printed
// at the end of the run.
module fakeram_256x64 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [63:0]    wd_in,
  output logic [63:0]    rd_out
);

  logic [63:0] mem [256];
  int          idle_edges = 0;

  always_ff @(posedge clk) begin
    if (!ce_in) begin
      rd_out <= 'x;
      idle_edges++;
    end else if (we_in) begin
      mem[addr_in] <= wd_in;
    end else begin
      rd_out <= mem[addr_in];
    end
  end

  final $display("IDLE EDGES %m %0d", idle_edges);

endmodule
