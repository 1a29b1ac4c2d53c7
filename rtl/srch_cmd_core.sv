// ----------------------------------------------------------------------
// srch_cmd_core.sv
// Core side of the command handshake
// ----------------------------------------------------------------------

module srch_cmd_core
  import srch_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // Handshake
  input  logic             req,
  input  logic [2:0]       req_code,
  input  command_payload_t req_payload,
  output logic             ack,

  // Command towards the search control
  output logic             cmd_valid,
  output logic [2:0]       cmd_code,
  output command_payload_t cmd_payload,

  // Status returned with the acknowledge
  input  core_status_t     status_live,
  output core_status_t     status_held
);

  // The ring sees a core reset up to three ring_clk cycles late and may raise req in that time.
  // The first request after a reset must therefore stay high this long before it is executed,
  // so that one withdrawn by the ring on seeing the reset never runs.
  localparam int CONFIRM_CYCLES = 64;

  typedef enum logic [2:0] {
    DRAIN,
    IDLE,
    CONFIRM,
    EXECUTE,
    REPORT,
    ACKNOWLEDGE
  } channel_state_t;

  channel_state_t state;
  logic           req_sync;
  logic           capture;
  logic           fresh;
  logic [5:0]     confirm_count;

  // Request synchronizer
  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // Channel state
  // The state leaves reset in DRAIN and waits there for req low, so a request raised before the
  // reset is never executed.
  assign capture   = ((state == IDLE) & req_sync & ~fresh) |
                     ((state == CONFIRM) & req_sync & (confirm_count == 6'(CONFIRM_CYCLES - 1)));
  assign cmd_valid = (state == EXECUTE);

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= DRAIN;
      ack           <= 1'b0;
      fresh         <= 1'b1;
      confirm_count <= '0;
    end else begin
      case (state)
        DRAIN: begin
          if (!req_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          confirm_count <= '0;
          if (req_sync) begin
            state <= fresh ? CONFIRM : EXECUTE;
          end
        end
        CONFIRM: begin
          confirm_count <= confirm_count + 6'd1;
          if (!req_sync) begin
            state <= IDLE;
          end else if (capture) begin
            state <= EXECUTE;
            fresh <= 1'b0;
          end
        end
        EXECUTE: begin
          state <= REPORT;
        end
        REPORT: begin
          state <= ACKNOWLEDGE;
          ack   <= 1'b1;
        end
        ACKNOWLEDGE: begin
          if (!req_sync) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
        default: begin
          state <= DRAIN;
          ack   <= 1'b0;
        end
      endcase
    end
  end

  // Payload capture
  // The ring may refill its command register while a refresh is in flight, so the payload is
  // sampled only for real commands. The code itself is held for the whole handshake.
  always_ff @(posedge clk) begin
    if (capture) begin
      cmd_code <= req_code;
    end
  end

  always_ff @(posedge clk) begin
    if (capture && req_code != CMD_REFRESH) begin
      cmd_payload <= req_payload;
    end
  end

  // Status register
  always_ff @(posedge clk) begin
    if (state == REPORT) begin
      status_held <= status_live;
    end
  end

endmodule
