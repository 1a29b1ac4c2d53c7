..
   ----------------------------------------------------------------------
   29_h40_synthesis_and_placement.rst
   First synthesis and placement of the derivative
   ----------------------------------------------------------------------

=====================================================
29 First synthesis and placement of ``adwa_srch_h40``
=====================================================

The derivative's RTL (commit 0919328) was synthesized with the 2.0
script and top ``adwa_srch_h40``, and laid out through placement and the
clock tree with the scripts of ``flow_h40`` (commit 0ca6297), at four
threads with ``make h40-synth h40-place h40-cts``. The cells at the first
synthesis are given by unit in the next table beside those of 2.0.

=========================  ==========  ==========  ===============
Unit                       2.0 cells   h40 cells   h40 registers
=========================  ==========  ==========  ===============
Correlator                 25,825      32,543      6,043 (4,841)
Energy                     2,322       2,471       376 (348)
Candidate list             1,506       1,634       378 (370)
Profile                    1,111       1,167       289 (281)
Register bank              748         817         320 (288)
Command channel, core      461         503         203 (187)
Reference store            128         160         80 (64)
Other units                5,532       5,566
Macros                     8           10
Total                      37,641      44,871      8,473 (7,163)
=========================  ==========  ==========  ===============

The correlator grows by 26.0 %, a little more than the 25 % of its lanes,
and the rest of the block by 4.7 %. The plan estimated about 44,450 cells
and 8,480 registers. Nothing was padded or cut. The SLVT share is 10.9 %
at synthesis. The synthesis estimate misses the clock by 6 ps on an energy
path whose RTL is 2.0's (``low_square`` to ``antenna_power``).

Floorplan and placement
=======================

The first synthesis gives 6,908.9 um2 of cells with their scan twins and
9,480.2 um2 of macros. At 53 % that needs a core 124.34 um high at 2:1,
which rounds to 29 steps of 4.32 um, so the core is 250.56 x 125.28 um at
52.2 % and the die 259.20 x 129.60 um (33,592.3 um2). The ten macros sit
where the plan's floorplan section puts them, and the 221 signal pins keep
2.0's order on each edge, mapped onto the new edges by
``scripts/pin_table.py --die`` (west pins 6.48 um up, north and south pins
12.96 um east, east pins in place). The placed design holds 45,822
standard cells besides taps and macros, at 52.6 % utilization. The worst
setup paths at SS after placement, with ideal clocks, scan flops, clock
gates, 5 % OCV and 30 ps uncertainty, are given by class in the next
table.

=========================================  ==========  ====================================
Class                                      Slack       Cause
=========================================  ==========  ====================================
CP autocorrelator (DLY read to ``sum_q``)  +57.0 ps    macro read, then a carry chain
Correlator lanes (group 4 broadcast)       +58.5 ps    fan-out of 53, then an 18-bit adder
Derotator multiplier                       +59.4 ps    logic depth
Energy                                     +65.8 ps    logic depth
CORDIC                                     +68.4 ps    logic depth
Profile (``period_offset`` to ``sum``)     +115.2 ps   a 70 um net set by the floorplan
=========================================  ==========  ====================================

Placed timing is within 6 % of the 1,017 ps period on every class, so no
path was changed in the RTL. The placer's congestion estimate is 0.815 for
the top 1 % of bins (2.0: 0.814), and a trial global route used 11.35 % of
the resources with one overflowed M6 bin over PRF3. The early sign-off
of the placed DEF (``make h40-early``) ended SIGNOFF PARTIAL with lock,
placement, exceptions, constrained and sdc passed, and the floorplan check
passed its 13 items.

Clock tree
==========

The tree's own levels came too late for the far macros again: with the
plan's rule, the largest lead not above the aim, PRF0 led its drivers by
only 36 ps where the next level passed its aim by 3 ps. The SRAM gates now
have a root of their own, a BUFx16f beside the tree's root buffer on the
clock port's net, and each macro takes, among its three taps predicted
best, the one nearest its aim, where a picosecond beyond the aim counts
twice a picosecond short of it. After the tree, on placement estimates,
the clock report gave a mean of 264.3 ps, a latest arrival of 308.4 ps and
a register-only skew of 32.1 ps, with the macros 65.6 to 97.3 ps ahead of
their earliest drivers, and 252 hold cells, none on an SRAM input.

Not run at this stage: the equivalence proof of the placed netlist (CI
runs it), and the worst-path tables, which need views.
