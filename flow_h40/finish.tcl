# ----------------------------------------------------------------------
# finish.tcl
# Final database, netlist, constraints, abstract and parasitics
# ----------------------------------------------------------------------

set ::clock_tree_built 1
set start_from [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "6_1_eco"}]
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

set view_dir $build_dir/views
file mkdir $view_dir

# ----------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------

write_db  $pnr_dir/6_final.odb
write_def $pnr_dir/6_final.def

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# Filler and tap cells carry no logic and stay out of the netlist.
write_verilog -remove_cells {FILLER* TAPCELL*} $view_dir/$design_name.v

# The constraints of each mode as applied after the tree are written by
# mode_sdc.tcl, one session a mode.

write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Extraction drops the router's patches, so it comes after every write
# of the database. ASAP7 has one set of extraction rules, so the two
# corner files hold the same values.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS FF} {
  write_spef $view_dir/${design_name}_$corner.spef
}
