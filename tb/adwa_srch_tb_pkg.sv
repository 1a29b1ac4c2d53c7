// ----------------------------------------------------------------------
// adwa_srch_tb_pkg.sv
// Ring frame, register and case definitions for the testbench
// ----------------------------------------------------------------------

package adwa_srch_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ----------------------------------------------------------------------
  // Ring frame
  // ----------------------------------------------------------------------

  localparam logic [6:0] NODE_ID = 7'h15;

  localparam logic [1:0] RESP_NONE  = 2'b00;
  localparam logic [1:0] RESP_OK    = 2'b01;
  localparam logic [1:0] RESP_BUSY  = 2'b10;
  localparam logic [1:0] RESP_ERROR = 2'b11;

  function automatic logic [47:0] ring_frame(input logic write, input logic [6:0] node,
                                              input logic [5:0] register, input logic [31:0] data);
    return {write, node, register, RESP_NONE, data};
  endfunction

  function automatic logic frame_write(input logic [47:0] frame);
    return frame[47];
  endfunction

  function automatic logic [6:0] frame_node(input logic [47:0] frame);
    return frame[46:40];
  endfunction

  function automatic logic [5:0] frame_register(input logic [47:0] frame);
    return frame[39:34];
  endfunction

  function automatic string resp_name(input logic [1:0] resp);
    case (resp)
      RESP_NONE: return "none";
      RESP_OK:   return "OK";
      RESP_BUSY: return "BUSY";
      default:   return "ERROR";
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------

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
  localparam int         REG_COUNT       = 10;

  localparam logic [31:0] ID_VALUE = 32'hAD5A_0001;

  // Bits that hold state in each read-write register
  function automatic logic [31:0] register_mask(input logic [5:0] register);
    case (register)
      REG_CFG_NCO:     return 32'h00FF_FFFF;
      REG_CFG_SEARCH:  return 32'h0000_FFFF;
      REG_REF_ADDR:    return 32'h0000_00FF;
      REG_REF_DATA_LO: return 32'hFFFF_FFFF;
      REG_REF_DATA_HI: return 32'hFFFF_FFFF;
      default:         return 32'h0000_0000;
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Commands and status
  // ----------------------------------------------------------------------

  localparam logic [2:0] CMD_ARM        = 3'd1;
  localparam logic [2:0] CMD_ABORT      = 3'd2;
  localparam logic [2:0] CMD_IRQ_CLEAR  = 3'd3;
  localparam logic [2:0] CMD_REF_WRITE  = 3'd4;
  localparam logic [2:0] CMD_FLAG_CLEAR = 3'd5;

  localparam int ST_CORE_IN_RESET  = 0;
  localparam int ST_CMD_PENDING    = 1;
  localparam int ST_DISCARD        = 2;
  localparam int ST_ARMED          = 3;
  localparam int ST_IN_BURST       = 4;
  localparam int ST_STREAMING      = 5;
  localparam int ST_DONE_IRQ       = 6;
  localparam int ST_BURSTS_DONE    = 8;
  localparam int ST_OVERRUN        = 11;
  localparam int ST_STROBE_IGNORED = 12;
  localparam int ST_ARM_REFUSED    = 13;
  localparam int ST_REF_REFUSED    = 14;

  localparam logic [31:0] STATUS_FLAGS = 32'h0000_7800;

  function automatic string command_name(input logic [2:0] code);
    case (code)
      CMD_ARM:        return "ARM";
      CMD_ABORT:      return "ABORT";
      CMD_IRQ_CLEAR:  return "IRQ_CLEAR";
      CMD_REF_WRITE:  return "REF_WRITE";
      CMD_FLAG_CLEAR: return "FLAG_CLEAR";
      default:        return $sformatf("code %0d", code);
    endcase
  endfunction

  function automatic logic [31:0] search_word(input int window_length, input int bursts, input int shift);
    logic [7:0] window_m1;
    logic [2:0] bursts_m1;
    logic [4:0] shift_bits;
    window_m1  = 8'(window_length - 1);
    bursts_m1  = 3'(bursts - 1);
    shift_bits = 5'(shift);
    return {16'h0000, shift_bits, bursts_m1, window_m1};
  endfunction

  // ----------------------------------------------------------------------
  // Test vectors
  // ----------------------------------------------------------------------

  localparam int MAX_SAMPLES = 4096;
  localparam int MAX_BURSTS  = 8;
  localparam int ENTRIES     = 8;
  localparam int PERIOD      = 256;
  localparam int FILL        = 255;

  // Configuration words of a case file
  localparam int CFG_NCO_INC       = 0;
  localparam int CFG_WINDOW_M1     = 1;
  localparam int CFG_BURSTS_M1     = 2;
  localparam int CFG_SHIFT         = 3;
  localparam int CFG_SAMPLES       = 4;
  localparam int CFG_T0            = 5;
  localparam int CFG_TIMING_OFFSET = 13;
  localparam int CFG_TIMING_ANGLE  = 14;
  localparam int CFG_TIMING_MAG    = 15;

  typedef struct packed {
    logic [15:0] energy;
    logic [5:0]  hyp;
    logic [7:0]  offset;
    logic [15:0] angle;
    logic        last;
  } result_t;

  function automatic result_t expected_result(input logic [63:0] word, input logic last);
    result_t result;
    result.energy = word[47:32];
    result.hyp    = word[29:24];
    result.offset = word[23:16];
    result.angle  = word[15:0];
    result.last   = last;
    return result;
  endfunction

  function automatic string result_text(input result_t result);
    return $sformatf("energy %0d hyp %0d offset %0d angle 0x%04h last %0d",
                     result.energy, result.hyp, result.offset, result.angle, result.last);
  endfunction

endpackage
