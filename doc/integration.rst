..
   ----------------------------------------------------------------------
   integration.rst
   Integration notes for the parent level
   ----------------------------------------------------------------------

=============================
Adwa-SRCH integration notes
=============================

1 Block
=======

Adwa-SRCH is delivered as one flat hard block, ``adwa_srch``, in ASAP7, with
eight SRAM macros inside it. Its die is 228.96 x 116.64 um, with the core
2.16 um inside each edge, and the outline is fixed at RTL freeze. It uses M1
to M7 for signals and M8 and M9 for its power mesh, so its abstract blocks
every routing layer. The ports and registers are specified in the Adwa-SRCH
interface, and the function, floorplan and budgets in the Adwa-SRCH
specification.

2 Clocks
========

The block has two clock inputs, which are asynchronous to each other. The
parent must provide them as the next table shows.

============ ===================== ============= =================================
Clock        func                  shift         Source
============ ===================== ============= =================================
``clk``      983.04 MHz (1,017 ps) 100 MHz       core clock, south edge centre
``ring_clk`` 100 MHz               100 MHz       control ring clock, north edge
============ ===================== ============= =================================

The insertion delay of ``clk`` inside the block is at most 350 ps at the SS
corner. The digital front end, which drives the samples, and the L1
controller, which drives the strobe and takes the results, balance their own
``clk`` trees to the block's insertion delay, and the port budgets of
section 4 rest on that balance. The routed block of run 04 has a ``clk``
arrival of 207 ps on average and 237 ps at the latest at SS, with 18.5 ps of
skew. Both clocks must run while their reset is asserted, because the
logic behind each reset synchronizer resets synchronously.

3 Resets
========

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low, asserted asynchronously and released through a two-flop reset
synchronizer in their own domain. A domain leaves reset on the second edge of
its clock after its reset input rises. Any pulse that clears the synchronizer
flops resets the domain completely, since the synchronizer holds its output
asserted until it releases.

Each domain can be reset alone. A core reset stops a search, clears
``res_valid`` and ``done_irq``, and is reported on the ring as CORE_IN_RESET
and, if a command was waiting, DISCARD. A ring reset returns the registers to
their reset values and leaves a search in progress to finish. The outcomes
against traffic in flight are specified in the Adwa-SRCH interface, section
8.3. No port accepts a transfer while the logic behind it is in reset.

4 Port timing
=============

External delays are counted from the mean arrival of the clock at the block's
registers. The parent must meet the budgets in the next table. The minimum
external delay is 0 on every port.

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

The specification assumes a BUFx4_ASAP7_75t_R driver on every input and a load
of 3 fF on every output. A stronger load or a weaker driver must be agreed
before the block is signed off. ``rst_n`` and ``ring_rst_n`` are asynchronous
and carry no budget. The samples and the strobe are registered at the port,
and every output comes straight from a register.

5 Pins
======

The pins are placed by interface, as the next table shows. Pins on the west
and east edges are on M4, and pins on the north and south edges on M5. The
y and x ranges are die coordinates.

====== ====== ============================================================================
Edge   Layer  Ports
====== ====== ============================================================================
West   M4     ``rx_valid``, ``rx_ant0_i``, ``rx_ant0_q``, ``rx_ant1_i``, ``rx_ant1_q``,
              ``tmr_win_start``, outside the stretch of the delay line (y = 36.3 to
              80.3 um)
East   M4     ``res_valid``, ``res_ready``, ``res_last``, ``res_energy``, ``res_hyp``,
              ``res_offset``, ``res_angle``, ``done_irq``, above y = 87.2 um
North  M5     ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``,
              ``ring_out_valid``, ``ring_out_data``, within x = 57.2 to 171.7 um
South  M5     ``clk`` at x = 114.49 um, 0.120 um wide, ``rst_n`` within 4 um of it,
              ``scan_en``, ``scan_in`` and ``scan_out`` within x = 56.9 to 108.5 um
====== ====== ============================================================================

The supply pins are the vertical M9 straps of the power mesh, 1.6 um wide
on a 10.8 um pitch.

6 Scan
======

The block has full scan with nine chains. Chains 0 to 7 are clocked by ``clk``
and hold 850 or 851 flops each, and chain 8 is clocked by ``ring_clk`` and
holds 342, on ``scan_in[i]`` and ``scan_out[i]``. Each scan flop has only an
inverted output, so the shifted value inverts at every flop of a chain. In
shift mode the parent holds ``scan_en`` at 1 and runs both clocks at 100 MHz. In
functional mode ``scan_en`` must be 0, and ``scan_out`` carries no meaning.
Clock gates pass the clock and the SRAM chip enables are held off while
``scan_en`` is 1, so every flop behind a gate shifts and no macro is written.
The flops of the synchronizers are not on the chains.

7 Power feed
============

The block has one supply, VDD and VSS, with no power switch. Its M8 and M9
mesh is fed from the parent's bumps directly over it. The specification makes
the following assumptions about the feed, and the parent must meet them or
agree a new IR-drop analysis:

* pads 16 um wide, with VDD pads centred at (25 + 50 i, 25 + 50 j) um and VSS
  pads at (50 + 50 i, 50 + 50 j) um of the die,
* each rail connected along its M9 straps for the full width of each of its
  pads,
* 5 mW drawn by every SRAM macro, in addition to the logic.

The block is to hold the static IR drop within 3 % of the supply on each
rail from the bump to the cell. The drop in the package and the bumps
belongs to the parent. The IR-drop analysis with this feed has not run yet.

8 Hand-off views
================

The views delivered for integration are listed in the next table. All of
them are produced by ``make views`` from the routed block.

================== ==================================================================
View               Content
================== ==================================================================
GDS                layout of the block with the macros merged
LEF                abstract with the outline, pins and routing blockages of M1 to M9
Liberty, SS        timing model at 0.63 V, 100 C
Liberty, FF        timing model at 0.77 V, 0 C
Netlist            scan-inserted, routed netlist of ``adwa_srch``
SPEF               parasitics of the routed block, one file each for SS and FF from one
                   extraction
SDC                constraints of the ``func`` mode as applied to the routed block
================== ==================================================================

The Liberty models are generated without the input driver assumption of
section 4, so the parent's own drivers apply. The SRAM macros have typical
timing views only, so the timing of paths through them is an estimate. Their
cell delays carry a 10 % derate, twice that of the standard cells.
