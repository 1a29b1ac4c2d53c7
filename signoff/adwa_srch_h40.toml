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

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Die of 259.20 x 129.60 um, 2:1, around the core that 53 % starting
# utilization gave at the first synthesis, frozen at the RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 33593
