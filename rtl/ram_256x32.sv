// ----------------------------------------------------------------------
// ram_256x32.sv
// Single-port SRAM wrapper around fakeram7_256x32
// ----------------------------------------------------------------------

module ram_256x32 (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [31:0]    wdata,
  output logic [31:0]    rdata
);

  // The macro is kept idle during scan shift so that shift patterns never write it.
  logic ce_gated;

  assign ce_gated = ce & ~scan_en;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (ce_gated),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
