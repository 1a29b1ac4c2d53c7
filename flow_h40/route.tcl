# ----------------------------------------------------------------------
# route.tcl
# Global and detailed routing, then filler cells
# ----------------------------------------------------------------------

if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) "slow fast"
}

set ::clock_tree_built 1
set start_from 4_cts
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

set report_dir [file normalize $build_dir/reports]
file mkdir $report_dir
set started [clock seconds]

proc stage_done {name} {
  global pnr_dir started
  write_db  $pnr_dir/$name.odb
  write_def $pnr_dir/$name.def
  puts [format "Stage %s done after %d s" $name [expr {[clock seconds] - $started}]]
}

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# A quarter of every routing layer is held back for the detailed router,
# as on the stock platform.
set_global_routing_layer_adjustment M2-M7 0.25

# Any overflow left after the congestion rounds stops the flow here.
set congestion_file $report_dir/5_1_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_file -verbose} message]} {
  error "route: global route ends with overflow, see $congestion_file ($message)"
}

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------

# Hold is repaired once, in the ECO stage on extracted wires. Estimates
# from global routes put hold buffers on paths that extraction clears.
set setup_margin 10

global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
if {[catch {global_route -end_incremental -congestion_report_file $congestion_file} message]} {
  error "route: repair leaves overflow, see $congestion_file ($message)"
}

estimate_parasitics -global_routing
foreach corner $corners {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
    set slack [expr {$path eq "" ? "none" : [format %.2f [get_property $path slack]]}]
    puts [format "Worst %s slack at the %s corner: %s ps" [dict get {max setup min hold} $side] $corner $slack]
  }
}
report_tns
stage_done 5_1_grt

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

set drc_file $report_dir/5_2_route_drc.rpt
detailed_route \
  -output_drc           $drc_file \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -droute_end_iter      64 \
  -verbose              1

# The ASAP7 technology LEF holds no antenna rules, and the check only
# runs where a routing layer has them.
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer hasDefaultAntennaRule]} {
    set antenna_rules 1
  }
}
set antenna_nets 0
if {$antenna_rules} {
  set antenna_nets [check_antennas -report_file $report_dir/5_2_antenna.rpt]
} else {
  puts "Antenna check: the technology has no antenna rules"
}

set violations 0
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $channel
}
puts "Detailed route: $violations violations, $antenna_nets antenna nets"
stage_done 5_2_route

# ROUTE_ALLOW_DRC=1 carries a faulty route on to the later stages, so
# that sign-off can show its faults.
if {$violations || $antenna_nets} {
  set message "route: $violations routing violations and $antenna_nets antenna nets left, see $drc_file"
  if {[info exists ::env(ROUTE_ALLOW_DRC)] && $::env(ROUTE_ALLOW_DRC)} {
    puts "WARNING $message"
  } else {
    error $message
  }
}

# ----------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------

# Each threshold flavour has its own implant layer, so a row segment
# takes the filler of its neighbours' flavour. All three are offered.
filler_placement FILLER*
global_connect
check_placement

# Threshold voltage mix, for the SLVT cap
set vt_count [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
  }
}
set logic_cells [tcl::mathop::+ {*}[dict values $vt_count]]
dict for {vt count} $vt_count {
  puts [format "Vt %-2s %7d cells %5.1f %%" $vt $count [expr {100.0 * $count / $logic_cells}]]
}

stage_done 5_3_fill
