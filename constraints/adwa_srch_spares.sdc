# ----------------------------------------------------------------------
# adwa_srch_spares.sdc
# Exceptions of spare cells taken into use
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

# Release 1.2 carries STATUS bit 7 from core to ring on spare flops,
# which the status crossing of the mode constraints does not name. The
# bit is held and loaded as the rest of the status word, and bounded to
# one core period as every other crossing.
set spare_status_from [get_cells {spare_c00_flop_0}]
set spare_status_to   [get_cells {spare_c08_flop_0}]
set_max_delay 1017 -ignore_clock_latency -from $spare_status_from -to $spare_status_to
set_false_path -hold -from $spare_status_from -to $spare_status_to
