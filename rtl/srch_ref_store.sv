// ----------------------------------------------------------------------
// srch_ref_store.sv
// Reference RAM port and feed register
// ----------------------------------------------------------------------

module srch_ref_store (
  input  logic        clk,

  input  logic        read_active,
  input  logic [7:0]  read_index,
  input  logic        load_valid,

  input  logic        ref_wr_en,
  input  logic [7:0]  ref_wr_addr,
  input  logic [63:0] ref_wr_data,

  output logic        ref_ce,
  output logic        ref_we,
  output logic [7:0]  ref_addr,
  output logic [63:0] ref_wdata,
  input  logic [63:0] ref_rdata,

  output logic [63:0] feed_ref
);

  // RAM port
  // Writes are issued only while no period reads the RAM, so they never meet a read.
  assign ref_ce    = read_active | ref_wr_en;
  assign ref_we    = ref_wr_en;
  assign ref_addr  = ref_wr_en ? ref_wr_addr : read_index;
  assign ref_wdata = ref_wr_data;

  // Feed register
  always_ff @(posedge clk) begin
    if (load_valid) begin
      feed_ref <= ref_rdata;
    end
  end

endmodule
