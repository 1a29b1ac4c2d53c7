# ----------------------------------------------------------------------
# view_arcs.tcl
# Clock-to-output arcs of a Liberty view against the block
# ----------------------------------------------------------------------

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set part         [setting VIEW_ARCS_PART block]
set view_dir     [file normalize [setting VIEW_DIR ""]]
set design_name  [setting DESIGN_NAME adwa_srch]
set corner       [setting CORNER SS]
set report       [setting ARC_REPORT ""]
set platform_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set view_lib     [file normalize [setting VIEW_LIB $view_dir/${design_name}_$corner.lib]]
set tag "VIEW ARCS $design_name $corner"

proc fail {reason} {
  puts "$::tag: FAIL $reason"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty file $path"
  }
  return $path
}

if {$part ni {block model}} {
  fail "VIEW_ARCS_PART must be block or model, not '$part'"
}
if {$corner ni {SS FF}} {
  fail "CORNER must be SS or FF, not '$corner'"
}
foreach name {VIEW_DIR ARC_REPORT} {
  if {[setting $name ""] eq ""} {
    fail "$name is not set"
  }
}
file mkdir [file dirname $report]
set data_file $report.block

# ----------------------------------------------------------------------
# Reading point and parent derate
# ----------------------------------------------------------------------

# Both sides are read at the same clock transition and at the load of
# the SDC view. The parent's derate on the block's delay arcs is the one
# that the integration notes ask for.
set clock_transition [setting CLOCK_TRANSITION 40]
set early_derate     [setting PARENT_EARLY_DERATE 0.95]
set late_derate      [setting PARENT_LATE_DERATE 1.05]

# Reading a table between its load and transition indices errs by up to
# 1.1 ps on the views of 2.0 and the derivative, bounded from the slopes
# of neighbouring segments. The smallest derate share that the check
# must resolve is 5.3 ps (early, FF), so the tolerance lies between.
set tolerance [setting ARC_TOLERANCE 2.0]

foreach {name value} [list CLOCK_TRANSITION $clock_transition PARENT_EARLY_DERATE $early_derate \
                        PARENT_LATE_DERATE $late_derate ARC_TOLERANCE $tolerance] {
  if {![string is double -strict $value] || $value < 0} {
    fail "$name must be a number of at least 0, not '$value'"
  }
}

set kinds {max late min early}

# ----------------------------------------------------------------------
# Block: netlist, parasitics and the SDC view
# ----------------------------------------------------------------------

if {$part eq "block"} {
  set netlist [need_file $view_dir/$design_name.v]
  set spef    [need_file $view_dir/${design_name}_$corner.spef]
  set sdc     [need_file $view_dir/${design_name}_func.sdc]
  need_file $view_lib

  set lib_dir $platform_dir/lib/NLDM
  suppress_msg 1212
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty [need_file $lib_dir/asap7sc7p5t_[format $group $vt $corner]]
    }
  }
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
    read_liberty [need_file $lib_dir/$macro.lib]
  }
  read_verilog $netlist
  link_design $design_name
  read_spef $spef

  # The view was written without the port drivers, whose delay belongs
  # to the parent's clock and data paths, so they are left out here too.
  set undriven $report.sdc
  set input [open $sdc]
  set output [open $undriven w]
  set skipping 0
  foreach line [split [read $input] \n] {
    if {$skipping || [regexp {^\s*set_driving_cell\M} $line]} {
      set skipping [regexp {\\\s*$} $line]
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  read_sdc $undriven
  set_propagated_clock [all_clocks]

  set clock_ports {}
  set clocks {}
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
      fail "clock [get_name $clock] has [llength $sources] source ports"
    }
    lappend clock_ports [get_full_name [lindex $sources 0]]
    lappend clocks [list [get_name $clock] [get_property $clock period] [get_full_name [lindex $sources 0]]]
  }
  set_input_transition $clock_transition [get_ports $clock_ports]

  # Clock to output of every output port, derates as in the SDC view
  set rows {}
  foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    set load [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
    foreach edge {rise fall} {
      foreach {side kind} $kinds {
        set path [lindex [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1] 0]
        if {$path eq ""} {
          fail "no $kind path to the $edge of $name"
        }
        set clock [get_property $path startpoint_clock]
        if {$clock eq ""} {
          fail "the $kind path to the $edge of $name starts at no clock"
        }
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        lappend rows [list $name [get_name $clock] $load $edge $kind $arrival]
      }
    }
  }
  if {![llength $rows]} {
    fail "the netlist has no output port"
  }
  set channel [open $data_file w]
  puts $channel [list clocks $clocks]
  foreach row $rows {
    puts $channel [list arc {*}$row]
  }
  close $channel
  puts "Block: [llength $rows] clock-to-output arcs at $clock_transition ps of clock transition"

  # The view is read in a session of its own, where no netlist module
  # can take the place of its cell.
  set failed [catch {exec env VIEW_ARCS_PART=model VIEW_DIR=$view_dir DESIGN_NAME=$design_name CORNER=$corner \
      ARC_REPORT=$report VIEW_LIB=$view_lib CLOCK_TRANSITION=$clock_transition PARENT_EARLY_DERATE=$early_derate \
      PARENT_LATE_DERATE=$late_derate ARC_TOLERANCE=$tolerance \
      [info nameofexecutable] -no_splash -threads [sta::thread_count] -exit [info script] 2>@1} text]
  regsub {\nchild process exited abnormally$} $text {} text
  puts $text
  if {$failed || ![regexp -line "^$tag: PASS" $text]} {
    if {![regexp -line "^$tag: FAIL" $text]} {
      fail "the view part ended without a result"
    }
    exit 1
  }
  exit 0
}

# ----------------------------------------------------------------------
# View: the cell in a parent netlist
# ----------------------------------------------------------------------

set block_data {}
set clocks {}
set channel [open [need_file $data_file]]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "clocks"} {
    set clocks [lindex $line 1]
  } elseif {[lindex $line 0] eq "arc"} {
    lassign [lrange $line 1 end] name clock load edge kind arrival
    dict set block_data $name clock $clock
    dict set block_data $name load $load
    dict set block_data $name $edge $kind $arrival
  }
}
close $channel
if {![llength $clocks] || ![dict size $block_data]} {
  fail "no clocks or no arcs in [file tail $data_file]"
}

read_liberty $view_lib
set cell [get_lib_cells -quiet */$design_name]
if {[llength $cell] != 1} {
  fail "[llength $cell] cells named $design_name in [file tail $view_lib]"
}

# Parent ports take the names of the block's pins, buses whole.
set names {}
set declarations {}
set bus_bits {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {[$pin is_bus] || [$pin is_bundle]} {
    continue
  }
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend bus_bits $bus $bit
    dict set bus_direction $bus $direction
    continue
  }
  lappend names $name
  lappend declarations "  $direction $name;"
}
dict for {bus bits} $bus_bits {
  set bits [lsort -integer $bits]
  lappend names $bus
  lappend declarations "  [dict get $bus_direction $bus] \[[lindex $bits end]:[lindex $bits 0]\] $bus;"
}
set connections [lmap name $names { string cat . $name ( $name ) }]
set parent_file $report.parent.v
set channel [open $parent_file w]
puts $channel "module ${design_name}_parent ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design_name u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $parent_file
link_design ${design_name}_parent
if {[llength [get_lib_cells -quiet -of_objects [get_cells u_block]]] != 1} {
  fail "u_block is not bound to the cell of [file tail $view_lib]"
}

foreach entry $clocks {
  lassign $entry name period port
  create_clock -name $name -period $period [get_ports $port]
  set_input_transition $clock_transition [get_ports $port]
}
set_propagated_clock [all_clocks]
dict for {name entry} $block_data {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    fail "output $name of the netlist is not a pin of the view"
  }
  set_load -pin_load [dict get $entry load] $port
  set_output_delay 0 -clock [dict get $entry clock] $port
}

proc view_arrivals {} {
  set found {}
  dict for {name entry} $::block_data {
    foreach edge {rise fall} {
      foreach {side kind} $::kinds {
        set path [lindex [find_timing_paths -${edge}_to [get_ports $name] -path_delay $side -group_path_count 1] 0]
        if {$path eq ""} {
          fail "the view has no $kind arc to the $edge of $name"
        }
        dict set found $name $edge $kind [get_property [lindex [get_property $path points] end] arrival]
      }
    }
  }
  return $found
}

set plain [view_arrivals]
set_timing_derate -cell_delay -early $early_derate [get_cells u_block]
set_timing_derate -cell_delay -late $late_derate [get_cells u_block]
set derated [view_arrivals]

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

proc group_of {name} {
  foreach {label pattern} {"res_*, done_irq" {res_* done_irq} "ring_out_*" ring_out_* "scan_out" scan_out*} {
    foreach item $pattern {
      if {[string match $item $name]} {
        return $label
      }
    }
  }
  return other
}

set row_format "%-18s %-4s %-5s %-8s %8s %10s %10s %10s %8s"
set lines [list [format $row_format port edge kind clock "load fF" "block ps" "view ps" "parent ps" "diff ps"]]
set worst {0.0 -}
set misses {}
set ranges {}
set count 0
foreach name [lsort -dictionary [dict keys $block_data]] {
  set entry [dict get $block_data $name]
  foreach edge {rise fall} {
    foreach {side kind} $kinds {
      set block  [dict get $entry $edge $kind]
      set view   [dict get $plain $name $edge $kind]
      set parent [dict get $derated $name $edge $kind]
      set diff   [expr {$parent - $block}]
      incr count
      lappend lines [format $row_format $name $edge $kind [dict get $entry clock] [format %.2f [dict get $entry load]] \
        [format %.2f $block] [format %.2f $view] [format %.2f $parent] [format %+.2f $diff]]
      if {abs($diff) > abs([lindex $worst 0])} {
        set worst [list $diff "$name $edge $kind"]
      }
      if {abs($diff) > $tolerance} {
        lappend misses "$name $edge $kind [format %+.2f $diff] ps"
      }
      set key "[group_of $name] $kind"
      foreach {label value} [list diff $diff share [expr {$block - $view}] block $block] {
        if {![dict exists $ranges $key $label]} {
          dict set ranges $key $label [list $value $value]
        }
        lassign [dict get $ranges $key $label] low high
        dict set ranges $key $label [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
      }
    }
  }
}

set summary_format "%-16s %-6s %-20s %-20s %-16s"
set summary [list [format $summary_format group kind "block ps" "block - view ps" "parent - block ps"]]
dict for {key entry} $ranges {
  regexp {^(.*) (late|early)$} $key -> group kind
  set cells {}
  foreach label {block share diff} {
    lassign [dict get $entry $label] low high
    lappend cells [format "%+.2f to %+.2f" $low $high]
  }
  lappend summary [format $summary_format $group $kind {*}$cells]
}

set channel [open $report w]
puts $channel "Clock-to-output arcs of [file tail $view_lib] against the block at $corner"
puts $channel "Views: $view_dir"
puts $channel "Clock transition $clock_transition ps, parent derate $early_derate early and $late_derate late,\
  tolerance $tolerance ps"
puts $channel ""
puts $channel [join $summary \n]
puts $channel ""
puts $channel [join $lines \n]
puts $channel ""
puts $channel "block: OpenSTA on the netlist, SPEF and SDC view, with its derates"
puts $channel "view: the view's arc in a parent, without derate"
puts $channel "parent: the view's arc with the parent's derate on the block"
close $channel

puts [join $summary \n]
puts "Report: $report"
if {[llength $misses]} {
  foreach miss [lrange $misses 0 9] {
    puts "  beyond $tolerance ps: $miss"
  }
  fail "[llength $misses] of $count arcs differ from the block by more than $tolerance ps, first [lindex $misses 0]"
}
puts [format "%s: PASS, %d clock-to-output arcs within %.1f ps, worst %+.2f ps at %s" \
  $tag $count $tolerance {*}$worst]
exit 0
