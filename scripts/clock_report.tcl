# ----------------------------------------------------------------------
# clock_report.tcl
# Clock insertion delay, skew and slew at SS
# ----------------------------------------------------------------------

# The limit and the database come from the environment:
#   CLOCK_LIMIT_PS  insertion delay limit in ps (default 350)
#   CLOCK_STAGE     database under build/pnr (default 6_final)
#   CLOCK_REPORT    file that receives a copy of the table
#   CLOCK_MEAN_PS   mean register arrival of clk that a parent balances
#                   to, held within CLOCK_MEAN_TOLERANCE_PS (default 20)

set limit [expr {[info exists ::env(CLOCK_LIMIT_PS)] ? $::env(CLOCK_LIMIT_PS) : 350}]
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "6_final"}]
if {![string is double -strict $limit] || $limit <= 0} {
  puts "clock_report: CLOCK_LIMIT_PS must be a positive number of ps, not '$limit'"
  exit 2
}

# The insertion delay is judged at the slow corner alone.
set ::env(CORNERS)      slow
set ::clock_tree_built  1
set start_from          $stage
source [file join [file dirname [info script]] .. flow setup.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# A routed database is extracted. A placed one is estimated, which
# serves for a look at the tree before routing.
set routed [expr {[[[$block findBTerm clk] getNet] getWire] ne "NULL"}]
if {$routed} {
  set spef_file $build_dir/reports/clock_report_$stage.spef
  file mkdir [file dirname $spef_file]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef  $spef_file
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

# Sinks are the clock pins of the rising-edge registers and of the SRAM
# macros. Clock gates are no sinks.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock == 1"] {
      lappend macro_pins $pin
    }
  }
}
set macro_names [lmap pin $macro_pins {get_full_name $pin}]

set lines  {}
set failed {}
lappend lines [format "Clock tree at the slow corner (%s), insertion delay limit %.0f ps" \
  [expr {$routed ? "extracted" : "estimated"}] $limit]
lappend lines ""
lappend lines [format "%-10s %7s %7s %9s %9s %9s %9s %9s %9s" \
  clock sinks macros "early ps" "late ps" "mean ps" "skew ps" "macro ps" "slew ps"]

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set register_mid {}
  set all_mid      {}
  set latest       0.0
  set earliest     ""
  set slew         0.0
  set macro_offsets {}

  set sinks {}
  foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    if {[get_full_name $pin] ni $macro_names} {
      lappend sinks [list $pin register]
    }
  }
  foreach pin $macro_pins {
    if {$clock_name in [lmap found [get_property $pin clocks] {get_name $found}]} {
      lappend sinks [list $pin macro]
    }
  }

  # Late arrival against the limit; the skew goes by the midpoint of
  # early and late, as the port budgets do.
  foreach sink $sinks {
    lassign $sink pin kind
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      lappend failed "[get_full_name $pin] has no clock arrival"
      continue
    }
    set middle [expr {($late + $early) / 2.0}]
    set latest [expr {max($latest, $late)}]
    set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    lappend all_mid $middle
    if {$kind eq "register"} {
      lappend register_mid $middle
    } else {
      lappend macro_offsets [list [get_full_name $pin] $middle]
    }
  }
  if {![llength $register_mid]} {
    lappend failed "$clock_name reaches no register"
    continue
  }

  set mean [expr {[tcl::mathop::+ {*}$register_mid] / [llength $register_mid]}]
  set skew [expr {[tcl::mathfunc::max {*}$all_mid] - [tcl::mathfunc::min {*}$all_mid]}]
  set macro_worst 0.0
  foreach entry $macro_offsets {
    set macro_worst [expr {max($macro_worst, abs([lindex $entry 1] - $mean))}]
  }
  lappend lines [format "%-10s %7d %7d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" \
    $clock_name [llength $register_mid] [llength $macro_offsets] \
    $earliest $latest $mean $skew $macro_worst $slew]
  foreach entry $macro_offsets {
    lassign $entry name middle
    lappend lines [format "  %-40s %9.1f ps, %+6.1f ps from the register mean" $name $middle [expr {$middle - $mean}]]
  }

  if {$latest > $limit} {
    lappend failed [format "%s insertion delay %.1f ps is over the limit of %.0f ps" $clock_name $latest $limit]
  }
  if {$clock_name eq "clk" && [info exists ::env(CLOCK_MEAN_PS)]} {
    set tolerance [expr {[info exists ::env(CLOCK_MEAN_TOLERANCE_PS)] ? $::env(CLOCK_MEAN_TOLERANCE_PS) : 20}]
    if {abs($mean - $::env(CLOCK_MEAN_PS)) > $tolerance} {
      lappend failed [format "clk mean arrival %.1f ps is more than %.0f ps from %.1f ps" $mean $tolerance $::env(CLOCK_MEAN_PS)]
    }
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

lappend lines ""
lappend lines "early and late: first and last rising arrival at any sink, derates included"
lappend lines "skew: spread of the early and late midpoint over all sinks"
lappend lines "macro: largest distance of an SRAM clock pin from the register mean"
lappend lines ""
if {[llength $failed]} {
  foreach reason $failed {
    lappend lines "FAIL: $reason"
  }
} else {
  lappend lines "PASS"
}

set text [join $lines \n]
puts $text
if {[info exists ::env(CLOCK_REPORT)]} {
  file mkdir [file dirname $::env(CLOCK_REPORT)]
  set channel [open $::env(CLOCK_REPORT) w]
  puts $channel $text
  close $channel
}
exit [expr {[llength $failed] ? 1 : 0}]
