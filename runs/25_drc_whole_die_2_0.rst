..
   ----------------------------------------------------------------------
   25_drc_whole_die_2_0.rst
   Sign-off DRC draws of 2.0 and the stand-in
   ----------------------------------------------------------------------

===============================
25 DRC of the whole 2.0 die
===============================

The sign-off drc check reads 58 of the die's 288 windows a draw. Release
2.0 keeps the row ``whole-die-drc`` of the pending list, and the own
stand-in, ``scripts/drc_standin.py``, checks the windows that no draw of
the same GDS read. It runs the flow's ASAP7 deck, the deck that sign-off's
drc runs too (the same 258 rules, run deep where sign-off runs it flat),
from where it lies on each such window grown by a 1 um margin. A marker
counts in the window that holds its centre. The run fails on any rule with
markers in those windows that no draw of the same GDS reported, on a deck
run that does not finish and on a marker database it cannot read.

Draws
=====

The draws are of the GDS of run 24's build (``build/r20/views``), whose
final DEF equals that of the release run. Besides run 24's own draw, five
more ran with ``signoff run signoff/adwa_srch_2_0.toml --only drc --seed N
-j 2 --out build/signoff/drc20_seed_N``, three and then two at a time
beside run 24 and run 26. Every draw ended PASS with 0 violations. The
next table gives them in the order they were taken into the union.

===========  ========  ==========  ===========  =====  =====
Draw         Time (s)  Violations  Stock marks  New    Union
===========  ========  ==========  ===========  =====  =====
run 24       1,660     0           60,674       58     58
seed 1       2,095     0           59,547       40     98
seed 2       1,962     0           58,520       24     122
seed 3       2,061     0           59,090       20     142
seed 4       2,178     0           60,113       4      146
seed 5       2,101     0           60,503       13     159
===========  ========  ==========  ===========  =====  =====

The six draws read 159 of the 288 windows and reported 22 of the deck's
rules, all stock markers. ``make drc-windows`` lists the 129 windows that
none read.

Stand-in
========

The first run of the stand-in on the 129 unread windows, ``make
drc-standin`` with four CPUs and the script's time-out of 1,800 s a deck
run, took 83 minutes beside the release run and the bad case below. Its
window runs found 91,120 markers in 16 rules, every one of them reported by
the draws but ACTIVE.LUP.1, the latch-up rule, with 20 markers in 10
windows. That rule looks 30 um around for a substrate contact, so in a clip
with a 1 um margin the nearest taps can lie outside. The script's long-reach
pass then ran the deck again on each of the 10 windows, in a clip grown by
31 um that holds only the five layers the rule reads. Seven of them showed
no latch-up marker, in 317 to 1,275 s each. The runs of windows 7,6, 9,5
and 11,6 hit the time-out, so the run ended FAIL, as below.

.. code-block:: text

   drc_standin: 129 windows in 4969 s (7463 s of deck runs), 91120 markers in 16 rules,
      108482 markers in the margins not judged (64871 of them in rules no draw reported)
   drc_standin: FAIL, window 7,6 ACTIVE.LUP.1 run with a 30 um reach did not finish (...)
   drc_standin: FAIL, window 9,5 ACTIVE.LUP.1 run with a 30 um reach did not finish (...)
   drc_standin: FAIL, window 11,6 ACTIVE.LUP.1 run with a 30 um reach did not finish (...)
   drc_standin: FAIL, ACTIVE.LUP.1 has 6 markers (windows 7,6 9,5 11,6) and no sign-off
      draw of this GDS reported it

The time-out is now 3,600 s (``DRC_STANDIN_TIMEOUT``), and the stand-in ran
again with eight CPUs, as ``make drc-standin DRC_STANDIN_THREADS=8`` runs
it, into ``build/drc_standin20b``.

The second run ended FAIL after 70 minutes. Its window runs took about 10
minutes, and 9 of the 10 long-reach runs ended with no latch-up marker, in
173 to 2,961 s. The run of window 9,5 hit the 3,600 s time-out, so the
stand-in has no verdict on the latch-up rule there, and the whole-die DRC
of 2.0 stays open. The closing lines follow.

.. code-block:: text

   drc_standin: 129 windows in 4225 s (4069 s of deck runs), 91116 markers in 16 rules,
      108482 markers in the margins not judged (64871 of them in rules no draw reported)
   drc_standin: FAIL, window 9,5 ACTIVE.LUP.1 run with a 30 um reach did not finish (...)
   drc_standin: FAIL, ACTIVE.LUP.1 has 2 markers (windows 9,5) and no sign-off draw of
      this GDS reported it

The markers of the windows by rule, from the first run after its
long-reach pass, are given in the next table beside the draws' counts of
the same rules.

================  =======  =======  ========
Rule              Markers  Windows  In draws
================  =======  =======  ========
V7.M8.AUX.2       53,087   119      201,118
V4.M5.AUX.2       23,881   129      105,225
V2.M3.AUX.2       5,723    60       50,064
V5.M6.AUX.2       4,389    129      32,091
V6.M7.AUX.2       2,217    119      8,308
M1.S.2            806      44       18,969
LIG.S.4-5         796      43       19,044
M4.S.5            92       23       3,420
M5.S.5            41       13       556
LIG.LISD.S.7      32       4        628
GATE.S.1          22       1        660
V0.S.1            14       8        198
M4.S.3            8        4        1,939
ACTIVE.LUP.1      6        3        0
V1.S.4            4        1        54
LIG.SDT.S.8       2        1        20
================  =======  =======  ========

Bad input
=========

``make drc-standin-case DRC_PLANT="9 0"`` ran the stand-in on a copy of the
same GDS with two M3 shapes 12 nm apart, where M3.S.1 asks for 18 nm,
drawn in the unread window 9,0. It ran beside the first run above, with the
same settings, and ended as below, so the target passed.

.. code-block:: text

   drc_standin: planted two M3 shapes 12 nm apart at (92.23,4.75;92.322,5.15) in window 9,0
   drc_standin: 129 windows in 5196 s (9396 s of deck runs), 91121 markers in 17 rules, ...
   drc_standin: FAIL, M3.S.1 has 1 markers (windows 9,0) and no sign-off draw of this GDS reported it

Its long-reach runs of windows 7,6, 9,5 and 11,6 hit the time-out too, and
it listed those as failures as well. The run shows the planted error
caught, not a clean pass of the other windows.

Not checked
===========

The SRAM macros are black boxes in the GDS, so inside them the deck
checks only the router's wiring and the grid above them, as sign-off
does. Markers of the rules that the draws report are accepted in any
number, in the stand-in as in sign-off. The 1.2 GDS was read by the
stand-in before its long-reach pass existed. That run found no marker of a
rule outside the draws' in its 45 windows, so the pass had nothing to
judge there.
