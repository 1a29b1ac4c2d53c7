# ----------------------------------------------------------------------
# saturated_flag.tcl
# Cells and connections of the SATURATED flag
# ----------------------------------------------------------------------

# Sourced by the change stage on the 1.0 database. Every new cell and
# connection is named here. Nets of the 1.0 database are named as that
# database has them, and each is checked against its driver first, so a
# different start stops the stage instead of wiring the wrong signal.

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Nets of the 1.0 database
# ----------------------------------------------------------------------

# net                          driver instance              pin  meaning
set base_nets {
  u_back.u_energy._2710_       u_back.u_energy._4715_       Y    "next out_valid: valid3 and not (rst or abort)"
  u_back.u_energy._0406_       u_back.u_energy._2808_       Y    "saturate: shifted power above 16 bits"
  u_back.u_profile._1580_      u_back.u_profile._2379_      Y    "next sum_valid: energy_valid and not (rst or abort)"
  u_back.u_profile._1150_      u_back.u_profile._1954_      Y    "new_sum\[16\]: carry of the accumulate"
  net624                       rebuffer624                  Y    "core reset released (not rst)"
  u_search_ctrl._172_          u_search_ctrl._349_          Y    "FLAG_CLEAR command in this cycle"
  net1556                      rebuffer1556                 Y    "status_held keeps its value (state not REPORT)"
  net1576                      rebuffer1576                 Y    "status_held loads (state REPORT)"
  _1282_                       _1990_                       Y    "shadow loads the core status"
  u_reg_bank._0424_            u_reg_bank._0878_            Y    "shadow flags clear (ring reset or core in reset)"
  u_ring_node._004_            u_ring_node._159_            Y    "register address is not STATUS"
  net1878                      rebuffer1878                 Y    "answer is not taken from the local registers"
  u_ring_node._103_            u_ring_node._258_            Y    "1.0 next ring_out_data\[15\]"
}

set base {}
foreach {name driver pin meaning} $base_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "saturated_flag: net $name ($meaning) is not in the start database"
  }
  set found 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq $driver && [[$iterm getMTerm] getName] eq $pin} {
      set found 1
    }
  }
  if {!$found} {
    error "saturated_flag: net $name is not driven by $driver/$pin in the start database"
  }
  dict set base $name $net
}

# ----------------------------------------------------------------------
# New nets
# ----------------------------------------------------------------------

set new_nets {
  eco_sat_energy_event_n eco_sat_sum_event_n eco_sat_event eco_sat_flag_n eco_sat_flag_kept
  eco_sat_flag eco_sat_flag_next eco_sat_held_n eco_sat_held eco_sat_held_load eco_sat_held_next
  eco_sat_energy_next eco_sat_sum_next eco_sat_shadow_n eco_sat_shadow_kept eco_sat_shadow_next
  eco_sat_read eco_sat_ring_out_next
}
foreach name $new_nets {
  dict set base $name [odb::dbNet_create $block $name]
}

# ----------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------

# The five registers carry the names that synthesis gives them in the
# patched RTL, so that sign-off pairs them register by register. The
# database keeps a bus bit's brackets escaped, so they are written so
# here too; a bare bracket gives a name that the extraction and the
# netlist read differently. Scan pins are joined to the chains below.
#
# instance                                 master                  place near                                pins
set new_cells {
  u_back.u_energy.out_saturated$_DFF_P_  SDFHx1_ASAP7_75t_R      u_back.u_energy.out_valid$_DFF_P_         {D eco_sat_energy_next QN eco_sat_energy_event_n}
  eco_sat_energy_and                     AND2x2_ASAP7_75t_R      u_back.u_energy._4715_                    {A u_back.u_energy._2710_ B u_back.u_energy._0406_ Y eco_sat_energy_next}
  u_back.u_profile.sum_saturated$_DFF_P_ SDFHx1_ASAP7_75t_R      u_back.u_profile.sum_valid$_DFF_P_        {D eco_sat_sum_next QN eco_sat_sum_event_n}
  eco_sat_sum_and                        AND2x2_ASAP7_75t_R      u_back.u_profile._2379_                   {A u_back.u_profile._1580_ B u_back.u_profile._1150_ Y eco_sat_sum_next}
  u_search_ctrl.saturated_flag$_DFF_P_   SDFHx1_ASAP7_75t_R      u_search_ctrl.ref_refused_flag$_DFF_P_    {D eco_sat_flag_next QN eco_sat_flag_n}
  eco_sat_event_or                       NAND2x1_ASAP7_75t_R     u_search_ctrl.ref_refused_flag$_DFF_P_    {A eco_sat_energy_event_n B eco_sat_sum_event_n Y eco_sat_event}
  eco_sat_flag_keep                      NOR2x1_ASAP7_75t_R      u_search_ctrl.ref_refused_flag$_DFF_P_    {A eco_sat_flag_n B u_search_ctrl._172_ Y eco_sat_flag_kept}
  eco_sat_flag_mux                       OA21x2_ASAP7_75t_R      u_search_ctrl.ref_refused_flag$_DFF_P_    {A1 eco_sat_event A2 eco_sat_flag_kept B net624 Y eco_sat_flag_next}
  eco_sat_flag_inv                       INVx1_ASAP7_75t_R       u_cmd_core.status_held\\[10\\]$_DFFE_PP_  {A eco_sat_flag_n Y eco_sat_flag}
  u_cmd_core.status_held\\[57\\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R      u_cmd_core.status_held\\[10\\]$_DFFE_PP_  {D eco_sat_held_next QN eco_sat_held_n}
  eco_sat_held_inv                       INVx1_ASAP7_75t_R       u_cmd_core.status_held\\[10\\]$_DFFE_PP_  {A eco_sat_held_n Y eco_sat_held}
  eco_sat_held_and                       AND2x2_ASAP7_75t_R      u_cmd_core.status_held\\[10\\]$_DFFE_PP_  {A eco_sat_flag B net1576 Y eco_sat_held_load}
  eco_sat_held_mux                       AO21x1_ASAP7_75t_R      u_cmd_core.status_held\\[10\\]$_DFFE_PP_  {A1 eco_sat_held A2 net1556 B eco_sat_held_load Y eco_sat_held_next}
  u_reg_bank.shadow\\[57\\]$_DFFE_PP_      SDFHx1_ASAP7_75t_R      u_reg_bank.shadow\\[10\\]$_DFFE_PP_       {D eco_sat_shadow_next QN eco_sat_shadow_n}
  eco_sat_shadow_keep                    NOR2x1_ASAP7_75t_R      u_reg_bank.shadow\\[10\\]$_DFFE_PP_       {A eco_sat_shadow_n B u_reg_bank._0424_ Y eco_sat_shadow_kept}
  eco_sat_shadow_mux                     AO21x1_ASAP7_75t_R      u_reg_bank.shadow\\[10\\]$_DFFE_PP_       {A1 _1282_ A2 eco_sat_held B eco_sat_shadow_kept Y eco_sat_shadow_next}
  eco_sat_read_nor                       NOR3x1_ASAP7_75t_R      u_ring_node._258_                         {A eco_sat_shadow_n B u_ring_node._004_ C net1878 Y eco_sat_read}
  eco_sat_read_or                        OR2x2_ASAP7_75t_R       u_ring_node._258_                         {A u_ring_node._103_ B eco_sat_read Y eco_sat_ring_out_next}
}

set eco_cells {}
foreach {name master_name near pins} $new_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "saturated_flag: no master $master_name"
  }
  set neighbour [$block findInst $near]
  if {$neighbour eq "NULL"} {
    error "saturated_flag: no instance $near to place $name beside"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [dict get $base $net_name]
  }

  # Placed on its neighbour's origin; the legalizer then finds it the
  # nearest free site, with every 1.0 cell locked.
  $inst setOrient [$neighbour getOrient]
  $inst setLocation {*}[$neighbour getLocation]
  $inst setPlacementStatus PLACED
  lappend eco_cells $inst
}

# ----------------------------------------------------------------------
# Read data bit 15
# ----------------------------------------------------------------------

# The ring output register takes bit 15 from the new OR, whose first
# input is the 1.0 logic.
set ring_out [$block findInst {u_ring_node.ring_out_data[15]$_DFF_P_}]
set ring_out_d [$ring_out findITerm D]
if {[[$ring_out_d getNet] getName] ne "u_ring_node._103_"} {
  error "saturated_flag: ring_out_data\[15\]/D is not on u_ring_node._103_"
}
$ring_out_d disconnect
$ring_out_d connect [dict get $base eco_sat_ring_out_next]

# ----------------------------------------------------------------------
# Clocks, scan enable and chains
# ----------------------------------------------------------------------

# Each new register takes the clock leaf and scan enable of the 1.0
# register it sits beside.
set clock_pairs {
  u_back.u_energy.out_saturated$_DFF_P_    u_back.u_energy.out_valid$_DFF_P_
  u_back.u_profile.sum_saturated$_DFF_P_   u_back.u_profile.sum_valid$_DFF_P_
  u_search_ctrl.saturated_flag$_DFF_P_     u_search_ctrl.ref_refused_flag$_DFF_P_
  u_cmd_core.status_held\\[57\\]$_DFFE_PP_ u_cmd_core.status_held\\[10\\]$_DFFE_PP_
  u_reg_bank.shadow\\[57\\]$_DFFE_PP_      u_reg_bank.shadow\\[10\\]$_DFFE_PP_
}
foreach {name neighbour_name} $clock_pairs {
  set inst      [$block findInst $name]
  set neighbour [$block findInst $neighbour_name]
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
  }
}

# The next element of a chain after a net: the scan input it reaches,
# directly or through the hold buffers and inverters in front of it.
# Returns the first pin on that way and the register, or nothing.
proc scan_step {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list $iterm $inst]
    }
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set next [scan_step [$output getNet]]
        if {$next ne ""} {
          return [list $iterm [lindex $next 1]]
        }
      }
    }
  }
  return ""
}

# The chains of 1.0, traced from their scan inputs
set chains {}
for {set chain 0} {$chain < 9} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    error "saturated_flag: no port scan_in\[$chain\]"
  }
  set net [$port getNet]
  set flops {}
  while {[set step [scan_step $net]] ne ""} {
    set flop [lindex $step 1]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  dict set chains $chain $flops
}

# Each new register joins the shortest chain of its clock (chains 0 to 7
# run on clk, chain 8 on ring_clk), so the chains stay within one flop
# of each other. It follows the register of that chain nearest to it,
# and that register's successor moves to the new register's output.
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

foreach {name neighbour_name} $clock_pairs {
  set inst [$block findInst $name]
  set domain [expr {[string match u_reg_bank.* $name] ? {8} : {0 1 2 3 4 5 6 7}}]
  set shortest [tcl::mathfunc::min {*}[lmap chain $domain {llength [dict get $chains $chain]}]]

  set best ""
  foreach chain $domain {
    set flops [dict get $chains $chain]
    if {[llength $flops] != $shortest} {
      continue
    }
    foreach flop [lrange $flops 0 end-1] {
      set gap [distance $inst $flop]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $chain $flop]
      }
    }
  }
  lassign $best gap chain previous

  set previous_out [[$previous findITerm QN] getNet]
  lassign [scan_step $previous_out] successor next_flop
  $successor disconnect
  $successor connect [[$inst findITerm QN] getNet]

  # A scan wire of over 10 um gets its own buffer beside the previous
  # register, so that register's functional net does not carry it.
  if {$gap > 10000} {
    set buffer_name eco_sat_scan_buffer_$chain
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $buffer_name]
    set buffer_out [odb::dbNet_create $block ${buffer_name}_out]
    [$buffer findITerm A] connect $previous_out
    [$buffer findITerm Y] connect $buffer_out
    [$inst findITerm SI] connect $buffer_out
    $buffer setOrient [$previous getOrient]
    $buffer setLocation {*}[$previous getLocation]
    $buffer setPlacementStatus PLACED
    lappend eco_cells $buffer
  } else {
    [$inst findITerm SI] connect $previous_out
  }

  set flops [dict get $chains $chain]
  set position [lsearch -exact $flops $previous]
  dict set chains $chain [linsert $flops [expr {$position + 1}] $inst]
  puts [format "ECO: %s joins chain %d after %s, %.1f um away, before %s/%s" $name $chain [$previous getName] \
          [expr {$gap / 1000.0}] [[$successor getInst] getName] [[$successor getMTerm] getName]]
}

foreach chain [dict keys $chains] {
  puts "ECO: chain $chain holds [llength [dict get $chains $chain]] registers"
}

puts "ECO: [llength $eco_cells] cells added for the SATURATED flag"
