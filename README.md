# Adwa-SRCH

Adwa-SRCH is the wide-Doppler sync searcher of a 5G non-terrestrial handset
modem. It takes two receive antennas of 12-bit I/Q samples at 3.84 Msps,
derotates them by a programmed frequency, and in every sample period
correlates one timing offset against 32 frequency hypotheses on both
antennas. Energies are accumulated over up to eight SSB bursts, and the
eight strongest (hypothesis, offset) pairs leave on a valid/ready stream
with the fractional-offset angle of a cyclic-prefix autocorrelator.
Firmware controls it over a register ring on its own 100 MHz clock, and
from release 1.1 on, STATUS bit 15 (SATURATED) tells it when an energy or a
profile sum saturated at 16 bits. The block is one flat ASAP7 level, `adwa_srch`, at 983.04 MHz, with eight SRAM
macros and full scan.

![Routed layout](doc/images/layout.png)

The routed layout above (release 1.1, run 12, equal to run 16, drawn by
`scripts/layout_picture.py` with `make picture-eco`) has a 2:1 die of
233.28 x 116.64 um. Samples enter on the west edge through the delay-line
SRAM (DLY), the window and reference SRAMs (WIN0, WIN1, REF) feed the 64
correlator lanes in the middle, and the four profile SRAMs (PRF0 to PRF3)
and the candidate list sit next to the result pins on the east. The clock
enters at the centre of the south edge. The 24 spare-cell clusters are
magenta, and the cells that release 1.1 added for the SATURATED flag are
black.

## Releases

The repository holds no release tags, so each release is named by its
commit.

| Release | Commit | Content | Release run |
|---|---|---|---|
| 1.1 | 2d4de12 | STATUS bit 15, SATURATED, as an ECO on the 1.0 layout; 384 spare cells; a shift SDC view under which OpenSTA clocks every register | run 16 |
| 1.0 | b9f9b9a | first release | run 11 |

Release 1.1 changes no port, register address or stream timing. Its RTL and
bench changes are patches in `eco/` that make applies to a copy in
`build/eco/src`; the frozen RTL, bench and layout scripts still rebuild the
1.0 database, which is checked against the release's checksum
(`eco/release_1_0.sha256`) before the ECO script runs on it. To rebuild
release 1.0 as it was signed off, run `make signoff-1.0` in this tree, which
rebuilds the same database from the frozen sources, or check out b9f9b9a
and run `make signoff` there.

## Targets and results

Every figure below is of release 1.1 and comes from run 16, the release run
on a fresh clone of commit 2d4de12: `make signoff THREADS=4
SIGNOFF_FLAGS="--release -j 8"`, which rebuilt 1.0 and the ECO, passed the
project's own checks and ended `SIGNOFF PASS` with the release bars and
nothing open (`runs/16_release_1_1.rst`). Its ECO layout equals that of run
12 (commit cd3b454), whose figures `runs/signoff.csv` records. Slack is in
the func mode unless the row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, 983.04 MHz (1.017 ns) at SS, 0.63 V, 100 C, 5 % OCV, 30 ps setup uncertainty | setup slack >= 0 | +27.8 ps, worst path from a delay-line SRAM read to the CP autocorrelator's moving sum (`sum_q[19]`), as in 1.0 | `signoff` slack |
| Hold at SS and FF, 10 ps uncertainty, both modes | hold slack >= +10 ps | +37.3 ps at SS, +13.5 ps at FF, worst path a scan hop `u_energy.low_square[0][6]` to `low_square[0][7]`, as in 1.0 | `signoff` slack |
| Scan shift mode at 100 MHz | slack >= 0 | +561.3 ps setup at SS, +13.5 ps hold at FF | `signoff` slack |
| ECO: no 1.0 cell moved or removed | 0 and 0 | 0 moved, 0 removed, 0 resized; 405 cells added, 119 nets rerouted | `signoff` frozen, goals |
| ECO's own paths | slack >= 0, hold >= +10 ps | setup +98.3 ps at SS, hold +16.5 ps at FF | `make eco-paths` |
| Core clock insertion delay at SS, SRAM clock pins included | at most 350 ps | 217.4 ps mean, 246.2 ps latest, 17.7 ps skew, SRAMs within 11.1 ps of the mean | `scripts/clock_report.tcl` |
| Input delay on samples and strobe, output delay on results and interrupt, ring ports | 460 ps, 510 ps, 4 ns | met, from the mean clock arrival | `signoff` sdc, slack, clocks |
| Throughput: cycles between offset results in a burst | at most 256 | 256 | `signoff` goals (bench workload) |
| Candidate-list loop (compare, merge, shift) in one cycle | slack >= 0 at SS and FF | +142.1 ps setup and +97.2 ps hold at SS, +515.8 ps and +41.1 ps at FF | `make loop-path` |
| SLVT share of cells | at most 25 % | 7.46 % | `scripts/vt_share.py` |
| Die area, the block's outline for the parent | at most 27,210 um2, 2:1 | 27,209.8 um2, 233.28 x 116.64 um, die and core 2:1 | `signoff` goals, `scripts/check_floorplan.py` |
| Pins: samples and strobe west, results east, ring north | as stated, unchanged from 1.0 | as stated, 0 pin changes | `scripts/check_floorplan.py`, `signoff` frozen |
| Signal routing on M1 to M7, power on M8 and M9 | as stated | as stated | `scripts/check_floorplan.py`, `signoff` routing |
| Static IR drop per rail with 5 mW per SRAM macro | at most 3 % | 1.27 % on VDD, 1.74 % (12.2 mV) on VSS | `signoff` ir |
| Cell count | at most 85,000 synthesized | 37,537 synthesized from the patched RTL, 44,569 placed (384 of them spares) | `signoff` size, placement |
| DRC and LVS | no class of error beyond a stock block's | 0 violations, LVS pass | `signoff` drc, lvs |
| Full scan | every flop on a chain but the synchronizers and unused spares | 9 chains, 7,150 flops, flushed | `make scan-shift` |
| No unknown control output after reset | none | none, synthesized and final netlists | `make reset-x-synth reset-x-final` |
| Hand-off views read back as a parent would | every view reads, every register clocked | GDS, LEF, Liberty at SS and FF, netlist, SPEF and both SDCs read; 0 unclocked registers in either mode | `make views-read` |
| Power at TT on the workload | (no limit) | 66.2 mW, of which 62.2 mW is the SRAMs' (assumed in part) | `signoff` power |

## Status

RTL freeze was declared at commit cf782a1, with the core outline frozen at
224.64 x 112.32 um. Release 1.0 is signed off (runs 09 and 11). Release 1.1
is signed off (runs 12 and 16) and released as commit 2d4de12.

Closed:
- every check of the sign-off command on release 1.1 (runs 12 and 16), including
  the frozen check and the ECO's goals, equivalence of the final netlist
  with a fresh synthesis of the patched RTL, coverage and mutants of the
  patched copy, gate-level simulation, crossings, timing in both modes at
  SS, TT and FF, placement, routing, the power grid, IR drop, DRC, LVS and
  the die-area goal; the pending list is empty
- the project's own checks on 1.1: the start equal to the 1.0 release, the
  ECO netlist equal to the patched RTL and told apart from the frozen RTL,
  insertion delay, SLVT share, die and floorplan, cells without loads (spare
  cells excepted), balanced chains, four-state reset, scan shift through all
  nine chains, the candidate-list loop at SS and FF, the worst paths by class
  in both modes, the ECO's own paths, and the read-back of the hand-off
  views in both modes
- design review findings R1 to R17 (`doc/design_review.rst`); R17 is the
  reason for the 1.1 change
- surviving mutants 11 and 27: each proved by the equivalence checker to
  change no output from reset, so no test can catch it (`make mutant-proofs`,
  `runs/13_mutants_11_27.rst`)
- the shift SDC view: OpenSTA now clocks every register in both modes
  (`runs/14_shift_constraints.rst`)
- DRC on four more draws of windows: five draws together covered 141 of
  the die's 288 windows with no violation (`runs/15_drc_windows.rst`); the
  other 147 windows were not checked
- a repeatable layout at four threads (`runs/07_repeatable_layout.rst`)

Open or limited, each written down where it belongs:
- The sign-off command still counts mutants 11 and 27 of 1.0 (12 and 27
  in the draw on the patched copy) as survivors, because its own proof
  gives up after about a minute. The proofs of run 13 box the units that
  neither mutant reaches and rest on hand-written invariants, and they were
  run on the 1.0 RTL, not on the patched copy.
- The SRAM timing views are typical only, so the SRAM paths (the worst
  setup path among them), power and IR drop are estimates; the SRAM power
  is in part the 5 mW per macro that the IR-drop limit assumes. The GDS
  holds the SRAMs as placeholder cells with their outline and pin labels.
- The layout repeats exactly at four threads; other thread counts were not
  tried, so `THREADS=4` is the build's setting.
- The block is one flat level, so flat timing across a hierarchy does not
  apply. The 10 ps of hold kept for a parent's flat timing is an allowance,
  not a measured figure.

## Building and checking

The test command, which CI runs, is:

    make check

It runs the model's self-checks, the project's own checks on their bad
inputs, `signoff run signoff/adwa_srch.toml --only lock,design,bench,coverage,mutants`,
the bench of the patched 1.1 copy under `signoff run signoff/adwa_srch_eco.toml
--only design,bench`, the flow through placement, the equivalence proof of
the placed netlist against the RTL, the proofs of the two surviving mutants
with their bad case, `signoff run --early` on the placed DEF,
the floorplan check and the check of the supply feed points.

`make signoff` rebuilds the 1.0 database from synthesis to GDS, checks it
against the release's checksum, runs the ECO of release 1.1 on it
(`eco/change.tcl` with `eco/saturated_flag.tcl` and `eco/spare_cells.tcl`,
then `eco/timing.tcl` and the flow's finishing stage), runs the project's
own checks on 1.1 and then the whole sign-off of `signoff/adwa_srch_eco.toml`.
`make signoff-1.0` signs off release 1.0 from the frozen sources instead.
`make eco-views` writes the hand-off views of 1.1 (GDS, LEF, Liberty at SS
and FF, the scan-inserted netlist, SPEF at SS and FF and the SDC of both
modes) into `build/eco/views/`, and `make views` those of 1.0 into
`build/views/`. The integration notes (`doc/integration.rst`) describe the
views, the spare cells and their caveats. Builds run at four threads
(`THREADS=4`), at which the layout repeats exactly.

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
| `tests/mutants/` | deliberate mutants of the RTL for the equivalence proofs of the surviving mutants |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO and finishing scripts of the frozen design |
| `eco/` | release 1.1: RTL and bench patches, the design list of the patched copy, the ECO scripts and the 1.0 checksum |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configurations of 1.0 and 1.1, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the tool layer |
