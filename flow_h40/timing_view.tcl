# ----------------------------------------------------------------------
# timing_view.tcl
# Liberty timing view of the block at one corner
# ----------------------------------------------------------------------

# One corner per session: with both loaded, the fast view takes the
# slow clock-to-output delays. VIEW_CORNER is slow or fast.
set view_corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
if {$view_corner ni {slow fast}} {
  error "timing_view: VIEW_CORNER must be slow or fast, not $view_corner"
}
set ::env(CORNERS) $view_corner

# The view is written from a copy of the constraints without the
# driving cells, which would otherwise add the port driver's delay to
# every arc of the model.
set project_root [file dirname [file dirname [file normalize [info script]]]]
set build_root   [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project_root/build"}]
set source_sdc   [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$project_root/constraints/adwa_srch_func.sdc"}]
set view_dir     $build_root/views
file mkdir $view_dir $build_root/reports

set view_sdc $build_root/reports/adwa_srch_h40_undriven.sdc
set input  [open $source_sdc]
set output [open $view_sdc w]
set skipping 0
foreach line [split [read $input] \n] {
  if {$skipping || [regexp {^\s*set_driving_cell\M} $line]} {
    set skipping [regexp {\\\s*$} $line]
    continue
  }
  puts $output $line
}
close $input
close $output
set ::env(SDC_FILE) $view_sdc

set ::clock_tree_built 1
set start_from 6_final
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

set corner_tag [dict get {slow SS fast FF} $view_corner]
read_spef $view_dir/${design_name}_$corner_tag.spef

write_timing_model -library_name ${design_name}_$corner_tag \
  -cell_name $design_name $view_dir/${design_name}_$corner_tag.lib

# The model takes the area of the placed cells and macros. The parent
# reserves the whole die for the block, so the cell's area is the die's.
set lib_file $view_dir/${design_name}_$corner_tag.lib
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set channel [open $lib_file]
set text [read $channel]
close $channel
if {[regsub {(\n\s*area\s*:\s*)[0-9.eE+-]+\s*;} $text "\\1[format %.3f $die_area];" text] != 1} {
  error "timing_view: no cell area in $lib_file"
}
set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel
puts [format "Timing view: cell area set to the die, %.3f um2" $die_area]
