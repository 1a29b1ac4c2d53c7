# ----------------------------------------------------------------------
# read_views.tcl
# Timing views read back as a parent would
# ----------------------------------------------------------------------

set corner ""
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set mode func
if {[info exists ::env(MODE)] && $::env(MODE) ne ""} {
    set mode $::env(MODE)
}
set part ""
if {[info exists ::env(VIEW_PART)]} {
    set part $::env(VIEW_PART)
}
set tag "READ VIEWS $corner $mode"
if {$part eq "model"} {
    set tag "MODEL PART $corner"
}

proc fail {reason} {
    puts "$::tag: FAIL $reason"
    exit 1
}

if {$corner ni {SS FF}} {
    fail "CORNER must be SS or FF, not '$corner'"
}
if {$mode ni {func shift}} {
    fail "MODE must be func or shift, not '$mode'"
}
if {$part ni {"" model}} {
    fail "VIEW_PART must be empty or model, not '$part'"
}

set root  [file dirname [file dirname [file normalize [info script]]]]
set views $root/build/views
if {[info exists ::env(VIEW_DIR)] && $::env(VIEW_DIR) ne ""} {
    set views [file normalize $::env(VIEW_DIR)]
}
set reports [file dirname $views]/reports
set top [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "adwa_srch"}]
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM

# Runs a read command and fails on an error or a warning in its output.
proc clean_read {what args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} result]
    set text [sta::redirect_string_end]
    if {$text ne ""} {
        puts [string trimright $text]
    }
    if {$failed} {
        fail "$what: $result"
    }
    set lines [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
    if {[llength $lines]} {
        fail "$what: [llength $lines] messages, first: [lindex $lines 0]"
    }
    puts "Read $what"
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "missing or empty file $path"
    }
    return $path
}

# Port bits of the netlist, from its declarations
proc netlist_ports {path} {
    set ports {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(?:wire|endmodule)\M} $line]} {
            break
        }
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> dir msb lsb name]} {
            if {$msb eq ""} {
                lappend ports $name
            } else {
                for {set i [expr {min($msb,$lsb)}]} {$i <= max($msb,$lsb)} {incr i} {
                    lappend ports "$name\[$i\]"
                }
            }
        }
    }
    close $file
    if {![llength $ports]} {
        fail "no port declaration in $path"
    }
    return $ports
}

# Worst slack of a report_checks text
proc report_slack {title args} {
    sta::redirect_string_begin
    report_checks {*}$args -sort_by_slack -digits 1
    set text [sta::redirect_string_end]
    puts $text
    # One path for each path group: the worst comes first.
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack state]} {
        fail "no slack in the $title report"
    }
    puts [format "%s: %.1f ps (%s)" $title $slack $state]
    return $slack
}

suppress_msg 1212

set kit_libs {}
foreach vt {RVT LVT SLVT} {
    lappend kit_libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend kit_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend kit_libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend kit_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend kit_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
# The macros have a typical view only, used at both corners.
set ram_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram_256x128.lib]

# Every view is looked for before anything is read.
set netlist [need_file $views/$top.v]
need_file $views/${top}_${corner}.spef
need_file $views/${top}_${mode}.sdc
need_file $views/${top}_func.sdc
need_file $views/${top}_${corner}.lib
set ports   [netlist_ports $netlist]

if {$part eq ""} {
    # ------------------------------------------------------------------
    # Netlist, parasitics and mode SDC
    # ------------------------------------------------------------------

    set spef [need_file $views/${top}_${corner}.spef]
    set sdc  [need_file $views/${top}_${mode}.sdc]
    foreach lib [concat $kit_libs $ram_libs] {
        clean_read [file tail $lib] read_liberty [need_file $lib]
    }
    clean_read [file tail $netlist] read_verilog $netlist
    clean_read "link of $top" link_design $top
    set cells [llength [get_cells *]]
    set port_count [llength [get_ports *]]
    puts "Netlist: $cells instances, $port_count ports"
    if {$port_count != [llength $ports]} {
        fail "linked design has $port_count ports, the netlist declares [llength $ports]"
    }
    clean_read [file tail $spef] read_spef $spef
    clean_read "[file tail $sdc] (plain sta)" read_sdc $sdc

    set clocks [all_clocks]
    if {![llength $clocks]} {
        fail "the SDC view creates no clock"
    }
    foreach clock $clocks {
        set_propagated_clock $clock
    }
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    set summary {}
    foreach clock $clocks {
        set name [get_name $clock]
        puts [format "Clock %s period %.1f ps" $name [get_property $clock period]]
        set setup [report_slack "Worst setup slack to $name" -to $clock -path_delay max]
        set hold  [report_slack "Worst hold slack to $name" -to $clock -path_delay min]
        lappend summary [format "%s setup %.1f hold %.1f" $name $setup $hold]
    }

    # ------------------------------------------------------------------
    # Clocked registers and constrained endpoints
    # ------------------------------------------------------------------

    # A register is clocked when a clock reaches its clock pin, early and
    # late, on the edge that its clock-to-output arc starts from. Spare
    # flops have their clock pin on a tie cell and are counted apart.
    set registers [all_registers -clock_pins]
    if {![llength $registers]} {
        fail "the netlist has no register"
    }
    set unclocked {}
    set tied {}
    foreach pin $registers {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] == 1 && [string match TIE* [get_property [$driver instance] ref_name]]} {
            lappend tied [get_full_name $pin]
            continue
        }
        set active ""
        set edges [[lindex [$pin vertices] 0] out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "Reg Clk to Q"} {
                set active [[lindex [$edge timing_arcs] 0] from_edge_name]
                break
            }
        }
        $edges finish
        if {$active ni {rise fall}} {
            fail "no clock-to-output arc at [get_full_name $pin]"
        }
        set late  [get_property $pin arrival_max_$active]
        set early [get_property $pin arrival_min_$active]
        if {![string is double -strict $late] || ![string is double -strict $early]
                || [string match -nocase *inf* "$late $early"]} {
            lappend unclocked [get_full_name $pin]
        }
    }
    puts "Registers: [llength $registers], clock pin tied off: [llength $tied], unclocked: [llength $unclocked]"
    foreach name [lrange [lsort -dictionary $tied] 0 2] {
        puts "  tied off $name"
    }
    if {[llength $unclocked]} {
        foreach name [lrange [lsort -dictionary $unclocked] 0 9] {
            puts "  unclocked $name"
        }
        fail "[llength $unclocked] of [llength $registers] registers get no clock on their active edge"
    }

    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set text [sta::redirect_string_end]
    set unconstrained 0
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> unconstrained]} {
        puts [string trimright $text]
    } elseif {[string trim $text] ne ""} {
        puts $text
        fail "unparsed unconstrained endpoint report"
    }
    puts "Unconstrained endpoints: $unconstrained"
    if {$unconstrained} {
        fail "$unconstrained unconstrained endpoints"
    }

    # ------------------------------------------------------------------
    # Model part, in a fresh sta
    # ------------------------------------------------------------------

    # The model describes the func mode, so the shift run leaves it to the func run.
    if {$mode eq "func"} {
        puts "\nModel part (second sta run, VIEW_PART=model)"
        set sta_exe [info nameofexecutable]
        set failed [catch {exec env VIEW_PART=model CORNER=$corner VIEW_DIR=$views \
            $sta_exe -no_splash -threads [sta::thread_count] -exit [info script] 2>@1} text]
        puts $text
        if {$failed || ![regexp -line "^MODEL PART $corner: PASS$" $text]} {
            set reason "model part did not pass"
            regexp -line "^MODEL PART $corner: FAIL (.*)$" $text -> reason
            fail $reason
        }
    } else {
        puts "\nModel part: not run in $mode, read by the func run"
    }

    puts "Summary $corner $mode: [join $summary {; }]; registers unclocked 0, tied off [llength $tied]; unconstrained endpoints $unconstrained"
    puts "$tag: PASS"
    exit 0
}

# ----------------------------------------------------------------------
# Liberty model in a parent netlist
# ----------------------------------------------------------------------

set model_lib [need_file $views/${top}_${corner}.lib]
foreach lib $kit_libs {
    clean_read [file tail $lib] read_liberty [need_file $lib]
}
clean_read [file tail $model_lib] read_liberty $model_lib

set cell [get_lib_cells -quiet */$top]
if {[llength $cell] != 1} {
    fail "[llength $cell] cells named $top in [file tail $model_lib]"
}
set area [get_property $cell area]
puts "Model cell [get_full_name $cell], area $area um2"

# Arcs by role (report_lib_cell is not used: it crashes on the clock
# tree path arcs, which have no related pin).
set roles {}
set early 0
foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
    if {[$arc_set sdf_cond] ne ""} {
        incr early
    }
}
puts "Model arc sets: [llength [$cell timing_arc_sets]], $early with an sdf_cond"
dict for {role count} $roles {
    puts "  $role: $count"
}

# Pin bits of the model, with their direction
set pin_dir {}
foreach pin [get_lib_pins -of_objects $cell] {
    if {![$pin is_bus] && ![$pin is_bundle]} {
        dict set pin_dir [get_name $pin] [get_property $pin direction]
    }
}
set counts {}
dict for {pin dir} $pin_dir {
    dict incr counts $dir
}
puts "Model pins: [dict size $pin_dir] ($counts), netlist ports: [llength $ports]"
if {[dict size $pin_dir] != [llength $ports]} {
    fail "model has [dict size $pin_dir] pins, the netlist [llength $ports] ports"
}
foreach port $ports {
    if {![dict exists $pin_dir $port]} {
        fail "netlist port $port is not a pin of the model"
    }
}

# Clocks at the block's periods, from the func SDC view that the model
# was written from
set sdc [need_file $views/${top}_func.sdc]
set periods {}
set file [open $sdc]
foreach {-> name period port} [regexp -all -inline -line \
        {^create_clock -name (\S+) -period ([0-9.]+) \[get_ports \{?([^\]\}]+)\}?\]} [read $file]] {
    dict set periods $port [list $name $period]
}
close $file
if {![dict size $periods]} {
    fail "no create_clock in [file tail $sdc]"
}

# Buffered ports of the parent, with the clock that launches or captures them
set buffered {
    res_ready      input  clk
    rx_ant0_i[0]   input  clk
    ring_in_valid  input  ring_clk
    res_valid      output clk
    res_angle[0]   output clk
    ring_out_valid output ring_clk
}

# Parent netlist: clocks straight in, buffered ports, other inputs tied
# low and other outputs open. Model ports with their bits, MSB first:
set bits {}
foreach pin [lsort -dictionary -decreasing [dict keys $pin_dir]] {
    regexp {^([^\[]*)} $pin -> name
    dict lappend bits $name $pin
}
set parent_ports [dict keys $periods]
set decls {}
set body {}
set k 0
foreach {pin dir clock} $buffered {
    if {![dict exists $pin_dir $pin] || [dict get $pin_dir $pin] ne $dir} {
        fail "model has no $dir pin $pin"
    }
    set net($pin) n$k
    lappend parent_ports p$k
    lappend decls "  $dir p$k;" "  wire n$k;"
    if {$dir eq "input"} {
        lappend body "  BUFx4_ASAP7_75t_R b$k (.A(p$k), .Y(n$k));"
    } else {
        lappend body "  BUFx4_ASAP7_75t_R b$k (.A(n$k), .Y(p$k));"
    }
    set parent($pin) p$k
    incr k
}
set connections {}
dict for {name pins} $bits {
    set dir [dict get $pin_dir [lindex $pins 0]]
    set terms {}
    set wires {}
    set used 0
    foreach pin $pins {
        if {[dict exists $periods $pin]} {
            lappend terms $pin
            set used 1
        } elseif {[info exists net($pin)]} {
            lappend terms $net($pin)
            set used 1
        } elseif {$dir eq "input"} {
            lappend terms "1'b0"
        } else {
            set wire o[incr k]
            lappend wires "  wire $wire;"
            lappend terms $wire
        }
    }
    # Unused outputs are left open.
    if {$dir eq "output" && !$used} {
        continue
    }
    lappend decls {*}$wires
    if {[llength $terms] == 1} {
        lappend connections "    .$name\([lindex $terms 0]\)"
    } else {
        lappend connections "    .$name\(\{[join $terms {, }]\}\)"
    }
}
set text "module ${top}_parent ([join $parent_ports {, }]);\n"
foreach port [dict keys $periods] {
    append text "  input $port;\n"
}
append text "[join $decls \n]\n[join $body \n]\n"
append text "  $top u_block (\n[join $connections ,\n]\n  );\nendmodule\n"

file mkdir $reports
set parent_file $reports/views_read_parent_$corner.v
set file [open $parent_file w]
puts -nonewline $file $text
close $file
puts "Parent netlist: $parent_file"
puts $text

clean_read [file tail $parent_file] read_verilog $parent_file
clean_read "link of ${top}_parent" link_design ${top}_parent
set block [get_cells -quiet u_block]
if {[llength $block] != 1 || [get_property $block ref_name] ne $top} {
    fail "u_block is not bound to the $top model"
}
set block_pins [llength [get_pins -quiet u_block/*]]
puts "Instance u_block: $block_pins pins"
if {$block_pins != [llength $ports]} {
    fail "u_block has $block_pins pins, the netlist [llength $ports] ports"
}

dict for {port entry} $periods {
    lassign $entry name period
    create_clock -name $name -period $period [get_ports $port]
    set_propagated_clock [get_clocks $name]
    puts "Clock $name on parent port $port, period $period ps"
}
foreach {pin dir clock} $buffered {
    if {$dir eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $parent($pin)]
    } else {
        set_output_delay 0 -clock $clock [get_ports $parent($pin)]
    }
}

set model_slacks {}
foreach {pin dir clock} $buffered {
    foreach {side check} {max setup min hold} {
        set slack [report_slack "Model $check through $pin ($clock)" \
            -through [get_pins "u_block/$pin"] -path_delay $side]
        lappend model_slacks "$pin $check [format %.1f $slack]"
    }
}
puts "Model slacks: [join $model_slacks {; }]"
puts "$tag: PASS"
exit 0
