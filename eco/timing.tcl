# ----------------------------------------------------------------------
# timing.tcl
# Routed timing ECO of release 1.1
# ----------------------------------------------------------------------

if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) "slow fast"
}

set ::clock_tree_built 1
set start_from 7_1_change
source [file join [file dirname [info script]] .. flow setup.tcl]
set_propagated_clock [all_clocks]

set block      [ord::get_db_block]
set report_dir [file normalize $build_dir/reports]
file mkdir $report_dir
set started [clock seconds]

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so both corners read the same
# extraction of the routed metal.
set spef_slow $report_dir/7_2_timing_input.spef
set spef_fast $spef_slow
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_slow
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast

puts "Before the ECO"
foreach corner $corners {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
    set slack [expr {$path eq "" ? "none" : [format %.2f [get_property $path slack]]}]
    puts [format "Worst %s slack at the %s corner: %s ps" [dict get {max setup min hold} $side] $corner $slack]
  }
}
report_tns

# ----------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------

# Cells and pin lists as routed, to find what the repair touches.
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
# Repair
# ----------------------------------------------------------------------

# The 1.0 placement stays: repair adds buffers and swaps a cell only for
# one of its own footprint, which takes the same sites, and moves,
# removes, clones and rebuilds nothing. The margins are those of the
# 1.0 ECO, and hold repair pads only the ends below its margin, so the
# ends that 1.0 closed keep their cells.
set setup_margin  5
set hold_margin  12

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -match_cell_footprint -skip_cell_moves \
  -skip_buffer_removal -skip_gate_cloning -skip_remap -skip_pin_swap -skip_last_gasp -skip_placing_again
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent 20 -match_cell_footprint \
  -skip_cell_moves -skip_placing_again

# Every cell of the start is locked while the legalizer places the new
# buffers, so no wire around it changes.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ----------------------------------------------------------------------
# Moved cells
# ----------------------------------------------------------------------

set moved 0
set removed 0
set resized 0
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
  if {[[$inst getMaster] getName] ne [lindex $state 0]} {
    incr resized
  }
}
puts "ECO: $resized cells resized, $moved moved, $removed removed"
if {$moved || $removed} {
  error "timing: $moved cells moved and $removed removed"
}

# ----------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------

# A net is routed again when one of its cells is new or when its list of
# pins changed. A cell swapped for one of its own footprint keeps its
# pins where they were, so its wires stay.
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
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

set drc_file $report_dir/7_2_timing_drc.rpt
detailed_route \
  -output_drc           $drc_file \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -droute_end_iter      64 \
  -verbose              1

# The ASAP7 technology LEF holds no antenna rules, and the check only
# runs where a routing layer has them.
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer hasDefaultAntennaRule]} {
    set antenna_rules 1
  }
}
set antenna_nets 0
if {$antenna_rules} {
  set antenna_nets [check_antennas -report_file $report_dir/7_2_timing_antenna.rpt]
} else {
  puts "Antenna check: the technology has no antenna rules"
}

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
puts "ECO route: $violations violations, $antenna_nets antenna nets"

# ----------------------------------------------------------------------
# Filler cells and results
# ----------------------------------------------------------------------

# Each threshold flavour has its own implant layer, so a row segment
# takes the filler of its neighbours' flavour. All three are offered.
filler_placement FILLER*
global_connect
check_placement

write_db  $pnr_dir/7_2_timing.odb
write_def $pnr_dir/7_2_timing.def
puts [format "Stage 7_2_timing done after %d s" [expr {[clock seconds] - $started}]]

# Extraction drops the router's patches, so it follows the database.
set spef_after $report_dir/7_2_timing_output.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_after
read_spef -corner slow $spef_after
read_spef -corner fast $spef_after

puts "After the ECO"
foreach corner $corners {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
    set slack [expr {$path eq "" ? "none" : [format %.2f [get_property $path slack]]}]
    puts [format "Worst %s slack at the %s corner: %s ps" [dict get {max setup min hold} $side] $corner $slack]
  }
}
report_tns

if {$violations || $antenna_nets} {
  error "timing: $violations routing violations and $antenna_nets antenna nets left, see $drc_file"
}
