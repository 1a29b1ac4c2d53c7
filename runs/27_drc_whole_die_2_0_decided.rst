..
   ----------------------------------------------------------------------
   27_drc_whole_die_2_0_decided.rst
   Whole-die DRC of 2.0 decided by the stand-in
   ----------------------------------------------------------------------

=====================================
27 Whole-die DRC of 2.0, decided
=====================================

Run 25 left the whole-die DRC of release 2.0 undecided, because the
stand-in's long-reach run of the latch-up rule (ACTIVE.LUP.1) on window
9,5 did not finish in 3,600 s. The cause was the merge inside that rule.
The stand-in now runs each rule that reaches past the clip margin once
over the whole die, and with that change it passed on every unread
window of the 2.0 GDS. The sign-off drc check still reads a fifth of the
die a draw, so the row ``whole-die-drc`` of the pending list keeps its
'tool:' reason.

Sign-off draw
=============

The sign-off command is now version 1.6d. Its help on decks still says
that an ASAP7 die of more than 36 windows is checked on a sample of them.
One more draw ran with four cores, beside other work on the machine, and
took 15 min 52 s. Its closing lines follow.

.. code-block:: text

   signoff run signoff/adwa_srch_2_0.toml --only drc --seed 6 --out build/signoff/drc20_retry_6 -j 4
   PASS  drc          3 of 3 items passed, 949 s
           note: the deck ran on 58 of the die's 288 windows; --seed draws others
           note: 60468 markers lie in 15 rules that stock blocks break too, and are not judged

The draw found 0 violations and read 8 windows that none of run 25's six
draws had read, window 9,5 among them. The seven draws together read 167
of the 288 windows. The check still does not read the whole die.

Cause of the time-out
=====================

The deck states the latch-up rule in two lines, one for each device type.
Each line grows the active regions that form a device by 30 um, merges
them, keeps the merged groups that touch no contact of the right type and
shrinks those back by 30 um. The merge is the slow step. In a clip 71.7 um
wide, each 60 um square overlaps nearly all the others, so the merge time
grows with the square of the number of regions. The next table gives the
NMOS line's merge in run 25's long-reach clips, from their deck logs.

==========  ============  =========
Window      NMOS regions  Merge (s)
==========  ============  =========
1,11        4,416         45
11,0        9,375         217
13,11       12,979        510
11,6        18,740        1,070
7,6         20,739        1,307
9,5         23,076        1,634
==========  ============  =========

Window 9,5 itself holds 70 logic cells among 2,929 fill cells, but its
clip, grown by 31 um, reaches into the correlator lanes around it, with
about 13,350 logic cells and 878 tap cells (counted from the 2.0 final
DEF). After the NMOS line, the PMOS line with 25,410 regions was still
merging when the 3,600 s time-out came. In the clips of windows 7,6 and
11,6, which finished, the two lines took 2,725 of 2,953 s and 2,316 of
2,545 s.

Because the rule asks for one contact in each merged group, and not near
each device, its reach is a whole group. The logic of this die forms one
group of each device type. A clip, or a tile with a 31 um border, cuts
that group and can show markers where the whole die has none, and a tile
has the same overlap to merge as a clip. Tiles were therefore not tried.

Fix
===

The stand-in now adds up the distances of each rule line of the deck,
length filters aside, and runs the lines that reach past the 1 um margin
once over the whole die. The run is in flat mode on one CPU, from a deck
that the stand-in writes for it (``whole_die.drc`` in the output folder)
out of the kit deck's own input lines for the layers read, its helper
definitions and the rule lines. The next table lists the rules found.

============  =========  =========================================
Rule          Reach      Layers
============  =========  =========================================
ACTIVE.LUP.1  60 um      active, gate, nselect, pselect, nwell
GATE.AUX.2    1 mm       gate
ACTIVE.AUX.3  1 mm       active
M8.W.5        2 um       M8
M9.W.5        2 um       M9
============  =========  =========================================

In the latch-up lines the 30 um growth is split into steps of 0.25, 0.5,
1, 2, 4, 8 and 14.25 um, and each step merges before the next. A
rectilinear region grown by a and then by b equals the region grown by
a + b, so the union is the same. The written deck stops with an error if
a layer it grows holds a shape that is not rectilinear, and it did so on
a small GDS with a slanted active shape. On the whole die, the 70,659 NMOS
regions were 232 groups after the first step and one group after the
fourth, and the whole deck took 81 s. On run 25's clips of windows 1,11
and 1,1, growth in steps and growth in one step of 30 um gave the same
area and an empty XOR for both device types, before and after the shrink
(``build/drc_lup_probe/equal_probe.drc``). The clips' markers of the five
rules are no longer judged. A marker of the whole-die run counts in the
window of its centre, whether a draw read that window or not, and any
such marker in a rule that no draw reported fails the run.

Each deck run is now pinned to one CPU with taskset, because the kit deck
starts eight threads of its own. With ``--cpus`` (``DRC_STANDIN_CPUS``) a
run uses those CPUs. Otherwise it takes the ``--threads`` least busy CPUs
of its affinity that no other stand-in run holds, with a lock file for
each. Two runs started side by side at two threads each took CPUs 10,11
and 3,9, and each of their deck processes stayed on one CPU of its own
run. Both were stopped after 75 s (``build/drc_standin_pair_a`` and
``_b``).

Runs
====

Every run read the GDS of run 24 (``build/r20/views/adwa_srch.gds``,
SHA-256 7c6bff0c632e9c66), at six threads with a 3,600 s time-out.
Make was given ``-o build/r20/views/adwa_srch.gds`` so that it would not
rebuild the views. The next table lists the runs.

============================  =====  =======  ================================  ========  ================================
Target                        Draws  Windows  Folder                            Time (s)  Result
============================  =====  =======  ================================  ========  ================================
``drc-standin``               7      121      ``build/drc_standin20c``          479       PASS
``drc-standin``               6      129      ``build/drc_standin20d``          673       PASS
``drc-standin-case``          7      121      ``build/drc_standin20c_case``     671       FAIL on M3.S.1, as planted
``drc-standin-latchup-case``  7      none     ``build/drc_standin20c_latchup``  168       FAIL on ACTIVE.LUP.1, as planted
============================  =====  =======  ================================  ========  ================================

The run with the seven draws ended as below.

.. code-block:: text

   drc_standin: 121 windows in 476 s (2447 s of deck runs), 83620 markers in 13 rules,
      96938 markers in the margins not judged (55810 of them in rules no draw reported)
   drc_standin: whole-die deck in 85 s, 0 markers of 5 rules reaching past the margin,
      22 markers of those rules in the clips not judged
   drc_standin: PASS, 121 unread windows ran the deck, and their 83620 markers lie in 13 rules
      that the 7 draws also reported; the 5 rules reaching past the margin ran over the whole
      die and gave 0 markers

The 121 windows are mostly on SRAM macros or with little logic, as the
next table shows by the logic-cell area and macro share that ``make
drc-windows`` reports for the 2.0 final DEF.

===============================  =======  =======
Window content                   Windows  Markers
===============================  =======  =======
macros over half the window      73       44,473
logic under 1 um2                16       9,747
logic of 1 to 20 um2             24       21,763
logic of 20 um2 or more          8        7,637
===============================  =======  =======

Every marker in these windows is in one of the 22 rules that the draws
report, and the five long-reach rules have no marker anywhere on the
die. The run with run 25's six draws decided the same 129 windows that
run 25 had run. Its window runs gave 91,114 markers in 15 rules, which
are the second run of run 25 less its two latch-up markers of window 9,5.
The next table compares the two.

=============================  ==============================  ===================
Item                           Run 25, second run              Run 27, six draws
=============================  ==============================  ===================
Latch-up rule judged           in 10 clips grown by 31 um      once over the die
Time of that judgement         173 to 2,961 s a clip           120 s
Window deck runs               4,069 s                         3,445 s
Stand-in wall time             4,225 s at 8 CPUs               673 s at 6 CPUs
Markers judged                 91,116 in 16 rules              91,114 in 15 rules
Result                         FAIL, window 9,5 timed out      PASS
=============================  ==============================  ===================

Bad inputs
==========

``make drc-standin-case DRC_PLANT="9 0"`` drew two M3 shapes 12 nm apart
in the unread window 9,0 of a copy, and the run ended as below, so the
target passed.

.. code-block:: text

   drc_standin: planted two M3 shapes 12 nm apart at (92.23,4.75;92.322,5.15) in window 9,0
   drc_standin: FAIL, M3.S.1 has 1 markers (windows 9,0) and no sign-off draw of this GDS reported it

The new target ``make drc-standin-latchup-case`` removes all 3,848 tap
cells from a copy and runs the whole-die deck alone, with
``--long-reach-only``, which always fails because no window is run. A
copy with the taps of one region removed would still pass, since the
rest of its group has contacts. The run ended as below, so the target
passed.

.. code-block:: text

   drc_standin: FAIL, the window runs were left out (--long-reach-only), so the unread windows are not judged
   drc_standin: FAIL, ACTIVE.LUP.1 has 2 markers over the whole die (windows 12,5), covering 88 of
      the unread windows, and no sign-off draw of this GDS reported it

Not checked
===========

The SRAM macros are black boxes in the GDS, so inside them the deck checks
only the router's wiring and the grid above them, as sign-off does.
Markers of the rules that the draws report are accepted in any number.
The 96,938 markers in the 1 um margins of the seven-draw run were not
judged, as in run 25, because the clip edges make false ones there.
The deck's latch-up lines were not run unchanged over the whole die,
since their merge would take hours.

Read per device, as its description states it, the latch-up rule holds
as well. A probe over the whole die (``build/drc_lup_probe/probe.py``)
found none of the 70,659 NMOS and 77,852 PMOS regions more than 30 um
from a contact of its type. The stand-in does not make that check,
because it is stricter than the deck that sign-off runs. The 1.2 GDS was
not run again with the changed stand-in. After the runs above, the
whole-die deck was moved to run in the output folder rather than in the
GDS's folder, and only the latch-up case ran again after that change.
