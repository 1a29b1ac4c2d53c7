# ----------------------------------------------------------------------
# mode_sdc.tcl
# Constraints of one mode as applied after the clock tree
# ----------------------------------------------------------------------

# SDC_MODE is func or shift. Each mode is written in a session of its
# own, so that no constraint of the other mode is left over. The port
# delays are written as the constraints compute them from the propagated
# clock, so they count from the mean register arrival of the final tree.
set sdc_mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "func"}]
if {$sdc_mode ni {func shift}} {
  error "mode_sdc: SDC_MODE must be func or shift, not $sdc_mode"
}
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : [file join [file dirname [info script]] .. constraints]}]
set ::env(SDC_FILE) [file normalize [file join $sdc_dir adwa_srch_$sdc_mode.sdc]]

set ::clock_tree_built 1
set start_from 6_final
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Shift: scan_en held on its loads
# ----------------------------------------------------------------------

# OpenSTA drops an ICG's unconditional CLK to GCLK arc, the only one with
# a rising edge, once constants make one of its conditional arcs true, as
# scan_en at 1 on SE does. Held at the port, scan_en would leave the
# registers behind the clock gates unclocked in a parent's timing, so the
# view holds it on the loads of its buffer tree, off the paths to the
# gates' SE pins. Those pins stay free and get the shift budget of a core
# input, because a free pin without a clocked arrival is an unconstrained
# endpoint.
if {$sdc_mode eq "shift"} {
  set enable_port [get_ports scan_en]

  # Same reference as the core inputs, taken while the port is still held
  set core_outside [at_mean_arrival clk]

  # Buffer tree, with the value of each net in shift
  set root [get_nets scan_en]
  set value [dict create $root 1]
  set upstream {}
  set loads {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[$pin is_top_level_port]} {
        continue
      }
      dict lappend loads $net $pin
      set cell [get_lib_cells -of_objects [$pin instance]]
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        continue
      }
      set out [get_nets -of_objects [get_pins -of_objects [$pin instance] -filter "direction == output"]]
      set level [dict get $value $net]
      dict set value $out [expr {[get_property $cell is_inverter] ? !$level : $level}]
      dict set upstream $out $net
      lappend queue $out
    }
  }

  # Clock-gate SE pins and the tree nets that lead to them
  set gate_pins {}
  set gate_paths [dict create $root 1]
  dict for {net pins} $loads {
    foreach pin $pins {
      if {[string match ICG* [get_property [$pin instance] ref_name]]} {
        lappend gate_pins $pin
        for {set path $net} {$path ne $root} {set path [dict get $upstream $path]} {
          dict set gate_paths $path 1
        }
      }
    }
  }

  # Every other load of those nets is held at its shift value.
  set held {0 {} 1 {}}
  foreach net [dict keys $gate_paths] {
    foreach pin [dict get $loads $net] {
      if {$pin in $gate_pins} {
        continue
      }
      set out [get_nets -quiet -of_objects [get_pins -of_objects [$pin instance] -filter "direction == output"]]
      if {[llength $out] == 1 && [dict exists $gate_paths $out]} {
        continue
      }
      dict lappend held [dict get $value $net] $pin
    }
  }
  puts "mode_sdc: scan_en held on [llength [concat {*}[dict values $held]]] pins, [llength $gate_pins] clock-gate SE pins free"

  unset_case_analysis $enable_port
  dict for {level pins} $held {
    if {[llength $pins]} {
      set_case_analysis $level $pins
    }
  }
  set_input_delay {*}$core_outside -max 4000 $enable_port
  set_input_delay {*}$core_outside -min    0 $enable_port
}

set view_dir $build_dir/views
file mkdir $view_dir
write_sdc -no_timestamp $view_dir/${design_name}_$sdc_mode.sdc
