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

The routed layout above (run 06, drawn by `scripts/layout_picture.tcl`) is
228.96 x 116.64 um. Samples enter on the west edge through the delay-line
SRAM, the window and reference SRAMs feed the 64 correlator lanes in the
middle, and the four profile SRAMs and the candidate list sit next to the
result pins on the east.

## Targets and results

Every figure below comes from run 06, the sign-off run on a clean checkout
of commit 166f4eb (`make signoff`), and from the project's own checks on
the same build. Slack is in the func mode unless the row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, 983.04 MHz (1.017 ns) at SS, 0.63 V, 100 C, 5 % OCV, 30 ps setup uncertainty | setup slack >= 0 | +14.9 ps setup slack at SS | `signoff` slack |
| Hold at SS and FF, 10 ps uncertainty | hold slack >= 0 | +22.2 ps at SS, +5.7 ps at FF | `signoff` slack |
| Scan shift mode at 100 MHz | slack >= 0 | +583.5 ps setup at SS, +5.7 ps hold at FF | `signoff` slack |
| Core clock insertion delay at SS, SRAM clock pins included | at most 350 ps | 238 ps latest, 14.6 ps skew, SRAMs within 6.4 ps | `scripts/clock_report.tcl` |
| Input delay on samples and strobe, output delay on results and interrupt, ring ports | 460 ps, 510 ps, 4 ns | met, from the mean clock arrival | `signoff` sdc, slack, clocks |
| Throughput: cycles between offset results in a burst | at most 256 | 256 | `signoff` goals (bench workload) |
| Candidate-list loop (compare, merge, shift) in one cycle | slack >= 0 at SS and FF | +124.4 ps setup and +100.7 ps hold at SS, +513.4 ps and +40.7 ps at FF | `scripts/cand_loop_path.tcl` |
| SLVT share of cells | at most 25 % | 8.2 % | `scripts/vt_share.py` |
| Outline 2:1 at 53 % starting utilization, frozen at RTL freeze | 2:1, 53 % | core 224.64 x 112.32 um, 53.6 % | `scripts/check_floorplan.py` |
| Pins: samples and strobe west, results east, ring north | as stated | as stated | `scripts/check_floorplan.py` |
| Signal routing on M1 to M7, power on M8 and M9 | as stated | as stated | `scripts/check_floorplan.py`, `signoff` routing |
| Static IR drop per rail with 5 mW per SRAM macro | at most 3 % | 2.91 % (20.4 mV) | `signoff` ir |
| Placed cells | about 50,000 (estimate) | 42,548 | `signoff` placement |
| DRC and LVS | no class of error beyond a stock block's | 0 violations, LVS pass | `signoff` drc, lvs |
| Full scan | every flop on a chain but the synchronizers | 9 chains, 7,145 flops, flushed | `make scan-shift` |
| No unknown control output after reset | none | none, synthesized and final netlists | `make reset-x-synth reset-x-final` |
| Power at TT on the workload | (no limit) | 66.2 mW | `signoff` power |

## Status

RTL freeze was declared at commit cf782a1, with the core outline frozen at
224.64 x 112.32 um. The block is signed off: run 06 ended with
`SIGNOFF PASS`, and the project's own checks passed on the same build.

Closed:
- every check of the sign-off command (run 06), including coverage,
  mutants (28 of 30 caught, 20 of 20 in control logic), gate-level
  simulation, equivalence, crossings, timing in both modes at SS, TT and
  FF, placement, routing, the power grid, IR drop, DRC and LVS
- the project's own checks: insertion delay, SLVT share, utilization and
  floorplan, four-state reset, scan shift through all nine chains, and the
  candidate-list loop at SS and FF
- design review findings R1 to R5 and R7 to R16 (`doc/design_review.rst`)

Open or limited, each written down where it belongs:
- Review finding R6 is met only with a relaxed bound: a back-to-back
  reference load gets at most two BUSY answers per word, not one
  (`signoff/pending`, `doc/design_review.rst`).
- The specification's planned size of 100,000 cells is twice the
  requirements' estimate of 50,000; the block places 42,548 cells at
  32 hypotheses, the size that the named memories fit (`signoff/pending`,
  `runs/01_first_synthesis.rst`).
- Two mutants survive, each argued in `runs/06_signoff_clean.rst` to change
  no port.
- The SRAM views are typical only, so SRAM paths, power and IR drop are
  estimates, and the fakeram macros are black boxes in the GDS.
- Hold slack at FF is +5.7 ps, close to zero.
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
Liberty at SS and FF, the scan-inserted netlist, SPEF and SDC) into
`build/views/`.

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
