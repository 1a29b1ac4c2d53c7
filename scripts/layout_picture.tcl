# ----------------------------------------------------------------------
# layout_picture.tcl
# Small PNG of a placed or routed layout
# ----------------------------------------------------------------------

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set def_file     $::env(LAYOUT_DEF)
set image_file   $::env(LAYOUT_PNG)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file

# The supply mesh would hide the cells, and the display controls need
# the interactive viewer, so this scratch session drops the supply
# wires before drawing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

set image_width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 1000}]
save_image -width $image_width $image_file
