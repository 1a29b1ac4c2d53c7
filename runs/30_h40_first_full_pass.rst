..
   ----------------------------------------------------------------------
   30_h40_first_full_pass.rst
   First full layout pass and sign-off of the derivative
   ----------------------------------------------------------------------

=================================================
30 First full pass of ``adwa_srch_h40``
=================================================

The derivative's layout of run 29 was taken through routing, the
post-route ECO, finishing and its views at four threads (commit 0ca6297,
``make h40-views``), and signed off with ``make signoff-h40
H40_SIGNOFF_FLAGS="--record -j 6"``, which first runs the own checks. The
own checks passed: the final netlist is equal to the derivative's RTL,
the floorplan check passed its 13 items, the pins equal 2.0's mapped onto
the new die, the SLVT share is 7.71 %, and the view read-back, the
loop-path and the worst-path tables ran at SS and FF in both modes.

Sign-off in both modes ended SIGNOFF FAIL with 27 checks passed and one
failed, electrical. Nine input pins of the scan-enable tree, all driven by
one INVx1 (``rebuffer130``) that feeds eight inverters of the tree, see a
slew of 343.8 ps at SS against the 320 ps limit, in func and in shift.
The following lines are from the sign-off log.

::

    FAIL  electrical   11 of 13 items passed, 456 s
            fail slew/func/SS: 9 pins over; worst rebuffer138/A 0.3438 ns (at most 0.32), rebuffer131/A 0.3437 ns (at most 0.32)
            fail slew/shift/SS: 9 pins over; worst rebuffer138/A 0.3438 ns (at most 0.32), rebuffer131/A 0.3437 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 460 s
    PASS  ir           2 of 2 items passed, 1367 s
    SIGNOFF FAIL adwa_srch_h40 (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

No stage after the clock tree repairs slew on extracted wires, and the
post-route ECO repaired only setup and hold. The ECO stage of the
derivative now runs ``repair_design`` with a 10 % slew and load margin
on the extracted layout before its timing repair (run 31). The whole-
workload configuration did not run, because make stopped at the failure.

Figures
=======

The next table gives the figures of this pass beside those of 2.0 (run 24).
Slack is at SS in func unless marked, power is at TT over the search
window, and the clock figures come from the own clock report at SS.

=====================================  ==============  ==============
Figure                                 2.0 (run 24)    h40 (run 30)
=====================================  ==============  ==============
Cells at synthesis (sign-off's count)  37,641          44,861
Placed cells                           40,229          47,708
Cell area                              6,102 um2       7,228.8 um2
Die                                    233.28 x        259.20 x
                                       116.64 um       129.60 um
Setup slack                            +27.7 ps        +35.4 ps
Hold slack at FF                       +14.4 ps        +14.7 ps
Hold buffers                           1,039           1,137
SLVT share                             10.23 %         7.71 %
Insertion mean, registers              224.1 ps        253.2 ps
Insertion latest, any sink             262.0 ps        297.5 ps
Register-only skew                     29.0 ps         33.4 ps
Macro leads on own drivers             45.8 to 76.9 ps 66.1 to 93.8 ps
IR drop, worst rail                    1.53 %          1.50 %
Power, search window                   64.16 mW        80.83 mW
Of it, macros                          47.04 mW        60.11 mW
Candidate-list loop, SS setup          +157.2 ps       +152.4 ps
Candidate-list loop, FF hold           +42.3 ps        +36.8 ps
Sign-off DRC draw                      0 violations    0 violations
=====================================  ==============  ==============

The next table gives the hold buffers by class beside 2.0's.

======================  ======  ======
Class                   2.0     h40
======================  ======  ======
SRAM inputs             401     125
Scan hops               210     178
Correlator              195     556
Sample input            149     146
Register bank, ring     32      48
Other units             14      11
Reaching several        38      73
Total                   1,039   1,137
======================  ======  ======

The SRAM clock root gave every macro a lead of 64.0 to 90.3 ps on its
earliest driver, and the SRAM inputs carry 125 hold cells (DLY 50, REF 54,
REFX 15, WIN0 6) against 401 in 2.0. The correlator carries 556 against
195, and the growth is almost all on the snapshot inputs, as the next
table shows (counted by ``scripts/hold_classes.py`` on both final DEFs).

=====================  =====================  =====================
Correlator endpoints   2.0, pins / buffers    h40, pins / buffers
=====================  =====================  =====================
Snapshot D             74 / 75                433 / 439
Broadcast signs D      62 / 106               66 / 94
Broadcast sample D     20 / 14                22 / 23
Total                  156 / 195              521 / 556
=====================  =====================  =====================

Most snapshot paths start at a lane accumulator on the lane gate's branch
and end on the snapshot gate's branch, which arrives about 10 ps earlier.
Their hold loss at FF comes from the 5 % derate on the two branches,
which share only the port net and the root buffer, and the larger tree
widens it: late capture less early launch is 15.9 to 19.4 ps against
12.5 to 13.6 ps in 2.0. The 2,880 lane-to-snapshot and shift paths have
nearly equal data delays of about 65 ps at FF, so a few picoseconds move
many of them into the repair margin. 365 of the 439 snapshot buffers went
in at the route stage's hold repair (15 ps margin on global-route
estimates), and at sign-off's extraction those paths would keep at least
17.1 ps of hold at FF without them (mean 31.7 ps), an estimate from path
arrivals that was not timed again with the buffers removed. The SRAM
clock root adds 5.5 to 6.8 ps on the port's net, which launch and capture
share, so it is no cause. Why the route-stage repair padded 365 pins where
the rebuilt estimate shows only 12 under 15 ps was not traced, since the
design and setup repair ahead of it were not replayed.

The rtl check rests 64 of 26,501 compare points on random cycles, all in
the energy unit's multiplier outputs (``cross_term``), as in 2.0. The
mutants check passed with 28 of 30 (13 and 27 survive, both proved
equivalent by ``make mutant-proofs-h40``), coverage is 99.21 % of lines
and 99.08 % of branches, and the bench passed its twelve runs.

Not run: the whole-workload power (run 31 gives it), and the own DRC
stand-in on the derivative's GDS.
