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
set ::env(SDC_FILE) [file normalize [file join [file dirname [info script]] .. constraints adwa_srch_$sdc_mode.sdc]]

set ::clock_tree_built 1
set start_from 6_final
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

set view_dir $build_dir/views
file mkdir $view_dir
write_sdc -no_timestamp $view_dir/${design_name}_$sdc_mode.sdc
