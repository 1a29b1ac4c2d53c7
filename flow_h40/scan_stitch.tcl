# ----------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placed location
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------

# Each entry is {x y instance}. Synchronizer flops are still plain
# flops and so never enter a chain.
proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
  }
  return $flops
}

set core_flops [scan_flops clk]
set ring_flops [scan_flops ring_clk]

set scan_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_count
  }
}
if {[llength $core_flops] + [llength $ring_flops] != $scan_count} {
  error "scan stitch: $scan_count scan flops, but [llength $core_flops] on clk and [llength $ring_flops] on ring_clk"
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# A chain runs north through the west half of its strip in bands of
# eight rows, snaking east and west, and returns south through the east
# half, so that both of its ends lie near the scan pins.
proc serpentine {flops upward} {
  set band [expr {8 * 0.27 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set keyed {}
  foreach flop $flops {
    lassign $flop x y
    set row [expr {int($y / $band)}]
    set along [expr {($row % 2 == 0) == $upward ? $x : -$x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $along $flop]
  }
  set result {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend result [lindex $entry 2]
  }
  return $result
}

proc strip_order {flops} {
  set by_x [lsort -integer -index 0 $flops]
  set half [expr {[llength $by_x] / 2}]
  return [concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] 1] \
                 [serpentine [lrange $by_x $half end] 0]]
}

# Chains 0 to 7 take equal shares of the clk flops in strips from west
# to east. Chain 8 holds every ring_clk flop, so no chain crosses a
# domain and no lockup latch is needed.
set chains {}
set core_by_x [lsort -integer -index 0 $core_flops]
set core_count [llength $core_by_x]
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * $core_count / 8}]
  set last  [expr {($chain + 1) * $core_count / 8 - 1}]
  lappend chains [strip_order [lrange $core_by_x $first $last]]
}
lappend chains [strip_order $ring_flops]

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Removes a logic cell whose outputs have no loads, and then the cells
# that fed nothing but it, such as the tie that held a scan output low in
# the RTL. Registers and macros stay. Returns the number of cells removed.
proc remove_dead_driver {net} {
  if {[has_loads $net]} {
    return 0
  }
  set driver ""
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
  }
  set inputs  {}
  set outputs [list $net]
  set removed 0
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      return 0
    }
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs $other
      } elseif {$other ne $net} {
        if {[has_loads $other]} {
          return 0
        }
        lappend outputs $other
      }
    }
    odb::dbInst_destroy $driver
    set removed 1
  }
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  foreach input $inputs {
    incr removed [remove_dead_driver $input]
  }
  return $removed
}

for {set chain 0} {$chain < 9} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # Scan in feeds the first flop, and every flop feeds the next.
  set previous [$scan_in getNet]
  foreach flop [lindex $chains $chain] {
    set inst [lindex $flop 2]
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous

    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
      $output connect $net
    }
    set previous [$output getNet]
  }

  # The port moves from its tie to the output of the last flop.
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  remove_dead_driver $tied

  puts "Scan chain $chain: [llength [lindex $chains $chain]] flops"
}

# Each scan input leaves its placeholder net here. Where timing-driven
# placement had put that net behind an inverter, the inverter is left
# without loads, so every such cell is removed.
set dead_names {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] > 0 && ![has_loads $net]} {
    lappend dead_names [$net getName]
  }
}
set removed 0
foreach name $dead_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr removed [remove_dead_driver $net]
  }
}
puts "Scan stitch: $removed cells without loads removed"
