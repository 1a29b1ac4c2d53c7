..
   ----------------------------------------------------------------------
   integration.rst
   Integration notes for the parent level
   ----------------------------------------------------------------------

=============================
Adwa-SRCH integration notes
=============================

Adwa-SRCH is delivered as one flat hard block, ``adwa_srch``, in ASAP7, with
eight SRAM macros inside it. The ports and registers are specified in the
Adwa-SRCH interface, and the function, floorplan and budgets in the
Adwa-SRCH specification. These notes give what the parent level needs from
release 1.2, section 12 what changes with releases 2.0 and 2.1, and
section 13 the 40-hypothesis derivative ``adwa_srch_h40`` of releases 3.0
and 3.1. Sections 1 to
11 are of release 1.2 unless they name another release. Every figure names the
run that measured it, and the runs are listed in the project's run table.

Release 1.1 is an ECO on the layout of release 1.0. It adds STATUS bit 15,
SATURATED, with five registers and a few gates, and 384 spare cells, and
leaves every cell, pin and wire of 1.0 where it was outside the new cells'
routes. Release 1.2 is a metal-only ECO on the layout of 1.1. It makes
STATUS bit 7 ENERGY_SATURATED and raises the ID to 0xAD5A0002 with 20 of
the spare cells, and every cell of 1.1, the fillers included, stays with
its master and place. Ports, pin places, the outline and the register
addresses are those of 1.0, so a parent built for 1.0 takes 1.2 with new
views and no other change. Run 09 signed off the 1.0 layout and run 11
released it. Run 12 built the 1.1 ECO and run 16 released it. Run 17 built
the 1.2 ECO, and run 21 is the release run of 1.2.

1 Outline and pins
==================

The die that the parent reserves is 233.28 x 116.64 um (27,209.8 um2, 2:1),
and the abstract gives it as the block's SIZE. The core is 224.64 x
112.32 um, 4.32 um inside the east and west edges and 2.16 um inside the
north and south edges, and was fixed at RTL freeze. The block uses M1 to M7
for signals and M8 and M9 for its power mesh, so its abstract blocks every
routing layer.

The pins are grouped by interface, as the next table shows. The places are
read from the abstract of run 09, which the ECO keeps unchanged (sign-off's
frozen check of pins and pin order), and the ranges are die coordinates of
the pin centres. West and east pins are on M4, north and south pins on M5.

====== ====== ======= ======================================================================
Edge   Layer  Pins    Ports and place
====== ====== ======= ======================================================================
West   M4     50      ``rx_valid``, ``rx_ant0_i``, ``rx_ant0_q``, ``rx_ant1_i``,
                      ``rx_ant1_q``, ``tmr_win_start``, y = 80.60 to 99.42 um
East   M4     50      ``res_valid``, ``res_ready``, ``res_last``, ``res_energy``, ``res_hyp``,
                      ``res_offset``, ``res_angle``, ``done_irq``, y = 87.52 to 106.33 um
North  M5     100     ``ring_clk`` (x = 75.61 um), ``ring_rst_n``, ``ring_in_valid``,
                      ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``,
                      x = 58.33 to 96.35 um
South  M5     21      ``clk`` at x = 116.65 um (0.120 um wide, 0.48 um deep), ``rst_n`` at
                      x = 112.86 um, ``scan_en``, ``scan_in`` and ``scan_out``,
                      x = 59.10 to 116.65 um
====== ====== ======= ======================================================================

The supply pins are the vertical M9 straps of the power mesh, 1.6 um wide,
with VDD and VSS alternating every 2.7 um. The pin places of this section
are those of releases 1.0 to 1.2. Section 12.1 gives where the first layout
of 2.0 differs.

2 Clocks
========

The block has two clock inputs, which are asynchronous to each other. The
parent must provide them as the next table shows.

============ ===================== ============= =================================
Clock        func                  shift         Entry
============ ===================== ============= =================================
``clk``      983.04 MHz (1,017 ps) 100 MHz       centre of the south edge
``ring_clk`` 100 MHz               100 MHz       north edge
============ ===================== ============= =================================

The digital front end, which drives the samples, and the L1 controller,
which drives the strobe and takes the results, balance their own ``clk``
trees to the block's insertion delay. The port budgets of section 4 rest on
that balance. The next table gives the insertion delay of release 1.2 at SS
(0.63 V, 100 C, run 17), from the extracted layout with derates. Both ECOs
hang their registers on existing leaves of the trees, so the figures equal
those of 1.0 (run 09) to 0.1 ps. The SRAM clock pins lie within 11.1 ps of
the register mean. Section 12.2 gives the figures of release 2.0.

============ ====== ========= ========= ========= =========
Clock        Sinks  Mean (ps) Late (ps) Skew (ps) Limit
============ ====== ========= ========= ========= =========
``clk``      6,813  217.4     246.2     17.7      350 ps
``ring_clk`` 350    71.3      80.8      4.8
============ ====== ========= ========= ========= =========

The skew column is taken over every sink, the SRAM clock pins included.
Among the register clock pins of ``clk`` alone, 1.0 to 1.2 spread by
14.1 ps (run 28).

Both clocks must run while their reset is asserted, because the logic behind
each reset synchronizer resets synchronously.

3 Resets
========

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low, asserted asynchronously and released through a two-flop reset
synchronizer in their own domain. A domain leaves reset on the second edge of
its clock after its reset input rises. Any pulse that clears the synchronizer
flops resets the domain completely, since the synchronizer holds its output
asserted until it releases. ``rst_n`` and ``ring_rst_n`` carry no port budget.
Each is constrained inside the block to one ``clk`` period from the pin to
the synchronizers, and has no hold check.

Each domain can be reset alone. A core reset stops a search, clears
``res_valid`` and ``done_irq``, and is reported on the ring as CORE_IN_RESET
and, if a command was waiting, DISCARD. A ring reset returns the registers to
their reset values and leaves a search in progress to finish. The outcomes
against traffic in flight are specified in the Adwa-SRCH interface, section
8.3. No port accepts a transfer while the logic behind it is in reset.

4 Port timing
=============

External delays are counted from the mean arrival of the clock at the
block's registers, not from the clock pin. The constraints set each port
delay against a reference register whose arrival is the mean of its clock,
so a parent whose own tree matches the mean of section 2 meets the budgets
of the next table with no further correction. The minimum external delay is
0 on every port.

============================== ============ ================= ==================
Ports                          Clock        Input delay (max) Output delay (max)
============================== ============ ================= ==================
``rx_*``, ``tmr_win_start``    ``clk``      460 ps
``res_ready``                  ``clk``      510 ps
``res_*``, ``done_irq``        ``clk``                        510 ps
``ring_in_*``                  ``ring_clk`` 4 ns
``ring_out_*``                 ``ring_clk``                   4 ns
``scan_in[7:0]`` in ``func``   ``clk``      460 ps
``scan_out[7:0]`` in ``func``  ``clk``                        510 ps
``scan_in[8]`` in ``func``     ``ring_clk`` 4 ns
``scan_out[8]`` in ``func``    ``ring_clk``                   4 ns
every port in ``shift``        own clock    4 ns              4 ns
============================== ============ ================= ==================

The budgets assume a BUFx4_ASAP7_75t_R driver on every input and a load of
3 fF on every output. A stronger load or a weaker driver must be agreed
before the parent is signed off. The samples and the strobe are registered
at the port, and every output comes straight from a register.

5 Hold margin
=============

Sign-off hold slack inside the block is at least +10 ps at SS and FF in both
modes, on top of the 10 ps hold uncertainty. The 10 ps is an allowance for
the parent's flat timing, which can read hold inside the block worse than
the block's own timing does. No run of this project has measured that step.
Release 1.2 signed off with +13.5 ps of hold at FF and +37.3 ps at SS
(run 17), the worst paths being those of 1.0 (run 09). The paths of the
spare cells taken in 1.2 keep at least +20.7 ps at FF, and those of the 1.1
ECO +16.5 ps (run 12). The layout flow repairs hold to 15 ps after the
clock tree and at global route and to 12 ps after routing. The SPEF view of
1.0 and 1.1 reads hold up to 2.9 ps better than sign-off (section 8), which
the allowance covers. Hold at the ports depends on the parent's wires,
since the minimum external delay is 0: the timing views carry the hold arcs
of every input.

6 Power feed
============

The block has one supply, VDD and VSS, with no power switch. Its M8 and M9
mesh is fed from the parent's bumps directly over it. The static IR-drop
analysis assumes the following feed, and the parent must meet it or agree a
new analysis:

* pads 16 um wide, with VDD pads centred at (25 + 50 i, 25 + 50 j) um and VSS
  pads at (50 + 50 i, 50 + 50 j) um of the die,
* each rail connected along its M9 straps for the full width of each of its
  pads, which gives 150 feed points on VDD and 130 on VSS,
* 5 mW drawn by every SRAM macro, in addition to the logic.

The limit is 3 % of the 0.7 V supply on each rail from the bump to the cell.
The drop in the package and the bumps belongs to the parent. From release
1.2 the sign-off command judges the drop over the longest stretch of
continuous searching in the bench's workload run, where the correlator
array evaluates in every ``clk`` cycle. The workload loads the reference
and then takes three bursts of 16 offsets. Each burst waits 65,408 cycles
(66.5 us) for its sample window to fill and then correlates its offsets in
4,097 consecutive cycles, which the bench prints as ``search_from_ns`` and
``search_to_ns`` (93,362.1 to 97,527.8 ns, the first burst). Over the
whole run of 240.8 us the array evaluates 5.2 % of the time.

The next table gives the worst static drop at TT over the search window and
over the whole workload, each with its run. Every worst drop is at the
window SRAM WIN0.

====== ======================= ======================= ======================= ========
Rail   1.2, search window      1.1, search window      1.1, whole workload     Limit
       (run 17)                (run 19)                (run 12)
====== ======================= ======================= ======================= ========
VDD    1.32 % (9.2 mV)         1.32 % (9.2 mV)         1.27 % (8.9 mV)         3 %
VSS    1.86 % (13.0 mV)        1.86 % (13.0 mV)        1.74 % (12.2 mV)        3 %
====== ======================= ======================= ======================= ========

The next table splits the power at TT by group, as the sign-off command's
power check reports it.

================================ ============= ============== ===================================================
Group                            Search window Whole workload Basis
                                 (run 17, 1.2) (run 12, 1.1)
================================ ============= ============== ===================================================
SRAM macros                      62.2 mW       62.2 mW        22.2 mW from their Liberty models, and 40 mW (8 x
                                                              5 mW) assumed by the specification's limits for IR
                                                              drop and added on top
Clock tree and clock pins        2.7 mW        1.3 mW         simulated activity
Sequential cells                 6.5 mW        2.2 mW         simulated activity
Combinational cells              8.1 mW        0.5 mW         simulated activity
Total                            79.5 mW       66.2 mW
================================ ============= ============== ===================================================

The logic draws 17.3 mW while searching, of which the correlator array
draws 10.9 mW (run 19), against 4.0 mW on average over the workload.
Leakage at TT is 1.1 mW in both, cells and macros together. Searching adds
0.3 mV of drop on VDD and 0.9 mV on VSS at WIN0, because the worst drop is
set by the 5 mW assumed for every SRAM macro, and the lane array is spread
over the whole core. Both SRAM figures are assumptions: the macros have
typical views only, their Liberty power is not characterized for this use,
and the 5 mW per macro is the figure that the IR-drop limit assumes, not a
measurement. A parent must replace them with the figures of the real SRAMs.

7 Scan
======

The block has full scan with nine chains, as the next table shows. Each
scan flop has only an inverted output, and timing repair put inverters on
some chains, so the table gives the inverting stages of each chain from
scan input to scan output. An even count returns the shifted value
unchanged and an odd count inverts it. The figures are those of release
1.2 (``make own-checks-eco12`` on the build of run 17), where a pattern was
shifted through every chain of the final netlist. Each ECO put its
registers into the shortest chain of their clock, after the register of
that chain nearest to them, so the core chains stay within one flop of each
other. In 1.2 the spare flop of the held status bit joined chain 0 through
spare cluster 0, the flag's spare flop chain 3 and the shadow's chain 8.

====== ============ ====== ========== ================================= ==================================== ======================
Chain  Clock        Flops  Inversions Ports                             Register added in 1.1                Spare taken in 1.2
====== ============ ====== ========== ================================= ==================================== ======================
0      ``clk``      851    865        ``scan_in[0]``, ``scan_out[0]``                                        ``spare_c00_flop_0``
1      ``clk``      851    881        ``scan_in[1]``, ``scan_out[1]``   ``u_cmd_core.status_held[57]``
2      ``clk``      851    865        ``scan_in[2]``, ``scan_out[2]``
3      ``clk``      852    878        ``scan_in[3]``, ``scan_out[3]``   ``u_search_ctrl.saturated_flag``     ``spare_c07_flop_0``
4      ``clk``      851    879        ``scan_in[4]``, ``scan_out[4]``   ``u_back.u_profile.sum_saturated``
5      ``clk``      851    859        ``scan_in[5]``, ``scan_out[5]``
6      ``clk``      851    861        ``scan_in[6]``, ``scan_out[6]``   ``u_back.u_energy.out_saturated``
7      ``clk``      851    855        ``scan_in[7]``, ``scan_out[7]``
8      ``ring_clk`` 344    344        ``scan_in[8]``, ``scan_out[8]``   ``u_reg_bank.shadow[57]``            ``spare_c08_flop_0``
====== ============ ====== ========== ================================= ==================================== ======================

The 45 spare flops that stay free (section 10) are on no chain. Releases
2.1 and 3.1 hold 342 and 374 flops on chain 8, two fewer than 2.0 and 3.0,
because the two flops of the core-reset copy's synchronizer
(``u_cmd_ring.u_core_reset_copy_sync``) are off the chains in them.

The inversion counts follow the layout, so a parent's test program must take
them from the released netlist. No chain crosses a
clock domain, and none needs a lockup latch. In shift mode the parent holds
``scan_en`` at 1 and runs both clocks at 100 MHz. In functional mode
``scan_en`` must be 0, and ``scan_out`` carries no meaning. Clock gates pass
the clock and the SRAM chip enables are held off while ``scan_en`` is 1, so
every flop behind a gate shifts and no macro is written. The flops of the
synchronizers are not on the chains.

8 Hand-off views
================

``make eco12-views`` writes the views of release 1.2 in the next table into
``build/eco12/views/`` from the routed block, ``make eco-views`` those of
1.1 into ``build/eco/views/`` and ``make views`` those of 1.0 into
``build/views/``. None of them is committed. Each view of 1.2 was read back
as a parent would, both SDC views with the netlist and SPEF at SS and FF
(``make own-checks-eco12`` on the build of run 17).

================== ============================================================
View               Content
================== ============================================================
GDS                layout with the kit's cell layouts merged, and the SRAMs as
                   placeholder cells of the kit's names (outline and pin labels)
LEF                abstract with the die as SIZE, the pins, and routing
                   blockages of M1 to M9
Liberty, SS        timing model at 0.63 V, 100 C, area of the die
Liberty, FF        timing model at 0.77 V, 0 C, area of the die
Netlist            scan-inserted, routed netlist without filler and tap cells
SPEF, SS and FF    parasitics of the routed block, extracted from the final
                   DEF as sign-off extracts it (from 1.2)
SDC, func          constraints of the ``func`` mode as applied after the tree
SDC, shift         constraints of the ``shift`` mode as applied after the tree
================== ============================================================

The views carry these caveats:

* The SRAM macros have typical timing views only. Every path through them,
  the power and the IR drop are therefore estimates, and their cell delays
  carry a 10 % derate, twice that of the standard cells.
* The kit has no layout of the SRAMs. The GDS holds a cell of the kit's name
  for each with its outline and pin labels only, and the parent replaces it
  with the SRAM layout. The LEF pin rectangles are left out, because the
  sign-off DRC read them as metal against the router's pin stubs.
* ASAP7 has one set of extraction rules, so the SS and FF parasitics hold the
  same values, and the corners differ only in their cell libraries.
* The SPEF of 1.2 equals the sign-off command's extraction byte for byte,
  date aside, and the block's worst slacks read from it equal sign-off's to
  0.1 ps (run 18). The SPEF of 1.0 and 1.1 came from the router's own
  extraction, which holds 10.6 % more capacitance than sign-off's. Read with
  it, setup inside the block is the more pessimistic (every setup endpoint
  within 30 ps of the worst at SS 1.3 to 8.2 ps worse, +23.5 ps at worst
  against +27.8 ps) and hold the less pessimistic (at most 2.9 ps better
  among the endpoints under 20 ps at FF). A parent that keeps a 1.1 SPEF
  must keep the 10 ps allowance of section 5 for hold.
* Each Liberty model was written in a session with its corner alone, from the
  ``func`` constraints without the driving cells, so the parent's own drivers
  apply. The models describe the ``func`` mode: ``scan_en`` has no arc.
* The derates of the ``func`` constraints (0.95 early and 1.05 late on cells
  and nets, 0.90 and 1.10 on the SRAMs) are included in the setup, hold and
  minimum-period arcs of the Liberty models, but not in their clock-to-output
  and clock-tree-path arcs. Those are cell delays, which the parent derates
  as it derates its own cells. The parent must therefore derate the block's
  instance by 0.95 early and 1.05 late on cell delay, and must not derate
  its check arcs again. Without that derate a parent reads the late
  clock-to-output delays about 5 % short and the early ones about 5 % long.
* The tables of an output pin are indexed by the total load, the pin's own
  capacitance included. That capacitance stands for the port net inside the
  block, and a parent's timing tool adds it to the load that it sees.
* The ``shift`` SDC holds ``scan_en`` on its loads rather than on the port,
  as section 9 explains.

The Liberty views that release 1.2 shipped were written before its
hand-off SPEF existed, from the router's own SPEF, because the view rules
at commit 04a2fd1 did not wait for the extraction (run 35). They
therefore disagree with the SPEF view shipped beside them. The other views
do not depend on the order of these rules. ``make eco12-views`` now writes
both Liberty views after the hand-off SPEF, and run 35 found them equal
byte for byte to views written that way at commit 04a2fd1. A parent of 1.2
must read the two Liberty views again and time its paths to and from the
block's ports with them before its own sign-off. Most arcs of the shipped
views are pessimistic, but some are optimistic. They give the early
clock-to-output delays up to 7.85 ps longer at SS and 3.54 ps longer at FF
than the hand-off parasitics do, which overstates the parent's hold slack
at its own registers. They also give input setup up to 3.27 ps and input
hold up to 3.05 ps shorter at SS, and 1.41 and 1.38 ps shorter at FF. A
parent that has already signed off with the shipped views keeps its result
on each port path whose slack exceeds the move of its arc. The next table
gives the range of the moves within each port group, as the rewritten
views less the shipped ones, read at 40 ps of transition and 3 fF of load
(run 35).

============================= ====== =============== =============== =============== ===============
Port group                    Corner Setup (ps)      Hold (ps)       Clock to        Clock to
                                                                     output, late    output, early
============================= ====== =============== =============== =============== ===============
``rx_*``, ``tmr_win_start``   SS     -0.91 to +1.64  -1.38 to +1.04
\                             FF     -0.61 to +0.46  -0.25 to +0.66
``res_*``, ``done_irq``       SS     -2.08 to -1.93  +0.37 to +0.47  -7.42 to +1.10  -7.50 to +1.00
\                             FF     -1.36 to -1.33  +0.45 to +0.57  -3.37 to +0.75  -3.54 to +0.73
``ring_in_*``, ``ring_out_*`` SS     -13.94 to +1.46 -0.82 to +2.24  -5.83 to -0.33  -5.91 to -0.33
\                             FF     -5.59 to +0.61  -0.46 to +0.87  -2.39 to -0.15  -2.45 to -0.09
``scan_*``                    SS     -3.38 to +3.27  -2.93 to +3.05  -7.65 to -0.06  -7.85 to -0.14
\                             FF     -1.48 to +1.41  -1.20 to +1.38  -2.91 to +0.96  -3.12 to +0.89
``rst_n``                     SS     -3.95 to -3.59
\                             FF     -1.55 to -1.51
``ring_rst_n``                SS     +0.30
\                             FF     +0.08
============================= ====== =============== =============== =============== ===============

The minimum period shrinks by 4.61 ps on ``clk`` and 9.53 ps on
``ring_clk`` at SS, the clock tree paths move by less than 1 ps, and no pin
capacitance moves by more than 0.35 fF.

9 Shift constraints
===================

The ``shift`` SDC view holds ``scan_en`` at its shift value on the loads of
its buffer tree rather than on the port. OpenSTA disables the only CLK to
GCLK arc of ICGx1_ASAP7_75t_R that passes a rising edge once a constant
decides one of the cell's conditional arcs, as ``scan_en`` at 1 on SE does.
Held on the port, ``scan_en`` therefore left the 5,172 registers behind the
three clock gates unclocked in the view of 1.0. The view leaves the gates'
SE pins free and gives ``scan_en`` the shift budget of a core input (4 ns
maximum, 0 minimum, on ``clk``), so that these three pins have a clocked
check. Every other pin carries the value that case analysis on the port
gives it, and the rising clock arrival at every register equals that of the
``func`` view.

The next table gives the figures of the ``shift`` view of release 1.2, read
in OpenSTA with its netlist and SPEF (the build of run 17). Run 14 found
the cause and measured the same counts on the 1.0 layout.

============================  ===========  ===========
Figure                        SS           FF
============================  ===========  ===========
Unclocked registers           0            0
Unconstrained endpoints       0            0
Worst setup slack, ``clk``    +561.4 ps    +791.5 ps
Worst hold slack, ``clk``     +37.3 ps     +13.5 ps
============================  ===========  ===========

A parent that writes its own shift constraints for the block must keep the
gates' SE pins free in the same way. The block's own constraints hold
``scan_en`` on the port, and the sign-off command, which reads them, times
the gated registers itself. The 45 free spare flops of section 10 have
their clock pins tied low and are counted apart, not as unclocked
registers.

10 Spare cells
==============

Release 1.1 carries 384 spare cells in 24 clusters, 1 % of the 37,553
synthesized cells of 1.0, so that a later fix can change metal only. Nine
clusters are centred on the control logic (``u_search_ctrl``,
``u_cmd_core``, ``u_cmd_ring``, ``u_reg_bank`` and ``u_ring_node``), where
their centres follow the placed cells of those units. The other fifteen
stand on a grid of 8 by 3 points over the core, at each point that is clear
of the SRAM macros and their halos. Every spare was put on a free site
within 10 um of its cluster's centre after the ECO's own cells, so no cell
of 1.0 moved.

Each cluster holds the cells of the next table, all RVT.

====== ==================== ===== ==============================================
Kind   Cell                 Count Note
====== ==================== ===== ==============================================
flop   SDFHx1_ASAP7_75t_R   2     scan flop, like every flop of the block
nand2  NAND2x1_ASAP7_75t_R  2
nor2   NOR2x1_ASAP7_75t_R   2
aoi21  AOI21x1_ASAP7_75t_R  1
oai21  OAI21x1_ASAP7_75t_R  1
aoi22  AOI22x1_ASAP7_75t_R  1
oai22  OAI22x1_ASAP7_75t_R  1
mux    AO22x1_ASAP7_75t_R   1     two-input mux with an inverter on the select
inv    INVx2_ASAP7_75t_R    2
buf    BUFx4_ASAP7_75t_R    1
tiehi  TIEHIx1_ASAP7_75t_R  1     drives the NAND and OAI inputs
tielo  TIELOx1_ASAP7_75t_R  1     drives every other input
====== ==================== ===== ==============================================

Every input of a spare is tied to one of its cluster's two tie cells, and
every output is open. The clock, scan-enable and scan inputs of the flops
are tied low with the rest, so a spare flop loads no clock tree and has no
timing path. A timing tool that lists unclocked registers names the 48 spare
clock pins. The spares and their tie nets are dont_touch. The check of cells
without loads names the unused spares as its one exception, and the chain
check leaves the unused spare flops out.

A spare is named ``spare_cNN_KIND_N`` (for example ``spare_c07_nand2_0``),
and the tie nets of its cluster ``spare_cNN_tiehi_net`` and
``spare_cNN_tielo_net``, so that a later ECO finds the cells and constants
of a cluster by name. Note that a spare flop taken into use must be stitched
into a scan chain to keep full scan.

Release 1.2 took the 20 spares of the next table into use by metal only
(run 17). Each taken input left its tie net, every tie cell keeps other
loads, and the taken spares stay dont_touch. The three flops are clocked
from ungated leaf nets of their clock's tree and sit on scan chains 0, 3
and 8 (section 7). The status bit crosses from ``clk`` to ``ring_clk`` on
``spare_c00_flop_0`` and ``spare_c08_flop_0``, which the status crossing of
the mode constraints does not name, so ``constraints/adwa_srch_spares.sdc``
bounds it like every other crossing and each SDC view of 1.2 carries it.
364 spares stay free: 45 flops and 319 gates.

========= ==================================================== =====================================
Cluster   Spares taken in 1.2                                  Use
========= ==================================================== =====================================
spare_c00 flop_0, aoi22_0                                      status_held bit of ENERGY_SATURATED
spare_c06 nor2_0, nor2_1, nand2_0, nand2_1, inv_0, inv_1,      ID bits 0 and 1, and the read of
          aoi21_0, mux_0                                       STATUS bit 7
spare_c07 flop_0, inv_0, inv_1, nor2_0, oai21_0, buf_0         the flag, and a buffer that adds hold
                                                               on its scan input
spare_c08 flop_0, inv_0, nor2_0, mux_0                         shadow bit of ENERGY_SATURATED
========= ==================================================== =====================================

The next table gives the centre of each cluster in die coordinates, as
placed in run 16, with the unit that has most cells near it. Release 2.0
places its spares afresh (section 12.5).

========= ====== ====== ===== ======================= =============
Cluster   X (um) Y (um) Cells Unit served             Centre from
========= ====== ====== ===== ======================= =============
spare_c00 35.65  107.59 16    ``u_cmd_core``          control logic
spare_c01 65.29  109.65 16    ``u_reg_bank``          control logic
spare_c02 62.51  101.95 16    ``u_reg_bank``          control logic
spare_c03 63.11  92.41  16    ``u_cmd_core``          control logic
spare_c04 73.27  100.56 16    ``u_reg_bank``          control logic
spare_c05 75.45  108.58 16    ``u_reg_bank``          control logic
spare_c06 82.65  108.72 16    ``u_reg_bank``          control logic
spare_c07 87.03  99.28  16    ``u_search_ctrl``       control logic
spare_c08 90.73  106.96 16    ``u_cmd_core``          control logic
spare_c09 18.36  20.88  16    ``u_back.u_correlator`` grid
spare_c10 74.52  20.88  16    ``u_back.u_correlator`` grid
spare_c11 102.60 20.88  16    ``u_back.u_correlator`` grid
spare_c12 158.76 20.88  16    ``u_back.u_energy``     grid
spare_c13 46.44  58.32  16    ``u_back.u_correlator`` grid
spare_c14 74.52  58.32  16    ``u_back.u_correlator`` grid
spare_c15 102.60 58.32  16    ``u_back.u_correlator`` grid
spare_c16 158.76 58.32  16    ``u_back.u_energy``     grid
spare_c17 18.36  95.76  16    ``u_front.u_derotator`` grid
spare_c18 74.52  95.76  16    ``u_reg_bank``          grid
spare_c19 102.60 95.76  16    ``u_back.u_correlator`` grid
spare_c20 130.68 95.76  16    ``u_back.u_correlator`` grid
spare_c21 158.76 95.76  16    ``u_back.u_correlator`` grid
spare_c22 186.84 95.76  16    ``u_back.u_cand_list``  grid
spare_c23 214.92 95.76  16    ``u_back.u_cand_list``  grid
========= ====== ====== ===== ======================= =============

11 Known weaknesses
===================

The following items stay open at release 1.2:

* Two mutants of the sign-off command's mutation run still count as
  survivors there, on 1.0 and on the patched copies of 1.1 and 1.2 (12 and
  27 in the draw of run 17). Mutant 11 inverts ``eval_first`` in the window
  unit, and mutant 27 removes the reset of the offset counter. Each was
  proved equal from reset with the equivalence checker, on the RTL of 1.0
  (run 13) and on that of 1.2 (``make mutant-proofs-eco12``), so no test
  can catch either. The proofs treat the units that neither mutant reaches
  as black boxes and rest on hand-written invariants.
* The registers of ENERGY_SATURATED are spare flops and keep their layout
  names (``spare_c07_flop_0``, ``spare_c00_flop_0``, ``spare_c08_flop_0``)
  in the netlist, the SPEF and the SDC views. Sign-off's equivalence check
  pairs them by behaviour. The project's own equivalence job closes only
  when its copy of the netlist gives them the names that synthesis gives
  the registers.
* The sign-off DRC deck read 243 of the die's 288 windows of the 1.2 GDS
  over 29 draws, with 0 violations (run 20). The other 45 windows were
  read by no draw. They lie on the SRAM macros and at the die's edges, with
  at most 2.1 um2 of logic cells each, and run 20 lists them by place. A
  parent that needs the whole die read runs the flow's deck on those
  windows itself.
* The figures that rest on the typical-only SRAM views (SRAM paths, power,
  IR drop) are estimates.
* Review finding R6 holds with a bound that depends on how soon the driver
  resends a refused word: up to 3 BUSY answers per word in a back-to-back
  reference load, and up to 5 right after a core reset, for a driver that
  resends at once (Adwa-SRCH specification, section 2.4).

12 Release 2.0 for a parent
===========================

Release 2.0 is a new layout of the 1.2 function in the outline of 1.2, and
a parent drops it in where 1.2 sits. The function, the register map, the
ports, the stream timing and the ID (0xAD5A0002) are those of 1.2, and
ENERGY_SATURATED is built from the RTL instead of from spare cells. Each
SRAM macro is clocked through its own clock gate, only in the cycles in
which it is read or written, and most of the hold buffers of 1.2 give way to
a clock lead at the macros, scan chains ordered after the clock tree and
delay cells, as the Adwa-SRCH release 2.0 plan, sections 1 to 4, describes.

The figures of this section are of run 24, the sign-off of the final 2.0
layout, unless a row names another run. Run 24 ended SIGNOFF PASS with 29
checks passed, and ``make own-checks-r20`` passed on the same build. The
figures are read from the report of run 24, from the views that ``make
r20-views`` writes into ``build/r20/views/``, and from the clock, hold,
worst-path and spare-cell reports of that build. The section was first
written from the layout of run 23, whose pins were not yet those of 1.2,
and section 12.8 lists the statements that changed since.

12.1 Outline, pins and layers
-----------------------------

The die of run 24 is 233.28 x 116.64 um and its core 224.64 x 112.32 um,
as in 1.2. The abstract of run 24 is identical to that of 1.2, so it has
the same SIZE, the same supply pins and the 221 signal pins of 1.2 with the
same names, places, edges, layers and sizes. Signals are routed on M1 to M7 and the power mesh lies on M8 and M9,
so the abstract still blocks every routing layer. The floorplan check
(``scripts/check_floorplan.py`` on the final DEF of run 24) passes its
outline, die, pin-side, chain and layer checks.

The frozen check of run 24 holds ports, pins, pin order and outline to the
1.2 database, and it found no change in any of the four. The floorplan
places every signal pin from a table written from the 1.2 final DEF
(run 22, attempt 6). A parent built for 1.2 can therefore take 2.0 with new
views only.

12.2 Clock insertion delay
--------------------------

The parent's front end and L1 controller balance their ``clk`` trees to the
mean clock arrival at the block's registers, and the port budgets of
section 4 count from it. The Adwa-SRCH specification, section 7.2, keeps
the mean of 2.0 within 20 ps of the 217.4 ps of 1.2. The next table gives
the clock report of run 24 at SS (0.63 V, 100 C), from the extracted layout
with derates, against that of 1.2.

============ ================== ============ ============ =================
Clock        Figure             1.2 (run 17) 2.0 (run 24) Limit
============ ================== ============ ============ =================
``clk``      Mean, registers    217.4 ps     224.1 ps     197.4 to 237.4 ps
``clk``      Earliest, any sink 191.4 ps     132.5 ps
``clk``      Latest, any sink   246.2 ps     262.0 ps     350 ps
``clk``      Skew, all sinks    17.7 ps      96.5 ps
``clk``      Skew, registers    14.1 ps      29.0 ps      40 ps
``clk``      Slew               44.5 ps      63.7 ps
``ring_clk`` Mean, registers    71.3 ps      74.5 ps
``ring_clk`` Latest, any sink   80.8 ps      83.3 ps
============ ================== ============ ============ =================

The mean of 2.0 is 6.7 ps later than that of 1.2, within the 20 ps that
the parent's balance allows, so a parent balanced to 1.2 keeps its trees.
The earliest arrival and the skew are taken over every sink, the SRAM
clock pins included, and these arrive ahead of the registers by design
(section 12.3). The skew among the register clock pins alone, which the
Adwa-SRCH release 2.0 plan, section 3.2, bounds to 40 ps, is 29.0 ps
(210.4 to 239.4 ps). It comes from the clock report of run 28, which
added that figure and reads the same database as run 24. Run 24 gives a sign-off ``clk`` latency of
222.5 ps, and its clocks check finds a skew among the port registers of at
most 11.2 ps (at FF), within the limit of 50.85 ps.

The Liberty models carry the tree as the clock-tree-path arcs of ``clk``.
At a 40 ps clock transition at SS the latest rising path grows from
214.5 ps to 232.2 ps, by 17.8 ps, and the earliest falls from 182.7 ps to
124.3 ps. A parent that balances to the model's latest path instead of the
mean of the clock report thus also stays within its 20 ps.

12.3 SRAM clock gates
---------------------

Each of the eight SRAM macros is clocked through its own gate, the instance
``u_clock_gate.u_icg`` of its wrapper, which the layout makes an LVT ICGx4
(``ICGx4_ASAP7_75t_L``). A gate opens on its wrapper's ``ce``, which is 1 in
a cycle with a read or a write. In shift every gate is held open while the
macro's chip enable is held at 0, so no macro is written. The block holds
eleven clock gates, the lane, snapshot and list gates of 1.2 and these
eight. Each SRAM gate is hung on the register tree where its macro's clock
pin arrives ahead of the register mean, and that lead is meant to give the
macro inputs their hold without hold buffers. The next table gives the
arrival of each macro clock pin at SS in run 24, its lead on the register
mean, and its lead on the registers that drive its inputs, their mean and
their earliest (run 28, on the same database).

======= =================================== ========= ========= ========= =========
Macro   Instance                            Arrival   Lead on   Lead on   Lead on
                                                      the mean  drivers'  earliest
                                                                mean      driver
======= =================================== ========= ========= ========= =========
DLY     ``u_front.u_delay_ram``             172.6 ps  51.4 ps   45.8 ps   42.0 ps
WIN0    ``u_front.u_window_ram0``           171.3 ps  52.7 ps   46.0 ps   43.3 ps
WIN1    ``u_front.u_window_ram1``           164.0 ps  60.1 ps   53.4 ps   50.7 ps
REF     ``u_front.u_ref_ram``               169.1 ps  54.9 ps   47.9 ps   46.6 ps
PRF0    ``u_back.u_profile.u_profile_ram0`` 142.8 ps  81.2 ps   76.9 ps   73.3 ps
PRF1    ``u_back.u_profile.u_profile_ram1`` 145.8 ps  78.3 ps   73.9 ps   70.3 ps
PRF2    ``u_back.u_profile.u_profile_ram2`` 155.4 ps  68.7 ps   64.3 ps   60.8 ps
PRF3    ``u_back.u_profile.u_profile_ram3`` 159.3 ps  64.8 ps   60.4 ps   56.8 ps
======= =================================== ========= ========= ========= =========

The leads stay below the greatest lead of 150 ps at SS that the Adwa-SRCH
specification, section 7.2, allows. Every macro input is driven by
rising-edge ``clk`` registers only, and their arrivals lie 4.3 to 7.0 ps
earlier than the register mean, so the lead on the own drivers is that
much smaller. The four front macros lead their earliest drivers by only
42.0 to 50.7 ps, below the 70 ps at SS that a flop wired straight to an
input needs, which is why they carry hold cells. The worst-path tables of run 24 give the timing at the
SRAM inputs and the gate enables, as the next table shows.

=================== ========== ============== ============
Endpoints           Count      Setup at SS    Hold at FF
=================== ========== ============== ============
SRAM inputs         784        +250.7 ps      +44.8 ps
SRAM gate enables   8          +300.7 ps      +128.4 ps
=================== ========== ============== ============

The profile macros need no hold buffer. The four front macros, whose leads
are the smallest, still carry 401 of the block's 1,039 hold cells on their
inputs (DLY 123, REF 194, WIN0 50, WIN1 28, and 6 that reach several macros), so the lead
alone does not give them their hold.

The gates add no port. The macro current now starts and stops with each
burst, which a parent's dynamic analysis of the supply must take into
account, and no run of this project has analysed drop within a cycle. The
macros are black boxes to scan, so faults on the gate enables are not
covered by the patterns. A parent that writes its own shift constraints
must leave the SE pins of all eleven gates free, as section 9 describes
for the three of 1.2.

12.4 Liberty arcs at the ports
------------------------------

``scripts/compare_liberty.py`` compares the Liberty views of 1.2 and of run
24 pin by pin, at SS and at FF. Both views hold the same pins and the same
arcs in both corners, 1,311 timing arcs in each, with none in one view only.
The two views index their tables differently, so every table is read at
the same point by interpolation in its own indices, at 40 ps of transition
on the clock and data pins and at the 3 fF load that the budgets of
section 4 assume. The 1.2 views are those written from 1.2's hand-off
SPEF, which the 1.2 view rules now wait for (run 28). The tables below
were drawn again from them, and an earlier draw against 1.2 views written
from the router's own SPEF gave +121.0 ps at the scan ports where these
give +124.4 ps. The comparison is run on the final views with this
command::

    python3 scripts/compare_liberty.py --labels 1.2 2.0 \
      build/eco12/views/adwa_srch_SS.lib build/r20/views/adwa_srch_SS.lib \
      build/eco12/views/adwa_srch_FF.lib build/r20/views/adwa_srch_FF.lib \
      --out build/liberty_compare/r20_against_eco12.txt

Each entry of the next tables is the largest change of its kind within the
port group, as 2.0 less 1.2. A positive change of setup or clock-to-output
delay takes time from the parent's budget, and a negative change of hold
gives it margin. The next table gives the ports at SS.

============================= ========= ========= ============= ============= ===========
Port group                    Setup     Hold      Clock to      Clock to      Pin
                                                  output, late  output, early capacitance
============================= ========= ========= ============= ============= ===========
``rx_*``, ``tmr_win_start``   +55.8 ps  -42.7 ps                              +0.90 fF
``res_*``, ``done_irq``       +57.9 ps  -56.7 ps  +73.0 ps      +75.3 ps      +1.27 fF
``ring_in_*``, ``ring_out_*`` +120.6 ps -34.2 ps  +35.8 ps      +36.4 ps      -0.64 fF
``scan_*``                    +124.4 ps -113.1 ps +88.5 ps      +85.0 ps      +2.91 fF
``rst_n``                     -48.2 ps                                        +0.91 fF
``ring_rst_n``                +0.2 ps                                         +0.14 fF
============================= ========= ========= ============= ============= ===========

The next table gives the ports at FF.

============================= ========= ========= ============= ============= ===========
Port group                    Setup     Hold      Clock to      Clock to      Pin
                                                  output, late  output, early capacitance
============================= ========= ========= ============= ============= ===========
``rx_*``, ``tmr_win_start``   +22.3 ps  -15.2 ps                              +0.86 fF
``res_*``, ``done_irq``       +26.1 ps  -23.0 ps  -30.5 ps      -31.7 ps      +1.27 fF
``ring_in_*``, ``ring_out_*`` +64.2 ps  -11.9 ps  +16.3 ps      +16.1 ps      -0.64 fF
``scan_*``                    +35.5 ps  -27.9 ps  +35.4 ps      +34.7 ps      +2.91 fF
``rst_n``                     -28.5 ps                                        +0.94 fF
``ring_rst_n``                -1.2 ps                                         +0.14 fF
============================= ========= ========= ============= ============= ===========

The next table gives the clock pins at both corners.

============ ====== ================ ================ ============== ===========
Clock        Corner Latest tree path Earliest tree    Minimum period Pin
                                     path                            capacitance
============ ====== ================ ================ ============== ===========
``clk``      SS     +17.8 ps         -59.9 ps         -4.5 ps        -1.95 fF
``clk``      FF     -1.6 ps          -33.7 ps         -38.2 ps       -1.95 fF
``ring_clk`` SS     -1.2 ps          +1.8 ps          +88.7 ps       +1.06 fF
``ring_clk`` FF     -0.2 ps          +0.95 ps         +44.3 ps       +1.06 fF
============ ====== ================ ================ ============== ===========

The setup of ``rx_ant0_q[0]`` grows most among the functional inputs, with
that of ``res_ready`` close behind, and that of ``ring_in_data[39]`` most
among the ring inputs. The scan ports change most of all, at
``scan_in[5]`` and ``scan_out[1]`` at SS. Over the whole tables the changes
reach further at the table edges, for example +125.3 ps on the setup of
``scan_in[5]`` and +88.9 ps on that of ``res_ready`` at SS. At 3 fF the
output transitions change by at most 6.0 ps, but over the whole tables by
up to 132.0 ps (``scan_out[7]``, faster in 2.0).

The scan-port change comes from the chains reordered by clock leaf in 2.0.
The reorder keeps each chain's head net and scan-out driver but puts the
flops of the chain's latest-clocked leaf group first, wherever its port
lies. Chain 5 now starts at ``u_back.u_energy.low_square[2][8]``, 128 um
from ``scan_in[5]``, where the chain of 1.2 started at a lane accumulator
63 um away. The tree stage drove the longer head net through two INVx1,
and the post-route hold repair, the only step that may use the kit's
delay cells, made the port buffer an HB1xp67. The path from the port to
the first scan input grew from 136.2 to 256.0 ps, and with the slower
edge at the flop (97 against 11 ps) the setup arc grew by 124.3 ps in
OpenSTA on the hand-off views, against 124.4 ps in the Liberty tables
(run 28). The last flop of chain 1 moved from 62 to 131 um from
``scan_out[1]``, which adds 88.5 ps to its clock-to-output arc. The setup
of ``res_ready`` grew by 57.9 ps through two HB1xp67 delay cells that the
hold repair put at the port, where 1.2 had one BUFx2. In the final 2.0
netlist 60 of the 111 input-port buffers are delay cells, against none in
1.2. The limits change by at most 3.0 ps of max_transition, and
max_capacitance stays at 92.16 fF on every output. Whether 2.0 meets the
port budgets of section 4 is decided by its sign-off timing, not by this
comparison. The constraints of run 24 apply those budgets to every port,
and its setup and hold checks pass at SS, TT and FF in both modes.

The Liberty views are also checked against the block's own timing.
``scripts/view_arcs.tcl`` (``make r20-view-arcs``) times the netlist, SPEF
and ``func`` SDC view in OpenSTA with the SDC's derates and without its
driving cells. It then reads the Liberty view in a parent netlist at the
same clock transition (40 ps) and output load, with the derate of section 8
on the block's instance, and fails where a late or early clock-to-output
arc differs from the block's by more than 2 ps. Reading a table between its
load and transition indices errs by up to 1.1 ps on the views of 2.0 and
3.0, as bounded from the slopes of neighbouring segments, and the smallest
derate share that the check must resolve is 5.3 ps on those views and
5.4 ps on those of 2.1 and 3.1, so the tolerance lies between the two. The
target also shows the check failing on a copy of the SS view whose late
rising arc of ``res_valid`` is 10 ps longer. The next table gives the
result on the views of 2.1, the layout of run 37. The derate share
is what the tables leave out, as OpenSTA's late delay less the table's and
the table's early delay less OpenSTA's.

============================= ====== ================ ============= ============= ===============
Port group                    Corner Clock to output, Derate share, Derate share, Parent with
                                     late, OpenSTA    late (ps)     early (ps)    derate less
                                     (ps)                                         OpenSTA (ps)
============================= ====== ================ ============= ============= ===============
``res_*``, ``done_irq``       SS     359.0 to 487.6   16.7 to 22.9  16.0 to 21.1  -0.22 to +0.50
\                             FF     203.8 to 268.6   9.4 to 12.5   9.2 to 11.9   -0.11 to +0.47
``ring_out_*``                SS     225.3 to 272.4   10.7 to 12.8  10.0 to 12.3  -0.09 to +0.19
\                             FF     118.9 to 138.6   5.6 to 6.5    5.4 to 6.3    -0.03 to +0.12
``scan_out``                  SS     337.8 to 446.2   16.0 to 20.8  15.3 to 20.0  -0.41 to +0.55
\                             FF     174.1 to 243.3   8.2 to 11.3   8.0 to 10.9   -0.08 to +0.37
============================= ====== ================ ============= ============= ===============

The setup and hold arcs of the input ports carry the derate. On the 2.0
views, at ``rx_*``, ``tmr_win_start`` and ``scan_in`` they agree with
OpenSTA's derated setup and hold to 0.2 ps at both corners. At
``res_ready`` and ``ring_in_*``, each of which reaches several flops, they
lie up to 11.9 ps above it, on the pessimistic side. The comparison with
1.2 above reads every table at 3 fF in total, so its clock-to-output delays
lie 0.2 to 13.8 ps below those that a parent with 3 fF on the pin reads,
most at ``scan_out[1]``, whose pin carries 4.45 fF.

12.5 Spare cells
----------------

Release 2.0 places 384 spare cells in 24 clusters, each with the cells and
names of section 10, and all of them are free because ENERGY_SATURATED is
built from the RTL. In the final netlist of run 24 every spare input lies
on its cluster's tie nets and every spare output is open, and the
floorplan check excepts the 48 spare flops from the chains and 288
unused spare cells from its check of cells without loads. The fifteen grid
clusters stand on the points of 1.1. The nine at the control logic are
centred on the 2.0 placement of those units, so they lie up to 31.4 um
from their 1.1 centres (``spare_c01``). The next table gives the centre of
each cluster in run 24 in die coordinates, with the unit that has most
cells near it and the distance of its farthest cell from the centre.

========= ====== ====== ===== ======================= ============= ========
Cluster   X (um) Y (um) Cells Unit served             Centre from   Farthest
                                                                    (um)
========= ====== ====== ===== ======================= ============= ========
spare_c00 63.04  96.74  16    ``u_cmd_core``          control logic 1.26
spare_c01 34.11  112.95 16    ``u_search_ctrl``       control logic 1.13
spare_c02 63.32  85.50  16    ``u_reg_bank``          control logic 0.91
spare_c03 70.79  99.55  16    ``u_reg_bank``          control logic 1.17
spare_c04 63.85  108.32 16    ``u_reg_bank``          control logic 1.34
spare_c05 75.50  107.51 16    ``u_reg_bank``          control logic 1.42
spare_c06 77.58  98.11  16    ``u_reg_bank``          control logic 1.45
spare_c07 85.31  98.19  16    ``u_search_ctrl``       control logic 1.14
spare_c08 86.00  108.50 16    ``u_cmd_core``          control logic 1.27
spare_c09 18.36  20.88  16    ``u_back.u_correlator`` grid          1.22
spare_c10 74.52  20.88  16    ``u_back.u_correlator`` grid          1.13
spare_c11 102.60 20.88  16    ``u_back.u_correlator`` grid          0.97
spare_c12 158.76 20.88  16    ``u_back.u_energy``     grid          1.23
spare_c13 46.44  58.32  16    ``u_back.u_correlator`` grid          0.95
spare_c14 74.52  58.32  16    ``u_back.u_correlator`` grid          0.82
spare_c15 102.60 58.32  16    ``u_back.u_correlator`` grid          1.01
spare_c16 158.76 58.32  16    ``u_back.u_energy``     grid          1.49
spare_c17 18.36  95.76  16    ``u_front.u_derotator`` grid          1.26
spare_c18 74.52  95.76  16    ``u_reg_bank``          grid          0.86
spare_c19 102.60 95.76  16    ``u_back.u_correlator`` grid          1.27
spare_c20 130.68 95.76  16    ``u_back.u_correlator`` grid          1.13
spare_c21 158.76 95.76  16    ``u_back.u_correlator`` grid          1.16
spare_c22 186.84 95.76  16    ``u_back.u_cand_list``  grid          1.40
spare_c23 214.92 95.76  16    ``u_back.u_cand_list``  grid          0.89
========= ====== ====== ===== ======================= ============= ========

12.6 Power
----------

The power by group at TT over the whole workload and over the search
window is given in the next table for both releases. The 2.0 figures are
those of run 24 and of its whole-workload configuration, run beside it.
The 1.2 whole-workload figures come from the 1.2 configuration run over
the whole workload beside run 24, and the 1.2 search-window figures from
run 17. Leakage is counted within the other groups as well, so it is not
added to the total.

================ ============== ============== ============== ==============
Group            1.2, whole     2.0, whole     1.2, search    2.0, search
                 workload       workload       window         window
                                (run 24)       (run 17)       (run 24)
================ ============== ============== ============== ==============
Total            66.20 mW       45.37 mW       79.54 mW       64.16 mW
SRAM macros      62.19 mW       41.39 mW       62.24 mW       47.04 mW
Clock            1.28 mW        1.26 mW        2.67 mW        2.65 mW
Sequential       2.21 mW        2.21 mW        6.51 mW        6.55 mW
Combinational    0.51 mW        0.51 mW        8.13 mW        7.91 mW
Leakage          1.07 mW        1.08 mW        1.07 mW        1.07 mW
================ ============== ============== ============== ==============

Run 19's table gives 66.19 mW for the whole workload, which is the figure
of 1.1 (run 12). The macro figures include the 5 mW per macro that the
IR-drop limit assumes, so the Liberty power of the macros over the whole
workload falls from 22.19 mW to 1.39 mW. The power check of run 24
annotates 100 % of 161,913 pins, clock pins included, so each macro clock
pin carries its own gated activity. Over the search window the static IR
drop is 1.10 % (7.73 mV) on VDD and 1.53 % (10.7 mV) on VSS, both at
``u_front.u_window_ram0``, against 1.32 % and 1.86 % for 1.2 (run 17).

12.7 Open at run 24
-------------------

The following items stay open for 2.0 at run 24:

* 401 hold cells remain on the inputs of the four front macros, where the
  Adwa-SRCH release 2.0 plan expected none. Hold is met at every corner.
* The clock report gives neither the CLK arrival nor the GCLK slew of each
  gate. Its register-only skew and each macro's lead on its own drivers
  were added in run 28 and are given in sections 12.2 and 12.3.
* Mutant 21, the enable of the delay-line gate stuck at 1, is set aside by
  rule in run 24, without a proof. The macro's chip enable does not depend
  on the gate, so such a fault changes the power and not the function.
* The sign-off comparison with the RTL rests 63 of its 22,387 compare
  points on random cycles instead of a proof.
* The clock-to-output and clock-tree-path arcs of the Liberty views leave
  out the derate, which the parent adds on the block's instance (section 8).
  A parent that does not derate cell delays must add 5 % of each
  clock-to-output arc to its late delay, up to 22.9 ps at SS on the views
  of 2.1 (run 37), and take 5 % from its early delay. The clock-tree-path
  arcs, and the views of 1.2, were not compared with the block's timing.
* The setup and hold arcs of ``res_ready`` and ``ring_in_*`` lie up to
  11.9 ps above the block's own timing on the 2.0 views (section 12.4).
  The cause was not traced.

12.8 Changes since run 23
-------------------------

The following statements of this section changed when it was refreshed
from run 24:

* The pins of 2.0 are now those of 1.2 and the frozen check passes. The
  table of 192 moved pins and the warning that 2.0 was no drop-in
  replacement are withdrawn.
* The clock figures are those of the final layout. The mean fell from
  228.5 ps to 224.1 ps, the latest arrival from 264.7 ps to 262.0 ps and
  the ``ring_clk`` mean from 79.7 ps to 74.5 ps.
* The latest clock-tree path of the SS model now grows by 17.8 ps, within
  the 20 ps allowed, where it grew by 20.3 ps.
* The leads of the macro clock pins are 51.4 to 81.2 ps, where they were
  69.1 to 84.6 ps, and the SRAM inputs carry 401 hold cells.
* The Liberty tables were drawn again from the final views. The largest
  setup change at the scan ports fell from +145.4 ps to +121.0 ps at SS,
  and the functional input whose setup grows most is now
  ``rx_ant0_q[0]``. The 2.0 views no longer give ``scan_out[8]`` a
  ``same_signal`` attribute.
* The control-logic spare clusters moved with the new placement. They lie
  up to 31.4 um from their 1.1 centres, against 22.4 um in run 23.
* The power table is filled, and its 1.2 whole-workload column holds the
  figures of 1.2 instead of those of 1.1.
* The sign-off results of 2.0 were read for these notes.

12.9 Release 2.1
----------------

Release 2.1 is a new layout of ``adwa_srch`` from the RTL of 2.0 with two
repairs, built in run 37. The die, the 221 signal pins, the ports, the
register map and the ID are those of 2.0, and the abstract of 2.1 equals
that of 2.0, so a parent built for 2.0 takes 2.1 with new views only. A
parent and its test program see the following changes:

* STATUS bits 15:3 read 0 whenever CORE_IN_RESET reads 1, in every cycle
  of a core reset. In 2.0 up to two reads that showed CORE_IN_RESET at 1
  could still carry the flags from before the reset.
* The two flops of the core-reset copy's synchronizer in the ring domain
  (``u_cmd_ring.u_core_reset_copy_sync``) are plain flops off the scan
  chains, like those of every other synchronizer (section 7). Chain 8
  holds 342 flops against 344 in 2.0, and the core chains hold 851 or 852.
  A test program takes the heads, tails, lengths and inversion counts of
  the chains from the 2.1 netlist.
* The layout holds 876 hold buffers, 132 of them on the SRAM inputs,
  against 1,039 and 401 in 2.0.

``scripts/compare_liberty.py`` compares the Liberty views of 2.0 and 2.1
pin by pin at SS and FF, read at 40 ps of transition and 3 fF of load as
in section 12.4. Both hold the same pins and the same 1,311 timing arcs at
each corner. The 2.0 views were written again at commit 505ffd7 from a
rebuild of the 2.0 layout whose final DEF equals that of the release. The
next table gives the largest change of each kind within each port group,
as 2.1 less 2.0. The ``res_*`` row leaves out ``res_ready``, which has a
row of its own.

============================= ====== ========= ========= ============= ============= ===========
Port group                    Corner Setup     Hold      Clock to      Clock to      Pin
                                                         output, late  output, early capacitance
============================= ====== ========= ========= ============= ============= ===========
``rx_*``, ``tmr_win_start``   SS     -30.1 ps  +26.3 ps                              -1.07 fF
\                             FF     -10.4 ps  -10.9 ps                              -1.07 fF
``res_ready``                 SS     -18.8 ps  +40.2 ps                              +0.05 fF
\                             FF     -6.7 ps   +8.4 ps                               +0.14 fF
``res_*``, ``done_irq``       SS                         -81.6 ps      -81.9 ps      +2.13 fF
\                             FF                         -35.7 ps      -35.8 ps      +2.13 fF
``ring_in_*``                 SS     +152.5 ps -21.5 ps                              -0.70 fF
\                             FF     +71.8 ps  -9.2 ps                               -0.73 fF
``ring_out_*``                SS                         -32.0 ps      -32.7 ps      +0.38 fF
\                             FF                         -12.7 ps      -12.9 ps      +0.38 fF
``scan_in``                   SS     -66.4 ps  +59.8 ps                              -1.00 fF
\                             FF     -20.8 ps  +16.4 ps                              -1.00 fF
``scan_out``                  SS                         +51.9 ps      +49.6 ps      -2.04 fF
\                             FF                         +22.5 ps      +20.9 ps      -2.04 fF
``rst_n``                     SS     +49.7 ps                                        -0.30 fF
\                             FF     +26.7 ps                                        -0.33 fF
``ring_rst_n``                SS     -1.9 ps                                         +0.05 fF
\                             FF     -1.1 ps                                         +0.05 fF
============================= ====== ========= ========= ============= ============= ===========

The setup of ``ring_in_data[45]`` moves most, from 701.3 to 853.8 ps at
SS. The clock-to-output delay of ``res_angle[13]`` shortens most among the
results, and ``scan_in[5]`` and ``scan_out[5]`` move most among the scan
ports. On the clock pins the latest tree path of ``clk`` shortens by
3.3 ps at SS, the minimum period of ``ring_clk`` grows from 921.0 to
1,009.6 ps at SS, and the pin capacitance grows by 2.14 fF on ``clk`` and
falls by 0.75 fF on ``ring_clk``. Whether 2.1 meets the port budgets of
section 4 is decided by its sign-off timing, not by this comparison.

The next table gives the clock report of run 37 at SS (0.63 V, 100 C),
from the extracted layout with derates, against that of 2.0 (run 24, and
run 28 for the register-only skew).

============ ================== ============ ============ =================
Clock        Figure             2.0 (run 24) 2.1 (run 37) Limit
============ ================== ============ ============ =================
``clk``      Mean, registers    224.1 ps     223.2 ps     197.4 to 237.4 ps
``clk``      Earliest, any sink 132.5 ps     135.4 ps
``clk``      Latest, any sink   262.0 ps     261.1 ps     350 ps
``clk``      Skew, all sinks    96.5 ps      93.4 ps
``clk``      Skew, registers    29.0 ps      28.3 ps      40 ps
``clk``      Slew               63.7 ps      62.7 ps
``ring_clk`` Mean, registers    74.5 ps      74.5 ps
``ring_clk`` Latest, any sink   83.3 ps      84.4 ps
============ ================== ============ ============ =================

The register mean is 0.9 ps earlier than that of 2.0 and 5.8 ps later
than the 217.4 ps of 1.2, so a parent balanced to 1.2 or 2.0 keeps its
trees. The SRAM clock pins lead the register mean by 59.7 to 77.6 ps,
against 51.4 to 81.2 ps in 2.0, and their earliest drivers by 49.8 to
67.7 ps, against 42.0 to 73.3 ps.

The other tables of this section were measured on the layout of 2.0
(run 24) and were not drawn again for 2.1. Of section 12.4 only the view
check is of the 2.1 views. The causes of the moved arcs were not traced,
and TT views were not compared.

13 Derivative ``adwa_srch_h40`` for a parent
============================================

``adwa_srch_h40`` is the derivative of release 2.0 at 40 hypotheses per
pass. It is one flat ASAP7 block with top module and cell
``adwa_srch_h40``, 80 correlator lanes and ten SRAM macros, and it keeps
the ports, pin order, clocks, resets, port budgets and scan structure of
2.0, nine scan chains among them. Its function is described in the
Adwa-SRCH 40-hypothesis derivative plan, and what firmware sees of it in
the Adwa-SRCH interface, section 9.
It is not a drop-in for 2.0, because its die, macros, ID, registers,
clock insertion delay and timing views differ. The derivative is not
released.

The figures of this section are of run 33, the layout whose hold is
repaired once in the ECO stage (final DEF checksum 8bea04c9), and of its
sign-off, which ended SIGNOFF PASS, with the whole-workload configuration
run beside it, unless a row names another source. The views are those
that ``make h40-views`` writes into ``build/h40/views/`` from that layout,
and 2.0's are those of run 24 in ``build/r20/views/``.

13.1 Outline and pins
---------------------

The die is 259.20 x 129.60 um (33,592.3 um2, 2:1), and the abstract gives
it as the block's SIZE. The core is 250.56 x 125.28 um, inside the die by
4.32 um on the east and west and by 2.16 um on the north and south, as in
2.0. Both were fixed at the derivative's RTL freeze. Signals are routed on
M2 to M7 in run 33 and the power mesh lies on M8 and M9, so the abstract
blocks every routing layer, as that of 2.0 does.

The 221 signal pins have the names, edges, layers, sizes and order of
2.0. Each edge keeps its pins together and moves them with the larger
die, as the next table shows. The places are read from the final DEF of
run 33, and ``scripts/pin_table.py`` with ``--check`` against the
derivative's pin table (``make own-checks-h40``) found all 221 pins equal
to it. The ranges are die coordinates of the pin centres.

====== ====== ===== =================================================== =========================
Edge   Layer  Pins  Ports and place                                     Move against 2.0
====== ====== ===== =================================================== =========================
West   M4     50    ``rx_valid``, ``rx_ant0_i``, ``rx_ant0_q``,         y + 6.48 um
                    ``rx_ant1_i``, ``rx_ant1_q``, ``tmr_win_start``,
                    y = 87.08 to 105.90 um
East   M4     50    ``res_valid``, ``res_ready``, ``res_last``,         x + 25.92 um, with the
                    ``res_energy``, ``res_hyp``, ``res_offset``,        edge
                    ``res_angle``, ``done_irq``, y = 87.52 to
                    106.33 um
North  M5     100   ``ring_clk`` (x = 88.57 um), ``ring_rst_n``,        x + 12.96 um, y + 12.96 um
                    ``ring_in_valid``, ``ring_in_data``,                with the edge
                    ``ring_out_valid``, ``ring_out_data``,
                    x = 71.29 to 109.31 um
South  M5     21    ``clk`` at x = 129.61 um (0.120 um wide, 0.48 um    x + 12.96 um
                    deep), ``rst_n`` at x = 125.82 um, ``scan_en``,
                    ``scan_in`` and ``scan_out``, x = 72.06 to
                    129.61 um
====== ====== ===== =================================================== =========================

The north and south pins move by half the growth in width, so ``clk``
still enters at the centre of the south edge. The pin of every port, with
its centre, layer and size, is listed in the derivative's pin table, which
``scripts/pin_table.py`` writes from the final DEF of release 2.0 mapped
onto this die (``make h40-pin-table``).

13.2 Registers and ID
---------------------

The next table lists the registers that firmware sees differently from
2.0. The fields are those of the Adwa-SRCH interface, section 9.1, and of
the Adwa-SRCH 40-hypothesis derivative plan, section 2.2.

======= ============= ====== ============ ===============================================
Address Name          Access Reset        Difference from 2.0
======= ============= ====== ============ ===============================================
0x00    ID            R      0xAD5A2803   2.0 reads 0xAD5A0002. Bits 15:8 give the
                                          hypotheses per pass (0x28), and the revision
                                          of the register map is 0x03.
0x0A    REF_DATA_EXT  RW     0            new, bits 79:64 of the reference word in
                                          [15:0], staged like REF_DATA_LO and
                                          REF_DATA_HI
0x0B    HYPOTHESES    R      0x00000028   new, hypotheses per pass in [7:0]
======= ============= ====== ============ ===============================================

Addresses 0x0C to 0x3F are unknown registers, answered ERROR. A
reference word is sent in four frames, REF_DATA_LO, REF_DATA_HI,
REF_DATA_EXT and COMMAND, so a load of 256 words takes at least 1,024
frames (the Adwa-SRCH interface, section 9.2). Firmware must read ID or
HYPOTHESES before it loads a reference, because a driver that never writes
REF_DATA_EXT loads the same bits 79:64 into every word. ``res_hyp``
carries 0 to 39 on its six bits, and the latency L grows from 300 to 308
cycles (the Adwa-SRCH interface, section 9).

13.3 Clock insertion delay and the SRAM clock root
--------------------------------------------------

The next table gives the clock report of run 33 at SS (0.63 V, 100 C),
from the extracted layout with derates, written by the derivative's
clock-report rule (``scripts/clock_report.tcl``), against that of 2.0
(run 24, and run 28 for the register-only skew).

============ ================== ============ ============ ========
Clock        Figure             2.0          h40 (run 33) Limit
============ ================== ============ ============ ========
``clk``      Mean, registers    224.1 ps     252.0 ps
``clk``      Earliest, any sink 132.5 ps     139.6 ps
``clk``      Latest, any sink   262.0 ps     296.2 ps     350 ps
``clk``      Skew, all sinks    96.5 ps      120.2 ps
``clk``      Skew, registers    29.0 ps      33.2 ps
``clk``      Slew               63.7 ps      64.2 ps
``ring_clk`` Mean, registers    74.5 ps      79.1 ps
``ring_clk`` Latest, any sink   83.3 ps      88.6 ps
============ ================== ============ ============ ========

The register mean is 27.9 ps later than that of 2.0 and 34.6 ps later than
the 217.4 ps of 1.2, beyond the 20 ps within which the Adwa-SRCH
specification, section 7.2, keeps the mean of 2.0. A parent balanced to
1.2 or 2.0 must therefore balance its front end and L1 controller anew to
the derivative's mean. The sign-off clocks check of run 33 gives a ``clk``
latency of 253.3 ps at SS, 185.9 ps at TT and 149.3 ps at FF, and a skew
among the port registers of at most 17.0 ps at SS, within its limit of
50.85 ps. The latest port register is a correlator lane accumulator
(270.3 ps at SS).

The ten SRAM clock gates do not hang on the register tree. They hang on a
clock root of their own, the BUFx16f ``sram_clock_root``, which stands
beside the tree's root buffer on the net of the ``clk`` port and gives
each gate an early tap (the Adwa-SRCH 40-hypothesis derivative plan,
section 6.3). It loads the port's net, whose pin capacitance in the
Liberty view grows by 5.1 fF at SS, 2.3 fF of that being the buffer's own
input. The next table gives each macro's clock pin at SS in run 33, its
lead on the register mean, and its lead on the mean and on the earliest of
the registers that drive its inputs.

======= ===================================== ========= ========= ========= =========
Macro   Instance                              Arrival   Lead on   Lead on   Lead on
                                                        the mean  drivers'  earliest
                                                                  mean      driver
======= ===================================== ========= ========= ========= =========
DLY     ``u_front.u_delay_ram``               162.8 ps  89.2 ps   79.0 ps   76.3 ps
WIN0    ``u_front.u_window_ram0``             163.7 ps  88.3 ps   76.8 ps   75.1 ps
WIN1    ``u_front.u_window_ram1``             156.7 ps  95.3 ps   83.8 ps   82.1 ps
REF     ``u_front.u_ref_ram``                 163.2 ps  88.8 ps   76.8 ps   74.7 ps
REFX    ``u_front.u_ref_ext_ram``             175.1 ps  76.9 ps   65.8 ps   63.7 ps
PRF0    ``u_back.u_profile.u_profile_ram0``   150.7 ps  101.3 ps  92.8 ps   90.1 ps
PRF1    ``u_back.u_profile.u_profile_ram1``   159.3 ps  92.7 ps   84.1 ps   81.5 ps
PRF2    ``u_back.u_profile.u_profile_ram2``   150.7 ps  101.3 ps  92.7 ps   90.1 ps
PRF3    ``u_back.u_profile.u_profile_ram3``   159.0 ps  93.0 ps   84.5 ps   81.8 ps
PRF4    ``u_back.u_profile.u_profile_ram4``   162.2 ps  89.8 ps   81.2 ps   78.6 ps
======= ===================================== ========= ========= ========= =========

Every lead stays below the 150 ps at SS that the plan allows, and every
macro leads its earliest driver by at least 63.7 ps, against 42.0 ps in
2.0. The SRAM inputs carry 4 hold buffers in run 33, against 401 in 2.0
(``make hold-classes-h40``). The Liberty models carry the tree as the
clock-tree-path arcs of ``clk``, whose latest path grows by 27.6 ps at SS
and 19.9 ps at FF against 2.0, while the earliest stays within 1 ps.

13.4 Liberty arcs at the ports
------------------------------

``make h40-liberty-compare`` compares the derivative's Liberty views with
those of 2.0 pin by pin with ``scripts/compare_liberty.py``, at SS and FF,
where ``--cells adwa_srch adwa_srch_h40`` pairs the two designs' cells. It
is run by ``make own-checks-h40``. Both views hold the same 221 pins and
the same 1,311 timing arcs in each corner, and every table is read at
40 ps of transition and 3 fF of load, as in section 12.4. The target also
shows the comparison failing on a copy of the derivative's SS view without
``done_irq`` and on its SS view paired with 2.0's FF view. The next table
gives the largest change of each kind within each port group at SS, as
the derivative less 2.0. A positive change of setup or clock-to-output
delay takes time from the parent's budget, and a positive change of hold
asks the parent to hold its data longer.

============================= ========= ========= ============= ============= ===========
Port group                    Setup     Hold      Clock to      Clock to      Pin
                                                  output, late  output, early capacitance
============================= ========= ========= ============= ============= ===========
``rx_*``, ``tmr_win_start``   -83.4 ps  +75.0 ps                              -0.90 fF
``res_*``, ``done_irq``       -69.9 ps  +102.9 ps +106.8 ps     +108.0 ps     -1.48 fF
``ring_in_*``, ``ring_out_*`` +105.0 ps +39.4 ps  +46.8 ps      +47.3 ps      +0.90 fF
``scan_*``                    -106.9 ps +96.7 ps  +98.2 ps      +92.6 ps      +2.12 fF
``rst_n``                     +49.6 ps                                        -1.86 fF
``ring_rst_n``                -1.4 ps                                         +0.20 fF
============================= ========= ========= ============= ============= ===========

The next table gives the same at FF.

============================= ========= ========= ============= ============= ===========
Port group                    Setup     Hold      Clock to      Clock to      Pin
                                                  output, late  output, early capacitance
============================= ========= ========= ============= ============= ===========
``rx_*``, ``tmr_win_start``   -44.4 ps  +41.0 ps                              -0.90 fF
``res_*``, ``done_irq``       -30.2 ps  +50.5 ps  +61.2 ps      +61.7 ps      +1.55 fF
``ring_in_*``, ``ring_out_*`` +50.2 ps  +17.8 ps  +19.3 ps      +19.9 ps      +0.93 fF
``scan_*``                    -49.1 ps  +44.4 ps  +57.4 ps      +54.0 ps      +2.12 fF
``rst_n``                     +26.2 ps                                        -1.86 fF
``ring_rst_n``                -0.8 ps                                         +0.20 fF
============================= ========= ========= ============= ============= ===========

The clock pins change as the next table shows.

============ ====== ================ ================ ============== ===========
Clock        Corner Latest tree path Earliest tree    Minimum period Pin
                                     path                            capacitance
============ ====== ================ ================ ============== ===========
``clk``      SS     +27.6 ps         -0.2 ps          -7.3 ps        +5.13 fF
``clk``      FF     +19.9 ps         -0.8 ps          -5.3 ps        +5.59 fF
``ring_clk`` SS     +3.1 ps          +2.4 ps          -9.7 ps        +0.76 fF
``ring_clk`` FF     +1.6 ps          +1.4 ps          -3.3 ps        +0.76 fF
============ ====== ================ ================ ============== ===========

At 3 fF the output transitions change by at most 5.7 ps, but over the
whole tables by up to 138.8 ps (``scan_out[1]``, faster in the
derivative). The limits change by at most 1.6 ps of max_transition on the
data and reset pins. Whether the derivative meets the port budgets of
section 4 is decided by its sign-off timing, which passes setup and hold
at SS, TT and FF in both modes in run 33.

``make h40-view-arcs`` checks the derivative's views against its own
timing with ``scripts/view_arcs.tcl``, as section 12.4 describes for 2.0,
with the same 2 ps tolerance. The parent derates the block's instance as
section 8 requires. The target also shows the check failing on a copy of
the FF view whose early falling arc of ``done_irq`` is 10 ps shorter. The
next table gives the result on the views of 3.1, the layout of run 37.

============================= ====== ================ ============= ============= ===============
Port group                    Corner Clock to output, Derate share, Derate share, Parent with
                                     late, OpenSTA    late (ps)     early (ps)    derate less
                                     (ps)                                         OpenSTA (ps)
============================= ====== ================ ============= ============= ===============
``res_*``, ``done_irq``       SS     386.5 to 538.4   18.1 to 25.6  17.3 to 23.5  -0.68 to +0.53
\                             FF     221.0 to 297.2   10.3 to 13.9  10.0 to 13.3  -0.07 to +0.29
``ring_out_*``                SS     229.1 to 271.1   10.8 to 12.8  10.1 to 12.2  -0.10 to +0.24
\                             FF     121.6 to 137.6   5.6 to 6.4    5.5 to 6.3    -0.03 to +0.18
``scan_out``                  SS     376.6 to 501.2   17.7 to 23.5  16.9 to 22.3  -0.45 to +0.34
\                             FF     193.0 to 275.7   9.0 to 13.0   8.7 to 12.2   -0.16 to +0.29
============================= ====== ================ ============= ============= ===============

The setup and hold arcs of the input ports carry the derate. On the 3.0
views they agree with OpenSTA's derated setup and hold to 0.25 ps at
``rx_*``, ``tmr_win_start`` and ``scan_in``, and lie up to 12.8 ps above it
at ``res_ready`` and ``ring_in_*``. The output pins of 3.0 carry up to
4.92 fF (``scan_out[2]``), so the comparison with 2.0 above, read at 3 fF in
total, gives clock-to-output delays up to 13.8 ps below a parent's reading.

13.5 Causes of the moved arcs
-----------------------------

727 timing arcs at the data ports and resets moved by more than 20 ps at
SS or FF. Each was traced with ``make h40-port-arcs``, which runs
``scripts/scan_port_paths.tcl`` with ``TRACE_PORTS=all`` on the views of
both releases at both corners, with the undriven constraints that wrote
each Liberty view, the port budgets and the clock uncertainty taken off
and 40 ps on every input, as the models count. For every arc the trace
gives the path between the port and its flop, the cells on it and the
flop's clock arrival, and ``scripts/port_arc_causes.py`` splits the change
into the data path, the flop's clock arrival and the flop's own setup,
hold or output time, and measures the distance from the pin to the flop
in both final DEFs. The traced changes agree with the Liberty changes
within 13.9 ps. The target also shows the split failing on a trace
without ``res_ready``. The next table gives, by port group, the moved
arcs at SS, the range of their change and of its two main terms, and the
cause.

=================== ==== ============== ============== ============== ==============================================
Group, check        Arcs Change         Data path      Clock at the   Cause
                                                       flop
=================== ==== ============== ============== ============== ==============================================
``rx_*``,           100  -83.4 to       -68.6 to       -18.6 to       port buffer HB2xp67 or HB1xp67 now a BUFx2, and
``tmr_win_start``,       -23.5 ps       -11.4 ps       -14.0 ps       one hold cell fewer behind it (4 delay cells to
setup                                                                 2 on 88 of the arcs), plus the later clock
``rx_*``,           100  +21.0 to       -58.7 to       +14.0 to       the same, mirrored
``tmr_win_start``,       +75.0 ps       -7.8 ps        +18.6 ps
hold
``res_ready``,      2    -69.9 to       -64.6 to       -20.8 ps       port buffer HB1xp67 now a BUFx3 (SLVT), 3 delay
setup                    -68.1 ps       -41.3 ps                      cells to 1, first flop 24 um from the pin
                                                                      against 38 um
``res_ready``,      2    +72.3 to       -85.2 to       +18.5 to       the same, 1 or 2 delay cells to none
hold                     +102.9 ps      -52.6 ps       +19.2 ps
``res_*``,          69   -55.9 to       -78.2 to       +15.0 to       the later clock at the result flops (39 arcs),
``done_irq``,            +108.0 ps      +94.3 ps       +22.2 ps       ``res_valid`` 162 um from its pin against
clock to output                                                       63 um, ``done_irq`` 170 against 147 um, and
                                                                      several ``res_angle`` flops closer (41 to 6 um)
``ring_in_*``,      43   -82.4 to       -66.4 to       -4.4 to        a worst path that now ends at the register
setup                    +105.0 ps      +132.6 ps      -2.1 ps        bank's ``ref_addr`` flops instead of the ring
                                                                      node's output register (30 arcs, for example
                                                                      ``ring_in_data[35]``), and hold cells added
                                                                      or removed at the port (40 arcs)
``ring_in_*``, hold 30   +20.1 to       -36.4 to       +1.9 to        one delay cell fewer on the path (28 arcs)
                         +39.4 ps       -17.3 ps       +4.4 ps
``ring_out_*``,     41   -27.5 to       -31.3 to       +2.5 to        load on the flop's output net (1.4 to 5.4 fF at
clock to output          +47.3 ps       +44.8 ps       +4.4 ps        ``ring_out_data[36]``, 24 arcs) and flops up to
                                                                      26 um from their pins against 10 um (17 arcs)
``scan_in``,        15   -106.9 to      -87.9 to       -48.8 to       chain order, each chain now starting at a lane
setup                    +28.9 ps       +21.4 ps       -3.5 ps        accumulator of the latest leaf (chains 0 to 4,
                                                                      6 and 7), clocked 40 to 49 ps later than
                                                                      2.0's first flops
``scan_in``, hold   15   +23.0 to       -76.4 to       +18.5 to       the same, mirrored
                         +96.7 ps       +21.9 ps       +48.8 ps
``scan_out``,       28   +31.0 to       +14.6 to       +1.9 to        chain order, the last flops of chains 2 to 6
clock to output          +98.2 ps       +83.6 ps       +25.7 ps       73 to 173 um from their pins against 24 to
                                                                      61 um, and the later clock of the snapshot
                                                                      registers
``rst_n``, setup    2    +48.0 to       +52.2 ps       -16.1 to       two more buffers on the reset tree, and the
                         +49.6 ps                      -3.0 ps        synchronizer 140 um from the pin against 125 um
=================== ==== ============== ============== ============== ==============================================

The table holds 447 arcs at SS. At FF 280 arcs moved by more than 20 ps,
with the same causes in the same groups and about half the change
(``rx_*`` setup -44.4 ps, ``res_*`` clock to output +61.2 ps, ``scan_*``
setup -49.1 ps). The port-buffer masters changed because hold is now
repaired once, in the ECO stage on extracted wires (run 33). In 2.0 the
post-route repair on estimates made 60 of the 111 input-port buffers delay
cells, and at sign-off's extraction 58 of those 60 ports would keep at
least 17.6 ps of hold at FF with a BUFx2 in their place
(``scripts/port_delay_cells.tcl`` on the 2.0 views at FF in func). The
clock term is the later insertion delay of section 13.3, and the chain
order is that of 2.0's reorder by clock leaf, which in the derivative puts
the correlator lane accumulators, the latest leaf of the larger tree, at
the head of chains 0 to 7 (except chain 5, which starts at
``u_back.u_energy.antenna_power[1][5]``). The traced rows of each arc are
in ``build/port_trace/causes.txt``.

13.6 Delay cells at the input ports
-----------------------------------

The next table counts the 111 input-port buffers (the instances
``input<N>``) by master in the final netlists, as
``scripts/port_delay_cells.tcl`` reports them on each release's views.

===================== ============= ============
Master                2.0 (run 24)  h40 (run 33)
===================== ============= ============
BUFx2_ASAP7_75t_R     50            101
BUFx3_ASAP7_75t_SL    1             2
HB1xp67_ASAP7_75t_R   13            6
HB2xp67_ASAP7_75t_R   47            2
===================== ============= ============

Eight ports keep a delay cell: ``rx_valid``, ``tmr_win_start``,
``ring_in_data[23]``, ``ring_in_data[32]`` and ``scan_in[0]``, ``[3]``,
``[4]`` and ``[5]``. Each was made a delay cell for hold at FF. The
minimum input delay is 0 ps from the mean clock arrival, so the data
leaves at the early arrival of the reference register (136.0 ps at FF for
``clk``, 42.4 ps for ``ring_clk``), while the first flop captures at its
own late arrival plus the 10 ps uncertainty and its hold time. The first
flops of these ports are clocked later than the reference, and a short
path from the pin then misses the +10 ps that sign-off keeps. The next
table gives the worst hold path of each port at FF in func with sign-off's
constraints, as built and with a BUFx2 in place of the delay cell (``make
h40-port-arcs``). The stage column names the layout stage whose hold
repair made the buffer a delay cell, read from the DEF of each stage of
run 33.

==================== ============= ====== ========= ========= ========= ======================================
Port                 Master        Stage  Cell      Slack     Slack     First flop
                                          delay               with
                                                              BUFx2
==================== ============= ====== ========= ========= ========= ======================================
``rx_valid``         HB1xp67       ECO    31.8 ps   +29.0 ps  +8.6 ps   ``u_front.u_input.rx_valid_port``
``tmr_win_start``    HB1xp67       ECO    32.7 ps   +30.4 ps  +8.7 ps   ``u_search_ctrl.strobe_port``
``ring_in_data[23]`` HB1xp67       tree   21.1 ps   +17.4 ps  +8.4 ps   ``u_reg_bank.ref_data_hi[23]``
``ring_in_data[32]`` HB2xp67       tree   22.3 ps   +25.7 ps  +13.7 ps  ``u_ring_node.ring_out_data[32]``
``scan_in[0]``       HB1xp67       ECO    30.8 ps   +32.4 ps  +11.1 ps  lane accumulator, group 4
``scan_in[3]``       HB1xp67       ECO    28.5 ps   +36.0 ps  +16.8 ps  lane accumulator, group 3
``scan_in[4]``       HB1xp67       ECO    32.2 ps   +33.3 ps  +9.1 ps   lane accumulator, group 0
``scan_in[5]``       HB2xp67       tree   38.2 ps   +21.4 ps  -4.9 ps   ``u_back.u_energy.antenna_power[1][5]``
==================== ============= ====== ========= ========= ========= ======================================

Five of the eight would fall below +10 ps with a BUFx2. The flops of
``rx_valid`` and ``tmr_win_start`` lie 76 um from their pins and are
clocked 12 ps after the early reference arrival at FF.
``ring_in_data[23]`` reaches its register through one AO32x1, with the
delay cell the only other cell on the path.
``scan_in[0]``, ``[4]`` and ``[5]`` start at flops whose late clock
arrives 17 to 30 ps after the early reference arrival at FF, because the
chains start at the latest leaf (section 13.5). In shift, read with the
shift view's constraints, which hold ``scan_en`` on its loads,
``scan_in[0]`` would keep +6.6 ps and ``scan_in[3]`` +12.3 ps with a
BUFx2. ``scan_in[3]`` is therefore kept by the ECO stage's 12 ps margin,
and ``ring_in_data[32]``, which keeps +13.7 ps with a BUFx2, was made a
delay cell by the tree stage's repair at 15 ps on placement estimates and
was not needed on the extracted layout. Behind the port buffers, the
sample inputs still carry two hold cells each from the tree stage (96 hold
buffers in the sample-input class of run 33).

13.7 Power and IR drop
----------------------

The next table gives the power at TT by group over the search window and
over the whole workload, from the sign-off of run 33 and its
whole-workload configuration, against 2.0 (run 24). Leakage is counted
within the other groups as well, so it is not added to the total.

================ ============== ============== ============== ==============
Group            2.0, search    h40, search    2.0, whole     h40, whole
                 window         window         workload       workload
================ ============== ============== ============== ==============
Total            64.16 mW       80.80 mW       45.37 mW       56.09 mW
SRAM macros      47.04 mW       60.11 mW       41.39 mW       51.80 mW
Clock            2.65 mW        3.14 mW        1.26 mW        1.33 mW
Sequential       6.55 mW        7.86 mW        2.21 mW        2.36 mW
Combinational    7.91 mW        9.69 mW        0.51 mW        0.60 mW
Leakage          1.07 mW        1.33 mW        1.08 mW        1.34 mW
================ ============== ============== ============== ==============

The macro figures include the 5 mW per macro that the IR-drop limit
assumes, 50 mW for the ten macros, so their Liberty share over the whole
workload is 1.80 mW. The search window runs from 93,422.1 to 97,587.8 ns
of the bench's workload run (4,097 cycles), and the power check annotates
100 % of 189,869 pins. The next table gives the static IR drop over the
search window that the parent inherits, with the feed of section 6
(pads 16 um wide on the same 50 um pitch) repeated over the larger die.

====== =========================== =========================== ========
Rail   2.0 (run 24)                h40 (run 33)                Limit
====== =========================== =========================== ========
VDD    1.10 % (7.73 mV), WIN0      1.20 % (8.43 mV), REFX      3 %
VSS    1.53 % (10.7 mV), WIN0      1.50 % (10.5 mV), WIN0      3 %
====== =========================== =========================== ========

The feed has 208 points on VDD and 160 on VSS, against 150 and 130 on the
die of 2.0. The macro power, and with it the drop, rests on the
typical-only SRAM views and on the assumed 5 mW per macro, as for 2.0.

13.8 Candidate-list loop
------------------------

The compare, merge and shift of the candidate list must close in one
cycle at SS and FF. ``scripts/cand_loop_path.tcl``, run by ``make
own-checks-h40`` through the ``loop-path`` target on the derivative's
views, reports the worst setup and hold path among the list registers
with the master and Vt of every cell, the Vt being read from the master's
suffix (``_R``, ``_L`` or ``_SL``). The next table gives the slack against
2.0 (same target on 2.0's views).

====== ======= ============= ============= ===============================
Corner Check   2.0           h40 (run 33)  Vt of the h40 path's cells
====== ======= ============= ============= ===============================
SS     setup   +157.2 ps     +151.8 ps     RVT 6, LVT 1, SLVT 14
SS     hold    +105.2 ps     +91.7 ps      RVT 2
FF     setup   +523.1 ps     +531.1 ps     RVT 6, LVT 1, SLVT 14
FF     hold    +42.3 ps      +36.7 ps      RVT 2
====== ======= ============= ============= ===============================

The setup path is the same at both corners. It runs from
``u_back.u_cand_list.entry_energy[2][1]`` through the compare and merge to
``u_back.u_cand_list.entry_angle[5][9]``, as the next table shows with
the delay of each cell at SS and FF. The instances of
``u_back.u_cand_list`` are given without that prefix.

=== ============================ ====================== ===== ========= =========
No  Instance                     Master                 Vt    SS        FF
=== ============================ ====================== ===== ========= =========
1   ``entry_energy[2][1]``       SDFHx1_ASAP7_75t_R     RVT   119.2 ps  57.7 ps
2   ``_1338_``                   AO32x1_ASAP7_75t_SL    SLVT  33.7 ps   19.0 ps
3   ``_1339_``                   OA331x1_ASAP7_75t_SL   SLVT  29.1 ps   18.2 ps
4   ``_1340_``                   OA222x2_ASAP7_75t_R    RVT   52.2 ps   27.0 ps
5   ``_1342_``                   OA332x1_ASAP7_75t_SL   SLVT  29.0 ps   18.0 ps
6   ``_1343_``                   OA332x1_ASAP7_75t_SL   SLVT  31.4 ps   19.9 ps
7   ``_1345_``                   OA332x1_ASAP7_75t_SL   SLVT  29.3 ps   18.3 ps
8   ``remap3796``                OA21x2_ASAP7_75t_SL    SLVT  23.1 ps   13.9 ps
9   ``_1347_``                   AOI21x1_ASAP7_75t_SL   SLVT  8.9 ps    5.3 ps
10  ``_1349_``                   MAJx2_ASAP7_75t_SL     SLVT  29.9 ps   16.6 ps
11  ``_1351_``                   MAJx2_ASAP7_75t_SL     SLVT  24.5 ps   13.9 ps
12  ``remap3982``                MAJx2_ASAP7_75t_R      RVT   47.8 ps   23.3 ps
13  ``_1561_``                   OA22x2_ASAP7_75t_SL    SLVT  26.0 ps   14.5 ps
14  ``_1567_``                   AND5x1_ASAP7_75t_SL    SLVT  30.8 ps   18.0 ps
15  ``_1568_``                   AO221x2_ASAP7_75t_SL   SLVT  45.3 ps   26.5 ps
16  ``_1665_``                   OR2x4_ASAP7_75t_SL     SLVT  51.4 ps   27.9 ps
17  ``remap4113``                AND2x4_ASAP7_75t_SL    SLVT  43.5 ps   24.9 ps
18  ``rebuffer2083``             BUFx3_ASAP7_75t_L      LVT   52.7 ps   29.2 ps
19  ``_2386_``                   AND2x2_ASAP7_75t_R     RVT   45.8 ps   23.9 ps
20  ``_2387_``                   AO331x1_ASAP7_75t_R    RVT   55.5 ps   26.9 ps
21  ``entry_angle[5][9]``        SDFHx1_ASAP7_75t_R     RVT   capture
=== ============================ ====================== ===== ========= =========

The instances ``remap3796``, ``remap3982``, ``remap4113`` and
``rebuffer2083`` are top-level cells that the layout put on the path. The
hold path at both corners runs from ``entry_angle[5][3]`` through the
OAI21x1_ASAP7_75t_R ``_2370_`` back to its own D pin (96.8 and 18.1 ps at
SS, 47.2 and 7.7 ps at FF), both cells RVT. The worst hold path of 2.0
has four cells, so the two releases' hold paths differ, and 2.0's setup
path has 20 cells with 7 of them SLVT.

13.9 What a parent of 2.0 changes
---------------------------------

A parent built for 2.0 takes the derivative with the following changes:

* The die of 259.20 x 129.60 um instead of 233.28 x 116.64 um, the new
  abstract and the pin places of section 13.1, and the cell name
  ``adwa_srch_h40`` in its netlist.
* Ten SRAM placeholders to replace in the GDS instead of eight, the added
  ones being a 256 x 32 for reference bits 79:64 (REFX) and a fifth
  256 x 128 for the profile (PRF4), with 9,480.2 um2 of macros against
  7,724.6 um2 (the Adwa-SRCH 40-hypothesis derivative plan, section 3.1).
* The pads of section 6 over the whole larger die, and 5 mW for each of
  ten macros in its own power analysis.
* The front end and the L1 controller balanced to the clock mean of
  252.0 ps at SS instead of 224.1 ps, and 5.1 fF more on the ``clk`` pin.
* Firmware that reads the ID 0xAD5A2803, loads REF_DATA_EXT, may read
  HYPOTHESES, sends four frames per reference word, and takes ``res_hyp``
  up to 39 and a latency of 308 cycles (section 13.2).
* The derivative's Liberty, SPEF and SDC views in place of 2.0's. A
  parent that reuses 2.0's port timing misreads the arcs of section 13.4,
  above all the hold of the sample inputs, which grows by up to 75.0 ps at
  SS and 41.0 ps at FF.
* A test program that takes the chain heads, tails, lengths and inversion
  counts from the derivative's netlist, since the chains are ordered anew.

13.10 Not covered
-----------------

The port arcs were compared at one reading point, and only changes above
20 ps were traced. The trace reads the setup, hold and clock-to-output
paths with the budgets taken off. Its clock-to-output values carry the
derate that the tables leave to the parent (section 8), and the tables were
read at 3 fF without the pin's capacitance, so only changes are compared.
The view check of section 13.4 reads one clock transition (40 ps) and the
3 fF load of the constraints. It does not compare the clock-tree-path arcs,
and the setup and hold arcs were compared once, on the 3.0 views and
outside it. TT views were not compared. The delay-cell table reads FF in
func with sign-off's constraints, and the shift mode was read only from the shift
view's constraints. The derivative's sign-off was run without the release
bars. Its DRC in run 33 read part of the die, and the stand-in over the
other windows (run 32) was run on the layout of run 31, not on that of
run 33.

13.11 Release 3.1
-----------------

Release 3.1 is a new layout of ``adwa_srch_h40`` from the RTL of 3.0 with
the two repairs of 2.1 (section 12.9), built in run 37. The die, the 221
signal pins, the ports, the registers of section 13.2 and the ID
0xAD5A2803 are those of 3.0, and the abstract of 3.1 equals that of 3.0,
so a parent built for 3.0 takes 3.1 with new views only. A parent and its
test program see the following changes:

* STATUS bits 15:3 read 0 whenever CORE_IN_RESET reads 1, as in 2.1.
* Chain 8 holds 374 flops against 376 in 3.0, because the two flops of
  ``u_cmd_ring.u_core_reset_copy_sync`` are off the chains, and the core
  chains hold 1,010 or 1,011. A test program takes the heads, tails,
  lengths and inversion counts of the chains from the 3.1 netlist.
* The layout holds 241 hold buffers against 325 in 3.0, and none on the
  SRAM inputs against 4.

``scripts/compare_liberty.py`` compares the Liberty views of 3.0 and 3.1
pin by pin at SS and FF, read as in section 13.4. Both hold the same pins
and the same 1,311 timing arcs at each corner. The 3.0 views were written
again at commit 505ffd7 from a rebuild of the 3.0 layout whose final DEF
equals that of the release. The next table gives the largest change of
each kind within each port group, as 3.1 less 3.0, with ``res_ready``
apart from the other ``res_*`` ports.

============================= ====== ========= ========= ============= ============= ===========
Port group                    Corner Setup     Hold      Clock to      Clock to      Pin
                                                         output, late  output, early capacitance
============================= ====== ========= ========= ============= ============= ===========
``rx_*``, ``tmr_win_start``   SS     -23.1 ps  +16.9 ps                              +0.76 fF
\                             FF     +10.9 ps  -11.7 ps                              +0.76 fF
``res_ready``                 SS     +35.6 ps  -50.2 ps                              -1.45 fF
\                             FF     +13.2 ps  -30.1 ps                              -1.45 fF
``res_*``, ``done_irq``       SS                         +33.6 ps      +35.8 ps      -0.79 fF
\                             FF                         -13.7 ps      +12.7 ps      -0.79 fF
``ring_in_*``                 SS     -142.1 ps +27.4 ps                              +0.85 fF
\                             FF     -66.5 ps  +14.1 ps                              +0.85 fF
``ring_out_*``                SS                         -41.8 ps      -42.9 ps      +0.45 fF
\                             FF                         -16.3 ps      -17.1 ps      +0.45 fF
``scan_in``                   SS     +54.1 ps  -54.6 ps                              -0.83 fF
\                             FF     +20.4 ps  -21.1 ps                              -0.80 fF
``scan_out``                  SS                         -57.9 ps      -52.8 ps      -2.71 fF
\                             FF                         -29.0 ps      -26.2 ps      -2.71 fF
``rst_n``                     SS     -62.5 ps                                        +2.06 fF
\                             FF     -32.5 ps                                        +2.06 fF
``ring_rst_n``                SS     -4.4 ps                                         +0.50 fF
\                             FF     -2.2 ps                                         +0.50 fF
============================= ====== ========= ========= ============= ============= ===========

The setup of ``ring_in_data[12]`` moves most, from 238.9 to 96.7 ps at
SS. ``scan_in[1]`` and ``scan_out[1]`` move most among the scan ports, and
the hold of ``res_ready`` falls by 50.2 ps at SS. At FF the results move
both ways, the late delay of ``done_irq`` by -13.7 ps and the early delay
of ``res_angle[2]`` by +12.7 ps. On the clock pins the latest tree path of
``clk`` shortens by 4.5 ps at SS, the minimum period of ``ring_clk`` grows
from 911.4 to 951.1 ps at SS, and the pin capacitance grows by 0.69 fF on
``clk`` and 0.40 fF on ``ring_clk``. Whether 3.1 meets the port budgets of
section 4 is decided by its sign-off timing, not by this comparison.

The next table gives the clock report of run 37 at SS (0.63 V, 100 C),
from the extracted layout with derates, against that of 3.0 (run 33).

============ ================== ============ ============ ========
Clock        Figure             3.0 (run 33) 3.1 (run 37) Limit
============ ================== ============ ============ ========
``clk``      Mean, registers    252.0 ps     250.1 ps
``clk``      Earliest, any sink 139.6 ps     138.7 ps
``clk``      Latest, any sink   296.2 ps     292.9 ps     350 ps
``clk``      Skew, all sinks    120.2 ps     118.6 ps
``clk``      Skew, registers    33.2 ps      32.5 ps
``clk``      Slew               64.2 ps      63.8 ps
``ring_clk`` Mean, registers    79.1 ps      82.9 ps
``ring_clk`` Latest, any sink   88.6 ps      93.7 ps
============ ================== ============ ============ ========

The register mean of ``clk`` is 1.9 ps earlier than that of 3.0, so a
parent balanced to the 252.0 ps of 3.0 stays within 2 ps of it. The
register mean of ``ring_clk`` is 3.8 ps later. The ten SRAM clock pins
lead the register mean by 75.8 to 100.6 ps, against 76.9 to 101.3 ps in
3.0, and their earliest drivers by 61.7 to 89.2 ps, against 63.7 to
90.1 ps, all below the 150 ps of section 13.3.

The other tables of this section were measured on the layout of 3.0
(run 33) and were not drawn again for 3.1. Of section 13.4 only the view
check is of the 3.1 views. The causes of the moved arcs were not traced,
and TT views were not compared.
