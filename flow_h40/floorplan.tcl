# ----------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, pins and tap cells
# ----------------------------------------------------------------------

set start_from ""
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Every DFFHQNx flop becomes its SDFHx twin after the floorplan, so the
# outline counts the twin's area.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x\d)} [$master getName] {SDFH\1} twin_name]} {
    set master [[ord::get_db] findMaster $twin_name]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core is twice as wide as it is tall. Its height is a whole number
# of 16-row groups (4.32 um, a multiple of both the 0.27 um row and the
# 48 nm M4 pitch), so that a macro flush with the north edge has its pins
# on the M4 grid, like one flush with the south edge.
set utilization 0.53
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set step        4.32
set derived_height [expr {$step * round(sqrt($core_target / 2.0) / $step)}]

# The outline was frozen from the derivative's first synthesis at 53 %.
# A netlist that would now derive another height is reported, not taken.
set core_height 125.28
set core_width  [expr {2.0 * $core_height}]
if {abs($derived_height - $core_height) > 0.001} {
  puts [format "Floorplan: this netlist derives a core height of %.2f um, the frozen outline keeps %.2f um" \
    $derived_height $core_height]
}

# The die is what the parent reserves, and is 2:1 like the core. The
# margins are twice as wide east and west (4.32 um) as north and south
# (2.16 um). They leave room for pin wires around the outer macros, and
# 4.32 um is a whole number of sites (0.054 um) and of macro columns
# (0.432 um).
set margin_x 4.32
set margin_y 2.16
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f %%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

proc find_macro {label} {
  set pattern "[dict get $::macro_wrappers $label].*"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern ($label), expected one"
  }
  return [lindex $found 0]
}

proc macro_size {label} {
  set master [[find_macro $label] getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc place_ram {label x y orientation} {
  place_macro -macro_name [[find_macro $label] getName] -location [list $x $y] -orientation $orientation
}

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]

lassign [macro_size DLY]  ram64_width ram64_height
lassign [macro_size WIN0] ram32_width ram32_height
lassign [macro_size PRF0] profile_width profile_height
set channel 18.0

# Macro origins stay on the 48 nm grid of the M4 tracks that meet the
# SRAM pins, and the west columns on 432 nm, where sites and M5 tracks
# align. The pins of every macro lie on its west edge in R0, so MY turns
# them east. Locations are lower-left corners of the placed outline.

# Delay line flush west at mid-height, pins towards the input channel.
# The centred origin falls exactly halfway between two M4 tracks, so it
# is rounded down explicitly. Left to round(), the floating-point error
# decided, and two ways of writing the same core height put the macro
# 48 nm apart.
set delay_y [expr {$core_y0 + 0.048 * ceil(($core_height - $ram64_height) / 2.0 / 0.048 - 0.5 - 1e-6)}]
place_ram DLY $core_x0 $delay_y MY

# Window banks back to back in the south tier, the two reference RAMs
# back to back and flush north above them. The pins of the upper window
# bank and of a reference RAM resting on it come too close on M4, so the
# two tiers stand apart. The input channel keeps the 18 um minimum
# rounded up to a column, as in 2.0. The front logic does not grow, so
# 2.0's rule of 36/234 of the core width is not carried over.
set sources_x [expr {$core_x0 + 0.432 * ceil(($ram64_width + $channel) / 0.432)}]
set ref_y     [expr {$core_y0 + $core_height - $ram64_height}]
place_ram WIN0 $sources_x $core_y0 R0
place_ram WIN1 [expr {$sources_x + $ram32_width}] $core_y0 MY
place_ram REFX $sources_x $ref_y R0
place_ram REF  [expr {$sources_x + $ram32_width}] $ref_y MY

# Profile RAMs flush south and east. PRF0 faces west to the energy unit,
# and PRF1 and PRF2, PRF3 and PRF4 face their pins across one channel
# each, which holds their read-modify-write logic.
set profile_x [expr {$core_x1 - 5 * $profile_width - 2 * $channel}]
foreach {label offset orientation} [list \
    PRF0 0.0                                          R0 \
    PRF1 $profile_width                               MY \
    PRF2 [expr {2 * $profile_width + $channel}]       R0 \
    PRF3 [expr {3 * $profile_width + $channel}]       MY \
    PRF4 [expr {4 * $profile_width + 2 * $channel}]   R0] {
  place_ram $label [expr {$profile_x + $offset}] $core_y0 $orientation
}

foreach label [dict keys $macro_wrappers] {
  set inst [find_macro $label]
  lassign [$inst getLocation] x y
  puts [format "Macro %-5s %-40s %-4s %8.3f %8.3f" $label [$inst getName] [$inst getOrient] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Every signal pin keeps the layer, shape and order along its edge that
# it has in 2.0, moved with the part of the floorplan that it serves.
# The pin placer would order them anew from this netlist.
source $flow_dir/pins.tcl

# ----------------------------------------------------------------------
# Tap cells
# ----------------------------------------------------------------------

# Rows are cut 1.62 um beside and 1.08 um above and below each macro,
# so an 18 um channel keeps rows of 14.76 um. Taps stand every 20 um in
# a checkerboard, and every row segment ends in a tap.
tapcell -distance 20 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.62 \
  -halo_width_y 1.08

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

report_design_area
write_db  $pnr_dir/1_floorplan.odb
write_def $pnr_dir/1_floorplan.def
