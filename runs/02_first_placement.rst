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

Worst paths by class
====================

The worst setup path of each class of endpoint was read later in a
separate OpenROAD session on the placed database of the frozen outline
(``build/pnr/3_place.def`` of commit c829aeb, whose placement stage has the
same inputs as run 06): slow-corner Liberty, the func constraints,
placement parasitics and ideal clocks. This session's parasitic estimate
is not the flow's, and its worst class reads 22 ps below the flow's
+64.4 ps; the difference was not traced. The table lists the slack of each
class.

=========================  ===========  ==============================================
Class                      Slack (ps)   Worst path
=========================  ===========  ==============================================
Correlator lanes           +41.9        group broadcast ``first`` to a lane accumulator
CP autocorrelator          +50.6        delay-line SRAM output to the moving sum
Energy unit                +54.6        partial square to the antenna power
Derotator                  +57.4        step counter to the accumulator
CORDIC                     +58.6        iteration counter to the y register
Candidate list             +132.1       profile sum to an entry valid bit
Result port                +134.7       ``res_ready`` to the read index
Profile                    +143.7       period offset to the saturating sum
Registers to outputs       +197.9       ``res_valid`` to its port
Window and reference       +238.5       sample accepted to the window control
Search control             +244.0       ``res_valid`` to the state register
SRAM inputs                +312.4       window read index to the SRAM enable
Core command channel       +575.3       request code to the command payload
=========================  ===========  ==============================================

No RTL change followed placement, because every class met the period
with margin. The one pipeline change made for timing came earlier, in the
front end's unit synthesis: the path from the delay-line SRAM output
through the moving-sum adder met by only 2 ps, and the moving-sum update
was split over two cycles at no cost in flops.

Unchecked
=========

Hold was not analysed, the clock was ideal, and the parasitics were
placement estimates. These figures therefore show only that the floorplan
and the pipeline leave room, not that timing is closed.
