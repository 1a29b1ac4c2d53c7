# ----------------------------------------------------------------------
# scan_port_paths.tcl
# Paths behind the scan and res_ready port arcs
# ----------------------------------------------------------------------

# Run in OpenSTA at SS on a release's hand-off views:
#   VIEW_DIR    views folder with the netlist and the SS SPEF
#   VIEW_SDC    constraints that wrote the Liberty view (the undriven copy)
#   TRACE_OUT   file that receives the table and the path reports

foreach name {VIEW_DIR VIEW_SDC TRACE_OUT} {
  if {![info exists ::env($name)]} {
    puts "scan_port_paths: $name is not set"
    exit 2
  }
}
set view_dir     $::env(VIEW_DIR)
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set design_name  adwa_srch

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $view_dir/$design_name.v
link_design $design_name
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $view_dir/${design_name}_SS.spef

# The Liberty tables are compared at 40 ps on every input, clock
# included. The budgets and the uncertainty are taken off the traced
# ports, so each path starts or ends at the port at time zero, as the
# timing model counts it.
set_input_transition 40 [all_inputs]
set core_chains {0 1 2 3 4 5 6 7}
set_input_delay  0 -clock clk      [get_ports [lmap chain $core_chains {string cat scan_in\[$chain\]}]]
set_input_delay  0 -clock clk      [get_ports res_ready]
set_output_delay 0 -clock clk      [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
set_input_delay  0 -clock ring_clk [get_ports {scan_in[8]}]
set_output_delay 0 -clock ring_clk [get_ports {scan_out[8]}]
set_clock_uncertainty 0 [all_clocks]

# ----------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------

proc end_arrival {path} {
  get_property [lindex [get_property $path points] end] arrival
}

proc clock_arrival {pin} {
  format "%.1f/%.1f" [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

proc flop_clock {pin} {
  get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"
}

set lines {}
lappend lines [format "%-12s %-5s %-52s %9s %9s %15s" port edge "flop pin" "data ps" "arc ps" "clock ps"]
set reports {}
foreach port [get_ports {scan_in[*] res_ready}] {
  foreach edge {rise fall} {
    set path [lindex [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
      puts "scan_port_paths: no timed path from $edge of [get_full_name $port]"
      exit 1
    }
    set end_pin [get_property $path endpoint]
    set period  [get_property [get_property $path endpoint_clock] period]
    lappend lines [format "%-12s %-5s %-52s %9.1f %9.1f %15s" [get_full_name $port] $edge \
      [get_full_name $end_pin] [end_arrival $path] [expr {$period - [get_property $path slack]}] \
      [clock_arrival [flop_clock $end_pin]]]
    lappend reports [list -${edge}_from $port]
  }
}
# The setup of an input comes out as the SS view's table at 40 ps to
# within 0.2 ps. Clock to output comes out 18 to 35 ps above the view's
# table at 3 fF in both releases, which was not explained, so only the
# changes of the outputs are compared.
foreach port [get_ports {scan_out[*]}] {
  foreach edge {rise fall} {
    set path [lindex [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
      puts "scan_port_paths: no timed path to $edge of [get_full_name $port]"
      exit 1
    }
    set start_pin [get_property $path startpoint]
    set clock_pin [flop_clock $start_pin]
    set arrival   [end_arrival $path]
    lappend lines [format "%-12s %-5s %-52s %9.1f %9.1f %15s" [get_full_name $port] $edge \
      [get_full_name $start_pin] [expr {$arrival - [get_property $clock_pin arrival_max_rise]}] \
      $arrival [clock_arrival $clock_pin]]
    lappend reports [list -${edge}_to $port]
  }
}

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

set channel [open $::env(TRACE_OUT) w]
puts $channel "Scan and res_ready port paths at SS, views of $view_dir"
puts $channel ""
puts $channel [join $lines \n]
puts $channel ""
puts $channel "edge: edge at the port"
puts $channel "data: port to flop pin for an input, clock pin to port for an output"
puts $channel "arc: setup of the input as the model counts it, clock to output for an output"
puts $channel "clock: early/late arrival at the flop's clock pin"
close $channel
foreach arguments $reports {
  report_checks {*}$arguments -path_delay max -format full_clock_expanded -fields {fanout capacitance slew input_pin} \
    -digits 1 >> $::env(TRACE_OUT)
}
puts [join $lines \n]
