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
# patched RTL, so that sign-off pairs them register by register. Scan
# pins are joined to the chains below.
#
# instance                               master                  place near                                pins
set new_cells {
  u_back.u_energy.out_saturated$_DFF_P_  SDFHx1_ASAP7_75t_R      u_back.u_energy.out_valid$_DFF_P_         {D eco_sat_energy_next QN eco_sat_energy_event_n}
  eco_sat_energy_and                     AND2x2_ASAP7_75t_R      u_back.u_energy._4715_                    {A u_back.u_energy._2710_ B u_back.u_energy._0406_ Y eco_sat_energy_next}
  u_back.u_profile.sum_saturated$_DFF_P_ SDFHx1_ASAP7_75t_R      u_back.u_profile.sum_valid$_DFF_P_        {D eco_sat_sum_next QN eco_sat_sum_event_n}
  eco_sat_sum_and                        AND2x2_ASAP7_75t_R      u_back.u_profile._2379_                   {A u_back.u_profile._1580_ B u_back.u_profile._1150_ Y eco_sat_sum_next}
  u_search_ctrl.saturated_flag$_DFF_P_   SDFHx1_ASAP7_75t_R      u_search_ctrl.ref_refused_flag$_DFF_P_    {D eco_sat_flag_next QN eco_sat_flag_n}
  eco_sat_event_or                       NAND2x1_ASAP7_75t_R     u_search_ctrl.ref_refused_flag$_DFF_P_    {A eco_sat_energy_event_n B eco_sat_sum_event_n Y eco_sat_event}
  eco_sat_flag_keep                      NOR2x1_ASAP7_75t_R      u_search_ctrl.ref_refused_flag$_DFF_P_    {A eco_sat_flag_n B u_search_ctrl._172_ Y eco_sat_flag_kept}
  eco_sat_flag_mux                       OA21x2_ASAP7_75t_R      u_search_ctrl.ref_refused_flag$_DFF_P_    {A1 eco_sat_event A2 eco_sat_flag_kept B net624 Y eco_sat_flag_next}
  eco_sat_flag_inv                       INVx1_ASAP7_75t_R       u_cmd_core.status_held[10]$_DFFE_PP_      {A eco_sat_flag_n Y eco_sat_flag}
  u_cmd_core.status_held[57]$_DFFE_PP_   SDFHx1_ASAP7_75t_R      u_cmd_core.status_held[10]$_DFFE_PP_      {D eco_sat_held_next QN eco_sat_held_n}
  eco_sat_held_inv                       INVx1_ASAP7_75t_R       u_cmd_core.status_held[10]$_DFFE_PP_      {A eco_sat_held_n Y eco_sat_held}
  eco_sat_held_and                       AND2x2_ASAP7_75t_R      u_cmd_core.status_held[10]$_DFFE_PP_      {A eco_sat_flag B net1576 Y eco_sat_held_load}
  eco_sat_held_mux                       AO21x1_ASAP7_75t_R      u_cmd_core.status_held[10]$_DFFE_PP_      {A1 eco_sat_held A2 net1556 B eco_sat_held_load Y eco_sat_held_next}
  u_reg_bank.shadow[57]$_DFFE_PP_        SDFHx1_ASAP7_75t_R      u_reg_bank.shadow[10]$_DFFE_PP_           {D eco_sat_shadow_next QN eco_sat_shadow_n}
  eco_sat_shadow_keep                    NOR2x1_ASAP7_75t_R      u_reg_bank.shadow[10]$_DFFE_PP_           {A eco_sat_shadow_n B u_reg_bank._0424_ Y eco_sat_shadow_kept}
  eco_sat_shadow_mux                     AO21x1_ASAP7_75t_R      u_reg_bank.shadow[10]$_DFFE_PP_           {A1 _1282_ A2 eco_sat_held B eco_sat_shadow_kept Y eco_sat_shadow_next}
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
# register it sits beside, and follows it in that register's chain. The
# chain's next element (a scan input, or the first hold buffer in front
# of one) moves to the new register's output.
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      return $iterm
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL" && [scan_successor [$output getNet]] ne ""} {
        return $iterm
      }
    }
  }
  return ""
}

set chain_pairs {
  u_back.u_energy.out_saturated$_DFF_P_  u_back.u_energy.out_valid$_DFF_P_
  u_back.u_profile.sum_saturated$_DFF_P_ u_back.u_profile.sum_valid$_DFF_P_
  u_search_ctrl.saturated_flag$_DFF_P_   u_search_ctrl.ref_refused_flag$_DFF_P_
  u_cmd_core.status_held[57]$_DFFE_PP_   u_cmd_core.status_held[10]$_DFFE_PP_
  u_reg_bank.shadow[57]$_DFFE_PP_        u_reg_bank.shadow[10]$_DFFE_PP_
}
foreach {name neighbour_name} $chain_pairs {
  set inst      [$block findInst $name]
  set neighbour [$block findInst $neighbour_name]
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
  }

  set neighbour_out [[$neighbour findITerm QN] getNet]
  set successor [scan_successor $neighbour_out]
  if {$successor eq ""} {
    error "saturated_flag: no scan successor after $neighbour_name"
  }
  set own_out [[$inst findITerm QN] getNet]
  $successor disconnect
  $successor connect $own_out
  [$inst findITerm SI] connect $neighbour_out
  puts [format "ECO: %s follows %s in its chain, before %s/%s" $name $neighbour_name \
          [[$successor getInst] getName] [[$successor getMTerm] getName]]
}

puts "ECO: [llength $eco_cells] cells and [llength $new_nets] nets added for the SATURATED flag"
