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
release 1.0. Every figure names the run that measured it, and the runs are
listed in the project's run table. Run 09 signed off the released layout,
and the release run (run 11) rebuilt it with equal results at every stage.

1 Outline and pins
==================

The die that the parent reserves is 233.28 x 116.64 um (27,209.8 um2, 2:1),
and the abstract gives it as the block's SIZE. The core is 224.64 x
112.32 um, 4.32 um inside the east and west edges and 2.16 um inside the
north and south edges, and was fixed at RTL freeze. The block uses M1 to M7
for signals and M8 and M9 for its power mesh, so its abstract blocks every
routing layer.

The pins are grouped by interface, as the next table shows. The places are
read from the abstract of run 09, and the ranges are die coordinates of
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
that balance. The next table gives the insertion delay of run 09 at SS
(0.63 V, 100 C), from the extracted layout with derates. The SRAM clock
pins lie within 11.1 ps of the register mean.

============ ====== ========= ========= ========= =========
Clock        Sinks  Mean (ps) Late (ps) Skew (ps) Limit
============ ====== ========= ========= ========= =========
``clk``      6,807  217.4    246.1    17.7    350 ps
``ring_clk`` 348    71.1   80.8   4.9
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
Run 09 signed off with +13.5 ps of hold at FF and
+37.4 ps at SS. The layout flow repairs hold to 15 ps after the clock
tree and at global route and to 12 ps after routing. Hold at the ports
depends on the parent's wires, since the minimum external delay is 0: the
timing views carry the hold arcs of every input.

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
The drop in the package and the bumps belongs to the parent. The next table
gives the worst static drop of run 09 on the workload at TT.

====== ================== ========
Rail   Worst drop         Limit
====== ================== ========
VDD    1.27 % (8.9 mV)            3 %
VSS    1.74 % (12.2 mV)            3 %
====== ================== ========

The block draws 66.2 mW at TT on the workload of run 09.

7 Scan
======

The block has full scan with nine chains, as the next table shows. Each
scan flop has only an inverted output, and timing repair put inverters on
some chains, so the table gives the inverting stages of each chain from
scan input to scan output. An even count returns the shifted value
unchanged and an odd count inverts it. The figures are those of run 09,
where a pattern was shifted through every chain of the final netlist.

====== ============ ====== ========== =====================================
Chain  Clock        Flops  Inversions Ports
====== ============ ====== ========== =====================================
0      ``clk``      850    864        ``scan_in[0]``, ``scan_out[0]``
1      ``clk``      850    880        ``scan_in[1]``, ``scan_out[1]``
2      ``clk``      851    865        ``scan_in[2]``, ``scan_out[2]``
3      ``clk``      850    876        ``scan_in[3]``, ``scan_out[3]``
4      ``clk``      850    878        ``scan_in[4]``, ``scan_out[4]``
5      ``clk``      851    859        ``scan_in[5]``, ``scan_out[5]``
6      ``clk``      850    860        ``scan_in[6]``, ``scan_out[6]``
7      ``clk``      851    855        ``scan_in[7]``, ``scan_out[7]``
8      ``ring_clk`` 342    342        ``scan_in[8]``, ``scan_out[8]``
====== ============ ====== ========== =====================================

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

``make views`` writes the views of the next table into ``build/views/``
from the routed block. None of them is committed. Each was read back in
run 09 as a parent would (``make views-read``).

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
SPEF, SS and FF    parasitics of the routed block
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
* Each Liberty model was written in a session with its corner alone, from the
  ``func`` constraints without the driving cells, so the parent's own drivers
  apply. The models describe the ``func`` mode: ``scan_en`` has no arc.
* In the ``shift`` mode, OpenSTA passes no rising edge through a clock gate
  whose test enable is held at 1, so a parent that times ``shift`` in
  OpenSTA sees the registers behind the three gates as unclocked. The
  sign-off command times them.

9 Known weaknesses
==================

The following items stay open at release 1.0:

* Two mutants of the sign-off command's mutation run survive. Mutant 11
  inverts ``eval_first`` in the window unit, and its only reader loads it
  exactly one cycle later, so the reader receives the original value. Mutant
  27 removes the reset of the offset counter, which is read only after a fill
  has loaded it with zero. Both arguments were worked out from the RTL and
  are not proofs.
* The figures that rest on the typical-only SRAM views (SRAM paths, power,
  IR drop) are estimates.
* Review finding R6 holds with a bound of two BUSY answers per word in a
  back-to-back reference load, as the Adwa-SRCH interface, section 6, states.
