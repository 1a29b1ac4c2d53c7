# ----------------------------------------------------------------------
# scan_port_paths.tcl
# Paths behind the port arcs of a timing view
# ----------------------------------------------------------------------

# Run in OpenSTA on a release's hand-off views:
#   VIEW_DIR     views folder with the netlist and the corner's SPEF
#   VIEW_SDC     constraints that wrote the Liberty view (the undriven copy)
#   TRACE_OUT    file that receives the table and the path reports
#   DESIGN_NAME  top of the views (adwa_srch)
#   CORNER       SS or FF (SS)
#   TRACE_PORTS  scan for the scan ports and res_ready, all for every
#                data port and both resets (scan)

foreach name {VIEW_DIR VIEW_SDC TRACE_OUT} {
  if {![info exists ::env($name)]} {
    puts "scan_port_paths: $name is not set"
    exit 2
  }
}
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set view_dir     $::env(VIEW_DIR)
set platform_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set design_name  [setting DESIGN_NAME adwa_srch]
set corner       [setting CORNER SS]
set trace_ports  [setting TRACE_PORTS scan]
if {$corner ni {SS FF}} {
  puts "scan_port_paths: CORNER must be SS or FF, not '$corner'"
  exit 2
}
if {$trace_ports ni {scan all}} {
  puts "scan_port_paths: TRACE_PORTS must be scan or all, not '$trace_ports'"
  exit 2
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $view_dir/$design_name.v
link_design $design_name
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $view_dir/${design_name}_${corner}.spef

# ----------------------------------------------------------------------
# Traced ports
# ----------------------------------------------------------------------

# The Liberty tables are compared at 40 ps on every input, clock
# included. The budgets and the uncertainty are taken off the traced
# ports, so each path starts or ends at the port at time zero, as the
# timing model counts it. Chain 8 and the ring run on ring_clk.
set_input_transition 40 [all_inputs]
if {$trace_ports eq "scan"} {
  set inputs  [get_ports {scan_in[*] res_ready}]
  set outputs [get_ports {scan_out[*]}]
  set resets  {}
} else {
  set inputs  [get_ports {rx_* tmr_* res_ready ring_in_* scan_in[*]}]
  set outputs [get_ports {res_valid res_last res_energy* res_hyp* res_offset* res_angle* done_irq ring_out_* scan_out[*]}]
  set resets  [get_ports {rst_n ring_rst_n}]
}

proc port_clock {port} {
  if {[string match ring_* [get_full_name $port]] || [get_full_name $port] in {scan_in[8] scan_out[8]}} {
    return ring_clk
  }
  return clk
}
foreach port $inputs {
  set_input_delay 0 -clock [port_clock $port] $port
}
foreach port $outputs {
  set_output_delay 0 -clock [port_clock $port] $port
}
set_clock_uncertainty 0 [all_clocks]

# ----------------------------------------------------------------------
# Path tracing
# ----------------------------------------------------------------------

proc clock_arrival {pin} {
  format "%.1f/%.1f" [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

proc flop_clock {pin} {
  get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"
}

# Arrival at the path end, and the cells between the port and the flop as
# instance:master in path order
proc path_summary {path skip} {
  set points [get_property $path points]
  set arrival [get_property [lindex $points end] arrival]
  set cells {}
  foreach point $points {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set instance [$pin instance]
    set cell [get_full_name $instance]:[get_property $instance ref_name]
    if {[get_full_name $instance] eq $skip || $cell in $cells} {
      continue
    }
    lappend cells $cell
  }
  list $arrival [expr {[llength $cells] ? [join $cells ,] : "-"}]
}

set row_format "%-18s %-5s %-6s %-8s %-60s %9s %9s %15s  %s"
set lines {}
lappend lines [format $row_format port edge check clock "flop pin" "data ps" "arc ps" "clock ps" cells]
set reports {}

# The worst path to each capture clock. A clock arrival query searches
# again and frees the paths, so every path is read before the first query.
proc trace_input {port edge side check} {
  global lines reports row_format
  set clocks {}
  set found {}
  foreach path [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 50 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    if {[get_full_name $clock] in $clocks} {
      continue
    }
    lappend clocks [get_full_name $clock]
    set end_pin [get_property $path endpoint]
    # Setup counts from the capture edge and hold from the launch edge, so
    # each arc is what the port must meet at the pin.
    if {$side eq "max"} {
      set arc [expr {[get_property $clock period] - [get_property $path slack]}]
    } else {
      set arc [expr {-[get_property $path slack]}]
    }
    lappend found [list [get_full_name $clock] $end_pin $arc {*}[path_summary $path [get_full_name [get_cells -of_objects $end_pin]]]]
  }
  foreach entry $found {
    lassign $entry clock end_pin arc arrival cells
    lappend lines [format $row_format [get_full_name $port] $edge $check $clock [get_full_name $end_pin] \
      [format %.1f $arrival] [format %.1f $arc] [clock_arrival [flop_clock $end_pin]] $cells]
    if {$side eq "max"} {
      lappend reports [list -${edge}_from $port -to $end_pin]
    }
  }
  llength $found
}

foreach port $inputs {
  foreach edge {rise fall} {
    foreach {side check} {max setup min hold} {
      if {![trace_input $port $edge $side $check]} {
        puts "scan_port_paths: no timed $check path from $edge of [get_full_name $port]"
        exit 1
      }
    }
  }
}

# The resets are bounded by a maximum delay and have no hold check.
foreach port $resets {
  foreach edge {rise fall} {
    trace_input $port $edge max setup
  }
}

# Clock to output carries the derate here, which the view's tables leave
# to the parent, and the tables are compared at 3 fF without the pin's
# own capacitance, so only the changes of the outputs are compared.
foreach port $outputs {
  foreach edge {rise fall} {
    foreach {side check} {max late min early} {
      set path [lindex [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1] 0]
      if {$path eq ""} {
        puts "scan_port_paths: no timed $check path to $edge of [get_full_name $port]"
        exit 1
      }
      set start_pin [get_property $path startpoint]
      set clock [get_full_name [get_property $path startpoint_clock]]
      lassign [path_summary $path [get_full_name [get_cells -of_objects $start_pin]]] arrival cells
      set clock_pin [flop_clock $start_pin]
      set clock_time [get_property $clock_pin [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
      lappend lines [format $row_format [get_full_name $port] $edge $check $clock [get_full_name $start_pin] \
        [format %.1f [expr {$arrival - $clock_time}]] [format %.1f $arrival] [clock_arrival $clock_pin] $cells]
      if {$side eq "max"} {
        lappend reports [list -${edge}_to $port]
      }
    }
  }
}

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

set channel [open $::env(TRACE_OUT) w]
puts $channel "Port paths at $corner, views of $view_dir"
puts $channel ""
puts $channel [join $lines \n]
puts $channel ""
puts $channel "edge: edge at the port"
puts $channel "check: setup or hold of an input, late or early clock to output of an output"
puts $channel "clock: clock of the flop"
puts $channel "data: port to flop pin for an input, clock pin to port for an output"
puts $channel "arc: setup or hold of the input as the model counts it, clock to output for an output"
puts $channel "clock ps: early/late arrival at the flop's clock pin"
puts $channel "cells: instance:master from the port to the flop, or from the flop to the port"
close $channel
foreach arguments $reports {
  report_checks {*}$arguments -path_delay max -format full_clock_expanded -fields {fanout capacitance slew input_pin} \
    -digits 1 >> $::env(TRACE_OUT)
}
puts [join $lines \n]
