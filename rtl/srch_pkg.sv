// ----------------------------------------------------------------------
// srch_pkg.sv
// Searcher sizes, register map and command codes
// ----------------------------------------------------------------------

package srch_pkg;

  // Sizes
  localparam int HYPOTHESES = 32;
  localparam int LANES      = 2 * HYPOTHESES;
  localparam int CP_LENGTH  = 18;
  localparam int PERIOD     = 256;

  // Back end
  localparam int GROUP_SIZE   = 8;
  localparam int GROUPS       = HYPOTHESES / GROUP_SIZE;
  localparam int HYP_BITS     = $clog2(HYPOTHESES);
  localparam int LIST_ENTRIES = 8;

  // Ring node
  localparam logic [6:0]  NODE_ID  = 7'h15;
  localparam logic [31:0] BLOCK_ID = 32'hAD5A_0001;

  // Register addresses
  localparam logic [5:0] REG_ID          = 6'h00;
  localparam logic [5:0] REG_COMMAND     = 6'h01;
  localparam logic [5:0] REG_CFG_NCO     = 6'h02;
  localparam logic [5:0] REG_CFG_SEARCH  = 6'h03;
  localparam logic [5:0] REG_REF_ADDR    = 6'h04;
  localparam logic [5:0] REG_REF_DATA_LO = 6'h05;
  localparam logic [5:0] REG_REF_DATA_HI = 6'h06;
  localparam logic [5:0] REG_STATUS      = 6'h07;
  localparam logic [5:0] REG_TIMING      = 6'h08;
  localparam logic [5:0] REG_TIMING_MAG  = 6'h09;

  // Response codes
  localparam logic [1:0] RESP_NONE  = 2'b00;
  localparam logic [1:0] RESP_OK    = 2'b01;
  localparam logic [1:0] RESP_BUSY  = 2'b10;
  localparam logic [1:0] RESP_ERROR = 2'b11;

  // Command codes
  localparam logic [2:0] CMD_REFRESH    = 3'd0;
  localparam logic [2:0] CMD_ARM        = 3'd1;
  localparam logic [2:0] CMD_ABORT      = 3'd2;
  localparam logic [2:0] CMD_IRQ_CLEAR  = 3'd3;
  localparam logic [2:0] CMD_REF_WRITE  = 3'd4;
  localparam logic [2:0] CMD_FLAG_CLEAR = 3'd5;

  // Command payload, copied from the staging registers when a command is accepted
  typedef struct packed {
    logic [63:0] ref_data;
    logic [7:0]  ref_addr;
    logic [15:0] cfg_search;
    logic [23:0] cfg_nco;
  } command_payload_t;

  // Core status word, returned on every handshake
  typedef struct packed {
    logic [21:0] timing_mag;
    logic [15:0] timing_angle;
    logic [7:0]  timing_offset;
    logic        ref_refused;
    logic        arm_refused;
    logic        strobe_ignored;
    logic        overrun;
    logic [2:0]  bursts_done;
    logic        done_irq;
    logic        streaming;
    logic        in_burst;
    logic        armed;
  } core_status_t;

endpackage
