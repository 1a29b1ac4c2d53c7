// ----------------------------------------------------------------------
// srch_search_ctrl.sv
// Search state, burst counters, commands and flags
// ----------------------------------------------------------------------

module srch_search_ctrl
  import srch_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // Timer strobe port
  input  logic             tmr_win_start,

  // Command from the core side of the channel
  input  logic             cmd_valid,
  input  logic [2:0]       cmd_code,
  input  command_payload_t cmd_payload,

  // Front end
  output logic             arm,
  output logic             abort,
  output logic             searching,
  output logic             burst_start,
  output logic [23:0]      cfg_nco_inc,
  input  logic             sample_accepted,
  input  logic             overrun,
  output logic             role_fill,
  output logic             role_eval,
  output logic [7:0]       role_offset,
  output logic             role_first,
  output logic             role_last,
  output logic             role_final,
  input  logic             ref_busy,
  output logic             ref_wr_en,
  output logic [7:0]       ref_wr_addr,
  output logic [63:0]      ref_wr_data,
  input  logic [7:0]       timing_offset,
  input  logic [15:0]      timing_angle,
  input  logic [21:0]      timing_mag,

  // Back end
  output logic [4:0]       cfg_shift,
  input  logic             list_final,
  input  logic             stream_busy,
  input  logic             stream_done,

  // Interrupt and status
  output logic             done_irq,
  output core_status_t     status_live
);

  typedef enum logic [2:0] {
    IDLE,
    ARMED,
    FILL,
    EVAL,
    TAIL,
    STREAM
  } search_state_t;

  search_state_t state;
  logic          strobe_port;
  logic          strobe;
  logic [7:0]    cfg_window_len_m1;
  logic [2:0]    burst_count_m1;
  logic [7:0]    fill_count;
  logic [7:0]    offset;
  logic          offset_last;
  logic [2:0]    burst_index;
  logic [2:0]    bursts_done;
  logic          overrun_flag;
  logic          strobe_ignored_flag;
  logic          arm_refused_flag;
  logic          ref_refused_flag;

  logic          command_arm;
  logic          command_abort;
  logic          command_irq_clear;
  logic          command_ref_write;
  logic          command_flag_clear;
  logic          arm_refused;
  logic          ref_refused;
  logic          in_burst;
  logic          strobe_accept;
  logic          strobe_ignore;
  logic          fill_now;
  logic          fill_done;
  logic          eval_now;
  logic          burst_end;
  logic [7:0]    offset_next;

  // Strobe port register
  // The second stage matches the front end's rx_valid to sample_accepted latency, so a sample whose
  // rx_valid comes in the strobe cycle is the first one that counts.
  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_port <= 1'b0;
      strobe      <= 1'b0;
    end else begin
      strobe_port <= tmr_win_start;
      strobe      <= strobe_port;
    end
  end

  // Command decode
  assign command_arm        = cmd_valid & (cmd_code == CMD_ARM);
  assign command_abort      = cmd_valid & (cmd_code == CMD_ABORT);
  assign command_irq_clear  = cmd_valid & (cmd_code == CMD_IRQ_CLEAR);
  assign command_ref_write  = cmd_valid & (cmd_code == CMD_REF_WRITE);
  assign command_flag_clear = cmd_valid & (cmd_code == CMD_FLAG_CLEAR);

  assign in_burst    = (state == FILL) | (state == EVAL);
  assign arm         = command_arm & (state == IDLE) & ~stream_busy;
  assign arm_refused = command_arm & ~arm;
  assign abort       = command_abort;
  assign ref_wr_en   = command_ref_write & ~in_burst & ~ref_busy;
  assign ref_refused = command_ref_write & ~ref_wr_en;
  assign ref_wr_addr = cmd_payload.ref_addr;
  assign ref_wr_data = cmd_payload.ref_data;

  // Strobe acceptance
  // A sample accepted in the cycle that accepts the strobe is already t0, so the fill role is
  // answered from the strobe itself rather than from the state.
  assign strobe_accept = strobe & (state == ARMED) & ~command_abort;
  assign strobe_ignore = strobe & ~strobe_accept;
  assign burst_start   = strobe_accept;
  assign searching     = (state == ARMED) | in_burst;

  // Sample roles
  assign fill_now    = ((state == FILL) | strobe_accept) & ~command_abort;
  assign eval_now    = (state == EVAL) & ~command_abort;
  assign fill_done   = (state == FILL) & (fill_count == 8'(PERIOD - 2));
  assign burst_end   = eval_now & sample_accepted & offset_last;
  assign offset_next = offset + 8'd1;

  assign role_fill   = sample_accepted & fill_now;
  assign role_eval   = sample_accepted & eval_now;
  assign role_offset = offset;
  assign role_first  = (burst_index == 3'd0);
  assign role_last   = (burst_index == burst_count_m1);
  assign role_final  = role_last & offset_last;

  // Search state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else if (command_abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (arm) begin
            state <= ARMED;
          end
        end
        ARMED: begin
          if (strobe_accept) begin
            state <= FILL;
          end
        end
        FILL: begin
          if (sample_accepted && fill_done) begin
            state <= EVAL;
          end
        end
        EVAL: begin
          if (burst_end) begin
            state <= role_last ? TAIL : ARMED;
          end
        end
        TAIL: begin
          if (list_final) begin
            state <= STREAM;
          end
        end
        STREAM: begin
          if (stream_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Configuration captured at arm
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_nco_inc       <= '0;
      cfg_window_len_m1 <= '0;
      burst_count_m1    <= '0;
      cfg_shift         <= '0;
    end else if (arm) begin
      cfg_nco_inc       <= cmd_payload.cfg_nco;
      cfg_window_len_m1 <= cmd_payload.cfg_search[7:0];
      burst_count_m1    <= cmd_payload.cfg_search[10:8];
      cfg_shift         <= cmd_payload.cfg_search[15:11];
    end
  end

  // Fill and offset counters
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_count  <= '0;
      offset      <= '0;
      offset_last <= 1'b0;
    end else if (sample_accepted && fill_now) begin
      fill_count  <= strobe_accept ? 8'd1 : fill_count + 8'd1;
      offset      <= '0;
      offset_last <= (cfg_window_len_m1 == 8'd0);
    end else if (sample_accepted && eval_now) begin
      offset      <= offset_next;
      offset_last <= (offset_next == cfg_window_len_m1);
    end else if (strobe_accept) begin
      fill_count  <= '0;
    end
  end

  // Burst counters
  always_ff @(posedge clk) begin
    if (rst) begin
      burst_index <= '0;
      bursts_done <= '0;
    end else if (arm) begin
      burst_index <= '0;
      bursts_done <= '0;
    end else if (burst_end) begin
      burst_index <= burst_index + 3'd1;
      bursts_done <= bursts_done + 3'd1;
    end
  end

  // Interrupt
  always_ff @(posedge clk) begin
    if (rst) begin
      done_irq <= 1'b0;
    end else if (state == STREAM && stream_done && !command_abort) begin
      done_irq <= 1'b1;
    end else if (arm || command_irq_clear) begin
      done_irq <= 1'b0;
    end
  end

  // Sticky flags, where a new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_flag        <= 1'b0;
      strobe_ignored_flag <= 1'b0;
      arm_refused_flag    <= 1'b0;
      ref_refused_flag    <= 1'b0;
    end else begin
      overrun_flag        <= overrun | (overrun_flag & ~command_flag_clear);
      strobe_ignored_flag <= strobe_ignore | (strobe_ignored_flag & ~command_flag_clear);
      arm_refused_flag    <= arm_refused | (arm_refused_flag & ~command_flag_clear);
      ref_refused_flag    <= ref_refused | (ref_refused_flag & ~command_flag_clear);
    end
  end

  // Status
  assign status_live.timing_mag     = timing_mag;
  assign status_live.timing_angle   = timing_angle;
  assign status_live.timing_offset  = timing_offset;
  assign status_live.ref_refused    = ref_refused_flag;
  assign status_live.arm_refused    = arm_refused_flag;
  assign status_live.strobe_ignored = strobe_ignored_flag;
  assign status_live.overrun        = overrun_flag;
  assign status_live.bursts_done    = bursts_done;
  assign status_live.done_irq       = done_irq;
  assign status_live.streaming      = (state == STREAM) | stream_busy;
  assign status_live.in_burst       = in_burst;
  assign status_live.armed          = (state != IDLE);

endmodule
