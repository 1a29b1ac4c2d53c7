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
release 1.2. Every figure names the run that measured it, and the runs are
listed in the project's run table.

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
with VDD and VSS alternating every 2.7 um.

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
the register mean.

============ ====== ========= ========= ========= =========
Clock        Sinks  Mean (ps) Late (ps) Skew (ps) Limit
============ ====== ========= ========= ========= =========
``clk``      6,813  217.4     246.2     17.7      350 ps
``ring_clk`` 350    71.3      80.8      4.8
============ ====== ========= ========= ========= =========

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

The 45 spare flops that stay free (section 10) are on no chain.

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
* The ``shift`` SDC holds ``scan_en`` on its loads rather than on the port,
  as section 9 explains.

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
placed in run 16, with the unit that has most cells near it.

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
* Review finding R6 holds with a bound of two BUSY answers per word in a
  back-to-back reference load, as the Adwa-SRCH interface, section 6, states.
