# Adwa-SRCH

Adwa-SRCH is the wide-Doppler sync searcher of a 5G non-terrestrial handset
modem. It takes two receive antennas of 12-bit I/Q samples at 3.84 Msps,
derotates them by a programmed frequency, and in every sample period
correlates one timing offset against 32 frequency hypotheses on both
antennas. Energies are accumulated over up to eight SSB bursts, and the
eight strongest (hypothesis, offset) pairs leave on a valid/ready stream
with the fractional-offset angle of a cyclic-prefix autocorrelator.
Firmware controls it over a register ring on its own 100 MHz clock. The
block is one flat ASAP7 level, `adwa_srch`, at 983.04 MHz, with eight SRAM
macros and full scan.

![Routed layout](doc/images/layout.png)

The routed layout above (run 09, the release layout, drawn by `scripts/layout_picture.py` with
`make picture`) has a 2:1 die of 233.28 x 116.64 um. Samples enter on the
west edge through the delay-line SRAM (DLY), the window and reference SRAMs
(WIN0, WIN1, REF) feed the 64 correlator lanes in the middle, and the four
profile SRAMs (PRF0 to PRF3) and the candidate list sit next to the result
pins on the east. The clock enters at the centre of the south edge.

## Release

Release 1.0 is commit b9f9b9a (tag `v1.0`). Its release run (run 11) was
`make signoff THREADS=4 SIGNOFF_FLAGS="--release -j 8"` on a fresh clone of
that commit with an empty build folder: the project's own checks passed and
the sign-off command ended `SIGNOFF PASS` with the release bars and nothing
open. Its stage results equal those of run 09, file for file, so the figures
below hold for both (`runs/11_release_1_0.rst`).

## Targets and results

Every figure below comes from run 11, the release run on a fresh clone of
commit b9f9b9a, and equally from run 09 (commit c63100b), which it repeated
exactly, with the project's own checks on the same build. Slack is in the func
mode unless the row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, 983.04 MHz (1.017 ns) at SS, 0.63 V, 100 C, 5 % OCV, 30 ps setup uncertainty | setup slack >= 0 | +27.8 ps, worst path from a delay-line SRAM read to the CP autocorrelator's moving sum (`sum_q[19]`) | `signoff` slack |
| Hold at SS and FF, 10 ps uncertainty, both modes | hold slack >= +10 ps | +37.4 ps at SS, +13.5 ps at FF, worst path a scan hop `u_energy.low_square[0][6]` to `low_square[0][7]` | `signoff` slack |
| Scan shift mode at 100 MHz | slack >= 0 | +561.0 ps setup at SS (crossing bound, `req_code[2]` to `cmd_payload[21]`), +13.5 ps hold at FF | `signoff` slack |
| Core clock insertion delay at SS, SRAM clock pins included | at most 350 ps | 217.4 ps mean, 246.1 ps latest, 17.7 ps skew, SRAMs within 11.1 ps of the mean | `scripts/clock_report.tcl` |
| Input delay on samples and strobe, output delay on results and interrupt, ring ports | 460 ps, 510 ps, 4 ns | met, from the mean clock arrival | `signoff` sdc, slack, clocks |
| Throughput: cycles between offset results in a burst | at most 256 | 256 | `signoff` goals (bench workload) |
| Candidate-list loop (compare, merge, shift) in one cycle | slack >= 0 at SS and FF | +142.1 ps setup and +97.2 ps hold at SS, +515.8 ps and +41.1 ps at FF (`runs/10_loop_path_release.rst`) | `make loop-path` |
| SLVT share of cells | at most 25 % | 7.53 % | `scripts/vt_share.py` |
| Die area, the block's outline for the parent | at most 27,210 um2, 2:1 | 27,209.8 um2, 233.28 x 116.64 um, die and core 2:1 | `signoff` goals, `scripts/check_floorplan.py` |
| Core 2:1 at 53 % starting utilization, frozen at RTL freeze | 2:1, 53 % | 224.64 x 112.32 um, 53.6 % | `scripts/check_floorplan.py` |
| Pins: samples and strobe west, results east, ring north | as stated | as stated | `scripts/check_floorplan.py` |
| Signal routing on M1 to M7, power on M8 and M9 | as stated | as stated | `scripts/check_floorplan.py`, `signoff` routing |
| Static IR drop per rail with 5 mW per SRAM macro | at most 3 % | 1.27 % on VDD, 1.74 % (12.2 mV) on VSS | `signoff` ir |
| Cell count | at most 85,000 synthesized (about 42,500 placed planned) | 37,553 synthesized, 44,164 placed | `signoff` size, placement |
| DRC and LVS | no class of error beyond a stock block's | 0 violations, LVS pass | `signoff` drc, lvs |
| Full scan | every flop on a chain but the synchronizers | 9 chains, 7,145 flops, flushed | `make scan-shift` |
| No unknown control output after reset | none | none, synthesized and final netlists | `make reset-x-synth reset-x-final` |
| Hand-off views read back as a parent would | every view reads | GDS, LEF, Liberty at SS and FF, netlist, SPEF and both SDCs read | `make views-read` |
| Power at TT on the workload | (no limit) | 66.2 mW | `signoff` power |

## Status

RTL freeze was declared at commit cf782a1, with the core outline frozen at
224.64 x 112.32 um. The block is signed off and released as 1.0.

Closed:
- every check of the sign-off command (runs 09 and 11), including
  coverage, mutants (28 of 30 caught, 20 of 20 in control logic),
  gate-level simulation, equivalence, crossings, timing in both modes at
  SS, TT and FF, placement, routing, the power grid, IR drop, DRC, LVS and
  the die-area goal; the pending list is empty
- the project's own checks: insertion delay, SLVT share, utilization, die
  and floorplan, cells without loads, four-state reset, scan shift through
  all nine chains, the candidate-list loop at SS and FF, the worst paths by
  class, and the read-back of the hand-off views
- design review findings R1 to R16 (`doc/design_review.rst`), R6 with its
  bound of two BUSY answers per word as the specification states
- a repeatable layout: two builds of one commit at four threads gave equal
  results at every stage, and the step between runs 05 and 06 was traced to
  a rounding tie in the floorplan (`runs/07_repeatable_layout.rst`)

Open or limited, each written down where it belongs:
- Two mutants survive, each argued in `runs/06_signoff_clean.rst` to change
  no port; the arguments are not proofs.
- The SRAM timing views are typical only, so the SRAM paths (the worst
  setup path among them), power and IR drop are estimates. The GDS holds the
  SRAMs as placeholder cells with their outline and pin labels.
- The layout repeats exactly at four threads; other thread counts were not
  tried, so `THREADS=4` is the build's setting.
- In the shift mode, OpenSTA leaves the registers behind the three clock
  gates unclocked, so the project's own worst-path tables cover the func
  mode only; the sign-off command times both modes.
- The block is one flat level, so flat timing across a hierarchy does not
  apply.

## Building and checking

The test command, which CI runs, is:

    make check

It runs the model's self-checks, the project's own checks on their bad
inputs, `signoff run signoff/adwa_srch.toml --only lock,design,bench,coverage,mutants`, the
flow through placement, the equivalence proof of the placed netlist
against the RTL, `signoff run --early` on the placed DEF, the floorplan
check and the check of the supply feed points. `make signoff` rebuilds
everything from synthesis to GDS, runs the project's own checks and then
the whole sign-off. `make views` writes the hand-off views (GDS, LEF,
Liberty at SS and FF, the scan-inserted netlist, SPEF at SS and FF and the
SDC of both modes) into `build/views/`, and `make views-read` reads them
back. The integration notes (`doc/integration.rst`) describe the views and
their caveats. Builds run at four threads (`THREADS=4`), at which the
layout repeats exactly.

The project needs the installed `signoff` command, which is its sign-off,
and the team's synthesis, place-and-route, simulation and equivalence
tools, with Verilator, OpenROAD and KLayout for the rest. `tools/` holds
everything that names those four tools, and its README gives their
versions and which tool runs each step. The ASAP7 kit is read from the
OpenROAD flow scripts' platform folder on the machine.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | the design, one module per file, with SRAM, clock-gate and synchronizer wrappers |
| `sim/` | simulation models of the three SRAM macros |
| `model/` | the bit-exact reference model and the generator of the test vectors |
| `tb/` | the self-checking testbench and the benches of the project's own checks |
| `tests/cases/` | generated test vectors and the bad inputs of the project's own checks |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO and finishing scripts |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the tool layer |
