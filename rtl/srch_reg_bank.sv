// ----------------------------------------------------------------------
// srch_reg_bank.sv
// Ring registers, command register and status shadow
// ----------------------------------------------------------------------

module srch_reg_bank
  import srch_pkg::*;
(
  input  logic             ring_clk,
  input  logic             ring_rst,

  // Register access from the ring node
  input  logic             access,
  input  logic             access_write,
  input  logic [5:0]       access_reg,
  input  logic [31:0]      access_data,
  output logic [1:0]       access_resp,
  output logic [31:0]      access_read_data,

  // Command register towards the channel
  output logic             cmd_full,
  output logic [2:0]       cmd_code,
  output command_payload_t cmd_payload,

  // Channel events
  input  logic             core_in_reset,
  input  logic             cmd_done,
  input  logic             status_load,
  input  core_status_t     core_status
);

  logic [23:0]  cfg_nco;
  logic [15:0]  cfg_search;
  logic [7:0]   ref_addr;
  logic [31:0]  ref_data_lo;
  logic [31:0]  ref_data_hi;
  logic         discard;
  core_status_t shadow;

  logic         write_ok;
  logic         command_code_valid;
  logic         command_accept;
  logic         command_discard;
  logic [31:0]  status_word;

  // Command acceptance
  assign command_code_valid = (access_data[2:0] >= CMD_ARM) & (access_data[2:0] <= CMD_FLAG_CLEAR);
  assign command_discard    = core_in_reset & cmd_full & ~cmd_done;

  // Answer and read data
  always_comb begin
    access_resp      = RESP_ERROR;
    access_read_data = '0;
    case (access_reg)
      REG_ID: begin
        access_read_data = BLOCK_ID;
        if (!access_write) begin
          access_resp = RESP_OK;
        end
      end
      REG_COMMAND: begin
        if (access_write && command_code_valid) begin
          if (cmd_full || core_in_reset) begin
            access_resp = RESP_BUSY;
          end else begin
            access_resp = RESP_OK;
          end
        end
      end
      REG_CFG_NCO: begin
        access_read_data[23:0] = cfg_nco;
        access_resp            = RESP_OK;
      end
      REG_CFG_SEARCH: begin
        access_read_data[15:0] = cfg_search;
        access_resp            = RESP_OK;
      end
      REG_REF_ADDR: begin
        access_read_data[7:0] = ref_addr;
        access_resp           = RESP_OK;
      end
      REG_REF_DATA_LO: begin
        access_read_data = ref_data_lo;
        access_resp      = RESP_OK;
      end
      REG_REF_DATA_HI: begin
        access_read_data = ref_data_hi;
        access_resp      = RESP_OK;
      end
      REG_STATUS: begin
        access_read_data = status_word;
        if (!access_write) begin
          access_resp = RESP_OK;
        end
      end
      REG_TIMING: begin
        access_read_data[7:0]   = shadow.timing_offset;
        access_read_data[31:16] = shadow.timing_angle;
        if (!access_write) begin
          access_resp = RESP_OK;
        end
      end
      REG_TIMING_MAG: begin
        access_read_data[21:0] = shadow.timing_mag;
        if (!access_write) begin
          access_resp = RESP_OK;
        end
      end
      default: begin
        access_resp = RESP_ERROR;
      end
    endcase
  end

  assign write_ok       = access & access_write & (access_resp == RESP_OK);
  assign command_accept = write_ok & (access_reg == REG_COMMAND);

  // STATUS layout
  assign status_word = {17'd0,
                        shadow.ref_refused,
                        shadow.arm_refused,
                        shadow.strobe_ignored,
                        shadow.overrun,
                        shadow.bursts_done,
                        1'b0,
                        shadow.done_irq,
                        shadow.streaming,
                        shadow.in_burst,
                        shadow.armed,
                        discard,
                        cmd_full,
                        core_in_reset};

  // Staging registers
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      cfg_nco     <= '0;
      cfg_search  <= '0;
      ref_addr    <= '0;
      ref_data_lo <= '0;
      ref_data_hi <= '0;
    end else begin
      if (write_ok && access_reg == REG_CFG_NCO) begin
        cfg_nco <= access_data[23:0];
      end
      if (write_ok && access_reg == REG_CFG_SEARCH) begin
        cfg_search <= access_data[15:0];
      end
      if (write_ok && access_reg == REG_REF_ADDR) begin
        ref_addr <= access_data[7:0];
      end else if (command_accept && access_data[2:0] == CMD_REF_WRITE) begin
        ref_addr <= ref_addr + 8'd1;
      end
      if (write_ok && access_reg == REG_REF_DATA_LO) begin
        ref_data_lo <= access_data;
      end
      if (write_ok && access_reg == REG_REF_DATA_HI) begin
        ref_data_hi <= access_data;
      end
    end
  end

  // Command register state
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      cmd_full <= 1'b0;
      discard  <= 1'b0;
    end else begin
      if (command_accept) begin
        cmd_full <= 1'b1;
      end else if (cmd_done || command_discard) begin
        cmd_full <= 1'b0;
      end
      if (command_discard) begin
        discard <= 1'b1;
      end else if (command_accept && access_data[2:0] == CMD_FLAG_CLEAR) begin
        discard <= 1'b0;
      end
    end
  end

  // The payload is held without reset, so that a ring reset never changes it under a core capture.
  always_ff @(posedge ring_clk) begin
    if (command_accept) begin
      cmd_code                <= access_data[2:0];
      cmd_payload.cfg_nco     <= cfg_nco;
      cmd_payload.cfg_search  <= cfg_search;
      cmd_payload.ref_addr    <= ref_addr;
      cmd_payload.ref_data    <= {ref_data_hi, ref_data_lo};
    end
  end

  // Status shadow
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      shadow <= '0;
    end else if (status_load) begin
      shadow <= core_status;
    end else if (core_in_reset) begin
      shadow.ref_refused    <= 1'b0;
      shadow.arm_refused    <= 1'b0;
      shadow.strobe_ignored <= 1'b0;
      shadow.overrun        <= 1'b0;
      shadow.bursts_done    <= '0;
      shadow.done_irq       <= 1'b0;
      shadow.streaming      <= 1'b0;
      shadow.in_burst       <= 1'b0;
      shadow.armed          <= 1'b0;
    end
  end

endmodule
