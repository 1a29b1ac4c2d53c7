# ----------------------------------------------------------------------
# eco_paths.tcl
# Worst paths through the logic of an ECO
# ----------------------------------------------------------------------

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]

proc fail {message} {
    global corner
    puts "ECO PATHS $corner: FAIL $message"
    exit 1
}

if {$corner ni {SS FF}} {
    fail "CORNER must be SS or FF, not '$corner'"
}

set root  [file dirname [file dirname [file normalize [info script]]]]
set views $root/build/eco/views
if {[info exists ::env(VIEW_DIR)] && $::env(VIEW_DIR) ne ""} {
    set views [file normalize $::env(VIEW_DIR)]
}
sta::set_thread_count 2

# ----------------------------------------------------------------------
# Libraries, netlist and parasitics
# ----------------------------------------------------------------------

set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
    lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
# The macros have a typical view only, used at both corners.
lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram_256x128.lib

# MODE names the mode and SDC_FILE its constraints, func and the
# project's func constraints by default.
set mode    [expr {[info exists ::env(MODE)] && $::env(MODE) ne "" ? $::env(MODE) : "func"}]
set netlist $views/adwa_srch.v
set spef    $views/adwa_srch_${corner}.spef
set sdc     $root/constraints/adwa_srch_func.sdc
if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
    set sdc [file normalize $::env(SDC_FILE)]
}
foreach file [concat $libraries [list $netlist $spef $sdc]] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "missing or empty file $file"
    }
}

suppress_msg 1212
foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
link_design adwa_srch
read_spef $spef

set ::clock_tree_built 1
cd $root
read_sdc $sdc
read_spef $spef
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation

# ----------------------------------------------------------------------
# New logic
# ----------------------------------------------------------------------

# The 1.1 ECO by default. NEW_REGISTERS and NEW_GATES name another's
# cells, with NEW_COUNTS giving how many of each must be found.
if {[info exists ::env(NEW_REGISTERS)]} {
    set new_registers [get_cells -quiet $::env(NEW_REGISTERS)]
    set new_gates     [get_cells -quiet $::env(NEW_GATES)]
    lassign $::env(NEW_COUNTS) register_count gate_count
    set scan_buffers 0
} else {
    set new_registers [get_cells -quiet {
        u_back.u_energy.out_saturated$_DFF_P_
        u_back.u_profile.sum_saturated$_DFF_P_
        u_search_ctrl.saturated_flag$_DFF_P_
        u_cmd_core.status_held[57]$_DFFE_PP_
        u_reg_bank.shadow[57]$_DFFE_PP_
    }]
    set register_count 5
    set gate_count     13

    # The 13 gates of the flag, and the buffers of long new scan wires
    set new_gates {}
    set scan_buffers 0
    foreach cell [get_cells -quiet eco_sat_*] {
        if {[string match eco_sat_scan_buffer_* [get_full_name $cell]]} {
            incr scan_buffers
        } else {
            lappend new_gates $cell
        }
    }
}
if {[llength $new_registers] != $register_count} {
    fail "[llength $new_registers] of the $register_count new registers found in $netlist"
}
if {[llength $new_gates] != $gate_count} {
    fail "[llength $new_gates] of the $gate_count new gates found in $netlist"
}
puts "New logic: $register_count registers, $gate_count gates and $scan_buffers scan buffers"

# ----------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------

# Each group gives its worst path for setup at SS and for hold at FF, or
# for the check that CHECK names.
set check [dict get {SS setup FF hold} $corner]
if {[info exists ::env(CHECK)] && $::env(CHECK) ne ""} {
    set check $::env(CHECK)
}
if {$check ni {setup hold}} {
    fail "CHECK must be setup or hold, not '$check'"
}
set side [dict get {setup max hold min} $check]
set groups [list \
    "into the new registers"  [list -to [get_pins -of_objects $new_registers -filter "direction == input"]] \
    "from the new registers"  [list -from $new_registers] \
    "through the new gates"   [list -through [get_pins -of_objects $new_gates -filter "direction == output"]] \
]

set summary {}
foreach {title selection} $groups {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$selection]
    if {![llength $ends]} {
        fail "no $check path $title"
    }
    set end [lindex $ends 0]
    set slack [expr {[$end slack] * 1e12}]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [$end pin]]
    puts "== Worst $check path $title at $corner"
    report_checks -path_delay $side -group_path_count 1 -fields {slew cap} -digits 1 {*}$selection
    lappend summary [format "%-24s %8.1f ps  %s -> %s" $title $slack $start $finish]
}

puts "ECO PATHS $corner ($check, $mode)"
foreach line $summary {
    puts "  $line"
}
