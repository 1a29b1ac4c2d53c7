# ----------------------------------------------------------------------
# adwa_srch_2_0.toml
# Sign-off configuration of release 2.1
# ----------------------------------------------------------------------

include = ["signoff/adwa_srch.limits.toml", "signoff/adwa_srch_power.toml", "signoff/adwa_srch_2_0_layout.toml"]
name    = "adwa_srch-2.1"

# The rtl check's second proof pass takes about two minutes of CPU, at
# the edge of its time-out at the default patience, so the load of the
# machine decided whether 61 or 156 compare points rested on random
# cycles. Twice the time lets it finish under a release run's load.
patience = 2

# Power and IR drop are judged over the longest stretch of continuous
# searching in the workload, which the bench prints.
[power]
from_ns = "search_from_ns"
to_ns   = "search_to_ns"

# The specification's hold target: +10 ps at SS and FF in both modes,
# beyond the 10 ps uncertainty that the slack check already takes off.
# It is the margin that a parent's flat timing may spend.
[[goal]]
figure = "hold_slack_ns"
min    = 0.010
