# ----------------------------------------------------------------------
# place.tcl
# Global placement, scan chains, repair and legalization
# ----------------------------------------------------------------------

set start_from 2_2_pdn
source [file join [file dirname [info script]] setup.tcl]

set started [clock seconds]
proc stage_done {name} {
  global pnr_dir started
  write_db  $pnr_dir/$name.odb
  write_def $pnr_dir/$name.def
  puts [format "Stage %s done after %d s" $name [expr {[clock seconds] - $started}]]
}

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

# The cells fill about 40 % of the core that the macros leave free, so
# a target density of 0.6 keeps each unit together without crowding the
# macro channels.
global_placement -timing_driven -routability_driven -density 0.60 \
  -pad_left 1 -pad_right 1
stage_done 3_1_global

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

source $flow_dir/scan_stitch.tcl
stage_done 3_2_scan

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

estimate_parasitics -placement

# Port buffering and repair leave a port under case analysis alone, so
# scan enable is freed while it gets its buffer and tree, and is held
# again for timing repair.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup
stage_done 3_3_repair

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------

detailed_placement
improve_placement
check_placement

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded

# SLVT is capped at a quarter of the cells, taps not counted.
set threshold_count [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TAPCELL* $master] && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> threshold]} {
    dict incr threshold_count $threshold
  }
}
set cell_count [tcl::mathop::+ {*}[dict values $threshold_count]]
dict for {threshold count} $threshold_count {
  puts [format "Threshold %-2s %6d cells %5.1f %%" $threshold $count [expr {100.0 * $count / $cell_count}]]
}

stage_done 3_place
