# ----------------------------------------------------------------------
# change.tcl
# Metal-only change of release 1.2 on the 1.1 database
# ----------------------------------------------------------------------

set ::clock_tree_built 1
set start_from 6_release
source [file join [file dirname [info script]] .. .. flow setup.tcl]
set_propagated_clock [all_clocks]

set eco_dir    [file normalize [file dirname [info script]]]
set block      [ord::get_db_block]
set report_dir [file normalize $build_dir/reports]
file mkdir $report_dir
set started [clock seconds]

# ----------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------

# Masters, places and pin lists of 1.1, to prove that the base layers
# are unchanged and to find the nets that need new wires.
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

# Fillers stay where they are: the change takes no site.
global_route -start_incremental
source $eco_dir/energy_flag.tcl

# ----------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    puts "ECO: $name was added"
    incr changed
    continue
  }
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$state ne [dict get $cells_before $name]} {
    puts "ECO: $name changed from [dict get $cells_before $name] to $state"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  incr changed
}
if {$changed} {
  error "change: $changed cells of 1.1 were added, removed, moved or resized"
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

# The wires of nets that only gained or lost pins stay: the router
# completes them, which changes far fewer shapes than routing them
# anew. A trial that also held M6 and M7 by limiting the change to M2 to
# M5 rerouted 2,164 nets and left 814 violations after 26 minutes.
puts "ECO: [dict size $touched] nets touched"
puts "ECO touched nets: [lsort [dict keys $touched]]"

global_route -end_incremental

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

set drc_file $report_dir/8_1_change_drc.rpt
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
# Results
# ----------------------------------------------------------------------

global_connect
check_placement

write_db  $pnr_dir/8_1_change.odb
write_def $pnr_dir/8_1_change.def
puts [format "Stage 8_1_change done after %d s" [expr {[clock seconds] - $started}]]

if {$violations} {
  error "change: $violations routing violations left, see $drc_file"
}
