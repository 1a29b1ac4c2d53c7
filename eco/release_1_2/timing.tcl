# ----------------------------------------------------------------------
# timing.tcl
# Timing of the routed 1.2 change
# ----------------------------------------------------------------------

if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) "slow fast"
}
set ::clock_tree_built 1
set start_from 8_1_change
source [file join [file dirname [info script]] .. .. flow setup.tcl]
set_propagated_clock [all_clocks]

set block      [ord::get_db_block]
set report_dir [file normalize $build_dir/reports]
file mkdir $report_dir
set started [clock seconds]

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so both corners read the same
# extraction of the routed metal.
set spef $report_dir/8_2_timing_input.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

# A repair may take spare cells and wires only, so this stage repairs
# nothing: a miss stops it, and the fix goes into the change script as a
# named spare.
set hold_target 10.0
set misses {}
foreach corner $corners {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
    if {$path eq ""} {
      error "timing: no $side path at the $corner corner"
    }
    set slack [get_property $path slack]
    set check [dict get {max setup min hold} $side]
    puts [format "Worst %s slack at the %s corner: %.2f ps (%s to %s)" $check $corner $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0.0} {
      lappend misses "$check at $corner ($slack ps)"
    }
    if {$side eq "min" && $slack < $hold_target} {
      puts [format "Note: hold at the %s corner is below the %.0f ps allowance" $corner $hold_target]
    }
  }
}
report_tns

# Paths through the taken spares
foreach corner $corners {
  foreach side {max min} {
    report_checks -path_delay $side -corner $corner -through [get_pins -of_objects [get_cells spare_c0*] -filter "direction == output"] \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
}

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_db  $pnr_dir/8_2_timing.odb
write_def $pnr_dir/8_2_timing.def
puts [format "Stage 8_2_timing done after %d s" [expr {[clock seconds] - $started}]]

if {[llength $misses]} {
  error "timing: [join $misses {, }]"
}
