# ----------------------------------------------------------------------
# eco_options.tcl
# Router options of the derivative's ECO stage
# ----------------------------------------------------------------------

# laypnr's hold repair also pads ends that meet the margin, against
# coupling and variation that no limit asks for (RSZ-9495). In the
# derivative that padding alone put 280 hold cells into the correlator,
# so its ECO stage repairs only the ends that miss the margin.
set hold_repair_options {-hold_missed_only}

source $::env(ECO_SCRIPT)
