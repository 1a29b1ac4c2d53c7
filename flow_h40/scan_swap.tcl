# ----------------------------------------------------------------------
# scan_swap.tcl
# Replace plain flops by their scan twins
# ----------------------------------------------------------------------

set start_from       1_floorplan
set with_constraints 0
source [file join [file dirname [info script]] setup.tcl]

set block   [ord::get_db_block]
set scan_en [$block findNet scan_en]

# The flops of reset_sync and sync_2ff are named stage1 and stage2 and
# stay plain, because a synchronizer must not be part of a chain. The
# reset synchronizers use DFFASRHQN and are left out by master anyway.
set sync_name {(^|[./])stage[12]($|[$\[_])}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  if {[regexp $sync_name $name]} {
    lappend kept $name
    continue
  }

  set twin [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan swap: $name has no scan twin"
  }

  # The twin has two more pins, so the database cannot swap the master
  # in place. The flop is built again under its own name.
  set clock_net  [[$inst findITerm CLK] getNet]
  set data_net   [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "${name}_scan_out"]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $data_net
  [$flop findITerm QN] connect $output_net

  # Shift enable goes to the port. Scan in is tied to the flop's own
  # output until the chains are stitched after placement, so that it
  # pulls the flop nowhere.
  [$flop findITerm SE] connect $scan_en
  [$flop findITerm SI] connect $output_net
  incr swapped
}

puts "Scan swap: $swapped flops replaced, [llength $kept] synchronizer flops kept plain"
foreach name $kept {
  puts "  kept $name"
}

write_db  $pnr_dir/2_1_scan.odb
write_def $pnr_dir/2_1_scan.def
