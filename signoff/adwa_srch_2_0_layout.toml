# ----------------------------------------------------------------------
# adwa_srch_2_0_layout.toml
# Release 2.1 design, layout and checks
# ----------------------------------------------------------------------

design = "release_2_0/design.json"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/adwa_srch_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/adwa_srch_shift.sdc"]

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

# The final DEF can be swapped for an earlier stage's (-D final_def=...),
# which the hold goal's bad case uses.
[vars]
final_def = "build/r20/pnr/6_final.def"

[files]
synth = "build/r20/synth/adwa_srch.v"
def   = "$final_def"
gds   = "build/r20/views/adwa_srch.gds"

# ----------------------------------------------------------------------
# Drop-in replacement
# ----------------------------------------------------------------------

# The start is the final database of release 1.2, rebuilt and held to its
# checksum. A parent places 2.1 where 1.2 or 2.0 sits, so the outline and every
# port, its pin shape and the order of the pins stay as they are.
[frozen]
start  = "build/r20/start/6_release.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1, like 2.0, is a new layout that a parent drops in where release 1.2 sits"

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
from   = ["u_cmd_core.status_held*"]
reason = "status word, loaded before the acknowledge rises and held until the next request, taken into the shadow behind the acknowledge synchronizer"
