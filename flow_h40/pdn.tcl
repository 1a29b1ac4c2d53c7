# ----------------------------------------------------------------------
# pdn.tcl
# Power grid from M1 rails to the M8/M9 mesh
# ----------------------------------------------------------------------

set start_from 2_1_scan
source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------

# The block is fed from above, so its supply pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps. The M5 offset keeps every strap clear of the ends of the
# delay line's supply bars, where a strap that only grazes a bar gets
# no via. M5 takes no width above 0.12 um, and it alone joins the SRAMs'
# M4 bars to the grid, so it runs at 2.7 um: at 5.4 um the narrow window
# banks drew their 5 mW through too few vias and VSS dropped 3.7 %.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.700
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0

# Mesh. M8 and M9 carry no signals, so their straps are wide and dense.
# The south-west corner lies 28 um or more from the nearest VSS pad, and
# at a 10.8 um pitch the window bank there dropped 3.03 % on VSS.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4  -offset 2.0

# The default via arrays break the cut spacing rules above M6 (V6 and
# V8), so those connections get explicit cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------

# The SRAM supplies are horizontal M4 bars. The M5 straps of the core
# grid cross every macro, so each macro only needs its M4 to M5 vias.
define_pdn_grid -name srams -macro -cells $macro_masters \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db  $pnr_dir/2_2_pdn.odb
write_def $pnr_dir/2_2_pdn.def
