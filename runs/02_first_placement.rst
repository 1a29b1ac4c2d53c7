..
   ----------------------------------------------------------------------
   02_first_placement.rst
   First placement on the data-flow floorplan
   ----------------------------------------------------------------------

=====================
02 First placement
=====================

The synthesized netlist of run 01 was placed at commit 7abe2ef with
``make ci-flow`` (floorplan, scan swap, grid, global placement, scan
stitching, repair and detailed placement, four threads), then proved equal
to the RTL (``make eq``) and passed ``signoff run --early`` (lock, taps,
constrained, exceptions, sdc) and the floorplan check. The whole sequence
took 3 min 43 s.

Figures
=======

The outline is derived from the netlist. Cells are counted at their scan
twins' size and the macros are added, and the core is set at 53 %
utilization and 2:1.

==============================  ==============================
Item                            Result
==============================  ==============================
Core                            225.72 x 112.86 um
Die                             230.04 x 117.18 um
Utilization at the floorplan    53.1 %
Utilization after placement     54.1 %
Placed cells (taps excluded)    38,841
SLVT / LVT / RVT                9.99 % / 16.90 % / 73.11 %
Scan chains                     8 x 850 or 851 on clk, 342 on ring_clk
Worst setup slack (SS)          +64.4 ps, ideal clocks
Total negative slack            0
==============================  ==============================

The worst path runs from a broadcast register of group 2
(``g_group[2].bcast_signs``) to a lane accumulator. It is the fan-out that
the plan named as the first risk, and the four broadcast copies keep it
inside the period. The routing estimate at global placement puts the top
1 % of the bins at 0.79 of their capacity. Hold, the clock tree and routing
were not run.

Unchecked
=========

Hold was not analysed, the clock was ideal, and the parasitics were
placement estimates. These figures therefore show only that the floorplan
and the pipeline leave room, not that timing is closed.
