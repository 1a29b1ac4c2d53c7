# ----------------------------------------------------------------------
# write_netlist.tcl
# Placed netlist for the equivalence proof
# ----------------------------------------------------------------------

read_db $::env(LAYOUT_DB)

# Tap cells have no logic and no Liberty view.
write_verilog -remove_cells {TAPCELL*} $::env(LAYOUT_NETLIST)
