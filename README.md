# Adwa-SRCH

Adwa-SRCH is the wide-Doppler sync searcher of a 5G non-terrestrial handset
modem. It takes two receive antennas of 12-bit I/Q samples at 3.84 Msps,
derotates them by a programmed frequency, and in every sample period
correlates one timing offset against 32 frequency hypotheses on both
antennas. Energies are accumulated over up to eight SSB bursts, and the
eight strongest (hypothesis, offset) pairs leave on a valid/ready stream
with the fractional-offset angle of a cyclic-prefix autocorrelator.
Firmware controls it over a register ring on its own 100 MHz clock. From
release 1.1 on, STATUS bit 15 (SATURATED) tells it when an energy or a
profile sum saturated at 16 bits, and from release 1.2 on, STATUS bit 7
(ENERGY_SATURATED) tells it whether an energy did, with the ID reading
0xAD5A0002. The block is one flat ASAP7 level, `adwa_srch`, at 983.04 MHz,
with eight SRAM macros and full scan.

![Routed layout](doc/images/layout.png)

The routed layout above (release 1.2, run 17, drawn by
`scripts/layout_picture.py` with `make picture-eco12`) has a 2:1 die of
233.28 x 116.64 um. Samples enter on the west edge through the delay-line
SRAM (DLY), the window and reference SRAMs (WIN0, WIN1, REF) feed the 64
correlator lanes in the middle, and the four profile SRAMs (PRF0 to PRF3)
and the candidate list sit next to the result pins on the east. The clock
enters at the centre of the south edge. The 24 spare-cell clusters are
magenta, the 20 spares that release 1.2 took into use are red (clusters 0,
6, 7 and 8, near the control logic), and the cells that release 1.1 added
for the SATURATED flag are black.

## Releases

The repository holds no release tags, so each release is named by its
commit.

| Release | Commit | Content | Release run |
|---|---|---|---|
| 1.2 | 04a2fd1 | STATUS bit 7, ENERGY_SATURATED, and ID 0xAD5A0002 as a metal-only ECO on the 1.1 layout (20 spare cells taken); hand-off SPEF equal to sign-off's extraction; IR drop judged while searching | run 21 |
| 1.1 | 2d4de12 | STATUS bit 15, SATURATED, as an ECO on the 1.0 layout; 384 spare cells; a shift SDC view under which OpenSTA clocks every register | run 16 |
| 1.0 | b9f9b9a | first release | run 11 |

Neither ECO changes a port, register address or stream timing. The RTL and
bench changes of 1.1 are patches in `eco/` and those of 1.2 patches in
`eco/release_1_2/`, which make applies in turn to copies in
`build/eco/src` and `build/eco12/src`. The frozen RTL, bench and layout
scripts still rebuild the 1.0 database, which is checked against
`eco/release_1_0.sha256`; the 1.1 ECO scripts rebuild the 1.1 database on
it, which is checked against `eco/release_1_1.sha256`; and the 1.2 ECO
script runs on that. To rebuild release 1.0 or 1.1 as it was signed off,
run `make signoff-1.0` or `make signoff-1.1` in this tree, which rebuild the
same databases, or check out b9f9b9a or 2d4de12 and run `make signoff`
there.

## Targets and results

Every figure below is of release 1.2 and comes from run 21, the release run
on a fresh clone of commit 04a2fd1: `make signoff THREADS=4
SIGNOFF_FLAGS="--release -j 6"`, which rebuilt 1.0 and 1.1 against their
checksums, ran the 1.2 ECO, passed the project's own checks and ended
`SIGNOFF PASS` with the release bars and nothing open
(`runs/21_release_1_2.rst`). Its figures equal those of run 17 (commit
c80dad3), which `runs/signoff.csv` records. Slack is in the func mode unless
the row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, 983.04 MHz (1.017 ns) at SS, 0.63 V, 100 C, 5 % OCV, 30 ps setup uncertainty | setup slack >= 0 | +27.8 ps, worst path from a delay-line SRAM read to the CP autocorrelator's moving sum (`sum_q[19]`), as in 1.0 | `signoff` slack |
| Hold at SS and FF, 10 ps uncertainty, both modes | hold slack >= +10 ps | +37.3 ps at SS, +13.5 ps at FF, worst path a scan hop `u_energy.low_square[0][6]` to `low_square[0][7]`, as in 1.0 | `signoff` slack |
| Scan shift mode at 100 MHz | slack >= 0 | +561.4 ps setup at SS, +13.5 ps hold at FF | `signoff` slack |
| ECO 1.2: metal only, on spare cells | 0 cells added, removed, moved or resized; base layers, M8 and M9 unchanged | 0, 0, 0, 0; 20 spares taken, 48 nets rerouted, M1 to M7 changed, M8, M9, V7 and V8 unchanged | `signoff` frozen, goals; `scripts/layer_changes.py` |
| Paths of the spares taken | slack >= 0, hold >= +10 ps | setup +590.5 ps at SS, hold +20.7 ps at FF, both modes | `make eco12-paths` |
| Core clock insertion delay at SS, SRAM clock pins included | at most 350 ps | 217.4 ps mean, 246.2 ps latest, 17.7 ps skew, SRAMs within 11.1 ps of the mean | `scripts/clock_report.tcl` |
| Input delay on samples and strobe, output delay on results and interrupt, ring ports | 460 ps, 510 ps, 4 ns | met, from the mean clock arrival | `signoff` sdc, slack, clocks |
| Throughput: cycles between offset results in a burst | at most 256 | 256 | `signoff` goals (bench workload) |
| Candidate-list loop (compare, merge, shift) in one cycle | slack >= 0 at SS and FF | +149.7 ps setup and +95.6 ps hold at SS, +519.4 ps and +40.3 ps at FF | `make loop-path` |
| SLVT share of cells | at most 25 % | 7.46 % | `scripts/vt_share.py` |
| Die area, the block's outline for the parent | at most 27,210 um2, 2:1 | 27,209.8 um2, 233.28 x 116.64 um, die and core 2:1 | `signoff` goals, `scripts/check_floorplan.py` |
| Pins: samples and strobe west, results east, ring north | as stated, unchanged from 1.0 | as stated, 0 pin changes | `scripts/check_floorplan.py`, `signoff` frozen |
| Signal routing on M1 to M7, power on M8 and M9 | as stated | as stated | `scripts/check_floorplan.py`, `signoff` routing |
| Static IR drop per rail with 5 mW per SRAM macro, over the search window | at most 3 % | 1.32 % on VDD, 1.86 % (13.0 mV) on VSS | `signoff` ir |
| Cell count | at most 85,000 synthesized | 37,577 synthesized from the patched RTL, 44,569 placed (384 of them spares, 20 in use) | `signoff` size, placement |
| DRC and LVS | no class of error beyond a stock block's | 0 violations on every window drawn; 29 draws read 243 of the die's 288 windows and 45 (on SRAM macros and the die's edges) none (run 20); LVS pass | `signoff` drc, lvs; `make drc-windows` |
| Full scan | every flop on a chain but the synchronizers and unused spares | 9 chains, 7,153 flops, flushed | `make scan-shift` |
| No unknown control output after reset | none | none, synthesized and final netlists | `make reset-x-synth reset-x-final` |
| Hand-off views read back as a parent would | every view reads, every register clocked | GDS, LEF, Liberty at SS and FF, netlist, SPEF and both SDCs read; 0 unclocked registers in either mode; the SPEF equals sign-off's extraction | `make views-read`, run 18 |
| Power at TT over the search window | (no limit) | 79.5 mW, of which 62.2 mW is the SRAMs' (assumed in part); 66.2 mW over the whole workload (run 12) | `signoff` power |

## Status

RTL freeze was declared at commit cf782a1, with the core outline frozen at
224.64 x 112.32 um. Release 1.0 is signed off (runs 09 and 11), release 1.1
(runs 12 and 16) and release 1.2 (runs 17 and 21), released as commit
04a2fd1.

Closed:
- every check of the sign-off command on release 1.2 (runs 17 and 21),
  including the frozen check of base layers, pins, outline and the M8 and
  M9 layers, the ECO's four goals, equivalence of the final netlist with a
  fresh synthesis of the patched RTL, coverage and mutants of the patched
  copy, gate-level simulation, crossings, timing in both modes at SS, TT
  and FF, placement, routing, the power grid, IR drop over the search
  window, DRC on the windows drawn, LVS and the die-area goal; the pending
  list holds one row of the project's own, the DRC of the whole die (below)
- the project's own checks on 1.2: the 1.0 and 1.1 databases equal to
  their releases, the 1.2 netlist equal to the patched RTL and told apart
  from the 1.1 RTL, insertion delay, SLVT share, die and floorplan, cells
  without loads (unused spares excepted), balanced chains, the layers
  changed, four-state reset, scan shift through all nine chains, the
  candidate-list loop at SS and FF, the worst paths by class in both modes,
  the paths of the spares taken, and the read-back of the hand-off views
- design review findings R1 to R18 (`doc/design_review.rst`); R17 and R18
  are the reasons for the 1.1 and 1.2 changes
- surviving mutants 11 and 27: each proved by the equivalence checker to
  change no output from reset, on the 1.0 and the 1.2 RTL (`make
  mutant-proofs mutant-proofs-eco12`, `runs/13_mutants_11_27.rst`)
- the hand-off SPEF: the 4.3 ps between the own tables and sign-off was the
  router's extraction, and the 1.2 SPEF is extracted as sign-off extracts
  it (`runs/18_spef_against_signoff.rst`)
- IR drop while searching: judged over the bench's search window
  (`runs/19_ir_drop_while_searching.rst`)
- a repeatable layout at four threads (`runs/07_repeatable_layout.rst`)

Open or limited, each written down where it belongs:
- DRC of the whole die. The sign-off drc check reads 58 of the die's 288
  windows a draw, and draws windows with little or no logic seldom or
  never. 29 draws on the 1.2 GDS found 0 violations and read 243 windows;
  45 windows, on the SRAM macros and at the die's edges with at most 2.1
  um2 of logic each, were read by none. The row `whole-die-drc` in
  `signoff/pending` keeps the item open with a reason that starts with
  'tool:', and `make drc-windows` (`scripts/drc_windows.py`), which counts
  the windows that the draws read and lists the others, stands in for a
  whole-die check (`runs/20_drc_whole_die.rst`).
- The sign-off command still counts mutants 11 and 27 (12 and 27 in the
  draw on the patched copy) as survivors, because its own proof gives up
  after about a minute. The own proofs box the units that neither mutant
  reaches and rest on hand-written invariants.
- The registers of ENERGY_SATURATED are spare flops and keep their spare
  names in the netlist and the views; the own equivalence job renames them
  in its copy to close.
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
the benches of the patched 1.1 and 1.2 copies under `signoff run
signoff/adwa_srch_eco.toml --only design,bench` and the same on
`signoff/adwa_srch_eco12.toml`, the flow through placement, the equivalence
proof of the placed netlist against the RTL, the proofs of the two
surviving mutants on the 1.2 RTL with their bad case, `signoff run --early`
on the placed DEF, the floorplan check and the check of the supply feed
points.

`make signoff` rebuilds the 1.0 database from synthesis to GDS, checks it
against the release's checksum, runs the ECO of release 1.1 on it
(`eco/change.tcl` with `eco/saturated_flag.tcl` and `eco/spare_cells.tcl`,
then `eco/timing.tcl` and the flow's finishing stage) and checks its final
DEF against the 1.1 checksum, runs the metal-only ECO of release 1.2 on
that (`eco/release_1_2/change.tcl` with `energy_flag.tcl`, then its
`timing.tcl`, the finishing stage and `flow/spef.tcl`), runs the project's
own checks on 1.2 and then the whole sign-off of
`signoff/adwa_srch_eco12.toml`. `make signoff-1.0` and `make signoff-1.1`
sign off the earlier releases instead. `make eco12-views` writes the
hand-off views of 1.2 (GDS, LEF, Liberty at SS and FF, the scan-inserted
netlist, SPEF at SS and FF and the SDC of both modes) into
`build/eco12/views/`, `make eco-views` those of 1.1 into `build/eco/views/`
and `make views` those of 1.0 into `build/views/`. The integration notes
(`doc/integration.rst`) describe the views, the spare cells and their
caveats. Builds run at four threads (`THREADS=4`), at which the layout
repeats exactly. After drc draws of the 1.2 GDS, each `signoff run
signoff/adwa_srch_eco12.toml --only drc --seed N --out FOLDER`, `make
drc-windows DRC_RUNS="FOLDER/drc ..."` counts the windows that they read
together and lists those that none read (run 20).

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
| `constraints/` | one SDC for each mode, `func` and `shift`, and the exceptions of the spare cells taken in 1.2 |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO and finishing scripts of the frozen design, and the SPEF extraction of 1.2 |
| `eco/` | release 1.1: RTL and bench patches, the design list of the patched copy, the ECO scripts and the 1.0 checksum; the 1.1 checksum; `eco/release_1_2/`, the same for release 1.2 |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configurations of 1.0, 1.1 and 1.2, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the tool layer |
