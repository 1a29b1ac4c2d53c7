# ----------------------------------------------------------------------
# clock_report.tcl
# Clock insertion delay, skew and slew at SS
# ----------------------------------------------------------------------

# The limit and the database come from the environment:
#   CLOCK_LIMIT_PS  insertion delay limit in ps (default 350)
#   CLOCK_STAGE     database under build/pnr (default 6_final)
#   CLOCK_FLOW_DIR  flow folder whose setup.tcl reads the design
#                   (default flow)
#   CLOCK_NAME      clock of the register skew and the macro leads
#                   (default clk)
#   CLOCK_MACROS    number of SRAM macros that CLOCK_NAME must reach
#                   (default any number above zero)
#   CLOCK_REPORT    file that receives a copy of the table, with the
#                   extracted SPEF beside it
#   CLOCK_MEAN_PS   mean register arrival of CLOCK_NAME that a parent
#                   balances to, held within CLOCK_MEAN_TOLERANCE_PS
#                   (default 20)

proc from_env {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set limit       [from_env CLOCK_LIMIT_PS 350]
set stage       [from_env CLOCK_STAGE 6_final]
set main_clock  [from_env CLOCK_NAME clk]
set macro_count [from_env CLOCK_MACROS ""]
set flow_folder [from_env CLOCK_FLOW_DIR [file join [file dirname [info script]] .. flow]]
if {![string is double -strict $limit] || $limit <= 0} {
  puts "clock_report: CLOCK_LIMIT_PS must be a positive number of ps, not '$limit'"
  exit 2
}
if {$macro_count ne "" && (![string is integer -strict $macro_count] || $macro_count < 1)} {
  puts "clock_report: CLOCK_MACROS must be a positive whole number, not '$macro_count'"
  exit 2
}
if {![file isfile [file join $flow_folder setup.tcl]]} {
  puts "clock_report: no setup.tcl in the flow folder '$flow_folder'"
  exit 2
}

# A failed run must not leave an older report behind.
if {[info exists ::env(CLOCK_REPORT)]} {
  file delete $::env(CLOCK_REPORT)
}

# The insertion delay is judged at the slow corner alone.
set ::env(CORNERS)      slow
set ::clock_tree_built  1
set start_from          $stage
source [file join $flow_folder setup.tcl]

set block [ord::get_db_block]
set clock_port [$block findBTerm $main_clock]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  puts "clock_report: the database of $stage has no port or net $main_clock"
  exit 2
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# A routed database is extracted. A placed one is estimated, which
# serves for a look at the tree before routing.
set routed [expr {[[$clock_port getNet] getWire] ne "NULL"}]
if {$routed} {
  if {[info exists ::env(CLOCK_REPORT)]} {
    set spef_file [file join [file dirname $::env(CLOCK_REPORT)] clock_report_$stage.spef]
  } else {
    set spef_file $build_dir/reports/clock_report_$stage.spef
  }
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

set main_found 0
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
  set register_arrival [dict create]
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
      dict set register_arrival [get_full_name $pin] $middle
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
  if {$clock_name eq $main_clock} {
    set main_found     1
    set main_registers $register_arrival
    set main_mean      $mean
    set main_macros    $macro_offsets
    if {[info exists ::env(CLOCK_MEAN_PS)]} {
      set tolerance [from_env CLOCK_MEAN_TOLERANCE_PS 20]
      if {abs($mean - $::env(CLOCK_MEAN_PS)) > $tolerance} {
        lappend failed [format "%s mean arrival %.1f ps is more than %.0f ps from %.1f ps" \
          $main_clock $mean $tolerance $::env(CLOCK_MEAN_PS)]
      }
    }
  }
}

# ----------------------------------------------------------------------
# Register skew
# ----------------------------------------------------------------------

if {!$main_found} {
  lappend failed "no clock $main_clock with registers in the constraints"
} else {
  set register_mid [dict values $main_registers]
  set register_early [tcl::mathfunc::min {*}$register_mid]
  set register_late  [tcl::mathfunc::max {*}$register_mid]
  lappend lines ""
  lappend lines "Register clock pins of $main_clock, macros and clock gates excluded"
  lappend lines ""
  lappend lines [format "%-10s %7s %11s %11s %9s %9s" clock sinks "earliest ps" "latest ps" "mean ps" "skew ps"]
  lappend lines [format "%-10s %7d %11.1f %11.1f %9.1f %9.1f" $main_clock [llength $register_mid] \
    $register_early $register_late $main_mean [expr {$register_late - $register_early}]]
}

# ----------------------------------------------------------------------
# Macro leads
# ----------------------------------------------------------------------

# The registers that drive a macro are found by get_fanin from each of
# its data, address, write-enable and chip-enable pins. The search runs
# back through wires and combinational arcs, buffers and delay cells
# included, and stops at timing start points: register clock pins (the
# clock-to-output arc is not crossed), input ports and the clock pins of
# other macros. Only the rising-edge registers of the clock count as
# drivers. Ports and other start points are counted but not averaged.
if {$main_found} {
  if {![llength $main_macros]} {
    lappend failed "$main_clock reaches no SRAM macro"
  } elseif {$macro_count ne "" && [llength $main_macros] != $macro_count} {
    lappend failed "$main_clock reaches [llength $main_macros] SRAM macros, not $macro_count"
  }

  lappend lines ""
  lappend lines "SRAM macros of $main_clock against the registers that drive their inputs"
  lappend lines ""
  lappend lines [format "%-44s %6s %7s %5s %9s %9s %9s %9s %9s" \
    "macro clock pin" inputs drivers other "clock ps" "mean ps" "lead ps" "first ps" "least ps"]
  foreach entry $main_macros {
    lassign $entry clock_pin macro_arrival
    set instance [get_cells -of_objects [get_pins $clock_pin]]
    set inputs {}
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {![get_property $pin is_register_clock] && ![get_property $pin is_clock]} {
        lappend inputs $pin
      }
    }
    set drivers [dict create]
    set others  [dict create]
    foreach pin $inputs {
      foreach start [get_fanin -to $pin -flat -startpoints_only] {
        set name [get_full_name $start]
        if {[dict exists $main_registers $name]} {
          dict set drivers $name [dict get $main_registers $name]
        } else {
          dict set others $name 1
        }
      }
    }
    if {![llength $inputs]} {
      lappend failed "$clock_pin has no input pins to trace"
      continue
    }
    if {![dict size $drivers]} {
      lappend failed "no register of $main_clock drives the inputs of $clock_pin"
      continue
    }
    set driver_mid   [dict values $drivers]
    set driver_mean  [expr {[tcl::mathop::+ {*}$driver_mid] / [llength $driver_mid]}]
    set driver_first [tcl::mathfunc::min {*}$driver_mid]
    lappend lines [format "%-44s %6d %7d %5d %9.1f %9.1f %9.1f %9.1f %9.1f" \
      $clock_pin [llength $inputs] [dict size $drivers] [dict size $others] $macro_arrival \
      $driver_mean [expr {$driver_mean - $macro_arrival}] \
      $driver_first [expr {$driver_first - $macro_arrival}]]
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

lappend lines ""
lappend lines "early and late: first and last rising arrival at any sink, derates included"
lappend lines "skew: spread of the early and late midpoint over all sinks"
lappend lines "macro: largest distance of an SRAM clock pin from the register mean"
lappend lines "register skew: latest less earliest midpoint over the register clock pins alone"
lappend lines "drivers: registers of $main_clock found in the fan-in of the macro inputs"
lappend lines "other: start points in that fan-in that are not such registers (ports, macros)"
lappend lines "lead: mean midpoint of the drivers less the macro clock pin midpoint"
lappend lines "first and least: earliest driver midpoint and its lead, the case for hold"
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
