# ----------------------------------------------------------------------
# port_delay_cells.tcl
# Hold paths of the input ports that have delay cells
# ----------------------------------------------------------------------

proc fail {message} {
    puts "port_delay_cells: FAIL, $message"
    exit 1
}

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set corner [setting CORNER FF]
set mode   [setting MODE func]
set top    [setting DESIGN_NAME adwa_srch]
set swap   [setting SWAP_CELL BUFx2_ASAP7_75t_R]
if {$corner ni {SS FF}} {
    fail "CORNER must be SS or FF, not '$corner'"
}
if {$mode ni {func shift}} {
    fail "MODE must be func or shift, not '$mode'"
}
set root  [file dirname [file dirname [file normalize [info script]]]]
set views [file normalize [setting VIEW_DIR $root/build/views]]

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
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram_256x128.lib

set netlist $views/$top.v
set spef    $views/${top}_${corner}.spef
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

# The port budgets count from the mean clock arrival of the built tree, as in sign-off.
# The shift view's SDC (SDC_FILE) holds scan_en on its loads, so that the
# registers behind the clock gates are clocked in OpenSTA.
set ::clock_tree_built 1
cd $root
read_sdc [setting SDC_FILE constraints/adwa_srch_${mode}.sdc]
read_spef $spef
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation

# ----------------------------------------------------------------------
# Delay cells at the ports
# ----------------------------------------------------------------------

set delay_cells {}
set masters {}
foreach instance [get_cells -quiet input*] {
    set master [get_property $instance ref_name]
    dict incr masters $master
    if {[string match HB* $master]} {
        lappend delay_cells $instance
    }
}
puts "Input-port buffers: [llength [get_cells -quiet input*]], delay cells: [llength $delay_cells]"
foreach master [lsort [dict keys $masters]] {
    puts [format "  %-22s %4d" $master [dict get $masters $master]]
}

# Worst hold path from the port through the cell, read before any other query frees it:
# {slack start_arrival cell_delay endpoint}
proc hold_path {port instance} {
    set name [get_full_name $instance]
    set path [lindex [find_timing_paths -from $port -through [get_pins $name/Y] -path_delay min -group_path_count 1] 0]
    if {$path eq ""} {
        return {}
    }
    set slack [get_property $path slack]
    set points [get_property $path points]
    set start [get_property [lindex $points 0] arrival]
    set into 0
    set out 0
    foreach point $points {
        set pin_name [get_full_name [get_property $point pin]]
        if {$pin_name eq "$name/A"} {
            set into [get_property $point arrival]
        } elseif {$pin_name eq "$name/Y"} {
            set out [get_property $point arrival]
        }
    }
    list $slack $start [expr {$out - $into}] [get_full_name [get_property $path endpoint]]
}

# The port behind a buffer, through the hold cells that may stand in front of it
proc port_of {instance} {
    set net [get_nets -of_objects [get_pins [get_full_name $instance]/A]]
    for {set step 0} {$step < 4} {incr step} {
        set port [get_ports -quiet [get_full_name $net]]
        if {$port ne ""} {
            return $port
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set input [get_pins -quiet [get_full_name [get_cells -of_objects $driver]]/A]
        if {$input eq ""} {
            break
        }
        set net [get_nets -of_objects $input]
    }
    return ""
}

set row_format "%-18s %-12s %-22s %10s %10s %10s %10s %10s  %s"
puts ""
puts "Hold at $corner in $mode, each delay cell as built and with $swap in its place"
puts [format $row_format Port Instance Cell "Launch ps" "Cell ps" "Slack ps" "Swap ps" "Swap slack" Endpoint]
set rows 0
foreach instance $delay_cells {
    set name [get_full_name $instance]
    set master [get_property $instance ref_name]
    set port [port_of $instance]
    if {$port eq ""} {
        fail "$name does not sit on a port"
    }
    set built [hold_path $port $instance]
    if {![llength $built]} {
        puts [format $row_format [get_full_name $port] $name $master - - - - - "no hold check in $mode"]
        continue
    }
    replace_cell $instance $swap
    set swapped [hold_path $port $instance]
    replace_cell $instance $master
    lassign $built slack start delay endpoint
    lassign $swapped swap_slack - swap_delay
    puts [format $row_format [get_full_name $port] $name $master [format %.1f $start] [format %.1f $delay] \
        [format %.1f $slack] [format %.1f $swap_delay] [format %.1f $swap_slack] $endpoint]
    incr rows
}
if {[llength $delay_cells] && !$rows} {
    fail "no delay cell at a port has a hold check in $mode"
}
puts ""
puts "Launch: arrival at the port, the mean clock arrival that the budget counts from"
puts "Cell: delay of the port cell on the path, as built and with $swap"
