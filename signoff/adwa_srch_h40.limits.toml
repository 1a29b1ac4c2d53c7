# ----------------------------------------------------------------------
# adwa_srch_h40.limits.toml
# Sign-off limits of the 40-hypothesis searcher
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# IR drop assumes 5 mW in every SRAM macro
[power]
macro_mw.fakeram_256x64  = 5.0
macro_mw.fakeram7_256x32 = 5.0
macro_mw.fakeram_256x128 = 5.0

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.017
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# samples and window strobe
[[timing.port]]
name     = ["rx_*", "tmr_*"]
modes    = ["func"]
input_ns = [0.0, 0.460]

# result stream and interrupt
[[timing.port]]
name      = ["res_*", "done_irq"]
modes     = ["func"]
input_ns  = [0.0, 0.510]
output_ns = [0.0, 0.510]

# control ring
[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan access
[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

# longest gap in core cycles between offset results of one burst
[[goal]]
figure = "bench_offset_cycles"
max    = 256

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# die of 259.20 x 129.60 um, 2:1, around the core that 53 % starting
# utilization gave at the first synthesis; frozen at the RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 33593
