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
# SRAM clock gates
# ----------------------------------------------------------------------

# Each macro is clocked through its own gate. The tree builder would put
# the gates on a separate tree clocked well ahead of the registers, so
# each gate's clock pin is taken off before the tree is built and hung
# on the register tree afterwards, at a chosen lead. The gate is moved
# next to the macro's clock pin first, so that the gated net stays short.
set sram_gate_master ICGx4_ASAP7_75t_L
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gated_net [[$inst findITerm clk] getNet]
  if {$gated_net eq "NULL"} {
    error "cts: [$inst getName] has no clock net"
  }
  set gate [[$gated_net getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: the clock of [$inst getName] comes from [$gate getName], not a clock gate"
  }
  # The wrapper's gate is the smallest. It would drive the macro's clock
  # pin with a slew far over the limit, so a stronger LVT twin takes its place.
  $gate swapMaster [[ord::get_db] findMaster $sram_gate_master]
  set gate_clock [$gate findITerm CLK]
  set root_net [$gate_clock getNet]
  if {$root_net eq "NULL"} {
    error "cts: the gate of [$inst getName] has no clock net"
  }
  lappend sram_gates [list $inst $gate [$root_net getName]]
  $gate_clock disconnect

  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set gate_width [[$gate getMaster] getWidth]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - 3 * $gate_width}]
  } else {
    set x [expr {[$box xMax] + $gate_width}]
  }
  $gate setLocation $x $pin_y
  $gate setPlacementStatus PLACED
}
puts "SRAM clock gates taken off the tree: [llength $sram_gates]"
if {[llength $sram_gates] != [dict size $macro_wrappers]} {
  error "cts: [llength $sram_gates] SRAM clock gates found, expected [dict size $macro_wrappers]"
}
detailed_placement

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
# SRAM clock gates on the register tree
# ----------------------------------------------------------------------

# The macro inputs ask for 50 ps of hold at every corner. Each macro's
# clock pin is aimed ahead of the mean arrival of the registers that drive
# its inputs, by SRAM_CLOCK_LEAD at SS. Reads lose hold against their
# capture registers as the lead grows, so the aim never falls more than
# SRAM_READ_LEAD_MAX behind the latest register that captures a read.
set sram_lead     [expr {[info exists ::env(SRAM_CLOCK_LEAD)] ? $::env(SRAM_CLOCK_LEAD) : 100.0}]
set sram_read_max [expr {[info exists ::env(SRAM_READ_LEAD_MAX)] ? $::env(SRAM_READ_LEAD_MAX) : 150.0}]

# Tree buffers below the root buffer, with their input net and output
# arrival at SS. The gated branches are not entered, so a macro never
# hangs behind another gate, and the clock port's net is left alone,
# because every copy on it would slow the whole tree.
proc tree_buffers {net_name} {
  set found {}
  set pending [list [list [[ord::get_db_block] findNet $net_name] 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match *_clkbuf [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      if {$level > 0} {
        set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
        lappend found [list $inst $net $arrival]
      }
      lappend pending [list $output [expr {$level + 1}]]
    }
  }
  return $found
}

proc mean_register_arrival {clock_name} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock_name] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Clock arrivals at SS of the registers of clk that drive the macro's
# inputs and of those that capture its reads, found through the
# combinational fan-in and fan-out of its pins as the clock report finds
# them.
proc register_arrivals {clock_name} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock_name] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  return $arrivals
}

proc macro_registers {inst arrivals} {
  set cell [get_cells [$inst getName]]
  set inputs  {}
  set outputs {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set drivers {}
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    set name [get_full_name $start]
    if {[dict exists $arrivals $name]} {
      dict set drivers $name [dict get $arrivals $name]
    }
  }
  set captures {}
  foreach end [get_fanout -from $outputs -flat -endpoints_only] {
    set name [get_full_name [get_cells -of_objects $end]]/CLK
    if {[dict exists $arrivals $name]} {
      dict set captures $name [dict get $arrivals $name]
    }
  }
  if {![dict size $drivers] || ![dict size $captures]} {
    error "cts: [$inst getName] has [dict size $drivers] driving and [dict size $captures] capturing registers of clk"
  }
  set driver_arrivals [dict values $drivers]
  return [dict create \
    drivers       [dict size $drivers] \
    first_driver  [tcl::mathfunc::min {*}$driver_arrivals] \
    driver_mean   [expr {[tcl::mathop::+ {*}$driver_arrivals] / [llength $driver_arrivals]}] \
    last_driver   [tcl::mathfunc::max {*}$driver_arrivals] \
    captures      [dict size $captures] \
    first_capture [tcl::mathfunc::min {*}[dict values $captures]] \
    last_capture  [tcl::mathfunc::max {*}[dict values $captures]]]
}

# Each gate hangs on its own buffer, fed from the input net of one tree
# buffer and placed beside it, so that the tree's upper nets carry only
# a short stub and a small input each. The long wire to the macro is the
# new buffer's own, and costs about 0.4 ps per um from the tree buffer
# to the macro's clock pin, counting the slower feed and gate. The taps
# lie 30 to 70 ps apart, so the one whose arrival plus that offset comes
# closest to the aim is taken, where each ps of lead beyond the aim
# counts SRAM_OVERSHOOT_WEIGHT times as much as a ps short of it. A large
# weight never passes the aim where a later tap exists, which left PRF0
# 36 ps ahead of its drivers where the next tap passed the aim by 3 ps.
# No tap is taken that would lead the latest capture register by more
# than SRAM_READ_LEAD_MAX.
set feed_ps_per_um   0.4
set overshoot_weight [expr {[info exists ::env(SRAM_OVERSHOOT_WEIGHT)] ? $::env(SRAM_OVERSHOOT_WEIGHT) : 2.0}]

proc feed_distance {inst buffer} {
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  lassign [$buffer getLocation] x y
  return [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc choose_buffer {inst candidates aim earliest base tried} {
  set best ""
  set best_cost ""
  foreach entry $candidates {
    set name [[lindex $entry 0] getName]
    if {[dict exists $tried $name]} {
      set predicted [dict get $tried $name]
    } else {
      set predicted [expr {[lindex $entry 2] + $base + $::feed_ps_per_um * [feed_distance $inst [lindex $entry 0]]}]
    }
    set cost [expr {$predicted >= $aim ? $predicted - $aim : $::overshoot_weight * ($aim - $predicted)}]
    if {$predicted < $earliest} {
      set cost [expr {$cost + 1000.0}]
    }
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $entry
      set best_cost $cost
    }
  }
  return $best
}

proc hang_gate {inst gate entry} {
  set block [ord::get_db_block]
  lassign $entry buffer parent_net arrival
  set name [string map {. _} [$inst getName]]_clkbuf
  set old [$block findInst $name]
  if {$old ne "NULL"} {
    set old_net [[$old findITerm Y] getNet]
    odb::dbInst_destroy $old
    odb::dbNet_destroy $old_net
  }
  set copy [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_feed_master] $name]
  set net  [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$copy findITerm A] connect $parent_net
  [$copy findITerm Y] connect $net
  [$gate findITerm CLK] connect $net

  lassign [$buffer getLocation] x y
  $copy setLocation [expr {$x + [[$buffer getMaster] getWidth]}] $y
  $copy setPlacementStatus PLACED
}

# The tree's first taps lie below the root buffer, too late for the
# macros far from the root. A buffer of the macros' own, beside the root
# buffer on the port's net, is offered as one tap more. The port's driver
# then sees one input more, which delayed every register by about 7 ps
# at placement, where a copy on that net for each macro would cost as
# much for every copy. A copy on its output counts one buffer delay more
# than the buffer itself.
set sram_root_master BUFx16f_ASAP7_75t_L
set port_net [[$block findBTerm clk] getNet]
set root_buffer_inst ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    set root_buffer_inst [$iterm getInst]
  }
}
if {$root_buffer_inst eq ""} {
  error "cts: no root buffer on the net of the clk port"
}
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster $sram_root_master] sram_clock_root]
set sram_root_net [odb::dbNet_create $block sram_clock_root_net]
$sram_root_net setSigType CLOCK
[$sram_root findITerm A] connect $port_net
[$sram_root findITerm Y] connect $sram_root_net
lassign [$root_buffer_inst getLocation] x y
$sram_root setLocation [expr {$x + [[$root_buffer_inst getMaster] getWidth]}] $y
$sram_root setPlacementStatus PLACED

proc sram_root_entry {} {
  set input  [get_property [get_pins sram_clock_root/A] arrival_max_rise]
  set output [get_property [get_pins sram_clock_root/Y] arrival_max_rise]
  return [list $::sram_root $::sram_root_net [expr {2 * $output - $input}]]
}

set sram_feed_master BUFx6f_ASAP7_75t_L
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [mean_register_arrival clk]
set tree_candidates [tree_buffers clk]
set candidates [concat [list [sram_root_entry]] $tree_candidates]
puts [format "SRAM clocks: registers at %.1f ps mean, %d tree buffers and the SRAM root to hang on" \
  $register_mean [llength $tree_candidates]]

# Aim of each macro, from its own registers before any gate hangs
set targets {}
set earliest_arrivals {}
set arrivals [register_arrivals clk]
foreach entry $sram_gates {
  lassign $entry inst gate root_name
  set found [macro_registers $inst $arrivals]
  set earliest [expr {[dict get $found last_capture] - $sram_read_max}]
  set target [expr {max([dict get $found driver_mean] - $sram_lead, $earliest)}]
  dict set targets [$inst getName] $target
  dict set earliest_arrivals [$inst getName] $earliest
  puts [format "SRAM aim: %s at %.1f ps, %d drivers at %.1f to %.1f ps (mean %.1f ps), %d capture registers at %.1f to %.1f ps" \
    [$inst getName] $target [dict get $found drivers] [dict get $found first_driver] [dict get $found last_driver] \
    [dict get $found driver_mean] [dict get $found captures] [dict get $found first_capture] [dict get $found last_capture]]
}

# The offset of feed and gate beyond the wire is taken as 40 ps at first
# and as measured for each macro in the later passes. The estimate is
# rough, so each macro hangs in turn on the three taps that it predicts
# best, and the last pass takes the best of the three as measured.
set offsets {}
set chosen  {}
set tried   {}
foreach pass {1 2 3 4} {
  set candidates [concat [list [sram_root_entry]] $tree_candidates]
  foreach entry $sram_gates {
    lassign $entry inst gate root_name
    set name [$inst getName]
    set offset [expr {[dict exists $offsets $name] ? [dict get $offsets $name] : 40.0}]
    set known  [expr {[dict exists $tried $name] ? [dict get $tried $name] : {}}]
    set offered {}
    foreach candidate $candidates {
      if {[dict exists $known [[lindex $candidate 0] getName]] == ($pass == 4)} {
        lappend offered $candidate
      }
    }
    set pick [choose_buffer $inst $offered [dict get $targets $name] [dict get $earliest_arrivals $name] $offset $known]
    if {![dict exists $chosen $name] || [lindex [dict get $chosen $name] 0] ne [lindex $pick 0]} {
      hang_gate $inst $gate $pick
      dict set chosen $name $pick
    }
  }
  estimate_parasitics -placement
  foreach entry $sram_gates {
    lassign $entry inst gate root_name
    set name [$inst getName]
    set clock_arrival [get_property [get_pins $name/clk] arrival_max_rise]
    lassign [dict get $chosen $name] buffer parent_net arrival
    dict set offsets $name [expr {$clock_arrival - $arrival - $feed_ps_per_um * [feed_distance $inst $buffer]}]
    dict set tried $name [$buffer getName] $clock_arrival
    set copy [string map {. _} $name]_clkbuf
    puts [format "SRAM clock pass %d: %s on a copy of %s, %.1f ps, aim %.1f ps (feed %.1f, copy %.1f, gate %.1f ps, slew %.1f ps)" \
      $pass $name [$buffer getName] $clock_arrival [dict get $targets $name] \
      [get_property [get_pins $copy/A] arrival_max_rise] [get_property [get_pins $copy/Y] arrival_max_rise] \
      [get_property [get_pins [$gate getName]/GCLK] arrival_max_rise] [get_property [get_pins $name/clk] slew_max_rise]]
  }
}

set root_loads [llength [$sram_root_net getITerms]]
if {$root_loads < 2} {
  odb::dbInst_destroy $sram_root
  odb::dbNet_destroy $sram_root_net
  puts "SRAM root: no macro hangs on it, removed"
} else {
  puts "SRAM root: [expr {$root_loads - 1}] macro feeds hang on it"
}
estimate_parasitics -placement

# Leads as hung, against each macro's own registers
set arrivals [register_arrivals clk]
foreach entry $sram_gates {
  lassign $entry inst gate root_name
  set name [$inst getName]
  set clock_arrival [get_property [get_pins $name/clk] arrival_max_rise]
  set found [macro_registers $inst $arrivals]
  puts [format "SRAM lead: %s at %.1f ps, %.1f ps ahead of its drivers' mean, %.1f ps ahead of the earliest, %.1f ps ahead of its latest capture register" \
    $name $clock_arrival [expr {[dict get $found driver_mean] - $clock_arrival}] \
    [expr {[dict get $found first_driver] - $clock_arrival}] [expr {[dict get $found last_capture] - $clock_arrival}]]
}

# ----------------------------------------------------------------------
# Correlator gate lag
# ----------------------------------------------------------------------

# The lane and snapshot gates hang on the root, so their branches share
# almost no clock path and the 5 % OCV applies to each in full. Every
# lane-to-snapshot copy then meets hold by a few ps or needs padding. A
# buffer ahead of the lane gate clocks the lanes later,
# which also gives setup to the sample paths into the lanes.
set lane_gate [$block findInst u_back.u_correlator.u_lane_gate.u_icg]
set lane_lag  [expr {[info exists ::env(LANE_GATE_LAG)] ? $::env(LANE_GATE_LAG) : 1}]
set lag_net   [[$lane_gate findITerm CLK] getNet]
for {set index 0} {$index < $lane_lag} {incr index} {
  set name u_back_u_correlator_lane_lag_$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $lag_net
  [$buffer findITerm Y] connect $net
  lassign [$lane_gate getLocation] x y
  $buffer setLocation [expr {$x - ($index + 1) * 2 * [[$buffer getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
  set lag_net $net
}
if {$lane_lag > 0} {
  set gate_clock [$lane_gate findITerm CLK]
  $gate_clock disconnect
  $gate_clock connect $lag_net
  detailed_placement
}

proc branch_arrival {gate_name side} {
  set total 0.0
  set count 0
  set pending [list [[[[ord::get_db_block] findInst $gate_name] findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isSequential]} {
        set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_${side}_rise]}]
        incr count
      }
    }
  }
  return [expr {$total / $count}]
}

estimate_parasitics -placement
foreach side {max min} {
  puts [format "Correlator gates, %s arrival: lanes %.1f ps, snapshots %.1f ps, %d buffers of lag" $side \
    [branch_arrival u_back.u_correlator.u_lane_gate.u_icg $side] \
    [branch_arrival u_back.u_correlator.u_snapshot_gate.u_icg $side] $lane_lag]
}

# ----------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------

estimate_parasitics -placement
source $flow_dir/scan_order.tcl

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Clusters of spare cells for later metal changes go on free sites once
# the tree stands, so that no spare flop meets the tree builder.
source $flow_dir/spare_cells.tcl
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
# tree of its own. The SRAM gates drive their macro alone.
set bare_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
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

# Hold repair may take the kit's delay cells, which give one cell where
# a string of buffers would otherwise stand.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
repair_timing -hold  -hold_margin  $hold_margin -max_buffer_percent 20
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]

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
