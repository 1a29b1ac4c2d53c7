# ----------------------------------------------------------------------
# energy_flag.tcl
# ENERGY_SATURATED and the new ID on 1.1 spare cells
# ----------------------------------------------------------------------

# Sourced by the change stage on the 1.1 database. Only spare cells of
# 1.1 are taken, so every cell keeps its master and place and the change
# is in the metal. Each spare is named with its cluster, and each base
# net is checked against its driver first, so a different start stops
# the stage instead of wiring the wrong signal.

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Nets of the 1.1 database
# ----------------------------------------------------------------------

# net                      driver instance                       pin  meaning
set base_nets {
  eco_sat_energy_event_n   u_back.u_energy.out_saturated$_DFF_P_ QN   "no energy clamped in the last cycle (1.1 event register)"
  net624                   rebuffer624                           Y    "core reset released (not rst)"
  u_search_ctrl._172_      u_search_ctrl._349_                   Y    "FLAG_CLEAR command in this cycle"
  net1556                  rebuffer1556                          Y    "status_held keeps its value (state not REPORT)"
  net1576                  rebuffer1576                          Y    "status_held loads (state REPORT), the inverse of net1556"
  _1282_                   _1990_                                Y    "shadow loads the core status"
  u_reg_bank._0424_        u_reg_bank._0878_                     Y    "shadow flags clear (load, ring reset or core in reset)"
  _1084_                   _1792_                                Y    "register address bits 5 to 2 not all 0"
  _1101_                   _1809_                                Y    "register address bits 1 and 0 not both 0"
  u_ring_node._015_        u_ring_node._170_                     Y    "answer is taken from the local registers"
  u_ring_node._004_        u_ring_node._159_                     Y    "register address is not STATUS"
  u_ring_node._018_        u_ring_node._173_                     Y    "1.1 next ring_out_data\[0\]"
  u_ring_node._020_        u_ring_node._175_                     Y    "1.1 next ring_out_data\[1\]"
  u_ring_node._061_        u_ring_node._216_                     Y    "1.1 next ring_out_data\[7\]"
}

set base {}
foreach {name driver pin meaning} $base_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "energy_flag: net $name ($meaning) is not in the start database"
  }
  set found 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq $driver && [[$iterm getMTerm] getName] eq $pin} {
      set found 1
    }
  }
  if {!$found} {
    error "energy_flag: net $name is not driven by $driver/$pin in the start database"
  }
  dict set base $name $net
}

# ----------------------------------------------------------------------
# New nets
# ----------------------------------------------------------------------

foreach name {
  eco_esat_event eco_esat_flag_n eco_esat_flag_kept eco_esat_flag_next_n eco_esat_flag_next
  eco_esat_held_n eco_esat_held_next eco_esat_held
  eco_esat_shadow_n eco_esat_shadow_kept eco_esat_shadow_next
  eco_id_address eco_id_bit0_n eco_id_bit0_next eco_id_bit1_next
  eco_esat_read eco_esat_read_n eco_esat_bit7_n eco_esat_bit7_next
  eco_esat_scan_hold
} {
  if {[$block findNet $name] ne "NULL"} {
    error "energy_flag: net $name exists already"
  }
  dict set base $name [odb::dbNet_create $block $name]
}

# ----------------------------------------------------------------------
# Spare cells taken
# ----------------------------------------------------------------------

# Cluster 7 sits beside the flags of search control, cluster 6 between
# the status registers and the ring output register, and cluster 8
# beside the shadow's load and clear logic. The status_held bit goes to
# cluster 0, 4 um from the shortest scan chain, whose nearest register
# to clusters 6 to 8 is 50 um away on a CORDIC output. Its inputs there
# are the strong status_held enables and new nets only.
#
# ENERGY_SATURATED in search control:
#   flag_next = not rst and (energy event or (flag and not FLAG_CLEAR))
# status_held bit in the command channel, AOI22 on the inverted values
# because net1556 and net1576 are each other's inverse:
#   held_next = REPORT ? flag : held
# shadow bit on the ring side:
#   shadow_next = load ? held : (shadow and not clear)
# ring_out_data bits 0 and 1 (ID, 0xAD5A0001 to 0xAD5A0002) and 7:
#   bit0_next = bit0 and not (local answer and address 0)
#   bit1_next = bit1 or (local answer and address 0)
#   bit7_next = bit7 or (local answer and address STATUS and shadow)

# spare              master               pins
set spare_uses {
  spare_c07_flop_0   SDFHx1_ASAP7_75t_R   {D eco_esat_flag_next QN eco_esat_flag_n}
  spare_c07_inv_0    INVx2_ASAP7_75t_R    {A eco_sat_energy_event_n Y eco_esat_event}
  spare_c07_nor2_0   NOR2x1_ASAP7_75t_R   {A eco_esat_flag_n B u_search_ctrl._172_ Y eco_esat_flag_kept}
  spare_c07_oai21_0  OAI21x1_ASAP7_75t_R  {A1 eco_esat_event A2 eco_esat_flag_kept B net624 Y eco_esat_flag_next_n}
  spare_c07_inv_1    INVx2_ASAP7_75t_R    {A eco_esat_flag_next_n Y eco_esat_flag_next}
  spare_c07_buf_0    BUFx4_ASAP7_75t_R    {Y eco_esat_scan_hold}

  spare_c00_flop_0   SDFHx1_ASAP7_75t_R   {D eco_esat_held_next QN eco_esat_held_n}
  spare_c00_aoi22_0  AOI22x1_ASAP7_75t_R  {A1 eco_esat_held_n A2 net1556 B1 eco_esat_flag_n B2 net1576 Y eco_esat_held_next}

  spare_c08_flop_0   SDFHx1_ASAP7_75t_R   {D eco_esat_shadow_next QN eco_esat_shadow_n}
  spare_c08_inv_0    INVx2_ASAP7_75t_R    {A eco_esat_held_n Y eco_esat_held}
  spare_c08_nor2_0   NOR2x1_ASAP7_75t_R   {A eco_esat_shadow_n B u_reg_bank._0424_ Y eco_esat_shadow_kept}
  spare_c08_mux_0    AO22x1_ASAP7_75t_R   {A1 _1282_ A2 eco_esat_held B1 eco_esat_shadow_kept B2 eco_esat_shadow_kept Y eco_esat_shadow_next}

  spare_c06_nor2_0   NOR2x1_ASAP7_75t_R   {A _1084_ B _1101_ Y eco_id_address}
  spare_c06_inv_0    INVx2_ASAP7_75t_R    {A u_ring_node._018_ Y eco_id_bit0_n}
  spare_c06_aoi21_0  AOI21x1_ASAP7_75t_R  {A1 eco_id_address A2 u_ring_node._015_ B eco_id_bit0_n Y eco_id_bit0_next}
  spare_c06_mux_0    AO22x1_ASAP7_75t_R   {A1 u_ring_node._020_ A2 u_ring_node._020_ B1 eco_id_address B2 u_ring_node._015_ Y eco_id_bit1_next}
  spare_c06_nor2_1   NOR2x1_ASAP7_75t_R   {A eco_esat_shadow_n B u_ring_node._004_ Y eco_esat_read}
  spare_c06_nand2_0  NAND2x1_ASAP7_75t_R  {A eco_esat_read B u_ring_node._015_ Y eco_esat_read_n}
  spare_c06_inv_1    INVx2_ASAP7_75t_R    {A u_ring_node._061_ Y eco_esat_bit7_n}
  spare_c06_nand2_1  NAND2x1_ASAP7_75t_R  {A eco_esat_bit7_n B eco_esat_read_n Y eco_esat_bit7_next}
}

# A spare is free while every input sits on its cluster's tie nets.
# Taking it moves each pin from the tie net to its new net. Spares and
# their tie nets are dont_touch, which is lifted for the rewiring and
# set again after it.
set tie_nets {}
foreach {name master_name pins} $spare_uses {
  regexp {^(spare_c\d+)_} $name -> cluster
  foreach kind {tielo tiehi} {
    set net [$block findNet ${cluster}_${kind}_net]
    if {$net ne "NULL" && [lsearch $tie_nets $net] < 0} {
      $net setDoNotTouch 0
      lappend tie_nets $net
    }
  }
}

set taken {}
foreach {name master_name pins} $spare_uses {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "energy_flag: no spare $name"
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    error "energy_flag: $name is a [[$inst getMaster] getName], not a $master_name"
  }
  regexp {^(spare_c\d+)_} $name -> cluster
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match ${cluster}_tie*_net [$net getName]]} {
        error "energy_flag: $name is not free, [[$iterm getMTerm] getName] is not on a tie net"
      }
    }
  }
  $inst setDoNotTouch 0
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect [dict get $base $net_name]
  }
  lappend taken $inst
}

# ----------------------------------------------------------------------
# Ring output register
# ----------------------------------------------------------------------

# Each of the three bits takes its next value from the new gate, whose
# input is the 1.1 logic.
foreach {bit old_net new_net} {
  0 u_ring_node._018_ eco_id_bit0_next
  1 u_ring_node._020_ eco_id_bit1_next
  7 u_ring_node._061_ eco_esat_bit7_next
} {
  set ring_out [$block findInst "u_ring_node.ring_out_data\\\[$bit\\\]\$_DFF_P_"]
  if {$ring_out eq "NULL"} {
    error "energy_flag: no ring_out_data\[$bit\] register"
  }
  set ring_out_d [$ring_out findITerm D]
  if {[[$ring_out_d getNet] getName] ne $old_net} {
    error "energy_flag: ring_out_data\[$bit\]/D is not on $old_net"
  }
  $ring_out_d disconnect
  $ring_out_d connect [dict get $base $new_net]
}

# ----------------------------------------------------------------------
# Clocks and scan enable
# ----------------------------------------------------------------------

# Each taken flop is clocked from the leaf net of a register beside it,
# of the same clock and ungated, and takes that register's scan enable.
# The status_held bit comes first, so that it joins chain 0, the one
# chain that is a flop short.
set clock_pairs {
  spare_c00_flop_0  u_search_ctrl.cfg_nco_inc\\[20\\]$_DFFE_PP_
  spare_c07_flop_0  u_search_ctrl.saturated_flag$_DFF_P_
  spare_c08_flop_0  u_reg_bank.shadow\\[57\\]$_DFFE_PP_
}
foreach {name neighbour_name} $clock_pairs {
  set inst      [$block findInst $name]
  set neighbour [$block findInst $neighbour_name]
  if {$neighbour eq "NULL"} {
    error "energy_flag: no register $neighbour_name"
  }
  set leaf [[[$neighbour findITerm CLK] getNet] getName]
  if {![regexp {^clknet_leaf_\d+_(ring_)?clk$} $leaf]} {
    error "energy_flag: $neighbour_name is clocked by $leaf, not by a leaf net of a clock's tree"
  }
  foreach pin {CLK SE} {
    set net [[$neighbour findITerm $pin] getNet]
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $net
  }
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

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

set chains {}
for {set chain 0} {$chain < 9} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    error "energy_flag: no port scan_in\[$chain\]"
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

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Each taken flop joins the shortest chain of its clock (chains 0 to 7
# run on clk, chain 8 on ring_clk), after the register of that chain
# nearest to it, as in 1.1. The flag's flop lands 1 um from its
# predecessor, which left 8 ps of hold at FF on its scan input, under
# the 10 ps allowance, so its cluster's spare buffer is put in front.
set scan_buffers {spare_c07_flop_0 spare_c07_buf_0}
set dbu [$block getDbUnitsPerMicron]
foreach {name neighbour_name} $clock_pairs {
  set inst   [$block findInst $name]
  set domain [expr {[string match u_reg_bank.* $neighbour_name] ? {8} : {0 1 2 3 4 5 6 7}}]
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
  [$inst findITerm SI] disconnect
  if {[dict exists $scan_buffers $name]} {
    set buffer [$block findInst [dict get $scan_buffers $name]]
    [$buffer findITerm A] connect $previous_out
    [$inst findITerm SI] connect [[$buffer findITerm Y] getNet]
  } else {
    [$inst findITerm SI] connect $previous_out
  }

  set flops [dict get $chains $chain]
  set index [lsearch -exact $flops $previous]
  dict set chains $chain [linsert $flops [expr {$index + 1}] $inst]
  puts [format "ECO scan: %s joins chain %d after %s, %.1f um away, before %s, %.1f um away" \
    $name $chain [$previous getName] [expr {$gap / double($dbu)}] [$next_flop getName] \
    [expr {[distance $inst $next_flop] / double($dbu)}]]
}

foreach net $tie_nets {
  $net setDoNotTouch 1
}
foreach inst $taken {
  $inst setDoNotTouch 1
  puts "ECO spare taken: [$inst getName] ([[$inst getMaster] getName])"
}
