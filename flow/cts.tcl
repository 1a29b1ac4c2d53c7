# ----------------------------------------------------------------------
# cts.tcl
# Clock trees, SRAM clock pins and post-tree repair
# ----------------------------------------------------------------------

# Hold repair needs the fast corner beside the slow one.
if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) "slow fast"
}

set start_from 3_place
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set started [clock seconds]

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

# The tree builder puts the macros on a separate tree that it clocks
# well ahead of the registers. The macro clock pins are taken off before
# the tree is built and hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set clock_net [$clock_pin getNet]
  if {$clock_net eq "NULL"} {
    error "cts: [$inst getName] has no clock net"
  }
  lappend macro_clocks [list $inst [$clock_net getName]]
  $clock_pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $macro_clocks]"

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

# Clock wires are estimated on M5 from the setup stage on. Strong LVT
# buffers keep the insertion delay within 350 ps at the slow corner.
set root_buffer  BUFx16f_ASAP7_75t_L
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Options of the tree builder beyond OpenROAD's own, such as the bound
# on skew, come from the tool settings of the flow.
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]

estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf          $root_buffer \
  -buf_list          $tree_buffers \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr         none \
  {*}$cts_args

# ----------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------

# Leaf nets of the tree below one clock net: they drive register clock
# pins and no further tree cells. Clock gates count as neither, so an
# ungated macro never lands on a gated branch or beside a gate near the
# root of the tree.
proc leaf_nets {net_name} {
  set leaves {}
  set pending [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_register 0
    set drives_tree     0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        set drives_tree 1
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set drives_register 1
      }
    }
    if {$drives_register && !$drives_tree} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each macro gets a copy of the nearest leaf buffer, fed from the same
# parent net and placed at the macro clock pin. Its clock pin then sees
# the same number of tree levels as the registers around it.
foreach entry $macro_clocks {
  lassign $entry inst root_name
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  set nearest  ""
  set distance ""
  foreach net [leaf_nets $root_name] {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set here [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance eq "" || $here < $distance} {
      set nearest  $driver
      set distance $here
    }
  }
  if {$nearest eq ""} {
    error "cts: no register tree below $root_name for [$inst getName]"
  }

  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal]} {
      set parent_net [$iterm getNet]
    }
  }
  set name    [string map {. _} [$inst getName]]_clkbuf
  set buffer  [odb::dbInst_create $block [$nearest getMaster] $name]
  set net     [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $clock_pin connect $net

  # The buffer goes just outside the pin edge of the macro, where the
  # legalizer finds it a row.
  set box [$inst getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - 4 * [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + 2 * [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock: %s on %s from %s" [$inst getName] [$buffer getName] [$parent_net getName]]
}

detailed_placement

# ----------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------

# Every clock net keeps twice the spacing on the layers that carry the
# tree. The width stays at the minimum because ASAP7 allows only odd
# multiples of it (width table 0.024, 0.120 um on M4 and M5), so a
# doubled wire fails the deck. Pin access below M4 keeps the default.
create_ndr -name clock_spaced -width *1 -spacing {M1:M3 *1 M4:M7 *2 M8:M9 *1}
assign_ndr -ndr clock_spaced -all_clocks

# A clock gate that drives registers with no buffer in between has no
# tree of its own.
set bare_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend bare_gates [$inst getName]
      break
    }
  }
}
if {[llength $bare_gates]} {
  error "cts: clock gates without a tree: $bare_gates"
}

# ----------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------

# Port delays count from the mean register arrival once the tree stands.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# The SRAM inputs ask for 50 ps of hold at every corner, which their
# Liberty states. Sign-off must leave 10 ps of hold slack beyond the
# clock uncertainty, an allowance for a parent's flat timing, which can
# read hold inside a block worse than the block alone (the
# specification's section on timing). The repair aims 5 ps above that,
# which covers the step from estimated to extracted wires.
set setup_margin 10
set hold_margin  15

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin -max_buffer_percent 20

detailed_placement
check_placement

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew
foreach corner $corners {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
    set slack [expr {$path eq "" ? "none" : [format %.2f [get_property $path slack]]}]
    puts [format "Worst %s slack at the %s corner: %s ps" [dict get {max setup min hold} $side] $corner $slack]
  }
}
report_tns
report_design_area

write_db  $pnr_dir/4_cts.odb
write_def $pnr_dir/4_cts.def
puts [format "Stage 4_cts done after %d s" [expr {[clock seconds] - $started}]]
