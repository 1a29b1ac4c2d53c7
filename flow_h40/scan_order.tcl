# ----------------------------------------------------------------------
# scan_order.tcl
# Scan chains reordered by clock leaf after the tree
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------

# A chain is followed from the scan input to its first flop and then
# from each flop's QN net to the flop whose SI it feeds. Placement repair
# may have put buffers or pairs of inverters on a hop, so the search
# passes through them, and each SI must be reached without inversion.
proc shift_load {net} {
  set found {}
  set pending [list [list $net 0 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] here inverted depth
    set pending [lrange $pending 1 end]
    foreach iterm [$here getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        if {$inverted} {
          error "scan order: [$inst getName] takes SI through an odd number of inverters"
        }
        lappend found $inst
      } elseif {$depth < 6 && [regexp {^(BUF|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$inverted ^ [regexp {^INV} $master]}] [expr {$depth + 1}]]
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan order: [$net getName] reaches [llength $found] SI pins"
  }
  return [lindex $found 0]
}

proc chain_flops {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set first [shift_load $net]
  if {$first eq ""} {
    error "scan order: scan_in\[$chain\] reaches no flop"
  }
  set flops {}
  set inst $first
  while {$inst ne ""} {
    lappend flops $inst
    set inst [shift_load [[$inst findITerm QN] getNet]]
  }
  return $flops
}

# ----------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------

# Flops are grouped by the leaf net on their clock pin. Groups follow
# one another from the latest mean early arrival to the earliest, which
# is the fast corner's, so that a hop between groups is never clocked
# later at its end than at its start where hold is tight. Within a group
# the chain snakes through bands of rows.
proc leaf_order {flops} {
  set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
  set band [expr {8 * 0.27 * $dbu}]
  set groups {}
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
    lassign [$inst getLocation] x y
    dict lappend groups [$leaf getName] [list $inst $x $y $arrival]
  }
  set keyed {}
  dict for {leaf members} $groups {
    set total 0.0
    foreach member $members {
      set total [expr {$total + [lindex $member 3]}]
    }
    lappend keyed [list [expr {$total / [llength $members]}] $members]
  }
  set order {}
  foreach entry [lsort -real -decreasing -index 0 $keyed] {
    set rows {}
    foreach member [lindex $entry 1] {
      lassign $member inst x y
      set row [expr {int($y / $band)}]
      lappend rows [list $row [expr {$row % 2 == 0 ? $x : -$x}] $inst]
    }
    foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
      lappend order [lindex $row 2]
    }
  }
  return $order
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

# The chain keeps its flops and its ends. Repair may have fed the scan
# output through a pair of inverters, one of them functional, so the
# cell that drives the port is moved to the new last flop's QN net and
# the old path loses what then has no load. The inverters on it must
# come in pairs, so that the port keeps the polarity of QN.
proc scan_out_load {chain last} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set qn_net [[$last findITerm QN] getNet]
  if {$net eq $qn_net} {
    return [list $port {}]
  }
  set driver [[$net getFirstOutput] getInst]
  set load [$driver findITerm A]
  set inversions 0
  set path {}
  while {$net ne $qn_net} {
    set cell [[$net getFirstOutput] getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      error "scan order: scan_out\[$chain\] is fed through $master, not buffers or inverters"
    }
    incr inversions [regexp {^INV} $master]
    set net [[$cell findITerm A] getNet]
    lappend path $net
  }
  if {$inversions % 2} {
    error "scan order: scan_out\[$chain\] is fed through an odd number of inverters"
  }
  return [list $load [lrange $path 0 end-1]]
}

# Buffers and inverters left without loads are removed, back along
# their inputs until a cell still has a load.
proc remove_unloaded {net} {
  set removed 0
  while {$net ne "" && $net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return $removed
      }
    }
    if {[llength [$net getBTerms]]} {
      return $removed
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      return $removed
    }
    set driver [$output getInst]
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return $removed
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

set hops_before 0
set hops_after  0
for {set chain 0} {$chain < 9} {incr chain} {
  set flops [chain_flops $chain]
  set head  [[[lindex $flops 0] findITerm SI] getNet]
  set last [lindex $flops end]
  lassign [scan_out_load $chain $last] load old_path

  set order [leaf_order $flops]
  if {[llength $order] != [llength $flops]} {
    error "scan order: chain $chain lost flops"
  }

  set old_nets {}
  foreach inst [lrange $flops 1 end] {
    lappend old_nets [[$inst findITerm SI] getNet]
  }
  set previous $head
  foreach inst $order {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $load disconnect
  $load connect $previous
  set removed [remove_unloaded [lindex $old_path 0]]
  foreach net $old_nets {
    incr removed [remove_unloaded $net]
  }
  if {$removed} {
    puts "Scan order: chain $chain, $removed buffers and inverters of the old hops removed"
  }

  set leaves_before 0
  set leaves_after  0
  foreach sequence [list $flops $order] counter {leaves_before leaves_after} {
    set previous_leaf ""
    foreach inst $sequence {
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr $counter
      }
      set previous_leaf $leaf
    }
  }
  incr hops_before $leaves_before
  incr hops_after  $leaves_after
  puts "Scan order: chain $chain, [llength $order] flops, hops between leaves $leaves_before before, $leaves_after after"
}
puts "Scan order: hops between clock leaves $hops_before before, $hops_after after"
