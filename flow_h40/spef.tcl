# ----------------------------------------------------------------------
# spef.tcl
# Hand-off parasitics extracted from the final DEF
# ----------------------------------------------------------------------

# The router's own extraction reads 10.6 % more capacitance than the
# sign-off extraction from the same rules, so the shipped SPEF is
# extracted here from the final DEF, with the kit's via resistances.
set project_dir  [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set build_dir    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project_dir/build"}]
set design_name  adwa_srch_h40

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $build_dir/pnr/6_final.def

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------

# The technology LEF has no via resistance, and the extractor does not
# take set_layer_rc -via. These are the kit's values in ohms a cut.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ASAP7 has one set of extraction rules, so the two corner files hold
# the same values.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS FF} {
  write_spef $build_dir/views/${design_name}_$corner.spef
}
