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
0xAD5A0002. Release 2.0 implements the 1.2 function anew in the same die
and pins, with each SRAM macro's clock gated while the macro is idle and
the hold buffers cut at their causes, as a drop-in replacement for 1.2.
The block is one flat ASAP7 level, `adwa_srch`, at 983.04 MHz, with eight
SRAM macros and full scan. A derivative at 40 hypotheses per pass,
`adwa_srch_h40`, is released beside it as release 3.0 and described in
its own section below.

![Routed layout](doc/images/layout.png)

The routed layout above (release 2.0, the layout of runs 24 and 26, drawn
by `scripts/layout_picture.py` with `make picture-r20`) has a 2:1 die of
233.28 x 116.64 um. Samples enter on the west edge through the delay-line
SRAM (DLY), the window and reference SRAMs (WIN0, WIN1, REF) feed the 64
correlator lanes in the middle, and the four profile SRAMs (PRF0 to PRF3)
and the candidate list sit next to the result pins on the east. The clock
enters at the centre of the south edge. The eight SRAM clock gates and
their feed buffers are red, the lag buffer of the correlator's lane gate
is blue and the 24 spare-cell clusters are magenta.

## Derivative at 40 hypotheses, `adwa_srch_h40`

`adwa_srch_h40` is a derivative of release 2.0 at the top of the
requirements' range of hypotheses per pass: 40 hypotheses, shifts of -20
to +19 subcarriers at 15 kHz, for a product with a wider Doppler and
oscillator span. It is a level of its own with top module
`adwa_srch_h40`, 80 correlator lanes in five groups, ten SRAM macros (the
reference word of 80 bits in a 256x64 and a 256x32, the profile in five
256x128 interleaved by hypothesis mod 5), a 259.20 x 129.60 um die and
2.0's ports and pin order. Firmware reads ID 0xAD5A2803 and the
hypothesis count from register 0x0B, and loads bits 79:64 of each
reference word through REF_DATA_EXT (0x0A). The Adwa-SRCH 40-hypothesis
derivative plan (`doc/derivative_h40.rst`) derives it, and the
specification and the interface give its differences in their own
sections. Its RTL and bench are patches over those of 2.0 in `h40/`, and
the layout scripts that it changes are in `flow_h40/`, the rest
coming from `flow_2_0/`.

![Routed layout of the derivative](doc/images/layout_h40.png)

The layout above is the derivative's layout of release 3.0 (run 33,
drawn with `make picture-h40`). Samples enter on the west through DLY, the window and
reference macros (WIN0, WIN1, REF and REF_EXT_RAM) feed the lanes in the
middle, and the five profile macros and the candidate list sit by the
result pins on the east. The SRAM clock gates are red and the 24
spare-cell clusters magenta.

Its RTL freeze is declared at commit cc92878, with the die of 259.20 x
129.60 um (33,592.3 um2, core 250.56 x 125.28 um at 52.2 % starting
utilization) held by the goal on `die_area_um2` in the specification's
limits and by the floorplan check. Its hold is repaired once, in the ECO
stage on extracted wires, which cut its hold buffers from the first
pass's 1,137 to 325 (run 33). It is released as 3.0 at commit 02dab05:
the release run on a fresh clone rebuilt its final DEF to the checksum
of `eco/release_3_0.sha256` and ended SIGNOFF PASS with the release bars
(run 36). The integration notes describe its hand-off
views for a parent.

## Releases

The repository holds no release tags, so each release is named by its
commit.

| Release | Commit | Content | Release run |
|---|---|---|---|
| 3.0 | 02dab05 | the 40-hypothesis derivative `adwa_srch_h40`, a level of its own with ten SRAM macros in a 259.20 x 129.60 um die and 2.0's ports; hold repaired once on extracted wires (325 hold buffers); hand-off views and integration notes; 2.0 stays the 32-hypothesis product | run 36 |
| 2.0 | a12beb5 | the 1.2 function laid out anew in the 1.2 die and pins: SRAM clocks gated while idle, hold buffers cut from 5,480 to 1,039, power over the whole workload from 66.2 to 45.4 mW | run 26 |
| 1.2 | 04a2fd1 | STATUS bit 7, ENERGY_SATURATED, and ID 0xAD5A0002 as a metal-only ECO on the 1.1 layout (20 spare cells taken); hand-off SPEF equal to sign-off's extraction; IR drop judged while searching | run 21 |
| 1.1 | 2d4de12 | STATUS bit 15, SATURATED, as an ECO on the 1.0 layout; 384 spare cells; a shift SDC view under which OpenSTA clocks every register | run 16 |
| 1.0 | b9f9b9a | first release | run 11 |

No release up to 2.0 changes a port, register address or stream timing,
and firmware cannot tell 2.0 from 1.2. Release 3.0 keeps 2.0's ports and
pin order on a larger die, and firmware tells it apart by its ID and
hypothesis count. The RTL and bench changes of 1.1 are
patches in `eco/`, those of 1.2 patches in `eco/release_1_2/` and the RTL
change of 2.0, the SRAM clock gates and nothing else, the patch in
`release_2_0/`. Make applies them in turn to copies in `build/eco/src`,
`build/eco12/src` and `build/r20/src`, so 2.0 is built from the frozen
RTL and bench with all three patches applied. The frozen RTL, bench and
layout scripts still rebuild the 1.0 database, which is checked against
`eco/release_1_0.sha256`, the 1.1 ECO scripts rebuild the 1.1 database on
it (`eco/release_1_1.sha256`) and the 1.2 ECO scripts the 1.2 database on
that (`eco/release_1_2.sha256`). Release 2.0 is synthesized and laid out
from scratch with the scripts of `flow_2_0`, and its frozen check starts
from the rebuilt 1.2 database. To rebuild an earlier release as it was
signed off, run `make signoff-1.0`, `make signoff-1.1` or `make
signoff-1.2` in this tree, which rebuild the same databases and hold them
to their checksums, or check out its commit and run `make signoff` there.

## Targets and results

Every figure below is of release 2.0 and comes from run 24, the sign-off
of the 2.0 layout in the work tree at commit 5353a3f (`signoff run
signoff/adwa_srch_2_0.toml --record -j 6`, SIGNOFF PASS), or from the own
checks and the whole-workload configuration run on the same build
(`runs/24_release_2_0_signoff.rst`). Run 26, the release run on a fresh
clone of commit a12beb5 (`make signoff THREADS=4 SIGNOFF_FLAGS="--release
-j 6"`), rebuilt the same final DEF and ended SIGNOFF PASS with the same
figures (`runs/26_release_2_0.rst`). Release 1.2's figure stands beside
each that 2.0 moves. Slack is in the func mode unless the row says
otherwise.

| Target | Specification | Measured (2.0) | 1.2 | Source |
|---|---|---|---|---|
| Core clock, 983.04 MHz (1.017 ns) at SS, 0.63 V, 100 C, 5 % OCV, 30 ps setup uncertainty | setup slack >= 0 | +27.7 ps, worst path from a correlator group's broadcast sign to a lane accumulator | +27.8 ps | `signoff` slack |
| Hold at SS and FF, 10 ps uncertainty, both modes | hold slack >= +10 ps | +36.3 ps at SS, +14.4 ps at FF, worst path a scan hop between two lane accumulators | +37.3, +13.5 ps | `signoff` slack |
| Scan shift mode at 100 MHz | slack >= 0 | +615.2 ps setup at SS, +14.4 ps hold at FF | +561.4 ps | `signoff` slack |
| Power at TT over the whole workload | at most 48 mW | 45.37 mW | 66.20 mW | `signoff` power, goals (`adwa_srch_2_0_workload.toml`) |
| Macros over the whole workload, with the 5 mW each that the limits assume | at most 44 mW (Liberty share at most 4 mW) | 41.39 mW (1.39 mW) | 62.19 mW (22.19 mW) | `signoff` power, goals |
| Power at TT over the search window | at most 1.2's | 64.16 mW, of which 47.04 mW macros | 79.54 mW | `signoff` power |
| Hold buffers | at most 2,740 | 1,039 (67.0 um2) | 5,480 (448.9 um2) | `scripts/hold_classes.py` |
| Drop-in for 1.2: die, pins, pin order, outline | as in the 1.2 database | unchanged | | `signoff` frozen, `scripts/pin_table.py` |
| Signal routing on M1 to M7, power on M8 and M9 | as stated | as stated | | `scripts/check_floorplan.py`, `signoff` routing |
| Core clock insertion delay at SS | mean within 20 ps of 1.2's 217.4 ps, at most 350 ps | 224.1 ps mean, 262.0 ps latest; SRAM clock pins 51 to 81 ps ahead of the mean | 217.4 ps mean, 246.2 ps latest | `scripts/clock_report.tcl` |
| Input delay on samples and strobe, output delay on results and interrupt, ring ports | 460 ps, 510 ps, 4 ns | met, from the mean clock arrival | | `signoff` sdc, slack, clocks |
| Throughput: cycles between offset results in a burst | at most 256 | 256 | | `signoff` goals (bench workload) |
| Candidate-list loop (compare, merge, shift) in one cycle | slack >= 0 at SS and FF | +157.2 ps setup and +105.2 ps hold at SS, +523.1 ps and +42.3 ps at FF | +149.7 ps setup at SS | `make loop-path` |
| SLVT share of cells | at most 25 % | 10.23 % | 7.46 % | `scripts/vt_share.py` |
| Die area, the block's outline for the parent | at most 27,210 um2, 2:1 | 27,209.8 um2, 233.28 x 116.64 um | | `signoff` goals, `scripts/check_floorplan.py` |
| Static IR drop per rail with 5 mW per SRAM macro, over the search window | at most 3 % | 1.10 % on VDD, 1.53 % (10.7 mV) on VSS | 1.32, 1.86 % | `signoff` ir |
| Cell count | at most 85,000 synthesized | 37,641 synthesized, 40,229 placed (384 of them spares, all free) | 37,577, 44,569 | `signoff` size, placement |
| DRC and LVS | no class of error beyond a stock block's | 0 violations on each of the seven window sets drawn (167 of 288 windows); the own stand-in found only the draws' stock rules on the other 121, and no marker over the whole die of the five rules that reach past its window margin, the latch-up rule among them (run 27); LVS pass | | `signoff` drc, lvs; `make drc-standin` |
| Full scan | every flop on a chain but the synchronizers and unused spares | 9 chains, eight of 851 or 852 flops and one of 344, 7,153 flops, flushed | | `make scan-shift`, `scripts/check_floorplan.py` |
| No unknown control output after reset | none | none, synthesized and final netlists | | `make reset-x-synth reset-x-final` |
| Hand-off views read back as a parent would | every view reads, every register clocked | GDS, LEF, Liberty at SS and FF, netlist, SPEF and both SDCs read; Liberty arcs at the ports compared with 1.2's in the integration notes | | `make views-read`, `scripts/compare_liberty.py` |
| Spare cells | at least 1.1's 384, near the control logic and over the die | 384 in 24 clusters, tied off | 364 free | integration notes |

### Derivative `adwa_srch_h40`, release 3.0

The next table gives every target of the derivative's specification
beside its measured figure and the run that gave it, with 2.0's figure
(run 24) beside it. Run 33 is the sign-off of the derivative's layout
with hold repaired once, in the work tree at commit 033e7b3 (`make
signoff-h40 THREADS=4 H40_SIGNOFF_FLAGS="-j 6"`, SIGNOFF PASS, 29
checks), with its own checks and its whole-workload configuration on the
same build and the own reset and scan runs of commit 7c24eb9 on the same
final DEF. Run 36, the release run on a fresh clone of commit 02dab05
(`make signoff THREADS=4 SIGNOFF_FLAGS="--release -j 6"`), rebuilt the
same final DEF and ended SIGNOFF PASS with the same figures. Slack is in
the func mode unless the row says otherwise.

| Target | Specification | Derivative | Run | 2.0 (run 24) |
|---|---|---|---|---|
| Core clock, 983.04 MHz (1.017 ns) at SS, 30 ps setup uncertainty | setup slack >= 0 | +35.1 ps, a correlator group's broadcast sign to a lane accumulator | 33 | +27.7 ps |
| Hold at SS and FF, 10 ps uncertainty, both modes | hold slack >= +10 ps | +34.1 ps at SS, +11.2 ps at FF in both modes, from the reference store to a broadcast sign register | 33 | +36.3, +14.4 ps |
| Scan shift mode at 100 MHz | slack >= 0 | +532.2 ps setup at SS, +11.2 ps hold at FF | 33 | +615.2, +14.4 ps |
| Hold buffers | correlator at most 2.0's rate per lane (244 at 80 lanes), every other class no higher than the first pass | 325 in all, correlator 21, SRAM inputs 4, scan hops 114, sample input 96 | 33 | 1,039, correlator 195 |
| Clock insertion delay at SS | latest at most 350 ps | 252.0 ps register mean, 296.2 ps latest sink, 33.2 ps register-only skew; SRAM clock pins 77 to 101 ps ahead of the mean | 33 | 224.1, 262.0, 29.0 ps |
| SLVT share of cells | at most 25 % | 7.84 % | 33 | 10.23 % |
| Outline | die area at most 33,593 um2, 2:1 | 259.20 x 129.60 um (33,592.3 um2), core 250.56 x 125.28 um | 33 | 233.28 x 116.64 um |
| Signal routing on M2 to M7, power on M8 and M9 | top signal layer M7, top supply layer M9 | as stated | 33 | as stated |
| Static IR drop per rail with 5 mW per SRAM macro, over the search window | at most 3 % | 1.20 % (8.4 mV) on VDD, 1.50 % (10.5 mV) on VSS | 33 | 1.10, 1.53 % |
| Power at TT | none | 80.80 mW over the search window, 56.09 mW over the whole workload | 33 | 64.16, 45.37 mW |
| Throughput: cycles between offset results in a burst | at most 256 | 256 | 33 | 256 |
| Candidate-list loop in one cycle | slack >= 0 at SS and FF | +151.8 ps setup and +91.7 ps hold at SS, +531.1 ps and +36.7 ps at FF; setup path of 21 cells, 14 of them SLVT (integration notes, section 13.8) | 33, 36 | +157.2, +105.2 ps at SS, +523.1, +42.3 ps at FF |
| Cell count | at most 100,000 | 44,861 synthesized, 46,897 placed | 33 | 37,641, 40,229 |
| DRC and LVS | no class of error beyond a stock block's | 0 violations on two sign-off draws (109 of 338 windows), the own stand-in found only the draws' stock rules on the other 229 and no marker of the five long-reach rules over the die; LVS pass | 33, 34 | see above |
| Full scan | every flop on a chain but the synchronizers and unused spares | 9 chains, eight of 1,010 or 1,011 flops and one of 376, shifted through | 33 | 9 chains, 7,153 flops |
| No unknown control output after reset | none | none, synthesized and final netlists | 33 | none |
| Hand-off views read back as a parent would | every view reads, every register clocked | GDS, LEF, Liberty at SS and FF, netlist, SPEF and both SDCs read; Liberty arcs at the ports compared with 2.0's | 33 | as stated |
| Coverage and mutants | 90 % lines and branches; 26 of 30 and 14 of 20 | 99.21 % lines, 99.08 % branches; 28 of 30, 20 of 20 control | 33 | 99.18 %, 99.07 %; 28 of 30 |

## Status

### Release 2.0

RTL freeze was declared at commit cf782a1, with the core outline frozen at
224.64 x 112.32 um. Releases 1.0 (runs 09 and 11), 1.1 (runs 12 and 16)
and 1.2 (runs 17 and 21) are signed off, and release 2.0 (runs 24 and 26)
is released as commit a12beb5. CI on a fresh clone of that commit with an
empty HOME ended "13 passed, 0 failed" in 10 min 23 s.

Closed:
- every check of the sign-off command on release 2.0 (runs 24 and 26, the
  latter with the release bars),
  including the frozen check of pins, pin order, ports and outline against
  the rebuilt 1.2 database, equivalence and the rtl check of the final
  netlist, coverage and mutants of the 2.0 RTL under the locked bench,
  gate-level simulation, crossings, timing in both modes at SS, TT and FF,
  placement, routing, the power grid, IR drop over the search window, DRC
  on the windows drawn, LVS and the goals; and the whole-workload power
  goals of `signoff/adwa_srch_2_0_workload.toml`
- the project's own checks on 2.0: the 1.2 start held to its checksum, the
  final netlist equal to the 2.0 RTL, the pins equal to 1.2's, insertion
  delay with the mean held within 20 ps of 1.2's, SLVT share, floorplan,
  chains, the hold classes held to 2,740, four-state reset, scan shift
  through all nine chains, the candidate-list loop, the worst paths by
  class with the SRAM gate enables as a class of their own, and the
  read-back of the hand-off views
- the review of the 2.0 plan: R19 to R26 in `doc/design_review.rst`
- surviving mutants 12 and 27 of the 2.0 draw (11 and 27 of 1.0): each
  proved by the equivalence checker to change no output from reset, on the
  1.0, the 1.2 and the 2.0 RTL (`make mutant-proofs-r20`,
  `runs/13_mutants_11_27.rst`)
- the rtl check's random cycles: the count followed the check's time-out
  under load, and with `patience = 2` 63 points of multiplier outputs rest
  on random cycles in run 24 (`runs/24_release_2_0_signoff.rst`)
- a repeatable layout at four threads (`runs/07_repeatable_layout.rst`);
  the 2.0 final DEF of two builds in separate folders was the same

Open or limited, each written down where it belongs:
- DRC of the whole die. The sign-off drc check reads 58 of the die's 288
  windows a draw, and its seven draws of the 2.0 GDS read 167. The row
  `whole-die-drc` in `signoff/pending` keeps the item open with a reason
  that starts with 'tool:'. The own stand-in, `make drc-standin`
  (`scripts/drc_standin.py`), runs the flow's deck that the check runs over
  every window that no draw of the same GDS read, with a 1 um margin, and
  runs the deck's five rules that reach past that margin, the latch-up rule
  among them, once over the whole die. It fails on any rule there that the
  draws did not report. On the 2.0 GDS it passed on the 121 unread windows
  in 8 minutes at six CPUs, with no marker of those five rules anywhere on
  the die (run 27). `make drc-standin-case` and `make
  drc-standin-latchup-case` show it failing on a planted M3 spacing error
  and on a copy with no tap cells. It accepts any number of markers in the
  stock rules that the draws report, as sign-off does.
- The sign-off command still counts mutants 12 and 27 as survivors and
  sets aside mutants 20, 21 and 101 by rule and without proof. The mutant
  record (`tests/mutants/README.rst`) answers 20 and 101 with the
  scan-idle test and 21 with a proof of the delay line's wrapper and
  four-state bench runs, on the 2.0 sources as on the derivative's
  (`make mutant-scan-idle mutant-wrapper-proof mutant-idle-x
  MUTANT_RTL=r20` and their bad cases). The proof of 21 rests on the
  project's model of the macro.
- The 2.0 SRAM inputs carry 401 hold buffers, more than 1.2's 217, all on
  the four front macros, whose clock pins lead the register mean by only
  51 to 60 ps at SS against 65 to 81 ps for the profile macros, which need
  none. The lead is chosen among whole tree levels, and the front macros'
  feed wires were not shortened further.
- The SRAM timing views are typical only, so the SRAM paths, power and IR
  drop are estimates; the SRAM power is in part the 5 mW per macro that
  the IR-drop limit assumes. The GDS holds the SRAMs as placeholder cells
  with their outline and pin labels.
- The layout repeats exactly at four threads; other thread counts were not
  tried, so `THREADS=4` is the build's setting.
- The block is one flat level, so flat timing across a hierarchy does not
  apply. The 10 ps of hold kept for a parent's flat timing is an allowance,
  not a measured figure.
- The Liberty arcs of the scan ports moved by up to +124.4 ps against
  1.2's (setup of `scan_in[5]` at SS) and that of `res_ready` by +57.9 ps,
  within their budgets. The cause is traced in run 28: the chains
  reordered by clock leaf put each chain's first and last flops far from
  their ports, and the post-route hold repair turned port buffers into
  delay cells. A parent that reuses 1.2's timing for them must read the
  2.0 views (integration notes).

### Derivative `adwa_srch_h40`

Closed:
- every check of the sign-off command on the layout of release 3.0 (run
  33, SIGNOFF PASS, 29 checks, `record` among them) under the locked
  limits of `adwa_srch_h40` with the outline goal, in both modes, and
  again with the release bars on a fresh clone of commit 02dab05, where
  the final DEF was rebuilt to its checksum (run 36)
- hold repaired once, in the ECO stage on extracted wires: 325 hold
  buffers against the first pass's 1,137, the correlator 21 against 556
  and the aim of 244, every other class lower than in run 31, hold +11.2
  ps at FF in both modes and setup +35.1 ps at SS (run 33)
- the own checks of the derivative: the final netlist equal to its RTL,
  the four-state reset runs on the synthesized and final netlists, the
  scan shift through all nine chains, SLVT share, floorplan and chains,
  pins against 2.0's, hold classes, clock report, the candidate-list loop
  at SS and FF with the Vt of each cell, the Liberty arcs at the ports
  against 2.0's, view read-back and worst paths
- the hand-off views by `make h40-views` (GDS, LEF, Liberty at SS and FF,
  the scan-inserted netlist, SPEF and the SDC of both modes), read back as
  a parent would, and described in the integration notes (section 13)
- the layout scripts of `flow_h40` reduced to those that 40 hypotheses
  change; the rest are taken from `flow_2_0`, and a build from synthesis
  gave the same final DEF (run 33's checksum)
- the review of the derivative's plan: R27 to R32 in
  `doc/design_review.rst`, each covered by runs 30 and 31
- the derivative's bench under sign-off: coverage 99.21 % of lines and
  99.08 % of branches, mutants 28 of 30 and 20 of 20 control; survivors
  13 and 27 proved equivalent from reset, set-aside mutants 20 and 100
  caught by the scan-idle test and 21 answered by the wrapper proof and
  four-state runs (`make mutant-proofs-h40`, `tests/mutants/README.rst`)
- RTL freeze, with the outline held by the goal on `die_area_um2` of the
  specification's limits and by the floorplan check

Open or limited:
- DRC of the derivative's whole die. Two sign-off draws of the release
  GDS read 109 of the die's 338 windows with 0 violations, and the own
  stand-in passed on the other 229 with only the draws' stock rules, and
  found no marker of the five long-reach rules over the whole die (run
  34). As for 2.0, the row `whole-die-drc` in `signoff/pending` keeps the
  item open, since the sign-off command reads only part of the die a
  draw.
- The route stage's setup repair on global routes still inserts 62 hold
  buffers of its own, and the tree stage's hold repair on placement
  estimates, which was not changed, inserts 252, 96 of them on the
  sample input.
- The rtl check rests 63 of 26,501 compare points on random cycles, all
  multiplier outputs of the energy unit, as in 2.0.
- Sign-off counts mutants 13 and 27 as survivors and sets aside 20, 21 and
  100 by its rule. The project's answers stand outside it, and the proof
  of 21 rests on the project's model of the macro.
- The derivative's SRAM timing views are typical only, so its SRAM paths,
  power and IR drop are estimates, as for 2.0.
- No thread count other than four was tried.

## Building and checking

The test command, which CI runs, is:

    make check

It runs the model's self-checks, the project's own checks on their bad
inputs, `signoff run signoff/adwa_srch_2_0.toml --only
lock,design,bench,coverage,mutants` on the 2.0 sources (the locked bench
with the twelve runs of the 2.0 design list), the benches of 1.0 and of the
patched 1.1 and 1.2 copies under `--only design,bench`, the 2.0 flow
through placement, the equivalence proof of the placed netlist against the
2.0 RTL, the proofs of the two surviving mutants on the 2.0 RTL with their
bad case, `signoff run --early` on the placed DEF, the floorplan check and
the check of the supply feed points. It then does the same for the
derivative: `signoff run signoff/adwa_srch_h40.toml --only
lock,design,bench,coverage,mutants` on its sources, its flow through
placement, the equivalence proof of its placed netlist, its early
sign-off, its floorplan check, its feed points, the proofs of its two
surviving mutants with their bad case, and the answers to its set-aside
mutants 20, 100 and 21 with their bad cases. On a fresh clone of commit
f26924f with an empty HOME it ended "21 passed, 0 failed" in 12 min
36 s, after which only the README changed.

`make signoff` rebuilds the 1.0 database from synthesis to GDS, runs the
1.1 and 1.2 ECOs on it and holds each final DEF to its release's checksum,
so that the 1.2 database is the start of the frozen check of 2.0. It then
synthesizes the 2.0 sources, lays them out with the scripts of
`flow_2_0` (floorplan with the pins of `flow_2_0/pins.tcl`, scan swap,
grid, placement, clock tree with the SRAM gates hung at a lead, the lane
gate's lag, the chains reordered by clock leaf and the spare cells,
routing, post-route ECO and finishing), writes the hand-off views of 2.0
(GDS, LEF, Liberty at SS and FF, the scan-inserted netlist, SPEF at SS and
FF and the SDC of both modes) into `build/r20/views/`, runs the project's
own checks on 2.0 (`make own-checks-r20`), the whole sign-off of
`signoff/adwa_srch_2_0.toml` and the power goals of
`signoff/adwa_srch_2_0_workload.toml` over the whole workload, holding
the 2.0 final DEF to its checksum (`eco/release_2_0.sha256`). `make
signoff-2.0` does this part alone. `make signoff` then builds the
derivative from synthesis to its views with the scripts of `flow_h40`
and the unchanged ones of `flow_2_0`, runs its own checks (`make
own-checks-h40`), holds its final DEF to the checksum of release 3.0
(`eco/release_3_0.sha256`), and runs its sign-off
(`signoff/adwa_srch_h40.toml`, with the flags of `SIGNOFF_FLAGS` unless
`H40_SIGNOFF_FLAGS` gives others) and its whole-workload power
(`signoff/adwa_srch_h40_workload.toml`). `make signoff-h40` does this
part alone.
`SIGNOFF_FLAGS=--release` gives the release bars and `--record` writes the
figures to `runs/signoff.csv`. `make signoff-1.0`, `make signoff-1.1` and
`make signoff-1.2` sign off the earlier releases instead, and `make
views`, `make eco-views` and `make eco12-views` write their views. The
integration notes (`doc/integration.rst`) describe the views, the spare
cells, what changes for a parent in 2.0 and their caveats. Builds run at
four threads (`THREADS=4`), at which the layout repeats exactly.

After drc draws of a GDS, each `signoff run CONFIG --only drc --seed N
--out FOLDER`, `make drc-windows DRC_RUNS="FOLDER/drc ..."` counts the
windows that they read together and lists those that none read, and `make
drc-standin DRC_STANDIN_GDS=GDS DRC_RUNS="FOLDER/drc ..."` runs the flow's
deck over those windows; `make drc-standin-case` and `make
drc-standin-latchup-case` show it failing on a planted spacing error and
on a copy without tap cells. `make picture-r20` draws the picture above.

The project needs the installed `signoff` command, which is its sign-off,
and the team's synthesis, place-and-route, simulation and equivalence
tools, with Verilator, OpenROAD and KLayout for the rest. `tools/` holds
everything that names those four tools, and its README gives their
versions and which tool runs each step. The ASAP7 kit is read from the
OpenROAD flow scripts' platform folder on the machine.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | the frozen design of 1.0, one module per file, with SRAM, clock-gate and synchronizer wrappers |
| `sim/` | simulation models of the three SRAM macros |
| `model/` | the bit-exact reference model and the generator of the test vectors |
| `tb/` | the self-checking testbench and the benches of the project's own checks |
| `tests/cases/` | generated test vectors and the bad inputs of the project's own checks |
| `tests/cases_h40/` | the test vectors of the 40-hypothesis derivative, generated by the model at 40 |
| `tests/checks/` | the good and bad inputs of the hold-class and pin-table checks |
| `tests/mutants/` | the mutant record, and deliberate mutants of the RTL with the bad inputs for the proofs and tests that answer the surviving and set-aside mutants |
| `constraints/` | one SDC for each mode, `func` and `shift`, and the exceptions of the spare cells taken in 1.2 |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO and finishing scripts of the frozen design, and the SPEF extraction of 1.2 |
| `flow_2_0/` | the same of release 2.0, with the pin table of 1.2, the chain reordering and the spare cells |
| `eco/` | release 1.1: RTL and bench patches, the design list of the patched copy, the ECO scripts and the 1.0 checksum; the 1.1 and 1.2 checksums; `eco/release_1_2/`, the same for release 1.2 |
| `release_2_0/` | the RTL patch of release 2.0 and its design list |
| `h40/` | the RTL and bench patches of the 40-hypothesis derivative over 2.0, and its design list |
| `flow_h40/` | the layout scripts that the derivative changes, with its pins mapped from 2.0; the rest come from `flow_2_0/` |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configurations of 1.0, 1.1, 1.2, 2.0 and the derivative, the specification's limits of both levels and the pending list |
| `doc/` | specification, interface, integration notes, design review, the plan of 2.0 and the plan of the derivative |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the tool layer |
