# ----------------------------------------------------------------------
# spare_cells.tcl
# Spare-cell clusters placed into the routed layout
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Cluster plan
# ----------------------------------------------------------------------

# 24 clusters of 16 cells give 384 spares, as many as in 2.0. A grid over
# the core takes the clusters whose points clear the macros, and the
# others go to the control logic.
set cluster_count 24
set grid_columns  8
set grid_rows     3

# Every cell of a cluster must sit within reach of its centre (um).
set reach 10.0

set control_units {u_search_ctrl u_cmd_core u_cmd_ring u_reg_bank u_ring_node}

# SDFHx1 is every flop of the block after the scan swap, so a spare flop
# taken into use can join a chain and the block keeps full scan. ASAP7
# has no two-input mux cell, so AO22x1 is the mux, with one of the
# cluster's inverters on the select.
set spare_kinds {
  flop   SDFHx1_ASAP7_75t_R   2
  nand2  NAND2x1_ASAP7_75t_R  2
  nor2   NOR2x1_ASAP7_75t_R   2
  aoi21  AOI21x1_ASAP7_75t_R  1
  oai21  OAI21x1_ASAP7_75t_R  1
  aoi22  AOI22x1_ASAP7_75t_R  1
  oai22  OAI22x1_ASAP7_75t_R  1
  mux    AO22x1_ASAP7_75t_R   1
  inv    INVx2_ASAP7_75t_R    2
  buf    BUFx4_ASAP7_75t_R    1
}
set tie_kinds {
  tielo  TIELOx1_ASAP7_75t_R
  tiehi  TIEHIx1_ASAP7_75t_R
}

# Inputs of the NAND and OAI spares are tied high and all others low,
# so both tie cells have loads. The flop's clock is tied low like its
# other inputs, so a spare flop loads no clock tree and leaves no
# unconstrained endpoint.
set tied_high {nand2 oai21 oai22}

# ----------------------------------------------------------------------
# Rows and free sites
# ----------------------------------------------------------------------

set core       [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set x_end [expr {$x + [$row getSiteCount] * [$row getSpacing]}]
  dict lappend rows $y [list $x $x_end [$row getSpacing] [$row getOrient]]
}
set row_base [lindex [lsort -integer [dict keys $rows]] 0]

proc mark_taken {taken_name row_base row_height x0 y0 x1 y1} {
  upvar 1 $taken_name taken
  set first [expr {$row_base + (($y0 - $row_base) / $row_height) * $row_height}]
  for {set y $first} {$y < $y1} {incr y $row_height} {
    dict lappend taken $y [list $x0 $x1]
  }
}

# Every placed cell, the taps included, every macro with its halo and
# every placement blockage take their sites. Fillers were removed before.
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lassign [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
                  [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]] x0 y0 x1 y1
  }
  mark_taken taken $row_base $row_height $x0 $y0 $x1 $y1
}
set blockage_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  mark_taken taken $row_base $row_height {*}[lindex $blockage_boxes end]
}

# Free gaps of each row, sorted by their start, with the site origin,
# pitch and orientation of their row segment
set gaps {}
dict for {y segments} $rows {
  set merged {}
  if {[dict exists $taken $y]} {
    foreach interval [lsort -integer -index 0 [dict get $taken $y]] {
      lassign $interval x0 x1
      if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
      } else {
        lappend merged [list $x0 $x1]
      }
    }
  }
  set row_gaps {}
  foreach segment $segments {
    lassign $segment start end pitch orient
    set free_from $start
    foreach interval [concat $merged [list [list $end $end]]] {
      lassign $interval x0 x1
      if {$x1 <= $free_from} {
        continue
      }
      set free_to [expr {min($x0, $end)}]
      if {$free_to > $free_from} {
        lappend row_gaps [list $free_from $free_to $start $pitch $orient]
      }
      set free_from [expr {max($free_from, $x1)}]
      if {$free_from >= $end} {
        break
      }
    }
  }
  dict set gaps $y [lsort -integer -index 0 $row_gaps]
}

# Nearest legal site for a cell of the given width, as x, y, orientation
# and distance in um from the centre, or an empty list when none lies
# within reach.
proc nearest_site {gaps row_height dbu width centre_x centre_y reach} {
  set reach_dbu [expr {$reach * $dbu}]
  set best {}
  set best_distance [expr {$reach_dbu + 1.0}]
  dict for {y row_gaps} $gaps {
    set offset_y [expr {$y + $row_height / 2.0 - $centre_y}]
    if {abs($offset_y) > $reach_dbu} {
      continue
    }
    set from [lsearch -sorted -integer -index 0 -bisect $row_gaps [expr {int($centre_x - $reach_dbu)}]]
    for {set index [expr {max($from, 0)}]} {$index < [llength $row_gaps]} {incr index} {
      lassign [lindex $row_gaps $index] gap_start gap_end origin pitch orient
      if {$gap_start > $centre_x + $reach_dbu} {
        break
      }
      set low  [expr {$origin + int(ceil(double($gap_start - $origin) / $pitch)) * $pitch}]
      set high [expr {$origin + int(floor(double($gap_end - $width - $origin) / $pitch)) * $pitch}]
      if {$low > $high} {
        continue
      }
      set x [expr {$origin + round(($centre_x - $width / 2.0 - $origin) / $pitch) * $pitch}]
      set x [expr {min(max($x, $low), $high)}]
      set distance [expr {hypot($x + $width / 2.0 - $centre_x, $offset_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x $y $orient [expr {$distance / $dbu}]]
      }
    }
  }
  return $best
}

proc take_site {gaps_name y x width} {
  upvar 1 $gaps_name gaps
  set row_gaps [dict get $gaps $y]
  set index [lsearch -sorted -integer -index 0 -bisect $row_gaps $x]
  lassign [lindex $row_gaps $index] gap_start gap_end origin pitch orient
  set pieces {}
  if {$x > $gap_start} {
    lappend pieces [list $gap_start $x $origin $pitch $orient]
  }
  if {$x + $width < $gap_end} {
    lappend pieces [list [expr {$x + $width}] $gap_end $origin $pitch $orient]
  }
  dict set gaps $y [lreplace $row_gaps $index $index {*}$pieces]
}

proc on_row {rows row_height x y} {
  dict for {row_y segments} $rows {
    if {$y >= $row_y && $y < $row_y + $row_height} {
      foreach segment $segments {
        if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
          return 1
        }
      }
    }
  }
  return 0
}

# ----------------------------------------------------------------------
# Cluster centres
# ----------------------------------------------------------------------

# Regular grid, keeping each point that lies on a row and outside every
# blockage. The rows stop at the macros' halos.
set grid_centres {}
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {round([$core xMin] + $core_width * ($column + 0.5) / $grid_columns)}]
    set y [expr {round([$core yMin] + $core_height * ($row_index + 0.5) / $grid_rows)}]
    if {![on_row $rows $row_height $x $y]} {
      continue
    }
    set blocked 0
    foreach box $blockage_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend grid_centres [list $x $y]
    }
  }
}
set control_count [expr {$cluster_count - [llength $grid_centres]}]
if {$control_count < 1} {
  error "spare cells: the grid gives [llength $grid_centres] clusters, which leaves none of $cluster_count for the control logic"
}

# Control logic: k-means on the cell centres of the control units,
# started from points spread evenly along x.
set control_points {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach unit $control_units {
    if {[string match ${unit}* $name]} {
      set box [$inst getBBox]
      lappend control_points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                                   [expr {([$box yMin] + [$box yMax]) / 2.0}] $unit]
      break
    }
  }
}

# A control cell with fewer than 25 others within 10 um is a stray among
# the datapath, which would draw a cluster of its own.
set radius [expr {10.0 * $dbu}]
set dense_points {}
foreach point $control_points {
  lassign $point x y
  set neighbours -1
  foreach other $control_points {
    if {abs([lindex $other 0] - $x) <= $radius && hypot([lindex $other 0] - $x, [lindex $other 1] - $y) <= $radius} {
      incr neighbours
    }
  }
  if {$neighbours >= 25} {
    lappend dense_points $point
  }
}
puts "Spare cells: [llength $dense_points] of [llength $control_points] control-logic cells lie in dense groups"
set control_points $dense_points
if {[llength $control_points] < $control_count} {
  error "spare cells: [llength $control_points] control-logic cells found for $control_count clusters"
}

set control_points [lsort -real -index 0 $control_points]
set means {}
for {set index 0} {$index < $control_count} {incr index} {
  set point [lindex $control_points [expr {int(($index + 0.5) * [llength $control_points] / $control_count)}]]
  lappend means [lrange $point 0 1]
}
set members {}
for {set iteration 0} {$iteration < 100} {incr iteration} {
  set assignment {}
  foreach point $control_points {
    lassign $point x y
    set nearest 0
    set nearest_distance Inf
    for {set index 0} {$index < $control_count} {incr index} {
      lassign [lindex $means $index] mean_x mean_y
      set distance [expr {hypot($x - $mean_x, $y - $mean_y)}]
      if {$distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    lappend assignment $nearest
  }
  if {$assignment eq $members} {
    break
  }
  set members $assignment
  set sums [lrepeat $control_count {0.0 0.0 0}]
  foreach point $control_points index $members {
    lassign [lindex $sums $index] sum_x sum_y count
    lset sums $index [list [expr {$sum_x + [lindex $point 0]}] [expr {$sum_y + [lindex $point 1]}] [incr count]]
  }
  set means {}
  foreach sum $sums {
    lassign $sum sum_x sum_y count
    lappend means [list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}]]
  }
}

# Each control cluster serves the unit with most cells in its group.
set clusters {}
for {set index 0} {$index < $control_count} {incr index} {
  set votes {}
  foreach point $control_points member $members {
    if {$member == $index} {
      dict incr votes [lindex $point 2]
    }
  }
  set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  lassign [lindex $means $index] x y
  lappend clusters [list [expr {round($x)}] [expr {round($y)}] $unit "control logic"]
}

# A grid cluster serves the unit with most named cells within 10 um.
foreach centre $grid_centres {
  lassign $centre x y
  set votes {}
  foreach inst [$block getInsts] {
    set parts [split [$inst getName] .]
    if {[llength $parts] < 2 || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    if {hypot($inst_x - $x, $inst_y - $y) <= $radius} {
      dict incr votes [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
    }
  }
  set unit [expr {[dict size $votes] ? [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0] : "glue"}]
  lappend clusters [list $x $y $unit grid]
}

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

proc place_spare {block gaps_name row_height dbu name master_name centre_x centre_y reach} {
  upvar 1 $gaps_name gaps
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cells: no master $master_name"
  }
  set width [$master getWidth]
  set site [nearest_site $gaps $row_height $dbu $width $centre_x $centre_y $reach]
  if {$site eq ""} {
    error [format "spare cells: no free site for %s (%s) within %.1f um of (%.2f, %.2f)" \
      $name $master_name $reach [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
  }
  lassign $site x y orient distance
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "spare cells: $name exists already"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  take_site gaps $y $x $width
  return [list $inst $distance]
}

set summary {}
set spare_total 0
set cluster_index 0
foreach cluster $clusters {
  lassign $cluster centre_x centre_y unit placed_by
  set prefix [format "spare_c%02d" $cluster_index]
  incr cluster_index
  set farthest 0.0

  # tie cells first, nearest the centre
  set tie_nets {}
  foreach {kind master_name} $tie_kinds {
    lassign [place_spare $block gaps $row_height $dbu ${prefix}_${kind}_0 $master_name \
      $centre_x $centre_y $reach] tie distance
    set farthest [expr {max($farthest, $distance)}]
    set net [odb::dbNet_create $block ${prefix}_${kind}_net]
    foreach iterm [$tie getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
        $iterm connect $net
      }
    }
    dict set tie_nets $kind $net
  }

  # spares, flops first
  set cell_count [dict size $tie_kinds]
  foreach {kind master_name count} $spare_kinds {
    set net [dict get $tie_nets [expr {$kind in $tied_high ? "tiehi" : "tielo"}]]
    for {set number 0} {$number < $count} {incr number} {
      lassign [place_spare $block gaps $row_height $dbu ${prefix}_${kind}_${number} $master_name \
        $centre_x $centre_y $reach] inst distance
      set farthest [expr {max($farthest, $distance)}]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "INPUT"} {
          $iterm connect $net
        }
      }
      incr cell_count
    }
  }
  incr spare_total $cell_count
  lappend summary [list $prefix [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] \
    $cell_count $unit $placed_by $farthest]
}

global_connect

# The database refuses to connect a pin of a dont_touch cell, so the
# attribute is set once the ties and supplies are connected.
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_c* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report_dir [file normalize $build_dir/reports]
file mkdir $report_dir
set report [open $report_dir/spare_cells.txt w]
puts $report [format "%-10s %9s %9s %6s  %-22s %-14s %s" Cluster "X (um)" "Y (um)" Cells Unit Centre "Farthest (um)"]
foreach line $summary {
  lassign $line name x y cells unit placed_by farthest
  puts $report [format "%-10s %9.2f %9.2f %6d  %-22s %-14s %.2f" $name $x $y $cells $unit $placed_by $farthest]
}
puts $report "\n[llength $summary] clusters, $spare_total cells, [llength $grid_centres] on the grid and $control_count at the control logic"
close $report

puts "Spare cells: [llength $summary] clusters, $spare_total cells, written to $report_dir/spare_cells.txt"
