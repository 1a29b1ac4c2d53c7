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

# The outline was frozen at RTL freeze from the first synthesis at 53 %.
# A netlist that would now derive another height is reported, not taken.
set core_height 112.32
set core_width  [expr {2.0 * $core_height}]
if {abs($derived_height - $core_height) > 0.001} {
  puts [format "Floorplan: this netlist derives a core height of %.2f um, the frozen outline keeps %.2f um" \
    $derived_height $core_height]
}

# The die is what the parent reserves, and is 2:1 like the core: the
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

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern, expected one"
  }
  return [lindex $found 0]
}

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]

set delay_ram   [find_macro *u_delay_ram*]
set window_ram0 [find_macro *u_window_ram0*]
set window_ram1 [find_macro *u_window_ram1*]
set ref_ram     [find_macro *u_ref_ram*]

set ram64_width   [expr {[[$delay_ram getMaster] getWidth] / double($dbu)}]
set ram64_height  [expr {[[$delay_ram getMaster] getHeight] / double($dbu)}]
set ram32_width   [expr {[[$window_ram0 getMaster] getWidth] / double($dbu)}]
set channel       18.0

# Macro origins stay on the 48 nm grid of the M4 tracks that meet the
# SRAM pins, and columns on 432 nm, where sites and M5 tracks align.
# The pins of every macro lie on its west edge in R0, so MY turns them
# east. Locations are lower-left corners of the placed outline.

# Delay line flush west at mid-height, pins towards the input channel.
# The centred origin falls exactly halfway between two M4 tracks, so it
# is rounded down explicitly. Left to round(), the floating-point error
# decided, and two ways of writing the same core height put the macro
# 48 nm apart.
set delay_y [expr {$core_y0 + 0.048 * ceil(($core_height - $ram64_height) / 2.0 / 0.048 - 0.5 - 1e-6)}]
place_macro -macro_name [$delay_ram getName] -location [list $core_x0 $delay_y] -orientation MY

# Window banks back to back in the south tier, reference RAM flush north
# above them. The pins of the upper window bank and of a reference RAM
# resting on it come too close on M4, so the two tiers stand apart. The
# input channel takes 36/234 of the core width, and never less than the
# minimum gap between macros.
set sources_x [expr {$core_x0 + 0.432 * ceil(max($ram64_width + $channel, $core_width * 36.0 / 234.0) / 0.432)}]
place_macro -macro_name [$window_ram0 getName] \
  -location [list $sources_x $core_y0] -orientation R0
place_macro -macro_name [$window_ram1 getName] \
  -location [list [expr {$sources_x + $ram32_width}] $core_y0] -orientation MY
set ref_y [expr {$core_y0 + $core_height - $ram64_height}]
place_macro -macro_name [$ref_ram getName] \
  -location [list $sources_x $ref_y] -orientation MY

# Profile RAMs flush south and east as two pairs. Each pair faces its
# pins across one channel, which holds the read-modify-write logic.
set profile_width  [expr {[[[find_macro *u_profile_ram0*] getMaster] getWidth] / double($dbu)}]
set profile_height [expr {[[[find_macro *u_profile_ram0*] getMaster] getHeight] / double($dbu)}]
set profile_x [expr {$core_x1 - 4 * $profile_width - 2 * $channel}]
set profile_orient {MY R0 MY R0}
set profile_offset [list 0.0 \
  [expr {$profile_width + $channel}] \
  [expr {2 * $profile_width + $channel}] \
  [expr {3 * $profile_width + 2 * $channel}]]
foreach index {0 1 2 3} {
  place_macro -macro_name [[find_macro *u_profile_ram$index*] getName] \
    -location [list [expr {$profile_x + [lindex $profile_offset $index]}] $core_y0] \
    -orientation [lindex $profile_orient $index]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# A parent drops 2.0 in where 1.2 sits, so every signal pin takes the
# layer, shape and place that it has in the 1.2 database. The pin placer
# would order them anew from this netlist.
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
