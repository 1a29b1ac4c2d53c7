# ----------------------------------------------------------------------
# adwa_srch_2_0_workload.toml
# Release 2.1 power over the whole workload
# ----------------------------------------------------------------------

include = ["signoff/adwa_srch.limits.toml", "signoff/adwa_srch_power.toml", "signoff/adwa_srch_2_0_layout.toml"]
name    = "adwa_srch-2.1-workload"

# Release 2.0 gates the SRAM clocks while the macros are idle. Power at
# TT over the whole workload, and the macros' share of it with the 5 mW
# each that the IR-drop limit assumes, are held to the goals of the
# release.
[[goal]]
figure = "power_mw"
max    = 48

[[goal]]
figure = "macro_power_mw"
max    = 44
