# ----------------------------------------------------------------------
# adwa_srch_h40_workload.toml
# Derivative power over the whole workload
# ----------------------------------------------------------------------

include = ["signoff/adwa_srch_h40.limits.toml", "signoff/adwa_srch_h40_power.toml", "signoff/adwa_srch_h40_layout.toml"]
name    = "adwa_srch_h40-workload"

# Power at TT over the whole workload, with no window, for the records
# beside 2.0's figure of the same configuration. The derivative has no
# power goal of its own yet.
