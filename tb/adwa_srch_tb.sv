// ----------------------------------------------------------------------
// adwa_srch_tb.sv
// Self-checking top-level testbench of the sync searcher
// ----------------------------------------------------------------------

module adwa_srch_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import adwa_srch_tb_pkg::*;

  // ----------------------------------------------------------------------
  // Cases and limits
  // ----------------------------------------------------------------------

  // Short single-burst case for the control runs
  localparam string SMALL_CASE = "r4_few";

  // Two-burst case with a gap between the bursts
  localparam string GAP_CASE = "r1_profile";

  // Edges from the one that takes the final sample to the one that raises res_valid
  localparam int RESULT_LATENCY = 300;

  // Edges from the eighth transfer to the one that raises done_irq
  localparam int IRQ_DELAY = 1;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS  = 3.3;
  localparam real WATCHDOG_NS    = 3.0e6;

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b1;
  logic ring_rst_n = 1'b1;

  real clk_period_ns = 1.017;
  real clk_high_ns;
  real clk_low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.017;
    clk_high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns  = clk_period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // The ring clock is not a multiple of the core clock and starts out of phase
  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Cycles since each reset input was last seen low
  int core_reset_age = 0;
  int ring_reset_age = 0;
  int core_reset_low = 0;

  always @(negedge clk or negedge rst_n)
    if (!rst_n)
      core_reset_age <= 0;
    else
      core_reset_age <= core_reset_age + 1;

  always @(negedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      ring_reset_age <= 0;
    else
      ring_reset_age <= ring_reset_age + 1;

  always @(negedge clk)
    core_reset_low <= rst_n ? 0 : core_reset_low + 1;

  // ----------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------

  logic        rx_valid      = 1'b0;
  logic [11:0] rx_ant0_i     = '0;
  logic [11:0] rx_ant0_q     = '0;
  logic [11:0] rx_ant1_i     = '0;
  logic [11:0] rx_ant1_q     = '0;
  logic        tmr_win_start = 1'b0;
  logic        res_ready     = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data  = '0;
  logic        scan_en       = 1'b0;
  logic [8:0]  scan_in       = '0;

  logic        res_valid;
  logic        res_last;
  logic [15:0] res_energy;
  logic [5:0]  res_hyp;
  logic [7:0]  res_offset;
  logic [15:0] res_angle;
  logic        done_irq;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic [8:0]  scan_out;

  adwa_srch dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx_valid       (rx_valid),
    .rx_ant0_i      (rx_ant0_i),
    .rx_ant0_q      (rx_ant0_q),
    .rx_ant1_i      (rx_ant1_i),
    .rx_ant1_q      (rx_ant1_q),
    .tmr_win_start  (tmr_win_start),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_last       (res_last),
    .res_energy     (res_energy),
    .res_hyp        (res_hyp),
    .res_offset     (res_offset),
    .res_angle      (res_angle),
    .done_irq       (done_irq),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------------

  string test_name   = "";
  int    error_count = 0;
  bit    checks_on   = 1'b0;

  function automatic void fail(input string message);
    error_count++;
    $error("%s: cycle %0d: %s", test_name, cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("%s: cycle %0d: %s", test_name, cycle, message);
  endfunction

  function automatic string status_text(input logic [31:0] status);
    return $sformatf("0x%08h (in_reset %0b pending %0b discard %0b armed %0b burst %0b streaming %0b done %0b bursts %0d overrun %0b strobe_ignored %0b arm_refused %0b ref_refused %0b)",
                     status, status[ST_CORE_IN_RESET], status[ST_CMD_PENDING], status[ST_DISCARD],
                     status[ST_ARMED], status[ST_IN_BURST], status[ST_STREAMING], status[ST_DONE_IRQ],
                     status[ST_BURSTS_DONE +: 3], status[ST_OVERRUN], status[ST_STROBE_IGNORED],
                     status[ST_ARM_REFUSED], status[ST_REF_REFUSED]);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // ----------------------------------------------------------------------
  // Ring master
  // ----------------------------------------------------------------------

  logic [47:0] ring_queue [$];
  logic [47:0] ring_answer [$];
  logic        ring_answer_valid [$];
  int          ring_pushed       = 0;
  int          ring_answered     = 0;
  int          ring_driven       = 0;
  logic        ring_driven_valid = 1'b0;
  logic [47:0] ring_driven_data  = '0;

  // Waiting on events rather than on expressions keeps the simulator fast
  event        ring_answer_event;
  event        ring_drive_event;

  // Outputs are compared with the frame driven one ring cycle earlier
  function automatic void check_ring_output();
    if ($isunknown(ring_out_valid)) begin
      fail("ring_out_valid is unknown");
    end else if (ring_out_valid !== ring_driven_valid) begin
      fail($sformatf("ring_out_valid %0b after a frame with valid %0b", ring_out_valid, ring_driven_valid));
    end else if (!ring_driven_valid || frame_node(ring_driven_data) != NODE_ID) begin
      if (ring_out_data !== ring_driven_data)
        fail($sformatf("frame 0x%012h left the node as 0x%012h", ring_driven_data, ring_out_data));
    end else begin
      if (ring_out_data[47:34] !== ring_driven_data[47:34])
        fail($sformatf("header of frame 0x%012h changed to 0x%012h", ring_driven_data, ring_out_data));
      if ($isunknown(ring_out_data[33:32]) || ring_out_data[33:32] == RESP_NONE)
        fail($sformatf("frame 0x%012h was not answered (0x%012h)", ring_driven_data, ring_out_data));
      if (frame_write(ring_driven_data) && ring_out_data[31:0] !== ring_driven_data[31:0])
        fail($sformatf("write frame 0x%012h left with its data changed (0x%012h)", ring_driven_data, ring_out_data));
      if (!frame_write(ring_driven_data) && ring_out_data[33:32] == RESP_OK && $isunknown(ring_out_data[31:0]))
        fail($sformatf("read of register 0x%02h returned unknown data", frame_register(ring_driven_data)));
    end
  endfunction

  always @(negedge ring_clk) begin
    if (ring_driven_valid) begin
      ring_answer.push_back(ring_out_data);
      ring_answer_valid.push_back(ring_out_valid === 1'b1);
      ring_answered++;
      -> ring_answer_event;
    end
    if (checks_on && ring_rst_n && ring_reset_age >= 6)
      check_ring_output();

    // next frame, or a random idle word
    if (ring_queue.size() != 0) begin
      ring_driven_data  = ring_queue.pop_front();
      ring_driven_valid = 1'b1;
      ring_driven++;
      -> ring_drive_event;
    end else begin
      ring_driven_data  = 48'({$urandom, $urandom});
      ring_driven_valid = 1'b0;
    end
    ring_in_valid = ring_driven_valid;
    ring_in_data  = ring_driven_data;
  end

  function automatic int ring_push(input logic [47:0] frame);
    ring_queue.push_back(frame);
    ring_pushed++;
    return ring_pushed - 1;
  endfunction

  // Drops the frames not yet driven
  function automatic void ring_flush();
    ring_queue.delete();
    ring_pushed = ring_answered + (ring_driven_valid ? 1 : 0);
  endfunction

  task automatic ring_wait_answer(input int frame_id, output logic [1:0] resp, output logic [31:0] data);
    logic [47:0] answer;
    while (ring_answered <= frame_id)
      @(ring_answer_event);
    answer = ring_answer[frame_id];
    resp   = ring_answer_valid[frame_id] ? answer[33:32] : RESP_NONE;
    data   = answer[31:0];
  endtask

  task automatic ring_access(input logic write, input logic [5:0] register, input logic [31:0] data,
                             output logic [1:0] resp, output logic [31:0] read_data);
    int frame_id;
    logic [31:0] frame_data;
    frame_data = write ? data : $urandom;
    frame_id = ring_push(ring_frame(write, NODE_ID, register, frame_data));
    ring_wait_answer(frame_id, resp, read_data);
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // ----------------------------------------------------------------------
  // Register access
  // ----------------------------------------------------------------------

  task automatic reg_write(input logic [5:0] register, input logic [31:0] data);
    logic [1:0]  resp;
    logic [31:0] unused;
    ring_access(1'b1, register, data, resp, unused);
    if (resp != RESP_OK)
      fail($sformatf("write of 0x%08h to register 0x%02h answered %s", data, register, resp_name(resp)));
  endtask

  task automatic reg_read(input logic [5:0] register, output logic [31:0] data);
    logic [1:0] resp;
    ring_access(1'b0, register, 32'h0, resp, data);
    if (resp != RESP_OK)
      fail($sformatf("read of register 0x%02h answered %s", register, resp_name(resp)));
  endtask

  task automatic reg_expect(input logic [5:0] register, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(register, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, register, data, expected));
  endtask

  task automatic reg_expect_resp(input logic write, input logic [5:0] register, input logic [31:0] data,
                                 input logic [1:0] expected, input string what);
    logic [1:0]  resp;
    logic [31:0] unused;
    ring_access(write, register, data, resp, unused);
    if (resp != expected)
      fail($sformatf("%s: access to register 0x%02h (write %0b) answered %s, expected %s", what, register, write,
                     resp_name(resp), resp_name(expected)));
  endtask

  // ----------------------------------------------------------------------
  // Commands and status
  // ----------------------------------------------------------------------

  // Sticky core flags that the current run has provoked
  logic [31:0] expected_flags = '0;

  task automatic command_issue(input logic [2:0] code, output int busy_answers);
    logic [1:0]  resp;
    logic [31:0] unused;
    busy_answers = 0;
    forever begin
      ring_access(1'b1, REG_COMMAND, {29'h0, code}, resp, unused);
      if (resp == RESP_OK)
        break;
      if (resp != RESP_BUSY) begin
        fail($sformatf("command %s answered %s", command_name(code), resp_name(resp)));
        break;
      end
      busy_answers++;
      if (busy_answers > 500) begin
        fail($sformatf("command %s still busy after 500 answers", command_name(code)));
        break;
      end
    end
  endtask

  // Waits until the command register is empty, so the shadow holds the core state after the command
  task automatic command_wait(output logic [31:0] status);
    for (int poll = 0; poll < 200; poll++) begin
      reg_read(REG_STATUS, status);
      if (!status[ST_CMD_PENDING])
        return;
    end
    fail($sformatf("command still pending after 200 status reads: %s", status_text(status)));
  endtask

  task automatic command(input logic [2:0] code, output logic [31:0] status);
    int busy_answers;
    command_issue(code, busy_answers);
    command_wait(status);
  endtask

  task automatic command_expect(input logic [2:0] code, input logic [31:0] expected, input string what);
    logic [31:0] status;
    command(code, status);
    if (status !== expected)
      fail($sformatf("%s: status after %s is %s, expected %s", what, command_name(code),
                     status_text(status), status_text(expected)));
  endtask

  task automatic flag_clear();
    logic [31:0] status;
    expected_flags = '0;
    command(CMD_FLAG_CLEAR, status);
    if ((status & (STATUS_FLAGS | (32'h1 << ST_DISCARD))) !== 32'h0)
      fail($sformatf("flags not cleared: status %s", status_text(status)));
  endtask

  // Status word of the core as the bench expects it between commands
  logic [31:0] state_bits = '0;

  function automatic logic [31:0] current_state();
    return state_bits | expected_flags;
  endfunction

  // Reads the status after at least two refreshes have passed
  task automatic status_fresh(output logic [31:0] status);
    ring_wait(30);
    reg_read(REG_STATUS, status);
  endtask

  task automatic status_expect(input logic [31:0] expected, input string what);
    logic [31:0] status;
    status_fresh(status);
    if (status !== expected)
      fail($sformatf("%s: status is %s, expected %s", what, status_text(status), status_text(expected)));
  endtask

  task automatic status_wait(input logic [31:0] mask, input logic [31:0] value, input string what,
                             output logic [31:0] status);
    for (int poll = 0; poll < 300; poll++) begin
      reg_read(REG_STATUS, status);
      if ((status & mask) == value)
        return;
    end
    fail($sformatf("%s: status stays %s", what, status_text(status)));
  endtask

  // Waits for a sticky flag, then clears it
  task automatic flag_expect(input int bit_index, input string what);
    logic [31:0] status;
    status_wait(32'h1 << bit_index, 32'h1 << bit_index, what, status);
    flag_clear();
  endtask

  // ----------------------------------------------------------------------
  // Test vectors
  // ----------------------------------------------------------------------

  logic [31:0] case_cfg [0:31];
  logic [63:0] case_ref [0:255];
  logic [47:0] case_smp [0:MAX_SAMPLES-1];
  logic [63:0] case_exp [0:ENTRIES-1];
  string       case_name;
  int          case_window;
  int          case_bursts;
  int          case_shift;
  int          case_samples;
  int          case_t0 [0:MAX_BURSTS-1];

  function automatic int final_sample(input int burst);
    return case_t0[burst] + FILL + case_window - 1;
  endfunction

  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    foreach (case_cfg[index])
      case_cfg[index] = '1;
    foreach (case_exp[index])
      case_exp[index] = '1;
    $readmemh({base, "_cfg.hex"}, case_cfg);
    $readmemh({base, "_ref.hex"}, case_ref);
    $readmemh({base, "_smp.hex"}, case_smp);
    $readmemh({base, "_exp.hex"}, case_exp);
    case_name    = name;
    case_window  = case_cfg[CFG_WINDOW_M1] + 1;
    case_bursts  = case_cfg[CFG_BURSTS_M1] + 1;
    case_shift   = case_cfg[CFG_SHIFT];
    case_samples = case_cfg[CFG_SAMPLES];
    for (int burst = 0; burst < MAX_BURSTS; burst++)
      case_t0[burst] = case_cfg[CFG_T0 + burst];

    // A short or missing file leaves the fill pattern in place
    if (case_cfg[31] !== 32'h0 || case_exp[ENTRIES-1][63:48] !== 16'h0)
      fail($sformatf("case %s: configuration or expected results missing", name));
    if (case_window > 256 || case_bursts > MAX_BURSTS || case_shift > 31 || case_samples > MAX_SAMPLES)
      fail($sformatf("case %s: configuration out of range", name));
    for (int burst = 1; burst < case_bursts; burst++)
      if (case_t0[burst] < final_sample(burst - 1) + 1)
        fail($sformatf("case %s: burst %0d starts before burst %0d ends", name, burst, burst - 1));
    if (final_sample(case_bursts - 1) >= case_samples)
      fail($sformatf("case %s: %0d samples do not reach the final offset", name, case_samples));
    note($sformatf("case %s: W %0d B %0d shift %0d samples %0d t0 %0d..%0d", name, case_window, case_bursts,
                   case_shift, case_samples, case_t0[0], case_t0[case_bursts - 1]));
  endtask

  task automatic configure_case();
    logic [31:0] search;
    search = search_word(case_window, case_bursts, case_shift);
    reg_write(REG_CFG_NCO, case_cfg[CFG_NCO_INC]);
    reg_write(REG_CFG_SEARCH, search);
    reg_expect(REG_CFG_NCO, case_cfg[CFG_NCO_INC] & 32'h00FF_FFFF, "NCO increment");
    reg_expect(REG_CFG_SEARCH, search, "search configuration");
  endtask

  // ----------------------------------------------------------------------
  // Reference load
  // ----------------------------------------------------------------------

  int reference_busy_total = 0;
  int reference_busy_worst = 0;

  // Queues one word and returns the number of its command frame
  function automatic int queue_reference_word(input int index, input bit invert);
    logic [63:0] word;
    word = invert ? ~case_ref[index] : case_ref[index];
    void'(ring_push(ring_frame(1'b1, NODE_ID, REG_REF_DATA_LO, word[31:0])));
    void'(ring_push(ring_frame(1'b1, NODE_ID, REG_REF_DATA_HI, word[63:32])));
    return ring_push(ring_frame(1'b1, NODE_ID, REG_COMMAND, {29'h0, CMD_REF_WRITE}));
  endfunction

  // Frames go back to back. The next word is already on the ring when a busy answer arrives,
  // so the queue is dropped and the refused word is sent again from its low half.
  task automatic load_reference(input logic [7:0] start, input bit invert);
    int          busy [0:255];
    int          command_frame;
    int          next_frame;
    int          index;
    logic [1:0]  resp;
    logic [31:0] unused;

    foreach (busy[word])
      busy[word] = 0;
    reference_busy_total = 0;
    reference_busy_worst = 0;
    reg_write(REG_REF_ADDR, {24'h0, start});
    command_frame = queue_reference_word(0, invert);
    next_frame    = queue_reference_word(1, invert);
    index = 0;
    while (index < 256) begin
      ring_wait_answer(command_frame, resp, unused);
      if (resp == RESP_OK) begin
        for (int half = 1; half <= 2; half++) begin
          ring_wait_answer(command_frame - half, resp, unused);
          if (resp != RESP_OK)
            fail($sformatf("reference word %0d: data write answered %s", index, resp_name(resp)));
        end
        index++;
        command_frame = next_frame;
        if (index + 1 < 256)
          next_frame = queue_reference_word(index + 1, invert);
      end else if (resp == RESP_BUSY) begin
        busy[index]++;
        reference_busy_total++;
        if (busy[index] > reference_busy_worst)
          reference_busy_worst = busy[index];
        if (busy[index] > 50) begin
          fail($sformatf("reference word %0d refused 50 times", index));
          ring_flush();
          return;
        end
        ring_flush();
        command_frame = queue_reference_word(index, invert);
        if (index + 1 < 256)
          next_frame = queue_reference_word(index + 1, invert);
      end else begin
        fail($sformatf("reference word %0d: command answered %s", index, resp_name(resp)));
        ring_flush();
        return;
      end
    end
    reg_expect(REG_REF_ADDR, {24'h0, start}, "address after 256 reference writes");
    note($sformatf("reference loaded from address %0d: %0d busy answers, at most %0d for one word",
                   start, reference_busy_total, reference_busy_worst));

    // One refresh and the previous word's handshake can be ahead of a word, no more
    if (reference_busy_worst > 2)
      fail($sformatf("a reference word was answered busy %0d times", reference_busy_worst));
  endtask

  // ----------------------------------------------------------------------
  // Sample and strobe driver
  // ----------------------------------------------------------------------

  longint sample_cycle [0:MAX_SAMPLES-1];
  longint strobe_cycle [0:MAX_BURSTS-1];
  int     samples_sent   = 0;
  longint last_rx_cycle  = 0;
  int     overrun_sample = -1;
  longint first_delay    = 200;
  event   sample_event;

  function automatic void rx_idle();
    rx_valid  = 1'b0;
    rx_ant0_i = 12'($urandom);
    rx_ant0_q = 12'($urandom);
    rx_ant1_i = 12'($urandom);
    rx_ant1_q = 12'($urandom);
  endfunction

  // Called at a falling edge, returns at the falling edge before rising edge `target`
  task automatic at_cycle(input longint target);
    while (cycle + 1 < target)
      @(negedge clk);
    if (cycle + 1 > target)
      fail($sformatf("driver late for cycle %0d", target));
  endtask

  task automatic pulse_rx(input logic [47:0] sample);
    rx_valid  = 1'b1;
    rx_ant0_i = sample[11:0];
    rx_ant0_q = sample[23:12];
    rx_ant1_i = sample[35:24];
    rx_ant1_q = sample[47:36];
    @(negedge clk);
    rx_idle();
  endtask

  task automatic pulse_strobe();
    @(negedge clk);
    tmr_win_start = 1'b1;
    @(negedge clk);
    tmr_win_start = 1'b0;
  endtask

  // Returns once sample `index` has been driven
  task automatic wait_samples(input int index);
    while (samples_sent <= index)
      @(sample_event);
  endtask

  // Drives samples first..stop-1 and the strobe of each burst between sample t0-1 and sample t0
  task automatic drive_samples(input int first, input int stop);
    int     burst;
    longint target;
    burst = 0;
    while (burst < case_bursts && case_t0[burst] < first)
      burst++;
    @(negedge clk);
    for (int index = first; index < stop; index++) begin
      if (index == first)
        target = cycle + first_delay;
      else
        target = last_rx_cycle + longint'(PERIOD);
      if (burst < case_bursts && case_t0[burst] == index) begin
        if (index == first)
          at_cycle(target - first_delay / 2);
        else
          at_cycle(last_rx_cycle + longint'(PERIOD) / 2);
        strobe_cycle[burst] = cycle + 1;
        tmr_win_start = 1'b1;
        @(negedge clk);
        tmr_win_start = 1'b0;
        burst++;
      end
      if (index == overrun_sample) begin
        at_cycle(last_rx_cycle + longint'(PERIOD) - 1);
        pulse_rx(48'({$urandom, $urandom}));
      end
      at_cycle(target);
      sample_cycle[index] = cycle + 1;
      last_rx_cycle = cycle + 1;
      pulse_rx(case_smp[index]);
      samples_sent = index + 1;
      -> sample_event;
    end
  endtask

  // ----------------------------------------------------------------------
  // Result port monitor
  // ----------------------------------------------------------------------

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD   = 2;
  localparam int READY_BUDGET = 3;

  int      ready_mode         = READY_ALWAYS;
  int      stall_percent      = 0;
  int      ready_budget       = 0;
  result_t stream [$];
  int      stream_count       = 0;
  longint  stream_first_valid = -1;
  longint  stream_done_cycle  = -1;
  int      streams_done       = 0;
  int      stall_cycles       = 0;
  bit      irq_expected       = 1'b0;
  logic    stalled            = 1'b0;
  result_t stalled_value;
  logic    done_irq_previous  = 1'b0;

  always @(negedge clk) begin : result_monitor
    result_t offered;
    case (ready_mode)
      READY_ALWAYS: res_ready = 1'b1;
      READY_RANDOM: res_ready = ($urandom_range(99) >= stall_percent);
      READY_BUDGET: res_ready = (ready_budget > 0);
      default:      res_ready = 1'b0;
    endcase
    offered = {res_energy, res_hyp, res_offset, res_angle, res_last};

    // core reset clears the port and the interrupt within one edge
    if (core_reset_low >= 2) begin
      if (res_valid !== 1'b0)
        fail("res_valid not cleared by the core reset");
      if (done_irq !== 1'b0)
        fail("done_irq not cleared by the core reset");
    end

    if (!rst_n || core_reset_age < 3 || !checks_on) begin
      stalled      = 1'b0;
      stream_count = 0;
    end else begin
      if ($isunknown(res_valid) || $isunknown(done_irq))
        fail($sformatf("unknown control output: res_valid %b done_irq %b", res_valid, done_irq));

      if (stalled) begin
        if (res_valid !== 1'b1)
          fail("res_valid fell without a transfer");
        else if (offered !== stalled_value)
          fail($sformatf("result changed while stalled: %s became %s", result_text(stalled_value), result_text(offered)));
      end

      stalled = 1'b0;
      if (res_valid === 1'b1) begin
        if ($isunknown(offered))
          fail($sformatf("unknown result while res_valid: %s", result_text(offered)));
        if (stream_count == 0 && stream_first_valid < 0)
          stream_first_valid = cycle;
        if (res_ready) begin
          stream.push_back(offered);
          stream_count++;
          if (ready_mode == READY_BUDGET)
            ready_budget--;
          if (res_last !== (stream_count == ENTRIES))
            fail($sformatf("res_last %b on transfer %0d of the stream", res_last, stream_count));
          if (stream_count == ENTRIES || res_last === 1'b1) begin
            stream_count      = 0;
            streams_done++;
            stream_done_cycle = cycle;
          end
        end else begin
          stalled       = 1'b1;
          stalled_value = offered;
          stall_cycles++;
        end
      end

      if (done_irq === 1'b1 && done_irq_previous === 1'b0) begin
        if (!irq_expected)
          fail("done_irq rose although no search was to complete");
        else if (stream_done_cycle < 0 || cycle - stream_done_cycle != longint'(IRQ_DELAY) + 1)
          fail($sformatf("done_irq rose %0d edges after the eighth transfer, expected %0d",
                         cycle - stream_done_cycle - 1, IRQ_DELAY));
      end
    end
    done_irq_previous = done_irq;
  end

  task automatic wait_stream(input int done_before, input longint limit, input string what);
    while (streams_done == done_before && cycle < limit)
      @(negedge clk);
    if (streams_done == done_before)
      fail($sformatf("%s: no complete result stream by cycle %0d", what, limit));
  endtask

  // ----------------------------------------------------------------------
  // Searches
  // ----------------------------------------------------------------------

  task automatic arm_search();
    logic [31:0] status;
    stream.delete();
    stream_first_valid = -1;
    stream_done_cycle  = -1;
    irq_expected       = 1'b1;
    samples_sent       = 0;
    command(CMD_ARM, status);
    state_bits = 32'h1 << ST_ARMED;
    if (status !== current_state())
      fail($sformatf("ARM: status %s, expected %s", status_text(status), status_text(current_state())));
    @(negedge clk);
    if (done_irq !== 1'b0)
      fail("done_irq still set after ARM");
  endtask

  task automatic arm_expect_refused(input string what);
    logic [31:0] status;
    expected_flags[ST_ARM_REFUSED] = 1'b1;
    command(CMD_ARM, status);
    if (status[ST_ARM_REFUSED] !== 1'b1)
      fail($sformatf("%s: ARM not refused, status %s", what, status_text(status)));
  endtask

  // Reads the status in the middle of each burst and in the gap after it
  task automatic probe_bursts();
    logic [31:0] status;
    logic [31:0] expected;
    for (int burst = 0; burst < case_bursts; burst++) begin
      wait_samples(case_t0[burst] + 8);
      expected = current_state() | (32'h1 << ST_IN_BURST) | (32'(burst % 8) << ST_BURSTS_DONE);
      reg_read(REG_STATUS, status);
      if (status !== expected)
        fail($sformatf("burst %0d running: status %s, expected %s", burst, status_text(status), status_text(expected)));
      if (burst + 1 < case_bursts && case_t0[burst + 1] >= final_sample(burst) + 3) begin
        wait_samples(final_sample(burst));
        ring_wait(15);
        expected = current_state() | (32'((burst + 1) % 8) << ST_BURSTS_DONE);
        reg_read(REG_STATUS, status);
        if (status !== expected)
          fail($sformatf("after burst %0d: status %s, expected %s", burst, status_text(status), status_text(expected)));
      end
    end
  endtask

  task automatic check_results(input int count, input string what);
    result_t expected;
    int      wrong;
    wrong = 0;
    if (stream.size() < count) begin
      fail($sformatf("%s: %0d results received, expected %0d", what, stream.size(), count));
      return;
    end
    for (int entry = 0; entry < count; entry++) begin
      expected = expected_result(case_exp[entry], entry == ENTRIES - 1);
      if (stream[entry] !== expected) begin
        wrong++;
        $display("%s: %s entry %0d: expected %s", test_name, what, entry, result_text(expected));
        $display("%s: %s entry %0d: received %s", test_name, what, entry, result_text(stream[entry]));
      end
    end
    if (wrong != 0)
      fail($sformatf("%s: %0d of %0d results differ from the model", what, wrong, count));
  endtask

  task automatic check_latency();
    int latency;
    latency = int'(stream_first_valid - sample_cycle[final_sample(case_bursts - 1)]);
    note($sformatf("case %s: first result %0d cycles after the final sample", case_name, latency));
    if (latency != RESULT_LATENCY)
      fail($sformatf("first result %0d cycles after the final sample, expected %0d", latency, RESULT_LATENCY));
  endtask

  task automatic check_timing();
    logic [31:0] timing;
    logic [31:0] magnitude;
    timing    = {case_cfg[CFG_TIMING_ANGLE][15:0], 8'h00, case_cfg[CFG_TIMING_OFFSET][7:0]};
    magnitude = {10'h0, case_cfg[CFG_TIMING_MAG][21:0]};
    reg_expect(REG_TIMING, timing, $sformatf("case %s timing estimate", case_name));
    reg_expect(REG_TIMING_MAG, magnitude, $sformatf("case %s timing magnitude", case_name));
  endtask

  // Waits for the stream and checks everything a completed search shows
  task automatic finish_search(input int done_before);
    logic [31:0] status;
    wait_stream(done_before, sample_cycle[final_sample(case_bursts - 1)] + 20000, case_name);
    check_results(ENTRIES, case_name);
    check_latency();
    repeat (IRQ_DELAY + 1)
      @(negedge clk);
    if (done_irq !== 1'b1)
      fail("done_irq not set after the eighth transfer");
    state_bits = (32'h1 << ST_DONE_IRQ) | (32'(case_bursts % 8) << ST_BURSTS_DONE);
    status_wait(32'h1 << ST_DONE_IRQ, 32'h1 << ST_DONE_IRQ, "search end", status);
    if (status !== current_state())
      fail($sformatf("search end: status %s, expected %s", status_text(status), status_text(current_state())));
    check_timing();
  endtask

  task automatic prepare_case(input string name);
    load_case(name);
    configure_case();
    load_reference(8'h00, 1'b0);
  endtask

  task automatic run_prepared_search();
    int done_before;
    done_before = streams_done;
    arm_search();
    fork
      drive_samples(0, case_samples);
      probe_bursts();
    join
    finish_search(done_before);
  endtask

  task automatic run_search(input string name);
    prepare_case(name);
    run_prepared_search();
  endtask

  // ----------------------------------------------------------------------
  // Reset control
  // ----------------------------------------------------------------------

  task automatic reset_start();
    logic [31:0] status;
    rx_idle();
    #(0.3);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(41.7);
    ring_rst_n = 1'b1;
    #(23.9);
    rst_n = 1'b1;
    ring_wait(8);
    checks_on = 1'b1;
    status_wait(32'h1 << ST_CORE_IN_RESET, 32'h0, "core reset release", status);
  endtask

  // Core reset pulse starting `delay` after now
  task automatic core_reset_pulse(input real delay, input real width);
    #(delay);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  // ----------------------------------------------------------------------
  // Run: workload
  // ----------------------------------------------------------------------

  task automatic test_workload();
    longint gap;
    longint offset_cycles;
    longint fill_cycles;
    run_search("workload");

    // Offset results leave a constant latency after their samples, so the
    // gaps between offset-start samples are the gaps between offset results.
    offset_cycles = 0;
    for (int burst = 0; burst < case_bursts; burst++) begin
      for (int offset = 1; offset < case_window; offset++) begin
        gap = sample_cycle[case_t0[burst] + FILL + offset] - sample_cycle[case_t0[burst] + FILL + offset - 1];
        if (gap > offset_cycles)
          offset_cycles = gap;
      end
      fill_cycles = sample_cycle[case_t0[burst] + FILL] - strobe_cycle[burst];
      note($sformatf("burst %0d: strobe at cycle %0d, offset 0 starts %0d cycles later (%0d periods and %0d cycles)",
                     burst, strobe_cycle[burst], fill_cycles, fill_cycles / longint'(PERIOD), fill_cycles % longint'(PERIOD)));
      if (fill_cycles / longint'(PERIOD) != longint'(FILL))
        fail($sformatf("offset 0 of burst %0d does not start 255 periods after its strobe", burst));
    end
    $display("FIGURE offset_cycles %0d", offset_cycles);

    command_expect(CMD_IRQ_CLEAR, (32'(case_bursts % 8) << ST_BURSTS_DONE), "interrupt clear");
    if (done_irq !== 1'b0)
      fail("done_irq still set after IRQ_CLEAR");
  endtask

  // ----------------------------------------------------------------------
  // Run: ring registers
  // ----------------------------------------------------------------------

  task automatic test_ring_regs();
    logic [31:0] patterns [4];
    logic [31:0] data;
    logic [31:0] status;
    logic [5:0]  register;
    logic [1:0]  resp;
    int          frame_ids [$];
    int          accepted;

    // reset values
    reg_expect(REG_ID, ID_VALUE, "reset value");
    for (int index = int'(REG_CFG_NCO); index <= REG_REF_DATA_HI; index++)
      reg_expect(6'(index), 32'h0, "reset value");
    status_expect(32'h0, "reset value");
    reg_expect(REG_TIMING, 32'h0, "reset value");
    reg_expect(REG_TIMING_MAG, 32'h0, "reset value");

    // read and write
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0000_0000};
    foreach (patterns[index]) begin
      for (int reg_index = int'(REG_CFG_NCO); reg_index <= REG_REF_DATA_HI; reg_index++) begin
        register = 6'(reg_index);
        reg_write(register, patterns[index] ^ 32'(reg_index));
      end
      for (int reg_index = int'(REG_CFG_NCO); reg_index <= REG_REF_DATA_HI; reg_index++) begin
        register = 6'(reg_index);
        reg_expect(register, (patterns[index] ^ 32'(reg_index)) & register_mask(register), "read back");
      end
    end

    for (int reg_index = int'(REG_CFG_NCO); reg_index <= REG_REF_DATA_HI; reg_index++)
      reg_write(6'(reg_index), 32'h0);

    // write and read in consecutive cycles
    frame_ids.delete();
    frame_ids.push_back(ring_push(ring_frame(1'b1, NODE_ID, REG_CFG_NCO, 32'h0012_3456)));
    frame_ids.push_back(ring_push(ring_frame(1'b0, NODE_ID, REG_CFG_NCO, 32'hDEAD_BEEF)));
    frame_ids.push_back(ring_push(ring_frame(1'b1, NODE_ID, REG_CFG_NCO, 32'h00AB_CDEF)));
    frame_ids.push_back(ring_push(ring_frame(1'b0, NODE_ID, REG_CFG_NCO, 32'h0000_0000)));
    ring_wait_answer(frame_ids[1], resp, data);
    if (resp != RESP_OK || data !== 32'h0012_3456)
      fail($sformatf("read after write in the next cycle: %s 0x%08h", resp_name(resp), data));
    ring_wait_answer(frame_ids[3], resp, data);
    if (resp != RESP_OK || data !== 32'h00AB_CDEF)
      fail($sformatf("read after write in the next cycle: %s 0x%08h", resp_name(resp), data));
    reg_write(REG_CFG_NCO, 32'h0);

    // errors
    reg_expect_resp(1'b0, REG_COMMAND, 32'h0, RESP_ERROR, "read of COMMAND");
    foreach (patterns[index]) begin
      reg_expect_resp(1'b1, REG_ID, patterns[index], RESP_ERROR, "write of ID");
      reg_expect_resp(1'b1, REG_STATUS, patterns[index], RESP_ERROR, "write of STATUS");
      reg_expect_resp(1'b1, REG_TIMING, patterns[index], RESP_ERROR, "write of TIMING");
      reg_expect_resp(1'b1, REG_TIMING_MAG, patterns[index], RESP_ERROR, "write of TIMING_MAG");
    end
    reg_expect(REG_ID, ID_VALUE, "after writes to read-only registers");
    reg_expect(REG_TIMING, 32'h0, "after writes to read-only registers");
    reg_expect(REG_TIMING_MAG, 32'h0, "after writes to read-only registers");
    for (int reg_index = REG_COUNT; reg_index < 64; reg_index++) begin
      register = 6'(reg_index);
      reg_expect_resp(1'b0, register, 32'h0, RESP_ERROR, "unknown register");
      reg_expect_resp(1'b1, register, $urandom, RESP_ERROR, "unknown register");
    end
    reg_expect_resp(1'b1, REG_COMMAND, 32'h0, RESP_ERROR, "command code 0");
    reg_expect_resp(1'b1, REG_COMMAND, 32'h6, RESP_ERROR, "command code 6");
    reg_expect_resp(1'b1, REG_COMMAND, 32'h7, RESP_ERROR, "command code 7");
    for (int reg_index = int'(REG_CFG_NCO); reg_index <= REG_REF_DATA_HI; reg_index++)
      reg_expect(6'(reg_index), 32'h0, "after error answers");
    reg_read(REG_STATUS, status);
    if (status !== 32'h0)
      fail($sformatf("refused commands left status %s", status_text(status)));

    // frames of other nodes pass unchanged, mixed with reads of this node
    frame_ids.delete();
    for (int frame_index = 0; frame_index < 300; frame_index++) begin
      logic [47:0] frame;
      frame = 48'({$urandom, $urandom});
      if (frame_index % 3 == 0) begin
        frame = ring_frame(1'b0, NODE_ID, REG_ID, $urandom);
        frame_ids.push_back(ring_push(frame));
      end else begin
        if (frame_node(frame) == NODE_ID)
          frame[40] = ~frame[40];
        void'(ring_push(frame));
      end
    end
    foreach (frame_ids[index]) begin
      ring_wait_answer(frame_ids[index], resp, data);
      if (resp != RESP_OK || data !== ID_VALUE)
        fail($sformatf("read of ID between foreign frames: %s 0x%08h", resp_name(resp), data));
    end

    // REF_ADDR increments on each accepted REF_WRITE and wraps
    reg_write(REG_REF_ADDR, 32'hFE);
    command(CMD_REF_WRITE, status);
    reg_expect(REG_REF_ADDR, 32'hFF, "address after one reference write");
    command(CMD_REF_WRITE, status);
    reg_expect(REG_REF_ADDR, 32'h00, "address after the wrap");
    frame_ids.delete();
    for (int frame_index = 0; frame_index < 12; frame_index++)
      frame_ids.push_back(ring_push(ring_frame(1'b1, NODE_ID, REG_COMMAND, {29'h0, CMD_REF_WRITE})));
    accepted = 0;
    foreach (frame_ids[index]) begin
      ring_wait_answer(frame_ids[index], resp, data);
      if (resp == RESP_OK)
        accepted++;
      else if (resp != RESP_BUSY)
        fail($sformatf("back-to-back REF_WRITE answered %s", resp_name(resp)));
    end
    command_wait(status);
    note($sformatf("%0d of 12 back-to-back REF_WRITE commands accepted", accepted));
    if (accepted == 0 || accepted == 12)
      fail($sformatf("%0d of 12 back-to-back commands accepted, expected some busy answers", accepted));
    reg_expect(REG_REF_ADDR, 32'(accepted), "address after back-to-back reference writes");

    // commands with no effect while idle
    command_expect(CMD_ABORT, 32'h0, "ABORT while idle");
    command_expect(CMD_IRQ_CLEAR, 32'h0, "IRQ_CLEAR while idle");
    command_expect(CMD_FLAG_CLEAR, 32'h0, "FLAG_CLEAR while idle");
    reg_expect(REG_ID, ID_VALUE, "final read");
  endtask

  // ----------------------------------------------------------------------
  // Run: core reset against the command handshake
  // ----------------------------------------------------------------------

  // An ARM is accepted, and a core reset starts `delay` ns after the edge that took it.
  // A second command follows in the first ring cycle after the reset.
  task automatic reset_trial(input real delay, input real width, input bit certain, output bit discarded);
    int          arm_frame;
    int          next_frame;
    int          status_frame;
    logic [1:0]  resp;
    logic [31:0] data;
    logic [31:0] status;
    int          busy_answers;

    arm_frame = ring_push(ring_frame(1'b1, NODE_ID, REG_COMMAND, {29'h0, CMD_ARM}));
    while (ring_driven <= arm_frame)
      @(ring_drive_event);
    core_reset_pulse(RING_PERIOD_NS / 2.0 + delay, width);
    next_frame   = ring_push(ring_frame(1'b1, NODE_ID, REG_COMMAND, {29'h0, CMD_IRQ_CLEAR}));
    status_frame = ring_push(ring_frame(1'b0, NODE_ID, REG_STATUS, $urandom));

    ring_wait_answer(arm_frame, resp, data);
    if (resp != RESP_OK)
      fail($sformatf("reset trial %0.1f ns: ARM answered %s", delay, resp_name(resp)));
    ring_wait_answer(next_frame, resp, data);
    if (resp == RESP_BUSY) begin
      command_issue(CMD_IRQ_CLEAR, busy_answers);
    end else if (resp != RESP_OK) begin
      fail($sformatf("reset trial %0.1f ns: command after the reset answered %s", delay, resp_name(resp)));
    end else if (certain) begin
      fail($sformatf("reset trial %0.1f ns: command in the first cycle after a long reset was accepted", delay));
    end
    ring_wait_answer(status_frame, resp, data);
    if (certain && (resp != RESP_OK || data[ST_CORE_IN_RESET] !== 1'b1))
      fail($sformatf("reset trial %0.1f ns: status after the reset %s %s", delay, resp_name(resp), status_text(data)));

    // the ARM taken before the reset must never execute afterwards
    status_wait((32'h1 << ST_CORE_IN_RESET) | (32'h1 << ST_CMD_PENDING), 32'h0, "reset trial recovery", status);
    for (int probe = 0; probe < 3; probe++) begin
      status_fresh(status);
      if (status[ST_ARMED] !== 1'b0)
        fail($sformatf("core reset %0.1f ns after the ARM edge, %0.1f ns wide: the ARM executed after the reset, status %s",
                       delay, width, status_text(status)));
      else if ((status & ~(32'h1 << ST_DISCARD)) !== 32'h0)
        fail($sformatf("core reset %0.1f ns after the ARM edge, %0.1f ns wide: status %s", delay, width, status_text(status)));
    end
    discarded = status[ST_DISCARD];
    if (certain && !discarded)
      fail("a command pending across a long core reset was not flagged DISCARD");
    if (done_irq !== 1'b0 || res_valid !== 1'b0)
      fail("outputs set after a core reset");

    // a late ARM is undone so that the next trial starts idle
    if (status[ST_ARMED] !== 1'b0)
      command(CMD_ABORT, status);
    command_expect(CMD_FLAG_CLEAR, 32'h0, "DISCARD cleared");
  endtask

  // Time from the edge that takes a command to the end of its handshake, read every ring cycle
  task automatic handshake_time(output real nanoseconds);
    int          frame_ids [$];
    logic [1:0]  resp;
    logic [31:0] data;

    void'(ring_push(ring_frame(1'b1, NODE_ID, REG_COMMAND, {29'h0, CMD_ARM})));
    for (int read_index = 0; read_index < 40; read_index++)
      frame_ids.push_back(ring_push(ring_frame(1'b0, NODE_ID, REG_STATUS, $urandom)));
    nanoseconds = -1.0;
    foreach (frame_ids[index]) begin
      ring_wait_answer(frame_ids[index], resp, data);
      if (nanoseconds < 0.0 && resp == RESP_OK && !data[ST_CMD_PENDING])
        nanoseconds = (index + 1) * RING_PERIOD_NS;
    end
    if (nanoseconds < 0.0)
      fail("ARM handshake not complete after 40 ring cycles");
    command_expect(CMD_ABORT, 32'h0, "ABORT after the handshake measurement");
  endtask

  task automatic test_core_reset();
    bit          discarded;
    int          discards;
    int          trials;
    real         handshake_ns;
    string       outcomes;

    reg_write(REG_CFG_SEARCH, search_word(1, 1, 0));
    handshake_time(handshake_ns);
    note($sformatf("ARM handshake complete at most %0.1f ns after the edge that took it", handshake_ns));

    // long pulse over the whole handshake
    reset_trial(0.5, 85.0, 1'b1, discarded);

    // Short pulses swept in steps of 1.9 ns from the edge that took the command until 40 ns
    // after its handshake. DISCARD can also come from the command sent after the reset.
    discards = 0;
    trials   = 0;
    outcomes = "";
    for (real delay = 0.5; delay < handshake_ns + 40.0; delay += 1.9) begin
      reset_trial(delay, 3.0, 1'b0, discarded);
      trials++;
      if (discarded)
        discards++;
      outcomes = {outcomes, discarded ? "D" : "-"};
    end
    note($sformatf("DISCARD after short core resets from 0.5 ns in steps of 1.9 ns: %s", outcomes));
    note($sformatf("%0d of %0d short core resets raised DISCARD", discards, trials));
    if (discards == 0)
      fail("no core reset shorter than a ring cycle was seen by the ring side");

    // long pulse from the middle of the handshake
    reset_trial(12.0, 45.0, 1'b0, discarded);

    // the channel works normally afterwards
    command_expect(CMD_ARM, 32'h1 << ST_ARMED, "ARM after the reset trials");
    command_expect(CMD_ABORT, 32'h0, "ABORT after the reset trials");
  endtask

  // ----------------------------------------------------------------------
  // Run: back-to-back reference load
  // ----------------------------------------------------------------------

  task automatic test_refload();
    load_case(SMALL_CASE);
    configure_case();

    // an inverted image from address 0x80 first, wrapping through 0xFF
    load_reference(8'h80, 1'b1);
    load_reference(8'h00, 1'b0);
    run_prepared_search();
  endtask

  // ----------------------------------------------------------------------
  // Run: ARM and ABORT in every state
  // ----------------------------------------------------------------------

  task automatic test_arm_abort();
    logic [31:0] status;
    longint      final_cycle;
    longint      distance;
    int          done_before;
    int          busy_answers;

    prepare_case(SMALL_CASE);

    // IDLE and ARMED
    command_expect(CMD_ABORT, 32'h0, "ABORT while idle");
    arm_search();
    state_bits = '0;
    command_expect(CMD_ABORT, 32'h0, "ABORT while armed");

    // during a burst, then samples while idle
    arm_search();
    drive_samples(0, case_t0[0] + 20);
    state_bits = '0;
    command_expect(CMD_ABORT, 32'h0, "ABORT during a burst");
    drive_samples(case_t0[0] + 20, case_t0[0] + 22);
    status_expect(32'h0, "samples after an abort");

    // during the evaluation, then a reference write at once
    // The ABORT lands while the feed period of offset 1 would still read the reference
    // memory. The write repeats the word held at address 0xFF to keep the reference of the
    // later searches.
    if (case_window < 2)
      fail($sformatf("case %s: W %0d has no offset 1 to abort", case_name, case_window));
    reg_write(REG_REF_ADDR, 32'h0000_00FF);
    reg_write(REG_REF_DATA_LO, case_ref[255][31:0]);
    reg_write(REG_REF_DATA_HI, case_ref[255][63:32]);
    arm_search();
    drive_samples(0, case_t0[0] + FILL + 2);
    state_bits = '0;
    command_issue(CMD_ABORT, busy_answers);
    command_expect(CMD_REF_WRITE, 32'h0, "REF_WRITE right after an ABORT during the evaluation");

    // a new search at once, with an ARM refused in its burst
    done_before = streams_done;
    arm_search();
    fork
      drive_samples(0, case_samples);
      begin
        wait_samples(case_t0[0] + 30);
        arm_expect_refused("ARM during a burst");
      end
    join
    finish_search(done_before);
    flag_clear();

    // abort in the tail, then ARM at once
    arm_search();
    irq_expected = 1'b0;
    drive_samples(0, final_sample(case_bursts - 1) + 1);
    final_cycle = last_rx_cycle;
    samples_sent = 0;
    command_issue(CMD_ABORT, busy_answers);
    command_issue(CMD_ARM, busy_answers);
    command_wait(status);
    state_bits = 32'h1 << ST_ARMED;
    if (status !== current_state())
      fail($sformatf("ARM after an abort in the tail: status %s", status_text(status)));

    // The first sample after ARM is taken although it comes within one period of the last one
    first_delay = 8;
    done_before = streams_done;
    ready_mode  = READY_HOLD;
    drive_samples(0, case_samples);
    first_delay = 200;
    distance = sample_cycle[0] - final_cycle;
    note($sformatf("first sample of the new search %0d cycles after the last accepted sample", distance));
    if (distance >= longint'(PERIOD))
      fail("the bench could not place the first sample within one period of the last accepted one");
    if (stream_first_valid >= 0)
      fail("results offered after an abort in the tail");

    // An offered stream runs to res_last after ABORT, and ARM is refused until then
    while (stream_first_valid < 0 && cycle < last_rx_cycle + 20000)
      @(negedge clk);
    if (stream_first_valid < 0)
      fail("no result offered");
    check_latency();
    command(CMD_ABORT, status);
    if (status[ST_STREAMING] !== 1'b1 || status[ST_ARMED] !== 1'b0)
      fail($sformatf("abort during a stream: status %s", status_text(status)));
    arm_expect_refused("ARM during an aborted stream");
    if (res_valid !== 1'b1)
      fail("abort withdrew a result that was already offered");
    ready_mode = READY_ALWAYS;
    wait_stream(done_before, cycle + 1000, "aborted stream");
    check_results(ENTRIES, "aborted stream");
    repeat (20)
      @(negedge clk);
    if (done_irq !== 1'b0)
      fail("done_irq set at the end of an aborted stream");
    state_bits = 32'(case_bursts % 8) << ST_BURSTS_DONE;
    status_expect(current_state(), "end of an aborted stream");
    flag_clear();
    arm_search();
    state_bits = '0;
    command_expect(CMD_ABORT, 32'h0, "ABORT after the stream");
  endtask

  // ----------------------------------------------------------------------
  // Run: each reset alone in mid-traffic
  // ----------------------------------------------------------------------

  // Reads of ID from the first ring cycle after the reset are dropped or answered correctly
  task automatic ring_reset_pulse();
    int          frame_ids [$];
    int          dropped;
    logic [1:0]  resp;
    logic [31:0] data;
    bit          answered;

    @(negedge ring_clk);
    #(2.1);
    ring_rst_n = 1'b0;
    void'(ring_push(ring_frame(1'b1, NODE_ID, REG_CFG_NCO, 32'h0055_5555)));
    #(37.0);
    ring_rst_n = 1'b1;
    for (int frame_index = 0; frame_index < 8; frame_index++)
      frame_ids.push_back(ring_push(ring_frame(1'b0, NODE_ID, REG_ID, $urandom)));
    dropped  = 0;
    answered = 1'b0;
    foreach (frame_ids[index]) begin
      ring_wait_answer(frame_ids[index], resp, data);
      if (resp == RESP_NONE && !answered) begin
        dropped++;
      end else begin
        answered = 1'b1;
        if (resp != RESP_OK || data !== ID_VALUE)
          fail($sformatf("read %0d after the ring reset answered %s 0x%08h", index, resp_name(resp), data));
      end
    end
    note($sformatf("ring reset: %0d reads dropped before the node answered", dropped));
    if (dropped > 3)
      fail("ring node answered more than three cycles after its reset");
  endtask

  task automatic test_resets();
    logic [31:0] status;
    int          done_before;
    int          busy_answers;
    logic [1:0]  resp;
    logic [31:0] data;
    int          frame_id;

    // ring reset during a burst, after new register values
    prepare_case(SMALL_CASE);
    done_before = streams_done;
    arm_search();
    for (int index = int'(REG_CFG_NCO); index <= REG_REF_DATA_HI; index++)
      reg_write(6'(index), 32'h5A5A_A5A5 ^ 32'(index));
    fork
      drive_samples(0, case_samples);
      begin
        wait_samples(case_t0[0] + 20);
        ring_reset_pulse();
        for (int index = int'(REG_CFG_NCO); index <= REG_REF_DATA_HI; index++)
          reg_expect(6'(index), 32'h0, "after the ring reset");
        status_expect(current_state() | (32'h1 << ST_IN_BURST), "after the ring reset");
      end
    join
    finish_search(done_before);

    // core reset with done_irq set
    core_reset_pulse(0.0, 12.0);
    repeat (4)
      @(negedge clk);
    if (done_irq !== 1'b0)
      fail("done_irq not cleared by the core reset");
    state_bits = '0;
    status_wait(32'h1 << ST_CORE_IN_RESET, 32'h0, "core reset release", status);
    status_expect(32'h0, "after a core reset");

    // core reset while a result is offered, with samples, strobes and a command during it
    configure_case();
    done_before = streams_done;
    arm_search();
    ready_mode   = READY_BUDGET;
    ready_budget = 2;
    drive_samples(0, case_samples);
    while (!(stream.size() == 2 && res_valid === 1'b1) && cycle < last_rx_cycle + 20000)
      @(negedge clk);
    check_results(2, "stream before the core reset");
    irq_expected = 1'b0;
    fork
      core_reset_pulse(0.0, 100.0);
      begin
        repeat (5)
          @(negedge clk);
        pulse_strobe();
        repeat (10)
          @(negedge clk);
        pulse_rx(case_smp[0]);
        repeat (10)
          @(negedge clk);
        pulse_strobe();
      end
      begin
        ring_wait(3);
        reg_read(REG_STATUS, status);
        if (status[ST_CORE_IN_RESET] !== 1'b1)
          fail($sformatf("status during the core reset: %s", status_text(status)));
        reg_expect_resp(1'b1, REG_COMMAND, {29'h0, CMD_ARM}, RESP_BUSY, "command during the core reset");
      end
    join
    ready_mode = READY_ALWAYS;

    // ARM in the first ring cycle after the reset is answered busy, then taken
    frame_id = ring_push(ring_frame(1'b1, NODE_ID, REG_COMMAND, {29'h0, CMD_ARM}));
    ring_wait_answer(frame_id, resp, data);
    if (resp != RESP_BUSY)
      fail($sformatf("ARM in the first ring cycle after the core reset answered %s", resp_name(resp)));
    status_wait(32'h1 << ST_CORE_IN_RESET, 32'h0, "core reset release", status);
    status_expect(32'h0, "samples and strobes during the core reset");
    done_before = streams_done;
    arm_search();
    fork
      drive_samples(0, case_samples);
      probe_bursts();
    join
    finish_search(done_before);
  endtask

  // ----------------------------------------------------------------------
  // Run: flags and back-pressure
  // ----------------------------------------------------------------------

  task automatic test_flags_backpressure();
    logic [31:0] status;
    logic [31:0] expected;
    longint      final_cycle;
    int          done_before;
    int          address;

    // strobe while idle
    pulse_strobe();
    flag_expect(ST_STROBE_IGNORED, "strobe while idle");

    prepare_case(GAP_CASE);
    if (case_bursts < 2 || case_t0[1] < final_sample(0) + 3)
      fail($sformatf("case %s has no gap between its first two bursts", GAP_CASE));
    address        = 17;
    done_before    = streams_done;
    overrun_sample = case_t0[0] + 60;
    ready_mode     = READY_RANDOM;
    stall_percent  = 80;
    arm_search();
    fork
      drive_samples(0, case_samples);
      begin
        // a pulse 255 cycles after an accepted sample is dropped
        wait_samples(overrun_sample);
        flag_expect(ST_OVERRUN, "overrun");

        // strobe during a burst
        wait_samples(case_t0[0] + 100);
        @(negedge clk);
        at_cycle(last_rx_cycle + 60);
        pulse_strobe();
        flag_expect(ST_STROBE_IGNORED, "strobe during a burst");

        // reference writes during the burst and in its last period carry wrong data
        wait_samples(case_t0[0] + 150);
        reg_write(REG_REF_ADDR, address);
        reg_write(REG_REF_DATA_LO, ~case_ref[address][31:0]);
        reg_write(REG_REF_DATA_HI, ~case_ref[address][63:32]);
        command(CMD_REF_WRITE, status);
        reg_expect(REG_REF_ADDR, address + 1, "address after a refused reference write");
        flag_expect(ST_REF_REFUSED, "reference write during a burst");
        reg_write(REG_REF_ADDR, address);
        wait_samples(final_sample(0));
        final_cycle = last_rx_cycle;
        command(CMD_REF_WRITE, status);
        if (status[ST_REF_REFUSED] !== 1'b1)
          fail($sformatf("reference write in the last period of a burst: status %s", status_text(status)));

        // once the last period is over the write is taken
        reg_write(REG_REF_ADDR, address);
        reg_write(REG_REF_DATA_LO, case_ref[address][31:0]);
        reg_write(REG_REF_DATA_HI, case_ref[address][63:32]);
        flag_clear();
        @(negedge clk);
        at_cycle(final_cycle + longint'(PERIOD) + 48);
        command(CMD_REF_WRITE, status);
        expected = current_state() | (32'h1 << ST_BURSTS_DONE);
        if (status !== expected)
          fail($sformatf("reference write between bursts: status %s, expected %s", status_text(status), status_text(expected)));

        // strobe in the tail, with the stream held
        wait_samples(final_sample(case_bursts - 1));
        ready_mode = READY_HOLD;
        @(negedge clk);
        at_cycle(last_rx_cycle + 30);
        pulse_strobe();
        flag_expect(ST_STROBE_IGNORED, "strobe in the tail");
      end
    join
    overrun_sample = -1;

    // strobe while the first result waits, then random stalls
    while (stream_first_valid < 0 && cycle < last_rx_cycle + 20000)
      @(negedge clk);
    pulse_strobe();
    expected_flags[ST_STROBE_IGNORED] = 1'b1;
    ready_mode = READY_RANDOM;
    finish_search(done_before);
    note($sformatf("result stream stalled for %0d cycles", stall_cycles));
    if (stall_cycles < ENTRIES)
      fail($sformatf("only %0d stall cycles on the result port", stall_cycles));
    ready_mode = READY_ALWAYS;

    state_bits = state_bits & ~(32'h1 << ST_DONE_IRQ);
    command_expect(CMD_IRQ_CLEAR, current_state(), "interrupt clear");
    if (done_irq !== 1'b0)
      fail("done_irq still set after IRQ_CLEAR");
    flag_clear();
  endtask

  // ----------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------

  // Each run is a process of its own, which keeps the simulator build small
  event run_start;
  event run_done;

  function automatic bit known_test(input string name);
    case (name)
      "workload", "r1_profile", "r2_tail", "r4", "r5_core_reset", "r6_refload", "r7_arm_abort",
      "ring_regs", "resets", "flags_backpressure", "list_sat", "cordic":
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  always @(run_start) begin : model_case_runs
    string names [$];
    case (test_name)
      "r1_profile": names = '{"r1_profile", "r1_profile8"};
      "r2_tail":    names = '{"r2_tail"};
      "r4":         names = '{"r4_zero", "r4_silent", "r4_few"};
      "list_sat":   names = '{"list_ties", "sat"};
      "cordic":     names = '{"cordic_quadrants"};
      default:      names = '{};
    endcase
    if (names.size() != 0) begin
      foreach (names[index])
        run_search(names[index]);
      if (test_name == "r2_tail" && (case_bursts < 2 || case_t0[1] != final_sample(0) + 1))
        fail("case r2_tail does not place the second strobe in the tail of the first burst");
      -> run_done;
    end
  end

  always @(run_start)
    if (test_name == "workload") begin
      test_workload();
      -> run_done;
    end

  always @(run_start)
    if (test_name == "r5_core_reset") begin
      test_core_reset();
      -> run_done;
    end

  always @(run_start)
    if (test_name == "r6_refload") begin
      test_refload();
      -> run_done;
    end

  always @(run_start)
    if (test_name == "r7_arm_abort") begin
      test_arm_abort();
      -> run_done;
    end

  always @(run_start)
    if (test_name == "ring_regs") begin
      test_ring_regs();
      -> run_done;
    end

  always @(run_start)
    if (test_name == "resets") begin
      test_resets();
      -> run_done;
    end

  always @(run_start)
    if (test_name == "flags_backpressure") begin
      test_flags_backpressure();
      -> run_done;
    end

  initial begin : main
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    test_name = test;
    reset_start();
    if (known_test(test)) begin
      -> run_start;
      @(run_done);
    end else begin
      fail($sformatf("unknown test %s", test));
    end

    ring_wait(4);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
