# ----------------------------------------------------------------------
# adwa_srch_h40.toml
# Sign-off configuration of the 40-hypothesis derivative
# ----------------------------------------------------------------------

include = ["signoff/adwa_srch_h40.limits.toml", "signoff/adwa_srch_h40_power.toml", "signoff/adwa_srch_h40_layout.toml"]
name    = "adwa_srch_h40"

# The rtl check's proof passes take longer than 2.0's with a quarter more
# lanes, and 2.0 already needed twice the default time-out.
patience = 2

# Power and IR drop are judged over the longest stretch of continuous
# searching in the workload, which the bench prints.
[power]
from_ns = "search_from_ns"
to_ns   = "search_to_ns"

# The outline's goal (die area at most 33,593 um2, the 259.20 x 129.60 um
# die of the RTL freeze) stands in the specification's limits.

# The specification's hold target: +10 ps at SS and FF in both modes,
# beyond the 10 ps uncertainty that the slack check already takes off.
# It is the margin that a parent's flat timing may spend.
[[goal]]
figure = "hold_slack_ns"
min    = 0.010
