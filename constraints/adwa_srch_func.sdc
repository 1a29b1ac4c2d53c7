# ----------------------------------------------------------------------
# adwa_srch_func.sdc
# Functional mode constraints of the searcher
# ----------------------------------------------------------------------

# Units are those of the ASAP7 Liberty files: ps and fF.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk      -period  1017 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk ring_clk}]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional capture: scan muxes, clock-gate test enables and SRAM enable gating held in mission mode
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

# Timing views are written from a copy of this file without the set_driving_cell lines.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 3 [all_outputs]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the margin of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# Samples and window strobe
set sample_inputs [get_ports {rx_valid rx_ant0_i* rx_ant0_q* rx_ant1_i* rx_ant1_q* tmr_win_start}]
set_input_delay {*}$core_outside -max 460 $sample_inputs
set_input_delay {*}$core_outside -min   0 $sample_inputs

# Result stream and interrupt
set result_inputs  [get_ports res_ready]
set result_outputs [get_ports {res_valid res_last res_energy* res_hyp* res_offset* res_angle* done_irq}]
set_input_delay  {*}$core_outside -max 510 $result_inputs
set_input_delay  {*}$core_outside -min   0 $result_inputs
set_output_delay {*}$core_outside -max 510 $result_outputs
set_output_delay {*}$core_outside -min   0 $result_outputs

# ----------------------------------------------------------------------
# Ring clock interfaces
# ----------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min    0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min    0 $ring_outputs

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# The chains carry no data in this mode, but their ends are live wires, so they get the budgets of
# the neighbouring interfaces on the clock of their chain: chains 0 to 7 on clk, chain 8 on ring_clk.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max  460 $core_scan_inputs
set_input_delay  {*}$core_outside -min    0 $core_scan_inputs
set_output_delay {*}$core_outside -max  510 $core_scan_outputs
set_output_delay {*}$core_outside -min    0 $core_scan_outputs

set_input_delay  {*}$ring_outside -max 4000 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_outside -min    0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min    0 [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Both resets assert asynchronously and release through a two-flop synchronizer, so only the wire is bounded.
set_max_delay 1017 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

# Every crossing is bounded to one core period, which keeps each held word ahead of its synchronized qualifier.
set crossing_bound 1017

# Ring to core request level, into the request synchronizer
set request_from [get_cells {u_cmd_ring.req$*}]
set request_to   [get_cells {u_cmd_core.u_req_sync.stage1*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $request_from -to $request_to
set_false_path -hold -from $request_from -to $request_to

# Ring to core command code and payload, held until ack falls and sampled behind the synchronized request
set payload_from [get_cells {u_cmd_ring.req_code* u_reg_bank.cmd_payload*}]
set payload_to   [get_cells {u_cmd_core.cmd_code* u_cmd_core.cmd_payload*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $payload_from -to $payload_to
set_false_path -hold -from $payload_from -to $payload_to

# Core to ring acknowledge level, into the acknowledge synchronizer
set ack_from [get_cells {u_cmd_core.ack$*}]
set ack_to   [get_cells {u_cmd_ring.u_ack_sync.stage1*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $ack_from -to $ack_to
set_false_path -hold -from $ack_from -to $ack_to

# Core to ring status word, held from before ack rises and loaded into the shadow behind the synchronized ack
set status_from [get_cells {u_cmd_core.status_held*}]
set status_to   [get_cells {u_reg_bank.shadow*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $status_from -to $status_to
set_false_path -hold -from $status_from -to $status_to
