..
   ----------------------------------------------------------------------
   22_release_2_0_layout.rst
   Hold buffers of 1.2 by class and the 2.0 layout
   ----------------------------------------------------------------------

==================================
22 Hold classes and the 2.0 layout
==================================

Release 2.0 lays the 1.2 function out anew with each SRAM macro's clock
gated while idle. Before the layout, ``scripts/hold_classes.py`` counted
the hold buffers of the 1.2 final DEF by the class of endpoint they serve,
following each buffer forward through further buffers and logic to the
register, macro or port pins it reaches. The 1.0 final DEF gives the same
table, since the two ECOs added no hold buffer. The classes are given in
the next table.

===========================================  =========  =======  =====
Class                                        Endpoints  Buffers  Share
===========================================  =========  =======  =====
Scan hops (SI pins)                          2,270      3,269    59.7 %
Correlator (snapshot D pins)                 1,294      1,302    23.8 %
Reaching more than one class                 (shared)   431      7.9 %
SRAM inputs                                  324        217      4.0 %
Sample input (``u_front.u_input``)           49         217      4.0 %
Ring node, register bank, other units        28         44       0.8 %
Total                                                   5,480    100 %
===========================================  =========  =======  =====

Of the 7,144 hops between flops, 2,702 joined flops on different clock
leaf nets, and 2,162 of those carried hold buffers, against 115 of the
4,442 hops within one leaf. 1,773 of the buffered hops joined the two
gated branches of the correlator, the lane gate and the snapshot gate.
The SRAM inputs needed few buffers because 1.x hangs each macro on a copy
of its nearest leaf buffer, and the sample registers need strings of four
or five because their ports have a minimum input delay of 0.

Attempts
========

Each attempt ran the 2.0 flow (``flow_2_0``) from synthesis to the final
database at four threads, in a few minutes. Slack is the router's own, on
its extraction at the end of the post-route ECO, and the hold count comes
from ``scripts/hold_classes.py`` on the final DEF. The mean is the clock
report's mean register arrival at SS.

1. **The wrapper's ICGx1 on each macro clock pin.** The clock-tree stage
   failed its limit check on 8 pins: the gate drives the macro's 25 fF
   clock pin with a slew of about 287 ps at SS (placement estimate). Each
   SRAM gate is now swapped for its LVT twin ICGx4 before the tree is
   built, which gave 62 ps.
2. **Gates hung at a lead, chains reordered by clock leaf after the tree,
   delay cells allowed for hold.** After the tree 514 hold cells were
   left, but the final database had 3,376, of which 2,604 on the snapshot
   D pins. The lane and the snapshot gate both hang on the root buffer, so
   their branches share only its 25 ps and the 5 % OCV derates each in
   full. The hold path below shows 24 ps of that pessimism at FF on a copy
   from a lane accumulator into its snapshot.

   .. code-block:: text

       125.7 ^ u_back.u_correlator.g_group[0].g_hyp[3].u_lane0.acc_i[5]$_DFF_P_/CLK
       183.6 v u_back.u_correlator._10134_/Y (AO32x1_ASAP7_75t_R)
       153.5 ^ u_back.u_correlator.snapshot[3][5]$_DFF_P_/CLK
        -3.7   clock reconvergence pessimism
         7.6   library hold time

3. **Two lag buffers ahead of the lane gate.** 1,085 hold buffers, but a
   mean of 255.9 ps, 38.5 ps over 1.2's. Every SRAM gate was fed from a
   copy of a BUFx16f placed at its macro, whose input and long wire loaded
   the root buffer's output net, and the whole tree came out about 25 ps
   later. Each gate is now fed from a BUFx6f placed beside the tree buffer
   it copies, so that the long wire is the new buffer's own.
4. **Feed buffers beside the tree, two lag buffers.** 765 hold buffers and
   a mean of 235.1 ps, 2.3 ps inside the 20 ps that a parent's balance
   allows.
5. **One lag buffer.** 1,298 hold buffers and a mean of 228.5 ps, 11.1 ps
   from 1.2's. This is the setting kept, for the margin on the mean.
6. **Pins from the 1.2 database.** The first sign-off run of 2.0 (run 23)
   failed the frozen check on 192 pin places and 138 pin orders, because
   the pin placer ordered the pins anew from the 2.0 netlist. The
   floorplan now places every signal pin from ``flow_2_0/pins.tcl``, which
   ``scripts/pin_table.py`` writes from the 1.2 final DEF. The final
   database then had the pins of 1.2 and 1,039 hold buffers.

The figures of the attempts are given in the next table.

=======  ===========  ===========  ===========  ==========  ========
Attempt  Hold cells   Setup SS     Hold FF      Mean (ps)   Pins
=======  ===========  ===========  ===========  ==========  ========
1.2      5,480        +27.8 (s)    +13.5 (s)    217.4       1.2
2        3,376        +13.8        +15.0        not run     new
3        1,085        +22.0        +15.0        255.9       new
4        765          +24.6        +14.9        235.1       new
5        1,298        +25.3        +14.8        228.5       new
6        1,039        +21.1        +14.7        224.1       1.2
=======  ===========  ===========  ===========  ==========  ========

(s) marks a sign-off figure; the others are the router's.

Not checked
===========

The attempts were judged on the router's extraction; sign-off timing of
the kept layout is that of runs 24 and 26. The databases of attempts 2 to
5 were overwritten by the next attempt and are not kept.
