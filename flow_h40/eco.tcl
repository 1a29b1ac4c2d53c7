# ----------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database
# ----------------------------------------------------------------------

if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) "slow fast"
}

set ::clock_tree_built 1
set start_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_3_fill"}]
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

set block      [ord::get_db_block]
set report_dir [file normalize $build_dir/reports]
file mkdir $report_dir
set started [clock seconds]

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Sign-off's own SPEF files are read when ECO_SPEF_SLOW and
# ECO_SPEF_FAST name them. Otherwise the routed metal is extracted here,
# with the kit's via resistances in ohms a cut, which the technology LEF
# lacks, and the rules' own corner, as the hand-off SPEF is. Without them
# the extraction reads 10.6 % more capacitance than sign-off's. ASAP7 has
# one set of extraction rules, so both corners read the same file.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 rules

if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
  set spef_slow $::env(ECO_SPEF_SLOW)
  set spef_fast $::env(ECO_SPEF_FAST)
} else {
  set spef_slow $report_dir/6_eco_input.spef
  set spef_fast $spef_slow
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_slow
}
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
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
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

# Hold is repaired here alone, on extracted wires. The margin is the
# 10 ps of hold that sign-off keeps for a parent's flat timing, beyond the
# 10 ps of clock uncertainty, and 2 ps for the wires that the ECO route
# changes. Options of the router's own for this repair come in
# hold_repair_options from the stage's wrapper.
set setup_margin  5
set hold_margin  12

remove_fillers
global_route -start_incremental

# Slew and load repair on the extracted layout. Sign-off's first pass found
# the scan-enable tree 7 % over the 320 ps slew limit at SS behind an
# INVx1. The func constraints hold scan_en at 0, which hides that tree from
# repair, so the case is lifted while the repair runs.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
if {![info exists hold_repair_options]} {
  set hold_repair_options {}
}
repair_timing -hold  -hold_margin  $hold_margin {*}$hold_repair_options -max_buffer_percent 20
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]

# Only new and resized cells move. Every other cell is locked while the
# legalizer runs, so the routed wires around it stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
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
# Touched nets
# ----------------------------------------------------------------------

# A net is routed again when one of its cells is new, resized or moved,
# or when its list of pins changed.
set touched {}
foreach inst [$block getInsts] {
  set name  [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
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

set drc_file $report_dir/6_eco_drc.rpt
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
  set antenna_nets [check_antennas -report_file $report_dir/6_eco_antenna.rpt]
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

write_db  $pnr_dir/6_1_eco.odb
write_def $pnr_dir/6_1_eco.def
puts [format "Stage 6_1_eco done after %d s" [expr {[clock seconds] - $started}]]

# Extraction drops the router's patches, so it follows the database.
set spef_after $report_dir/6_eco_output.spef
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
  set message "eco: $violations routing violations and $antenna_nets antenna nets left, see $drc_file"
  if {[info exists ::env(ROUTE_ALLOW_DRC)] && $::env(ROUTE_ALLOW_DRC)} {
    puts "WARNING $message"
  } else {
    error $message
  }
}
