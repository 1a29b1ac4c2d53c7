# ----------------------------------------------------------------------
# setup.tcl
# Libraries, design and parasitic settings for every stage
# ----------------------------------------------------------------------

set flow_dir     [file normalize [file dirname [info script]]]
set project_dir  [file dirname $flow_dir]
set build_dir    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project_dir/build"}]
set pnr_dir      $build_dir/pnr
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set design_name  adwa_srch_h40

file mkdir $pnr_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram_256x128}

# The ten SRAM wrappers by label, each holding one macro
set macro_wrappers {
  DLY  u_front.u_delay_ram
  WIN0 u_front.u_window_ram0
  WIN1 u_front.u_window_ram1
  REF  u_front.u_ref_ram
  REFX u_front.u_ref_ext_ram
  PRF0 u_back.u_profile.u_profile_ram0
  PRF1 u_back.u_profile.u_profile_ram1
  PRF2 u_back.u_profile.u_profile_ram2
  PRF3 u_back.u_profile.u_profile_ram3
  PRF4 u_back.u_profile.u_profile_ram4
}

# ----------------------------------------------------------------------
# Timing libraries
# ----------------------------------------------------------------------

# The slow corner drives every placement decision. The fast corner is
# added for the hold steps that follow the clock tree.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
define_corners {*}$corners

set lib_dir $platform_dir/lib/NLDM
foreach corner $corners {
  set pvt [dict get {slow SS fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $pvt]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# A stage names the stage before it in start_from and reads its
# database, which holds the physical libraries. The first stage starts
# from the LEFs and the synthesized netlist.
if {![info exists start_from] || $start_from eq ""} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/$design_name.v"}]
  read_verilog $netlist
  link_design $design_name
} else {
  read_db $pnr_dir/$start_from.odb
}

# The derivative keeps the constraints of adwa_srch, whose ports and
# instance names it shares. The scan swap rebuilds the flops, which would
# orphan the exceptions that name them, so that stage sets
# with_constraints to 0.
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$project_dir/constraints/adwa_srch_func.sdc"}]
if {![info exists with_constraints] || $with_constraints} {
  read_sdc $sdc_file
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

source $platform_dir/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops grid analysis.
# These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock wires are estimated on M5, where the tree is routed.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------

# DFFHQx4 has no scan twin, so repair must not bring it in. Scan flops
# and clock gates enter only through the scan swap and the RTL wrappers.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHLx* DLLx*}]

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

# Signals use M1 to M7 (M1 for pin access only). M8 and M9 carry power.
# The setting needs the tracks, which the floorplan stage makes.
if {$start_from ne ""} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
