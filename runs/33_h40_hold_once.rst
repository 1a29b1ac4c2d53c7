..
   ----------------------------------------------------------------------
   33_h40_hold_once.rst
   Derivative's hold repaired once, on extracted wires
   ----------------------------------------------------------------------

=================================================
33 Hold of ``adwa_srch_h40`` repaired once
=================================================

The first pass of the derivative (run 31) carried 1,137 hold buffers, 556
of them in the correlator against 2.0's 195 for 64 lanes, which is 244
at the derivative's 80. The layout of run 31 was rebuilt at commit
4e03690 with ``make h40-final THREADS=4`` (final DEF checksum without
date lines a0815e8c, as in run 31), and each hold buffer was traced to
the stage that inserted it by its name in the DEF of each stage.

=================================  =======  =========  ======  =======
Stage that inserted the buffer     Tree     Route      ECO     Total
=================================  =======  =========  ======  =======
Correlator                         9        452        95      556
All classes                        252      734        151     1,137
=================================  =======  =========  ======  =======

The route stage repaired hold at 15 ps on global-route estimates. Its log
gives the repair that put in most of the correlator's buffers, nearly all
on the D pins of the snapshot and lane registers::

    [INFO RSZ-0046] Found 148 endpoints with hold violations.
    [INFO RSZ-0132] Resized 94 instances.
    [INFO RSZ-0032] Inserted 672 hold buffers.

The ECO stage then extracted the routed wires, found no end below its
12 ps margin and still inserted 151 hold buffers, because the router's
hold repair also pads ends that meet the margin (the tool notes give
its message). Its extraction had no via resistance and read 10.6 % more
capacitance than sign-off's.

Fix
===

Hold is now repaired once, in the ECO stage. The route stage keeps its
slew and setup repair and no longer repairs hold. The ECO stage extracts
with the kit's via resistances and the rules' own corner, as the
hand-off SPEF is extracted, and repairs hold at 12 ps: the 10 ps that
sign-off keeps for a parent beyond the 10 ps clock uncertainty of the
constraints, and 2 ps for the wires that the ECO route changes. The
stage's wrapper in ``tools/`` turns off the padding of ends that meet
the margin. Only the stages from routing on were run again (commits
ebfd303 and 033e7b3). The ECO log now reads::

    Worst hold slack at the fast corner: 5.59 ps
    [INFO RSZ-0046] Found 16 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11 hold buffers.
    ECO route: 0 violations, 0 antenna nets
    Worst hold slack at the fast corner: 12.16 ps

The same stages with the padding left on inserted 423 hold buffers in
the ECO stage, 287 of them in the correlator, so the aim of 244 would have
been missed by that alone.

The route stage's setup repair on global routes still inserts 62 hold
buffers of its own, where ends miss hold on estimates by up to 9.7 ps,
five of them in the correlator. They were left, because no option of
the repair turns that off.

Results
=======

The next table gives the hold buffers by the class of endpoint that
``make hold-classes-h40`` reports, before and after. The aim was the
correlator at 244 or fewer and every other class no higher than in run
31. Both hold.

=====================  =============  =============
Class                  Run 31         Run 33
=====================  =============  =============
SRAM inputs            125            4
Scan hops              178            114
Correlator             556            21
Sample input           146            96
Register bank          24             6
Ring node              24             16
Result port            4              2
Energy, profile        6              0
Reset sync             1              1
Mixed                  73             65
Total                  1,137          325
=====================  =============  =============

The remaining classes come from the tree stage's repair at 15 ps on
placement estimates (252 buffers, 96 of them on the sample input and 108
on scan hops), which was not changed. Of the 111 input-port buffers, 8
are delay cells, against 60 in run 31 and in 2.0: one of ``rx_valid``,
one of ``tmr_win_start``, two of ``ring_in_data`` and four of
``scan_in``. The integration notes give the hold path of each.

The final DEF (checksum without date lines 8bea04c9) was signed off with
``make signoff-h40 THREADS=4 H40_SIGNOFF_FLAGS="-j 6"`` at commit
033e7b3. The own checks passed, and sign-off ended as follows.

::

    PASS  electrical   13 of 13 items passed, 257 s
    PASS  slack        42 of 42 items passed, 258 s
    PASS  ir           2 of 2 items passed, 794 s
    PASS  drc          3 of 3 items passed, 852 s
            note: the deck ran on 68 of the die's 338 windows; --seed draws others
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS adwa_srch_h40: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures that moved are given in the next table. Slack is at SS in
func for setup, and the worst of both modes at FF for hold.

===========================  ==============  ==============
Figure                       Run 31          Run 33
===========================  ==============  ==============
Placed cells                 47,709          46,897
Cell area                    7,228.8 um2     7,182 um2
Setup slack at SS            +35.4 ps        +35.1 ps
Hold slack at FF, func       +14.7 ps        +11.2 ps
Hold slack at FF, shift      +14.7 ps        +11.2 ps
Wire length                  269,867 um      269,600 um
Power, search window         80.83 mW        80.80 mW
IR drop, VDD and VSS         1.20, 1.50 %    1.20, 1.50 %
===========================  ==============  ==============

The worst hold path at FF, in both modes, runs from
``u_front.u_ref_store.feed_ref[41]`` to a broadcast sign register of
correlator group 2, at +11.2 ps. The ECO stage saw +12.16 ps on its own
extraction, so the two extractions differ by about 1 ps on that path.

Not run: the stages before routing were not run again for this record,
and the repair was tried at no margin other than 12 ps. The sign-off
command still sets aside mutants 20, 21 and 100 by rule.
