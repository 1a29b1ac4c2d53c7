# ----------------------------------------------------------------------
# worst_paths.tcl
# Worst setup and hold paths by endpoint class
# ----------------------------------------------------------------------

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]

proc fail {message} {
    global mode corner
    puts "WORST PATHS $mode $corner: FAIL $message"
    exit 1
}

if {$corner ni {SS FF}} {
    fail "CORNER must be SS or FF, not '$corner'"
}
if {$mode ni {func shift}} {
    fail "MODE must be func or shift, not '$mode'"
}

set root  [file dirname [file dirname [file normalize [info script]]]]
set views $root/build/views
if {[info exists ::env(VIEW_DIR)] && $::env(VIEW_DIR) ne ""} {
    set views [file normalize $::env(VIEW_DIR)]
}

# At most four threads
sta::set_thread_count 4

# ----------------------------------------------------------------------
# Endpoint classes
# ----------------------------------------------------------------------

# Each class is {name patterns excluded}. The patterns are matched against the endpoint's full
# name: instance/pin for a cell pin, the port name for a port. An endpoint belongs to a class when
# it matches one of its patterns and none of its exclusions; one that matches two classes fails
# the run, one that matches none is counted under Other.
set unit_excluded {*/SI *.u_macro/* *.u_clock_gate.u_icg/*}
set classes [list \
    [list "Correlator lanes"           {u_back.u_correlator.*}                       $unit_excluded] \
    [list "CP autocorrelator"          {u_front.u_cp_autocorr.* u_front.u_delay_ram.*} $unit_excluded] \
    [list "Energy unit"                {u_back.u_energy.*}                           $unit_excluded] \
    [list "Derotator"                  {u_front.u_derotator.*}                       $unit_excluded] \
    [list "CORDIC"                     {u_front.u_cordic.*}                          $unit_excluded] \
    [list "Candidate list"             {u_back.u_cand_list.*}                        $unit_excluded] \
    [list "Result port"                {u_back.u_result_port.*}                      $unit_excluded] \
    [list "Profile"                    {u_back.u_profile.*}                          $unit_excluded] \
    [list "Registers to outputs"       {res_valid res_last res_energy* res_hyp* res_offset* res_angle* done_irq ring_out_*} {}] \
    [list "Window and reference"       {u_front.u_input.* u_front.u_window.* u_front.u_window_ram*.* u_front.u_ref_store.* u_front.u_ref_ram.*} $unit_excluded] \
    [list "Search control"             {u_search_ctrl.*}                             $unit_excluded] \
    [list "SRAM inputs"                {*.u_macro/*}                                 {}] \
    [list "SRAM clock gates"           {*.u_clock_gate.u_icg/*}                      {}] \
    [list "Core command channel"       {u_cmd_core.* u_cmd_ring.*}                   [concat $unit_excluded {u_cmd_ring.u_core_reset_sync.*}]] \
    [list "Ring node / register bank"  {u_ring_node.* u_reg_bank.*}                  $unit_excluded] \
    [list "Reset synchronizers"        {u_core_reset_sync.* u_ring_reset_sync.* u_cmd_ring.u_core_reset_sync.*} $unit_excluded] \
    [list "Scan shift"                 {*/SI scan_out*}                              {}] \
]

proc endpoint_class {name} {
    global classes
    set found {}
    foreach class $classes {
        lassign $class class_name patterns excluded
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set hit 1; break }
        }
        foreach pattern $excluded {
            if {[string match $pattern $name]} { set hit 0; break }
        }
        if {$hit} { lappend found $class_name }
    }
    if {[llength $found] > 1} {
        fail "endpoint $name falls in [llength $found] classes: [join $found {, }]"
    }
    if {![llength $found]} { return Other }
    return [lindex $found 0]
}

proc pin_name {pin} {
    return [get_full_name $pin]
}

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

# DESIGN_NAME names a derivative's top; the constraints are shared
set top [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "adwa_srch"}]
set netlist $views/$top.v
set spef    $views/${top}_${corner}.spef
set sdc     $root/constraints/adwa_srch_${mode}.sdc
if {$mode eq "func" && [info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
    set sdc [file normalize $::env(SDC_FILE)]
}

# The shift constraints hold scan_en at the port, which leaves the registers behind the clock gates
# unclocked in OpenSTA. Shift is read from its view, which holds scan_en on the loads instead.
if {$mode eq "shift"} {
    set sdc $views/${top}_shift.sdc
}

foreach file [concat $libraries [list $netlist $spef $sdc]] {
    if {![file isfile $file] || ![file readable $file]} {
        fail "missing file $file"
    }
    if {[file size $file] == 0} {
        fail "empty file $file"
    }
}

suppress_msg 1212

# Runs one read command; an error or a false result fails the run.
proc read_step {what command} {
    if {[catch {uplevel #0 $command} result]} {
        fail "$what failed: [string trim $result]"
    }
    if {$result eq "0"} {
        fail "$what failed"
    }
}

foreach library $libraries {
    read_step "read_liberty [file tail $library]" [list read_liberty $library]
}
read_step "read_verilog $netlist" [list read_verilog $netlist]
read_step "link_design $top" [list link_design $top]
if {![llength [get_cells -quiet *]]} {
    fail "the netlist $netlist links to no instance"
}
read_step "read_spef $spef" [list read_spef $spef]

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The port budgets are taken from the mean clock arrival of the built tree.
set ::clock_tree_built 1
cd $root
read_step "read_sdc $sdc" [list read_sdc $sdc]

# Reading the parasitics again refreshes the net models that the budget search reduced before set_load.
read_step "read_spef $spef (again)" [list read_spef $spef]

foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

if {[llength [all_clocks]] < 2} {
    fail "$sdc defines [llength [all_clocks]] clocks, not clk and ring_clk"
}

# ----------------------------------------------------------------------
# Worst path of the mode
# ----------------------------------------------------------------------

# Reads {slack_ps start end} from a path end; the report searches again and frees path ends.
proc end_summary {end} {
    set slack [$end slack]
    if {![string is double -strict $slack] || abs($slack) > 1.0} {
        fail "path end to [pin_name [$end pin]] has no finite slack ($slack)"
    }
    set start [pin_name [get_property $end startpoint]]
    return [list [expr {$slack * 1e12}] $start [pin_name [$end pin]]]
}

# The names the report may give a startpoint: the pin or port, or the instance of a register pin.
proc report_start_names {start} {
    set names [list $start]
    if {[regexp {^(.*)/[^/]+$} $start -> instance]} {
        lappend names $instance
    }
    return $names
}

# Reports the worst path of one check and returns {slack start end group}.
proc worst_path {side title} {
    global mode corner

    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        fail "no $title path found"
    }
    lassign [end_summary [lindex $ends 0]] slack start end
    set end_pin [[lindex $ends 0] pin]

    # The worst slack that the timer keeps, independently of the path search
    set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
    if {abs($worst - $slack) > 0.1} {
        fail "$title: worst path slack [format %.1f $slack] ps differs from the timer's worst slack [format %.1f $worst] ps"
    }

    sta::redirect_string_begin
    report_checks -to $end_pin -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 1
    set text [sta::redirect_string_end]

    # The report holds the worst path of each group that reaches the endpoint; keep the one found above.
    set starts [regexp -all -indices -inline {(?n)^Startpoint: } $text]
    if {![llength $starts]} {
        fail "the $title report to $end holds no path"
    }
    lappend starts [list [string length $text] [string length $text]]
    set chosen ""
    for {set i 0} {$i < [llength $starts] - 1} {incr i} {
        set block [string range $text [lindex $starts $i 0] [expr {[lindex $starts [expr {$i + 1}] 0] - 1}]]
        if {![regexp {(-?[0-9]+\.[0-9]+)\s+slack \((MET|VIOLATED)\)} $block -> reported state]} {
            fail "the $title report to $end holds an unparsed slack"
        }
        if {![regexp {(?n)^Startpoint: (\S+)} $block -> reported_start]} {
            fail "the $title report to $end holds no startpoint name"
        }
        if {abs($reported - $slack) <= 0.1 && $reported_start in [report_start_names $start]} {
            set chosen $block
            break
        }
    }
    if {$chosen eq ""} {
        fail "no path of the $title report to $end has slack [format %.1f $slack] ps from $start"
    }
    if {![regexp {(?n)^Path Group: ([^\n]*\S)} $chosen -> group]} {
        fail "the $title report to $end names no path group"
    }

    puts ""
    puts "# ----------------------------------------------------------------------"
    puts "# Worst $title path, $mode at $corner"
    puts "# ----------------------------------------------------------------------"
    puts "Startpoint: $start"
    puts "Endpoint:   $end"
    puts "Path group: $group"
    puts [format "Slack:      %.1f ps (%s)" $slack $state]
    puts ""
    puts [string trimright $chosen]
    return [list $slack $start $end $group]
}

lassign [worst_path max setup] setup_slack setup_start setup_end setup_group
lassign [worst_path min hold]  hold_slack  hold_start  hold_end  hold_group

# ----------------------------------------------------------------------
# Worst path by endpoint class
# ----------------------------------------------------------------------

# The corner's own check: setup at SS, hold at FF.
if {$corner eq "SS"} {
    set class_side max
    set class_title setup
    set mode_worst $setup_slack
} else {
    set class_side min
    set class_title hold
    set mode_worst $hold_slack
}

# Every endpoint of the timing graph, with its class
set endpoint_pins [sta::endpoints]
if {![llength $endpoint_pins]} {
    fail "the design has no timing endpoint"
}
set class_of {}
set members {}
set other_kinds {}
foreach pin $endpoint_pins {
    set name [pin_name $pin]
    set class [endpoint_class $name]
    dict set class_of $name $class
    dict lappend members $class $name
    if {$class eq "Other"} {
        if {[$pin is_top_level_port]} {
            dict incr other_kinds port
        } else {
            dict incr other_kinds "[get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name]"
        }
    }
}

# One path per endpoint and path group, so every endpoint's worst path is among them.
set group_count [llength $endpoint_pins]
set ends [find_timing_paths -path_delay $class_side -group_path_count $group_count -endpoint_path_count 1]
if {![llength $ends]} {
    fail "no $class_title path found for the class table"
}
set worst_by_end {}
foreach end $ends {
    lassign [end_summary $end] slack start name
    if {![dict exists $worst_by_end $name] || $slack < [lindex [dict get $worst_by_end $name] 0]} {
        dict set worst_by_end $name [list $slack $start]
    }
}
set ends {}

set class_worst {}
set timed {}
dict for {name entry} $worst_by_end {
    if {![dict exists $class_of $name]} {
        # A path end outside the endpoint list is still classed.
        set class [endpoint_class $name]
        dict set class_of $name $class
        dict lappend members $class $name
    }
    set class [dict get $class_of $name]
    dict incr timed $class
    lassign $entry slack start
    if {![dict exists $class_worst $class] || $slack < [lindex [dict get $class_worst $class] 0]} {
        dict set class_worst $class [list $slack $start $name]
    }
}

set rows {}
foreach class [concat [lmap class $classes {lindex $class 0}] Other] {
    set count [expr {[dict exists $members $class] ? [llength [dict get $members $class]] : 0}]
    set with_path [expr {[dict exists $timed $class] ? [dict get $timed $class] : 0}]
    if {!$count} {
        if {$class eq "Other"} {
            lappend rows [list $class 0 0 "-" "none" ""]
        } else {
            lappend rows [list $class 0 0 "-" "no endpoint matches" ""]
        }
    } elseif {![dict exists $class_worst $class]} {
        lappend rows [list $class $count [expr {$count - $with_path}] "-" "no $class_title path" ""]
    } else {
        lassign [dict get $class_worst $class] slack start name
        lappend rows [list $class $count [expr {$count - $with_path}] [format %.1f $slack] $start $name]
    }
}

set widths {5 9 7 8 10 8}
set header [list Class Endpoints "No path" "Slack ps" Startpoint Endpoint]
foreach row [concat [list $header] $rows] {
    set i 0
    foreach field $row {
        lset widths $i [expr {max([lindex $widths $i], [string length $field])}]
        incr i
    }
}
lassign $widths w0 w1 w2 w3 w4 w5
set line_format "%-${w0}s  %${w1}s  %${w2}s  %${w3}s  %-${w4}s  %s"

puts ""
puts "# ----------------------------------------------------------------------"
puts "# Worst $class_title path by endpoint class, $mode at $corner"
puts "# ----------------------------------------------------------------------"
puts [string trimright [format $line_format {*}$header]]
puts [string repeat - [expr {$w0 + $w1 + $w2 + $w3 + $w4 + $w5 + 10}]]
foreach row $rows {
    puts [string trimright [format $line_format {*}$row]]
}

set other_count [expr {[dict exists $members Other] ? [llength [dict get $members Other]] : 0}]
set no_path [expr {[llength [dict keys $class_of]] - [dict size $worst_by_end]}]
puts ""
puts "Endpoints: [dict size $class_of], with a $class_title path: [dict size $worst_by_end], without: $no_path, in no class (Other): $other_count"
if {$other_count} {
    puts "  Other by cell and pin: [join [lmap {key count} $other_kinds {string cat "$key $count"}] {, }]"
    puts "  Other, first names: [join [lrange [lsort -dictionary [dict get $members Other]] 0 4] {, }]"
}

# The table and the worst path come from separate searches of the same timing.
set table_worst [tcl::mathfunc::min {*}[lmap {class entry} $class_worst {lindex $entry 0}]]
if {abs($table_worst - $mode_worst) > 0.1} {
    fail "the class table's worst $class_title slack [format %.1f $table_worst] ps differs from the worst path's [format %.1f $mode_worst] ps"
}

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

puts ""
puts [format "WORST PATHS %s %s: setup %.1f ps %s -> %s, hold %.1f ps %s -> %s" $mode $corner \
    $setup_slack $setup_start $setup_end $hold_slack $hold_start $hold_end]
