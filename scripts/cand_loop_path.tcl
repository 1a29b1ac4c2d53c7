# ----------------------------------------------------------------------
# cand_loop_path.tcl
# Worst candidate-list loop paths at one corner
# ----------------------------------------------------------------------

proc fail {message} {
    puts "Error: $message"
    exit 1
}

# Corner and registers
set corner ""
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
if {$corner ni {SS FF}} {
    fail "CORNER must be SS or FF, not '$corner'"
}

set loop_registers {u_back.u_cand_list.entry_*}
if {[info exists ::env(LOOP_REGISTERS)]} {
    set loop_registers $::env(LOOP_REGISTERS)
}

set root  [file dirname [file dirname [file normalize [info script]]]]
set views [expr {[info exists ::env(VIEW_DIR)] && $::env(VIEW_DIR) ne "" ? [file normalize $::env(VIEW_DIR)] : "$root/build/views"}]

# ----------------------------------------------------------------------
# Libraries, netlist and parasitics
# ----------------------------------------------------------------------

suppress_msg 1212

set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}

# The macros have a typical view only, used at both corners.
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram_256x128.lib

# LOOP_NETLIST and LOOP_SPEF point the script at another netlist and
# extraction of the same layout, such as the sign-off command's own.
set top     [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "adwa_srch"}]
set netlist [expr {[info exists ::env(LOOP_NETLIST)] ? $::env(LOOP_NETLIST) : "$views/$top.v"}]
set spef    [expr {[info exists ::env(LOOP_SPEF)] ? $::env(LOOP_SPEF) : "$views/${top}_${corner}.spef"}]
foreach file [list $netlist $spef] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
read_verilog $netlist
link_design $top
read_spef $spef

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The port budgets are taken from the mean clock arrival of the built tree.
set ::clock_tree_built 1
cd $root
if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
  read_sdc $::env(SDC_FILE)
} else {
  read_sdc constraints/adwa_srch_func.sdc
}

# Reading the parasitics again refreshes the net models that the budget search reduced before set_load.
read_spef $spef

foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ----------------------------------------------------------------------
# Loop paths
# ----------------------------------------------------------------------

set loop_cells [get_cells -quiet $loop_registers]
if {![llength $loop_cells]} {
    fail "no instance matches '$loop_registers'"
}
set loop_inputs [get_pins -quiet -of_objects $loop_cells -filter "lib_pin_name == D"]
if {![llength $loop_inputs]} {
    fail "no register data input among the [llength $loop_cells] instances of '$loop_registers'"
}
puts "Loop registers: [llength $loop_cells] instances matching '$loop_registers', [llength $loop_inputs] data inputs"

proc vt_flavour {cell} {
    switch -regexp -- $cell {
        {_ASAP7_75t_SL$} { return SLVT }
        {_ASAP7_75t_L$}  { return LVT }
        {_ASAP7_75t_R$}  { return RVT }
    }
    fail "cell $cell on the loop has no Vt suffix"
}

# Reports the worst path of one check and returns {slack cells} with the cells as {instance cell vt}.
proc loop_path {side title} {
    global loop_cells loop_inputs loop_registers corner

    set ends [find_timing_paths -from $loop_cells -to $loop_inputs -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
        fail "no $title path between the registers of '$loop_registers'"
    }
    set end [lindex $ends 0]

    set start_instance [get_full_name [[get_property $end startpoint] instance]]
    if {![string match $loop_registers $start_instance]} {
        fail "$title path starts at $start_instance, outside the loop"
    }

    # The report searches again and frees the path ends, so everything is read from them first.
    set slack [expr {[$end slack] * 1e12}]
    set cells {}
    set previous ""
    foreach pin [lreverse [[$end path] pins]] {
        if {[$pin is_top_level_port] || [sta::is_clock $pin]} {
            continue
        }
        set instance [$pin instance]
        set name [get_full_name $instance]
        if {$name eq $previous} {
            continue
        }
        set previous $name
        set cell [get_property $instance ref_name]
        lappend cells [list $name $cell [vt_flavour $cell]]
    }
    if {[llength $cells] < 2} {
        fail "the $title path holds [llength $cells] cells"
    }

    puts ""
    puts "# ----------------------------------------------------------------------"
    puts "# $title path, corner $corner"
    puts "# ----------------------------------------------------------------------"
    sta::redirect_string_begin
    report_checks -from $loop_cells -to $loop_inputs -path_delay $side -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
    set text [sta::redirect_string_end]
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> reported state]} {
        fail "the $title report holds no slack"
    }
    puts $text

    # Arrival and increment at each cell, from the data path lines of the
    # report in path order, the launch register's clock pin left out. A
    # register that launches and captures its own path appears twice, so
    # each cell takes the next line of its instance.
    set times {}
    set data_path [string range $text 0 [string first "data arrival time" $text]]
    foreach line [split $data_path \n] {
        if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)/([^/\s]+)\s+\(\S+\)\s*$} $line -> increment arrival instance pin]
            && $pin ne "CLK"} {
            dict lappend times $instance [list $increment $arrival]
        }
    }

    if {abs($slack - $reported) > 0.1} {
        fail "$title slack [format %.1f $slack] ps differs from the report's $reported ps"
    }

    puts "Cells on the $title path"
    puts [format "  %-3s %-52s %-22s %-5s %9s %9s" No Instance Cell Vt "Incr ps" "Time ps"]
    set number 0
    foreach entry $cells {
        lassign $entry name cell vt
        if {![dict exists $times $name] || ![llength [dict get $times $name]]} {
            fail "$name is on the $title path but not in its report"
        }
        set lines [dict get $times $name]
        lassign [lindex $lines 0] increment arrival
        dict set times $name [lrange $lines 1 end]
        puts [format "  %-3d %-52s %-22s %-5s %9s %9s" [incr number] $name $cell $vt $increment $arrival]
    }
    puts [format "%s slack at %s: %.1f ps (%s)" $title $corner $slack $state]
    return [list $slack $cells]
}

lassign [loop_path max Setup] setup_slack setup_cells
lassign [loop_path min Hold] hold_slack hold_cells

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

proc vt_count {cells} {
    set count {RVT 0 LVT 0 SLVT 0}
    foreach entry $cells {
        dict incr count [lindex $entry 2]
    }
    return "RVT [dict get $count RVT] LVT [dict get $count LVT] SLVT [dict get $count SLVT]"
}

puts ""
puts [format "Summary %s: setup %.1f ps over %d cells (%s), hold %.1f ps over %d cells (%s)" \
    $corner $setup_slack [llength $setup_cells] [vt_count $setup_cells] \
    $hold_slack [llength $hold_cells] [vt_count $hold_cells]]
