# ----------------------------------------------------------------------
# synth.tcl
# Searcher synthesis with gatesyn at the slow corner
# ----------------------------------------------------------------------

# gatesyn tools/synth.tcl OUT_DIR THREADS SDC RTL_FILES..
lassign $argv out_dir threads sdc_file
set rtl_files [lrange $argv 3 end]

# SYNTH_TOP names a derivative's top module
set top [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : "adwa_srch"}]

file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# The first file sets the units (ps, fF). LVT and RVT come first, SLVT is
# read too but priced as the leakiest twin, and the SRAM views come last.
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram_256x128.lib

# Flops must map to DFFHQNx*, whose SDFHx* twins the scan swap puts in:
# DFFHQx4, the falling-edge flops and the latches have no such twin.
# Scan flops and clock gates come only from the flow and the RTL wrappers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHLx* DLLx*}

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

# Registers keep their RTL names and are neither joined nor inverted, so
# that the sign-off equivalence and the SDC find them in every netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells stay grouped by unit for the reports, and logic is still optimised
# across the units. The netlist is written flat.
set_keep_hierarchy -all -across

read_rtl -top $top $rtl_files
link_design

# The SDC names registers as the flat netlist does (u_unit.u_block.q), so
# here, with the units kept, the levels are joined by a slash instead.
set sdc_in [open $sdc_file]
set sdc_text [read $sdc_in]
close $sdc_in
regsub -all {\m(u_[A-Za-z0-9_]+)\.} $sdc_text {\1/} sdc_text
set sdc_out [open $out_dir/$top.sdc w]
puts -nonewline $sdc_out $sdc_text
close $sdc_out
read_sdc -read_dir /opt/signoff $out_dir/$top.sdc

# Clock gates with a constant enable would otherwise be dropped.
set_dont_touch [get_cells -hierarchical *u_icg]

# The four broadcast copies of each lane group feed their own lanes only.
set_dont_touch [get_cells -hierarchical g_group*bcast_*]

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_results                   > $out_dir/results.txt
report_cell_usage                > $out_dir/cells.txt
report_cell_usage -flat          > $out_dir/cells_flat.txt
report_estimate                  > $out_dir/estimate.txt
report_checks -path_count 10 -group_path_count 10 > $out_dir/paths.txt

# Cells, registers, area and SLVT by unit (u_front.u_cordic, u_reg_bank, ..)
set cell_count 0
set slvt_count 0
set unit_cells     {}
set unit_registers {}
set unit_slvt      {}
set unit_area      {}
foreach cell [get_cells *] {
  set levels [split [get_full_name $cell] {/.}]
  set unit top
  if {[string match u_* [lindex $levels 0]] && [llength $levels] > 1} {
    set unit [lindex $levels 0]
    if {[lindex $levels 0] in {u_front u_back} && [string match u_* [lindex $levels 1]] && [llength $levels] > 2} {
      append unit . [lindex $levels 1]
    }
  }
  set ref_name [get_property $cell ref_name]
  if {[string match fakeram* $ref_name]} {
    set unit macros
  }
  dict incr unit_cells $unit
  dict incr unit_registers $unit [string match DFF* $ref_name]
  dict incr unit_slvt $unit [string match *_SL $ref_name]
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + [get_property $cell area]}]
  incr cell_count
  incr slvt_count [string match *_SL $ref_name]
}

set units [open $out_dir/units.txt w]
puts $units [format "%-24s %8s %9s %10s %6s" unit cells registers area_um2 slvt_%]
foreach unit [lsort [dict keys $unit_cells]] {
  set cells [dict get $unit_cells $unit]
  puts $units [format "%-24s %8d %9d %10.1f %6.1f" $unit $cells [dict get $unit_registers $unit] \
                 [dict get $unit_area $unit] [expr {100.0 * [dict get $unit_slvt $unit] / $cells}]]
}
close $units
set slvt_pct [expr {100.0 * $slvt_count / $cell_count}]
set summary [open $out_dir/vt.txt w]
puts $summary [format "cells %d slvt %d slvt_pct %.1f" $cell_count $slvt_count $slvt_pct]
close $summary
if {$slvt_pct > 25.0} {
  puts stderr [format "SLVT cells are %.1f %% of %d, over the 25 %% limit" $slvt_pct $cell_count]
  exit 1
}
