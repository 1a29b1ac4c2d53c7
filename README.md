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
Release 2.1 repairs two faults of 2.0 in a new layout of the same die and
pins: STATUS bits 15:3 now read 0 in every cycle in which CORE_IN_RESET
reads 1, and the two flops behind the core-reset copy's synchronizer stand
in a synchronizer wrapper, off the scan chains. The block is one flat
ASAP7 level, `adwa_srch`, at 983.04 MHz, with eight SRAM macros and full
scan. A derivative at 40 hypotheses per pass, `adwa_srch_h40`, is released
beside it, as release 3.0 and with the same repairs as release 3.1, and is
described in its own section below.

![Routed layout](doc/images/layout.png)

The routed layout above (release 2.1, the layout of run 37, drawn by
`scripts/layout_picture.py` with `make picture-r20`) has a 2:1 die of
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

The layout above is the derivative's layout of release 3.1 (run 37,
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
pass's 1,137 to 325 (run 33). It was released as 3.0 at commit 02dab05
(run 36). Release 3.1 carries the STATUS and synchronizer repair of 2.1
in a new layout with the same die, pins and scripts; it has 241 hold
buffers, and one of them, in a class that had none in the first pass,
misses the derivative's budget of hold buffers by class (run 37). It is
released at commit 05b675b, beside 2.1 (run 38).
The integration notes describe its hand-off views for
a parent.

## Releases

The repository holds no release tags, so each release is named by its
commit.

| Release | Commit | Content | Release run |
|---|---|---|---|
| 3.1 | 05b675b | the derivative with the repair of 2.1, laid out anew in the same die and pins: 241 hold buffers, chain 8 of 374 flops; misses its own budget of hold buffers by class in one class by one buffer (signoff/pending) | run 38 |
| 2.1 | 05b675b | the 2.0 function with two repairs, laid out anew in the 2.0 die and pins: STATUS bits 15:3 read 0 whenever CORE_IN_RESET reads 1, and the core-reset copy's two flops stand in a synchronizer wrapper, off the chains (chain 8 of 342 flops); 876 hold buffers; the views' clock-to-output arcs checked against the block's timing | run 38 |
| 3.0 | 02dab05 | the 40-hypothesis derivative `adwa_srch_h40`, a level of its own with ten SRAM macros in a 259.20 x 129.60 um die and 2.0's ports; hold repaired once on extracted wires (325 hold buffers); hand-off views and integration notes; 2.0 stays the 32-hypothesis product | run 36 |
| 2.0 | a12beb5 | the 1.2 function laid out anew in the 1.2 die and pins: SRAM clocks gated while idle, hold buffers cut from 5,480 to 1,039, power over the whole workload from 66.2 to 45.4 mW | run 26 |
| 1.2 | 04a2fd1 | STATUS bit 7, ENERGY_SATURATED, and ID 0xAD5A0002 as a metal-only ECO on the 1.1 layout (20 spare cells taken); hand-off SPEF equal to sign-off's extraction; IR drop judged while searching | run 21 |
| 1.1 | 2d4de12 | STATUS bit 15, SATURATED, as an ECO on the 1.0 layout; 384 spare cells; a shift SDC view under which OpenSTA clocks every register | run 16 |
| 1.0 | b9f9b9a | first release | run 11 |

No release up to 2.1 changes a port, register address or stream timing,
and firmware cannot tell 2.0 or 2.1 from 1.2, except that 2.1 reads STATUS
bits 3 to 15 as 0 in the first cycles of a core reset, as the interface
has always stated. Releases 3.0 and 3.1 keep 2.0's ports and pin order on
a larger die, and firmware tells them apart by their ID and hypothesis
count. The RTL and bench changes of 1.1 are patches in `eco/`, those of
1.2 patches in `eco/release_1_2/`, and those after 1.2 the patches in
`release_2_0/`: the SRAM clock gates of 2.0 and the STATUS and
synchronizer repair of 2.1 with its bench test. Make applies them in turn
to copies in `build/eco/src`, `build/eco12/src` and `build/r20/src`, so
2.1 is built from the frozen RTL and bench with all of them applied, and
the derivative from that copy with its own patches of `h40/`. The frozen
RTL, bench and layout scripts still rebuild the 1.0 database, which is
checked against `eco/release_1_0.sha256`, the 1.1 ECO scripts rebuild the
1.1 database on it (`eco/release_1_1.sha256`) and the 1.2 ECO scripts the
1.2 database on that (`eco/release_1_2.sha256`). Releases 2.0 and 2.1 are
synthesized and laid out from scratch with the scripts of `flow_2_0`, and
their frozen check starts from the rebuilt 1.2 database. To rebuild an
earlier release as it was signed off, run `make signoff-1.0`, `make
signoff-1.1` or `make signoff-1.2` in this tree, which rebuild the same
databases and hold them to their checksums, or check out its commit and
run `make signoff` there; 2.0 and 3.0 need their own commits, whose final
DEFs `eco/release_2_0.sha256` and `eco/release_3_0.sha256` hold.

## Targets and results

Every figure below is of release 2.1 and comes from run 37, the sign-off
of the 2.1 layout in the work tree (`signoff run signoff/adwa_srch_2_0.toml
--record -j 6`, SIGNOFF PASS, 29 checks), or from the own checks and the
whole-workload configuration run on the same build
(`runs/37_release_2_1_3_1.rst`). Run 38, the release run on a fresh
clone of commit 05b675b (`make signoff THREADS=4 SIGNOFF_FLAGS="--release
-j 6"`), rebuilt the same final DEF and ended SIGNOFF PASS with the same
figures. Release 2.0's figure
(run 24) stands beside each. Slack is in the func mode unless the row says
otherwise.

| Target | Specification | Measured (2.1) | 2.0 | Source |
|---|---|---|---|---|
| Core clock, 983.04 MHz (1.017 ns) at SS, 0.63 V, 100 C, 5 % OCV, 30 ps setup uncertainty | setup slack >= 0 | +39.1 ps, worst path from a correlator snapshot to an energy square | +27.7 ps | `signoff` slack |
| Hold at SS and FF, 10 ps uncertainty, both modes | hold slack >= +10 ps | +38.0 ps at SS, +14.5 ps at FF | +36.3, +14.4 ps | `signoff` slack, goals |
| Scan shift mode at 100 MHz | slack >= 0 | +607.5 ps setup at SS, +14.5 ps hold at FF | +615.2, +14.4 ps | `signoff` slack |
| Power at TT over the whole workload | at most 48 mW | 45.40 mW | 45.37 mW | `signoff` power, goals (`adwa_srch_2_0_workload.toml`) |
| Macros over the whole workload, with the 5 mW each that the limits assume | at most 44 mW (Liberty share at most 4 mW) | 41.39 mW (1.39 mW) | 41.39 mW (1.39 mW) | `signoff` power, goals |
| Power at TT over the search window | at most 1.2's (79.54 mW) | 64.30 mW, of which 47.03 mW macros | 64.16 mW | `signoff` power |
| Hold buffers | at most 2,740 | 876 | 1,039 | `scripts/hold_classes.py` |
| Drop-in for 1.2: die, pins, pin order, outline | as in the 1.2 database | unchanged | unchanged | `signoff` frozen, `scripts/pin_table.py` |
| Signal routing on M1 to M7, power on M8 and M9 | as stated | as stated | as stated | `scripts/check_floorplan.py`, `signoff` routing |
| Core clock insertion delay at SS | mean within 20 ps of 1.2's 217.4 ps, at most 350 ps | 223.2 ps register mean, 261.1 ps latest; SRAM clock pins 59.7 to 77.6 ps ahead of the mean | 224.1, 262.0 ps; 51 to 81 ps | `scripts/clock_report.tcl` |
| Input delay on samples and strobe, output delay on results and interrupt, ring ports | 460 ps, 510 ps, 4 ns | met, from the mean clock arrival | met | `signoff` sdc, slack, clocks |
| Throughput: cycles between offset results in a burst | at most 256 | 256 | 256 | `signoff` goals (bench workload) |
| Candidate-list loop (compare, merge, shift) in one cycle | slack >= 0 at SS and FF | +171.3 ps setup and +100.9 ps hold at SS, +529.6 ps and +41.7 ps at FF | +157.2, +105.2 ps at SS | `make loop-path` |
| SLVT share of cells | at most 25 % | 8.73 % | 10.23 % | `scripts/vt_share.py` |
| Die area, the block's outline for the parent | at most 27,210 um2, 2:1 | 27,209.8 um2, 233.28 x 116.64 um | the same | `signoff` goals, `scripts/check_floorplan.py` |
| Static IR drop per rail with 5 mW per SRAM macro, over the search window | at most 3 % | 1.09 % on VDD, 1.53 % (10.7 mV) on VSS | 1.10, 1.53 % | `signoff` ir |
| Cell count | at most 85,000 synthesized | 37,521 synthesized, 40,356 placed (384 of them spares, all free) | 37,641, 40,229 | `signoff` size, placement |
| DRC and LVS | no class of error beyond a stock block's | 0 violations on two sign-off draws (91 of 288 windows), the own stand-in found only the draws' stock rules on the other 197 and no marker of the five long-reach rules over the die; LVS pass | 0 on seven draws, stand-in on the rest (run 27) | `signoff` drc, lvs; `make drc-standin` |
| Full scan | every flop on a chain but the synchronizers and unused spares | 9 chains, eight of 851 or 852 flops and one of 342, 7,151 flops, shifted through | one of 344, 7,153 flops | `make scan-shift`, `scripts/check_floorplan.py` |
| STATUS while CORE_IN_RESET is 1 (interface, section 5.2) | bits 3 to 15 read 0 | 0 in every read of 35 core resets of 0.1 to 40 ns, two with a status load in their first cycle | not met (0x1001 and others on the first read) | bench `r5_core_reset` |
| No unknown control output after reset | none | none, synthesized and final netlists | none | `make reset-x-synth reset-x-final` |
| Hand-off views read back as a parent would | every view reads, every register clocked | GDS, LEF, Liberty at SS and FF, netlist, SPEF and both SDCs read; Liberty arcs at the ports compared with 1.2's; every clock-to-output arc of the views within 2 ps of the block's timing with the parent's derate (worst +0.55 ps) | as stated, without the arc check | `make views-read`, `scripts/compare_liberty.py`, `make r20-view-arcs` |
| Spare cells | at least 1.1's 384, near the control logic and over the die | 384 in 24 clusters, tied off | 384 | integration notes |

### Derivative `adwa_srch_h40`, release 3.1

The next table gives every target of the derivative's specification
beside its measured figure of release 3.1, with 3.0's figure (run 33)
beside it. Run 37 is the sign-off of the 3.1 layout in the work tree
(`signoff run signoff/adwa_srch_h40.toml --record -j 6`, SIGNOFF PASS, 28
checks), with its own checks and its whole-workload configuration on the
same build (`runs/37_release_2_1_3_1.rst`). Run 38, the release run on a
fresh clone of commit 05b675b, rebuilt the same final DEF and ended
SIGNOFF PASS with the release bars and the same figures. Slack
is in the func mode unless the row says otherwise.

| Target | Specification | Measured (3.1) | 3.0 (run 33) | Source |
|---|---|---|---|---|
| Core clock, 983.04 MHz (1.017 ns) at SS, 30 ps setup uncertainty | setup slack >= 0 | +35.9 ps, an energy square to an antenna power register | +35.1 ps | `signoff` slack |
| Hold at SS and FF, 10 ps uncertainty, both modes | hold slack >= +10 ps | +25.9 ps at SS, +11.4 ps at FF in both modes, from the reference store to a broadcast sign register | +34.1, +11.2 ps | `signoff` slack, goals |
| Scan shift mode at 100 MHz | slack >= 0 | +519.0 ps setup at SS, +11.4 ps hold at FF | +532.2, +11.2 ps | `signoff` slack |
| Hold buffers | correlator at most 2.0's rate per lane (244 at 80 lanes), every other class no higher than the first pass | 241 in all, correlator 47, SRAM inputs 0, scan hops 85, sample input 62; missed in one class: `u_search_ctrl` 1 against none (signoff/pending) | 325, correlator 21, u_search_ctrl none | `make hold-classes-h40` |
| Clock insertion delay at SS | latest at most 350 ps | 250.1 ps register mean, 292.9 ps latest sink, 32.5 ps register-only skew; SRAM clock pins 75.8 to 100.6 ps ahead of the mean | 252.0, 296.2, 33.2 ps | `scripts/clock_report.tcl` |
| SLVT share of cells | at most 25 % | 8.97 % | 7.84 % | `scripts/vt_share.py` |
| Outline | die area at most 33,593 um2, 2:1 | 259.20 x 129.60 um (33,592.3 um2), core 250.56 x 125.28 um | the same | `signoff` goals, `scripts/check_floorplan.py` |
| Signal routing on M2 to M7, power on M8 and M9 | top signal layer M7, top supply layer M9 | as stated | as stated | `scripts/check_floorplan.py`, `signoff` routing |
| Static IR drop per rail with 5 mW per SRAM macro, over the search window | at most 3 % | 1.21 % (8.5 mV) on VDD, 1.48 % (10.4 mV) on VSS | 1.20, 1.50 % | `signoff` ir |
| Power at TT | none | 81.03 mW over the search window, 56.13 mW over the whole workload | 80.80, 56.09 mW | `signoff` power |
| Throughput: cycles between offset results in a burst | at most 256 | 256 | 256 | `signoff` goals (bench workload) |
| Candidate-list loop in one cycle | slack >= 0 at SS and FF | +156.4 ps setup and +105.2 ps hold at SS, +523.1 ps and +42.4 ps at FF; setup path of 21 cells at SS, 9 of them SLVT | +151.8, +91.7 ps at SS, +531.1, +36.7 ps at FF | `make loop-path` |
| Cell count | at most 100,000 | 44,800 synthesized, 46,902 placed | 44,861, 46,897 | `signoff` size, placement |
| DRC and LVS | no class of error beyond a stock block's | 0 violations on two sign-off draws (114 of 338 windows), the own stand-in found only the draws' stock rules on the other 224 and no marker of the five long-reach rules over the die; LVS pass | 0 on two draws, stand-in on the rest (runs 33, 34) | `signoff` drc, lvs; `make drc-standin` |
| Full scan | every flop on a chain but the synchronizers and unused spares | 9 chains, eight of 1,010 or 1,011 flops and one of 374, shifted through | one of 376 | `make scan-shift`, `scripts/check_floorplan.py` |
| STATUS while CORE_IN_RESET is 1 (interface, section 5.2) | bits 3 to 15 read 0 | 0 in every read of 35 core resets of 0.1 to 40 ns, two with a status load in their first cycle | not met | bench `r5_core_reset` |
| No unknown control output after reset | none | none, synthesized and final netlists | none | `make reset-x-synth reset-x-final` |
| Hand-off views read back as a parent would | every view reads, every register clocked | GDS, LEF, Liberty at SS and FF, netlist, SPEF and both SDCs read; Liberty arcs at the ports compared with 2.1's; every clock-to-output arc within 2 ps of the block's timing with the parent's derate (worst -0.68 ps) | as stated, without the arc check | `make views-read`, `make h40-liberty-compare`, `make h40-view-arcs` |
| Coverage and mutants | 90 % lines and branches; 26 of 30 and 14 of 20 | 99.20 % lines, 99.08 % branches; 28 of 30, 20 of 20 control | 99.21 %, 99.08 %; 28 of 30 | `signoff` coverage, mutants |

## Status

### Release 2.1

RTL freeze was declared at commit cf782a1, with the core outline frozen at
224.64 x 112.32 um. Releases 1.0 (runs 09 and 11), 1.1 (runs 12 and 16),
1.2 (runs 17 and 21) and 2.0 (runs 24 and 26) are signed off and released.
Release 2.1 is the 2.0 RTL with the STATUS and synchronizer repair, laid out
anew with the scripts of `flow_2_0` and signed off in run 37, and is
released as commit 05b675b: its release run on a fresh clone rebuilt the
final DEF to its checksum and ended SIGNOFF PASS with the release bars
(run 38).

Closed:
- every check of the sign-off command on release 2.1 (run 37, SIGNOFF
  PASS, 29 checks, and run 38 with the release bars), including the frozen check of
  pins, pin order, ports and outline against the rebuilt 1.2 database,
  equivalence and the rtl check of the final netlist, coverage and mutants
  of the 2.1 RTL under the locked bench, gate-level simulation, crossings,
  timing in both modes at SS, TT and FF, placement, routing, the power
  grid, IR drop over the search window, DRC on the windows drawn, LVS and
  the goals, the hold goal of +10 ps among them; and the whole-workload
  power goals of `signoff/adwa_srch_2_0_workload.toml`
- STATUS bits 3 to 15 read 0 in every cycle in which CORE_IN_RESET reads 1,
  a cycle with a status load included, tested by `r5_core_reset` over 35
  core resets; the test fails on the 2.0 RTL
- the two flops behind the core-reset copy's synchronizer stand in a
  `sync_2ff` wrapper and are off the chains (chain 8: 342 flops)
- the project's own checks on 2.1: the 1.2 start held to its checksum, the
  final netlist equal to the 2.1 RTL, the pins equal to 1.2's, insertion
  delay with the mean held within 20 ps of 1.2's, SLVT share, floorplan,
  chains, the hold classes held to 2,740, four-state reset, scan shift
  through all nine chains, the candidate-list loop, the worst paths by
  class, the read-back of the hand-off views, their Liberty arcs against
  1.2's, and every clock-to-output arc of the views against the block's
  own timing with the parent's derate (`make r20-view-arcs`, within 2 ps,
  and failing on a view with one arc shifted)
- the review of the 2.0 plan: R19 to R26 in `doc/design_review.rst`
- surviving mutants 12 and 27 of the 2.1 draw (11 and 27 of 1.0): each
  proved by the equivalence checker to change no output from reset, on the
  1.0, the 1.2 and the 2.1 RTL (`make mutant-proofs-r20`,
  `runs/13_mutants_11_27.rst`)
- a repeatable layout at four threads (`runs/07_repeatable_layout.rst`)
- no script or patch of an earlier ECO became unneeded: the 1.1 and 1.2
  ECOs still rebuild the 1.2 database that the frozen check of 2.1 starts
  from, and they stay in the build

Open or limited, each written down where it belongs:
- DRC of the whole die. The sign-off drc check reads 58 of the die's 288
  windows a draw (tried again with signoff 1.6d in run 37, with the same
  result). The row `whole-die-drc` in `signoff/pending` keeps the item
  open with a reason that starts with 'tool:'. The own stand-in, `make
  drc-standin` (`scripts/drc_standin.py`), runs the flow's deck that the
  check runs over every window that no draw of the same GDS read, with a
  1 um margin, and runs the deck's five rules that reach past that margin,
  the latch-up rule among them, once over the whole die. It fails on any
  rule there that the draws did not report. On the GDS
  of 2.1 two sign-off draws read 91 of the 288 windows, and the stand-in
  passed on the other 197 with only the draws' stock rules and no marker
  of the five rules anywhere on the die (run 37). With the first draw
  alone it failed on two stock rules that only the second draw reported
  (LIG.SDT.S.8 and V1.S.4). `make
  drc-standin-case` and `make drc-standin-latchup-case` show it failing on
  a planted M3 spacing error and on a copy with no tap cells. It accepts
  any number of markers in the stock rules that the draws report, as
  sign-off does.
- The sign-off command still counts mutants 12 and 27 as survivors and
  sets aside mutants 20, 21 and 101 by rule and without proof. The mutant
  record (`tests/mutants/README.rst`) answers 20 and 101 with the
  scan-idle test and 21 with a proof of the delay line's wrapper and
  four-state bench runs (`make mutant-scan-idle mutant-wrapper-proof
  mutant-idle-x MUTANT_RTL=r20` and their bad cases). The proof of 21
  rests on the project's model of the macro.
- The hold goal of +10 ps was seen failing only on the derivative's
  route-stage DEF (+5.2 ps, `make hold-goal-case-h40`). The route-stage
  DEF of 2.0, the one earlier stage that the slack check can read, read
  +13.4 ps, so the same goal in the configuration of the 32-hypothesis
  design was not seen failing on one of its own layouts.
- The rtl check rests 63 of 22,387 compare points on random cycles, all
  multiplier outputs of the energy unit.
- The SRAM timing views are typical only, so the SRAM paths, power and IR
  drop are estimates; the SRAM power is in part the 5 mW per macro that
  the IR-drop limit assumes. The GDS holds the SRAMs as placeholder cells
  with their outline and pin labels.
- The layout repeats exactly at four threads; other thread counts were not
  tried, so `THREADS=4` is the build's setting.
- The block is one flat level, so flat timing across a hierarchy does not
  apply. The 10 ps of hold kept for a parent's flat timing is an allowance,
  not a measured figure.
- The Liberty views leave the OCV derate out of their clock-to-output and
  clock-tree-path arcs, which the parent derates as cell delays; the
  integration notes (section 8) give the derate that the parent applies to
  the block's instance. The clock-tree-path arcs and the TT views were not
  compared with the block's timing.
- The port arcs of 2.1 moved against 2.0's, most at `ring_in_*` (setup
  +152.5 ps at SS, within the 4 ns budget) and the scan ports; the
  integration notes (section 12.9) give them by port group, and a parent
  of 2.0 reads the 2.1 views. Their causes were not traced.

### Derivative `adwa_srch_h40`

Closed:
- every check of the sign-off command on the layout of release 3.1 (run
  37, SIGNOFF PASS, 28 checks, and run 38 with the release bars) under the locked
  limits of `adwa_srch_h40` with the outline goal, in both modes, the hold
  goal of +10 ps among them (+11.4 ps at FF)
- the STATUS and synchronizer repair of 2.1, with the same test; chain 8
  holds 374 flops
- hold repaired once, in the ECO stage on extracted wires (run 33), and
  241 hold buffers in 3.1 against the first pass's 1,137
- the own checks of the derivative: the final netlist equal to its RTL,
  the four-state reset runs on the synthesized and final netlists, the
  scan shift through all nine chains, SLVT share, floorplan and chains,
  pins against 2.0's, clock report, the candidate-list loop at SS and FF
  with the Vt of each cell, the Liberty arcs at the ports against 2.1's,
  the clock-to-output arcs of its views against its own timing (`make
  h40-view-arcs`), view read-back and worst paths
- the hand-off views by `make h40-views` (GDS, LEF, Liberty at SS and FF,
  the scan-inserted netlist, SPEF and the SDC of both modes), read back as
  a parent would, and described in the integration notes (section 13)
- the review of the derivative's plan: R27 to R32 in
  `doc/design_review.rst`, each covered by runs 30 and 31
- the derivative's bench under sign-off: coverage 99.20 % of lines and
  99.08 % of branches, mutants 28 of 30 and 20 of 20 control; survivors
  13 and 27 proved equivalent from reset, set-aside mutants 20 and 100
  caught by the scan-idle test and 21 answered by the wrapper proof and
  four-state runs (`make mutant-proofs-h40`, `tests/mutants/README.rst`)
- RTL freeze, with the outline held by the goal on `die_area_um2` of the
  specification's limits and by the floorplan check

Open or limited:
- The budget of hold buffers by class (the correlator at most 244, every
  other class no higher than in the first pass) is missed in one class:
  `u_search_ctrl` has 1 hold buffer, on the D pin of the `tmr_win_start`
  port register, against none in the first pass. The tree stage's hold
  repair on placement estimates put it there; in 3.0 that port's hold was
  met by a delay cell in the port buffer, which the class count does not
  see. `make hold-classes-h40` fails on it, the row `hold-classes-h40` in
  `signoff/pending` lists it, and every other class and the total (241
  against 325 in 3.0) lie under the budget. The release is therefore not
  signed off in full by the project's own checks.
- DRC of the derivative's whole die, as for 2.1: the row `whole-die-drc`
  stays open. On the GDS of 3.1 two sign-off draws read 114 of the 338
  windows with 0 violations, and the stand-in passed on the other 224 with
  only the draws' stock rules and no marker of the five long-reach rules
  over the die (run 37).
- The tree stage's hold repair on placement estimates inserts 225 of the
  241 hold buffers, and the route stage's setup repair on global routes
  9; the route stage's run ends on every check but hold, which the ECO
  stage repairs and checks.
- The rtl check rests 64 of 26,501 compare points on random cycles, all
  multiplier outputs of the energy unit, as in 2.1.
- Sign-off counts mutants 13 and 27 as survivors and sets aside 20, 21 and
  100 by its rule. The project's answers stand outside it, and the proof
  of 21 rests on the project's model of the macro.
- The derivative's SRAM timing views are typical only, so its SRAM paths,
  power and IR drop are estimates, as for 2.1.
- No thread count other than four was tried.

## Building and checking

The test command, which CI runs, is:

    make check

It runs the model's self-checks, the project's own checks on their bad
inputs, `signoff run signoff/adwa_srch_2_0.toml --only
lock,design,bench,coverage,mutants` on the 2.1 sources (the locked bench
with the patches of 1.1, 1.2 and 2.1 and the twelve runs of the design
list), the benches of 1.0 and of the patched 1.1 and 1.2 copies under
`--only design,bench`, the 2.1 flow through placement, the equivalence
proof of the placed netlist against the 2.1 RTL, the proofs of the two
surviving mutants on the 2.1 RTL with their
bad case, `signoff run --early` on the placed DEF, the floorplan check and
the check of the supply feed points. It then does the same for the
derivative: `signoff run signoff/adwa_srch_h40.toml --only
lock,design,bench,coverage,mutants` on its sources, its flow through
placement, the equivalence proof of its placed netlist, its early
sign-off, its floorplan check, its feed points, the proofs of its two
surviving mutants with their bad case, and the answers to its set-aside
mutants 20, 100 and 21 with their bad cases. On a fresh clone of commit
05b675b with an empty HOME it ended "21 passed, 0 failed" in 12 min
1 s, after which only the README, the run records, the tool notes and the
pending list's comments and reasons changed.

`make signoff` rebuilds the 1.0 database from synthesis to GDS, runs the
1.1 and 1.2 ECOs on it and holds each final DEF to its release's checksum,
so that the 1.2 database is the start of the frozen check of 2.1. It then
synthesizes the 2.1 sources, lays them out with the scripts of
`flow_2_0` (floorplan with the pins of `flow_2_0/pins.tcl`, scan swap,
grid, placement, clock tree with the SRAM gates hung at a lead, the lane
gate's lag, the chains reordered by clock leaf and the spare cells,
routing, post-route ECO and finishing), writes the hand-off views of 2.1
(GDS, LEF, Liberty at SS and FF, the scan-inserted netlist, SPEF at SS and
FF and the SDC of both modes) into `build/r20/views/`, runs the project's
own checks on 2.1 (`make own-checks-r20`, with the views' arcs against the
block's own timing in `make r20-view-arcs`), the whole sign-off of
`signoff/adwa_srch_2_0.toml` and the power goals of
`signoff/adwa_srch_2_0_workload.toml` over the whole workload, holding
the 2.1 final DEF to its checksum (`eco/release_2_1.sha256`). `make
signoff-2.1` does this part alone. `make signoff` then builds the
derivative from synthesis to its views with the scripts of `flow_h40`
and the unchanged ones of `flow_2_0`, runs its own checks (`make
own-checks-h40`), holds its final DEF to the checksum of release 3.1
(`eco/release_3_1.sha256`), runs its sign-off
(`signoff/adwa_srch_h40.toml`, with the flags of `SIGNOFF_FLAGS` unless
`H40_SIGNOFF_FLAGS` gives others) and its whole-workload power
(`signoff/adwa_srch_h40_workload.toml`), and last the limits on its hold
buffers by class (`make hold-classes-h40`), which the layout of 3.1 misses
by one buffer (signoff/pending), so that `make signoff` ends with an error
there. `make signoff-h40` does this part alone. Both sign-off
configurations hold the specification's hold target of +10 ps as a goal
on `hold_slack_ns`; `make hold-goal-case-h40` shows that goal failing on
the derivative's route-stage DEF, which passes the slack check at +5.2 ps.
`make hold-classes-h40-case` shows the class limits failing on 2.1's final
layout.
`SIGNOFF_FLAGS=--release` gives the release bars and `--record` writes the
figures to `runs/signoff.csv`. `make signoff-1.0`, `make signoff-1.1` and
`make signoff-1.2` sign off the earlier releases instead, and `make
views`, `make eco-views` and `make eco12-views` write their views. The
integration notes (`doc/integration.rst`) describe the views, the spare
cells, what changes for a parent in 2.0, 2.1 and the derivative, and their
caveats. Builds run at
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
| `release_2_0/` | the RTL and bench patches after 1.2, applied in turn: the SRAM clock gates of release 2.0 and the STATUS and synchronizer repair of 2.1, and the design list |
| `h40/` | the RTL and bench patches of the 40-hypothesis derivative over 2.0, and its design list |
| `flow_h40/` | the layout scripts that the derivative changes, with its pins mapped from 2.0; the rest come from `flow_2_0/` |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configurations of 1.0, 1.1, 1.2, 2.1 (the files named 2_0, which served 2.0 before) and the derivative, the specification's limits of both levels and the pending list |
| `doc/` | specification, interface, integration notes, design review, the plan of 2.0 and the plan of the derivative |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the tool layer |
