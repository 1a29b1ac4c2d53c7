..
   ----------------------------------------------------------------------
   08_die_and_hold.rst
   The 2:1 die, the hold margin and the IR step they caused
   ----------------------------------------------------------------------

===========================
08 Die, hold margin and IR
===========================

The specification's limits gained a goal on the die area (at most
27,210 um2) and lowered the cell ceiling to 85,000. Run 06's die was
228.96 x 116.64 um (1.963:1), because the 2:1 core had an even margin of
2.16 um. The floorplan now gives the die margins of 4.32 um east and west
and 2.16 um north and south, so die and core are both 2:1 at 233.28 x
116.64 um (27,209.8 um2). Run 06 also left only +5.7 ps of hold at FF, and a
parent's flat timing can read hold inside a block worse than the block
alone, so 10 ps are kept as an allowance for it (no run here measured that
step). The hold repair now aims at 15 ps after the tree and
at global route, and at 12 ps in the routed ECO, so that sign-off keeps at
least 10 ps. Two smaller fixes came with it: the scan stitch removes the
cells it leaves without loads (147 in the final netlist of 3f1ab73, and
10 unloaded buffers in run 06's), and the GDS
keeps each SRAM as the kit's LEF abstract.

Run 08 is ``make signoff THREADS=4 SIGNOFF_FLAGS="--record -j 8"`` on a
fresh clone of commit 0d47d36 with an empty build folder, 36 min 41 s from
synthesis to the verdict.

Report
======

Every check passed but one (notes shortened):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 262 s
   PASS  clocks       16 of 16 items passed, 777 s
   PASS  drc          3 of 3 items passed, 1274 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, ...
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  ir           1 of 2 items passed, 1115 s
           fail drop/VSS: 3.0341 % (at most 3), 21.2 mV at u_front.u_window_ram0.u_macro (43.492, 22.944)
   SIGNOFF FAIL adwa_srch (not signed off): 27 passed; failed: ir

The goal line reads ``die_area_um2 27210 (at most 27210)``, from a die of
27,209.78 um2.

Hold
====

The worst hold paths at FF before (run 06's layout, read again with
``signoff run --only slack``) and after (run 08) are listed below. Both
modes give the same worst paths, because the SI pins' hold checks of the
kit's scan flop do not depend on ``scan_en``.

==========  ======================================================================================
Slack (ps)  Run 06 layout, FF, func and shift
==========  ======================================================================================
+5.7        ``g_group[2].bcast_signs[8]`` to ``g_group[2].bcast_signs[9]`` (scan input)
+6.0        ``u_cmd_core.status_held[10]`` to ``u_search_ctrl.ref_refused_flag``
+6.0        ``u_cmd_core.status_held[35]`` to ``u_cmd_core.status_held[36]``
+6.1        ``u_cmd_core.status_held[8]`` to ``u_search_ctrl.overrun_flag``
+7.1        ``scan_in[8]`` to ``u_reg_bank.shadow[50]``
==========  ======================================================================================

==========  ======================================================================================
Slack (ps)  Run 08, FF, func and shift
==========  ======================================================================================
+14.3       ``g_group[1].bcast_sample[21]`` to ``g_group[1].g_hyp[0].u_lane1.acc_i[0]`` (scan input)
+14.3       ``g_group[3].g_hyp[5].u_lane0.acc_i[17]`` to ``acc_i[16]`` of the same lane (scan input)
+14.6       ``g_group[0].g_hyp[1].u_lane1.acc_i[17]`` to ``acc_i[15]`` of the same lane (scan input)
+14.7       ``u_correlator.snapshot[0][56]`` to ``snapshot[0][55]`` (scan input)
+15.0       ``u_energy.low_square[3][6]`` to ``low_square[2][6]`` (scan input)
==========  ======================================================================================

The margin cost 1,910 more hold buffers (5,621 inserted in all, against
3,711) and 1,807 more placed cells, and setup at SS stayed met.

==============================  ==============  ==============
Figure                          Run 06          Run 08
==============================  ==============  ==============
Die                             228.96 x 116.64 233.28 x 116.64
Hold slack, FF (both modes)     +5.7 ps         +14.3 ps
Hold slack, SS (both modes)     +22.2 ps        +41.6 ps
Hold slack, TT (both modes)     +11.6 ps        +24.5 ps
Setup slack, func, SS           +14.9 ps        +38.0 ps
Setup slack, shift, SS          +583.5 ps       +558.3 ps
Placed cells                    42,548          44,355
Cell area                       6,284 um2       6,459 um2
IR drop, VDD / VSS              2.91 % (worst)  1.80 % / 3.03 %
==============================  ==============  ==============

IR drop
=======

The supply feed follows the die: VSS pads stand at (50 + 50 i, 50 + 50 j) um
of the die, so the south-west corner of the block, which holds the delay
line and the window banks, is 28 um or more from the nearest VSS pad. The
core moved 2.16 um east with the new die, and the denser hold buffering
added current there. The drop at the window bank's VSS pin rose to 21.2 mV,
of which about 18 mV is already reached in the rows around it, so the
lateral spread on the M8 and M9 mesh dominates, not the macro's own vias.
M8 and M9 carry no signals, so run 09 halves their strap pitch to 5.4 um.

Not checked in this run: the read-back of the views and the worst paths by
class ran in the project's own checks and passed, but are recorded with the
release run.
