# ----------------------------------------------------------------------
# adwa_srch_eco12.toml
# Sign-off configuration of release 1.2, a metal-only ECO
# ----------------------------------------------------------------------

include = ["signoff/adwa_srch.limits.toml", "signoff/adwa_srch_power.toml"]
name    = "adwa_srch-eco12"
design  = "eco/release_1_2/design.json"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# Each mode adds the exceptions of the spare cells taken into use.
[[mode]]
name = "func"
sdc  = ["constraints/adwa_srch_func.sdc", "constraints/adwa_srch_spares.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/adwa_srch_shift.sdc", "constraints/adwa_srch_spares.sdc"]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# In shift every port gets 4 ns against its 100 MHz clock
[[timing.port]]
name      = ["rx_*", "tmr_*", "res_*", "done_irq"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In func the chain ends take the budgets of their neighbours: chain 8 those of the ring
[[timing.port]]
name      = ["scan_in[8]", "scan_out[8]"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# and chains 0 to 7 those of the samples and results
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.460]
output_ns = [0.0, 0.510]

# Outside driver and load of every port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 3

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The kit's fakeram models OR a write into the stored word, so the project's own models stand in.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

[files]
synth = "build/eco12/synth/adwa_srch.v"
def   = "build/eco12/pnr/6_final.def"
gds   = "build/eco12/views/adwa_srch.gds"

# ----------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------

# The start is the 1.1 database, rebuilt from 1.0 and held to the
# release's checksum. Only spare cells of 1.1 are taken, so the base
# layers stay and the change is in the metal below M8.
[frozen]
start  = "build/eco12/pnr/6_release.def"
keep   = ["ports", "base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 1.2 takes spare cells of 1.1 into use by metal only, and the power straps on M8 and M9 stay as they are"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# IR drop is judged over the longest stretch of continuous searching in
# the workload, which the bench prints, rather than over the whole run.
[power]
from_ns = "search_from_ns"
to_ns   = "search_to_ns"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the nine chains are stitched after global placement"

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "outside pins, asserted asynchronously and released through a two-flop reset synchronizer in each domain they reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cmd_ring.req$*"]
reason = "four-phase request level from the ring, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cmd_core.ack$*"]
reason = "four-phase acknowledge level from the core, held until the request falls"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_ring.req_code*", "u_reg_bank.cmd_payload*"]
reason = "command code and payload, held from before the request rises until the acknowledge falls and sampled behind the request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_core.status_held*", "spare_c00_flop_0"]
reason = "status word, loaded before the acknowledge rises and held until the next request, taken into the shadow behind the acknowledge synchronizer; spare_c00_flop_0 holds its bit 58 (ENERGY_SATURATED) from release 1.2 on"
