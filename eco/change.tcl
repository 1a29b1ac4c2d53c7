# ----------------------------------------------------------------------
# change.tcl
# Functional change and spare cells on the 1.0 database
# ----------------------------------------------------------------------

set ::clock_tree_built 1
set start_from 6_release
source [file join [file dirname [info script]] .. flow setup.tcl]
set_propagated_clock [all_clocks]

set eco_dir    [file normalize [file dirname [info script]]]
set block      [ord::get_db_block]
set report_dir [file normalize $build_dir/reports]
file mkdir $report_dir
set started [clock seconds]

# ----------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------

# Places and pin lists of 1.0, to prove that no cell moved and to find
# the nets that need new wires.
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# ----------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------

remove_fillers
global_route -start_incremental

source $eco_dir/saturated_flag.tcl

# Every 1.0 cell is locked while the legalizer places the new ones.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# Spare cells go on free sites after the change has taken its own.
source $eco_dir/spare_cells.tcl

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement

# ----------------------------------------------------------------------
# Moved cells
# ----------------------------------------------------------------------

set moved 0
set removed 0
dict for {name state} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![string match FILLER* [lindex $state 0]]} {
      incr removed
      puts "ECO: $name was removed"
    }
    continue
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $state 1 end]} {
    incr moved
    puts "ECO: $name moved"
  }
}
if {$moved || $removed} {
  error "change: $moved cells of 1.0 moved and $removed removed"
}

# ----------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------

set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}

set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "ECO: [dict size $touched] nets touched, $rewired of them had wires"

global_route -end_incremental

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

set drc_file $report_dir/7_1_change_drc.rpt
detailed_route \
  -output_drc           $drc_file \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -droute_end_iter      64 \
  -verbose              1

set violations 0
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $channel
}
puts "ECO route: $violations violations"

# ----------------------------------------------------------------------
# Filler cells and results
# ----------------------------------------------------------------------

filler_placement FILLER*
global_connect
check_placement

write_db  $pnr_dir/7_1_change.odb
write_def $pnr_dir/7_1_change.def
puts [format "Stage 7_1_change done after %d s" [expr {[clock seconds] - $started}]]

if {$violations} {
  error "change: $violations routing violations left, see $drc_file"
}
