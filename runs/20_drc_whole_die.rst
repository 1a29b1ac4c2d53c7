..
   ----------------------------------------------------------------------
   20_drc_whole_die.rst
   DRC of the 1.2 GDS over many window draws
   ----------------------------------------------------------------------

==========================
20 DRC of the whole die
==========================

The sign-off command's drc check runs the flow's KLayout deck, since the
kit has no sign-off deck of its own. On a die of more than 36 windows of
10 um it reads a fifth of them, 58 of the 288 windows of this die (24 x 12
windows of 9.72 um), and ``--seed`` draws others. Five draws on the 1.1 GDS
covered 141 windows (run 15). This run draws the drc check on the 1.2 GDS
under as many seeds as the time allowed and counts the windows that the
draws read together.

Build
=====

The machine of runs 17 and 21 was replaced, so the 1.2 GDS was built again
from the committed files: ``make signoff THREADS=4 SIGNOFF_FLAGS="-j 6"`` at
commit e0b3215 with an empty build folder. It rebuilt 1.0 and 1.1, each held
to its release's checksum (``911cea46...`` and ``acd5a322...``), ran the 1.2
ECO and ended ``SIGNOFF PASS adwa_srch-eco12: 30 passed`` after 59 min 13 s.
Its final DEF of 1.2 has the checksum ``cea0643b...d589`` of runs 17 and 21,
so the GDS that it streamed is the released layout in cells and wires. The
drc check of that sign-off run is the default draw below; the command
gives its end, 1813 s after the sign-off run started, and not its own
time.

Draws
=====

Each further draw is one run of the drc check alone, with its own output
folder:

.. code-block:: text

   signoff run signoff/adwa_srch_eco12.toml --only drc --seed N -j 3 --out build/signoff/drc12_seed_N

The draws ran three at a time while the sign-off run above used six cores,
and five at a time after it. The first 26 seeds were taken from a list made
before this run, most of them picked by a greedy cover: a drc run stopped
once it has written its window layouts (about three minutes on one core)
shows which windows its seed draws, and ``drc_windows.py --drawn`` reads
such folders. Those probe runs were made on an earlier build of the same
GDS on the replaced machine, and their folders were lost with it, so no
figure below rests on them. The last two seeds, 2001 and 2003, were chosen
in this run from twelve probe runs (seeds 2001 to 2012, two at a time) as
the two that added the most windows to the union of the first 27 draws.

Every draw ended ``PASS  drc  3 of 3 items passed`` (the GDS held to the
database in cells and wires, and no marker beyond the rules that stock
blocks break too). The next table gives each draw in the order in which the
draws finished, the windows that it added and the union after it. The time
is the whole run of the drc check, on a shared machine. Stock-rule markers
are counted by the command and not judged.

========  ========  ===========  ===================  ===  =====  ======
Draw      Started   Time (min)   Stock-rule markers   New  Union  Batch
========  ========  ===========  ===================  ===  =====  ======
default   12:51     30.2 (end)   59,078               58   58     1
18        12:35     22.5         57,026               40   98     1
54        12:36     22.5         58,865               33   131    1
3         12:36     24.4         59,085               20   151    1
10        12:58     25.4         60,697               14   165    2
32        12:59     25.3         59,265               10   175    2
1003      13:00     23.9         57,620               9    184    2
1009      13:24     22.7         56,885               8    192    3
81        13:24     23.1         56,924               7    199    3
85        13:24     23.7         58,695               6    205    3
13        13:25     23.5         59,053               4    209    3
73        13:25     23.9         57,731               4    213    3
56        13:47     23.4         57,565               3    216    4
42        13:47     25.4         59,047               3    219    4
69        13:48     24.2         58,105               3    222    4
64        13:48     24.7         59,275               3    225    4
5         13:49     24.9         59,813               2    227    4
14        14:11     26.4         60,203               2    229    5
20        14:12     25.5         58,924               2    231    5
23        14:13     25.0         58,056               2    233    5
21        14:13     26.0         59,308               2    235    5
101       14:14     25.6         60,332               1    236    5
102       14:37     21.6         60,332               1    237    6
1028      14:39     21.0         58,050               1    238    6
107       14:38     21.6         59,858               1    239    6
111       14:39     22.1         60,925               1    240    6
1044      14:40     21.6         59,675               1    241    6
2003      15:35     25.5         59,833               1    242    7
2001      15:34     25.9         59,616               1    243    7
========  ========  ===========  ===================  ===  =====  ======

Every draw found 0 violations. The union after each of the seven batches was 151, 184,
213, 227, 236, 241 and 243 windows, and ``make drc-windows`` with the draws'
folders in that order printed:

.. code-block:: text

   drc_windows: 29 runs covered 243 of the die's 288 windows (84.4 %)

Windows drawn seldom or never
=============================

Even draws of 58 windows would have reached about 190 windows in five
draws. Five draws on the 1.1 GDS reached 141, and here the draws after the
twentieth added one or two windows each, so the draws are uneven. The map
below counts, for each window, the draws that read it (the 29 draws of this
run, top row first; column 0 is the west edge, where the samples enter).

.. code-block:: text

   drc_windows: draws of each window over 29 runs, top row first
   row    0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15  16  17  18  19  20  21  22  23
    11    0   1   8   5   1   2  14  10  13   8   2   9   6   3  10  14   4   2   0   1   2   0   1   0
    10    3   3  10   4   1   3  10  12  12  13  10  10  13  11  13  14  12   8   1   5  11   8   0   3
     9   10  18  12  10   0   2  12   9   7   8  16  13  12  18  16  14  11  11   1   8  15  12   1   4
     8    1   2  11  13   1   1  11  11   9  12   9   9  11   0   4  10   2   1   2   1  12  13   1   0
     7    0   0   9   7   1   5   9   9  10  10  13  10  10   0   2   4   3   0   1   2   5   4   0   0
     6    1   1  16  10   3  15  14  12  11   9   7  13   9   0   3  13   6   1   1   1   6   4   1   1
     5    1   0   8  11  11  15  12  11   9   1   8  13   6   0   3  13   7   1   0   2   6   2   0   0
     4    0   1   8   8   1   2  12  13   8   1   3   4   3   0   1   3   2   1   0   0   1   2   0   0
     3    1   8  11  10   0   4  12  15  15  11  11  14  10   0   0   9   9   0   0   1   1   2   0   1
     2    1   7   7  12   4   2   8  15  14  12   9  11   9   0   3  15   4   1   2   1   7   1   0   0
     1    0   8  11   8   2   1   3   8  10   8  12   7   9   0   2  16   9   0   2   1  17   2   1   1
     0    1   0   7   1   1   0   0   0   5   2   6   3   8   0   2   1  13   2   0   1  11  10   0   1
   drc_windows: windows by draws: 0 draws 45, 1 draws 50, 2 draws 25, 3 draws 15, 4 draws 11, 5 draws 5, 6 draws 6, 7 draws 9, 8 draws 18, 9 draws 17, 10 draws 18, 11 draws 18, 12 draws 16, 13 draws 14, 14 draws 7, 15 draws 7, 16 draws 4, 17 draws 1, 18 draws 2

The draw follows the logic that a window holds. ``drc_windows.py --def``
places each cell of the final DEF in the window of its centre, counts the
area of the logic cells (taps, fill, decaps and tie cells left out) and
shares each SRAM macro's area over the windows it overlaps:

.. code-block:: text

   drc_windows: draws against logic-cell area over 29 runs
      logic um2 windows never drawn mean draws
            0-1      92          43       0.65
           1-20      60           2       3.52
          20-40      43           0       7.98
          40-60      93           0      11.48

Every window with 20 um2 or more of logic was read, 8.0 and 11.5 times on
average in the two upper classes, while the windows with under 1 um2 of
logic were read less than once on average. Those windows lie on the eight
SRAM macros (the delay-line SRAM in columns 0 and 1, the two window SRAMs
and the reference SRAM in column 4, the four profile SRAMs in columns 13
to 14, 17 to 19 and 22 to 23) and along the edges of the die, where the
rows hold taps, fill and decaps only. The sign-off command's help gives
the number of windows, not how they are drawn. Its source was not read,
and the weighting is inferred from the map alone.

Windows no draw reached
=======================

After 29 draws, 45 windows were read by no draw. ``make drc-windows``
lists them by grid place and die box, with their logic-cell area and macro
share:

.. code-block:: text

   drc_windows: 45 windows not reached
   column  row    x0 um    y0 um    x1 um    y1 um logic um2 macro %
        0    1     0.00     9.72     9.72    19.44      0.00     0.0
        0    4     0.00    38.88     9.72    48.60      0.00    55.6
        0    7     0.00    68.04     9.72    77.76      0.00    55.6
        0   11     0.00   106.92     9.72   116.64      0.00     0.0
        1    0     9.72     0.00    19.44     9.72      0.00     0.0
        1    5     9.72    48.60    19.44    58.32      0.00   100.0
        1    7     9.72    68.04    19.44    77.76      0.00   100.0
        4    3    38.88    29.16    48.60    38.88      0.00    95.6
        4    9    38.88    87.48    48.60    97.20      0.00    95.6
        5    0    48.60     0.00    58.32     9.72      0.07    59.5
        6    0    58.32     0.00    68.04     9.72      0.47     0.0
        7    0    68.04     0.00    77.76     9.72      2.10     0.0
       13    0   126.36     0.00   136.08     9.72      0.00    77.8
       13    1   126.36     9.72   136.08    19.44      0.00   100.0
       13    2   126.36    19.44   136.08    29.16      0.00   100.0
       13    3   126.36    29.16   136.08    38.88      0.00   100.0
       13    4   126.36    38.88   136.08    48.60      0.00   100.0
       13    5   126.36    48.60   136.08    58.32      0.00   100.0
       13    6   126.36    58.32   136.08    68.04      0.00   100.0
       13    7   126.36    68.04   136.08    77.76      0.00   100.0
       13    8   126.36    77.76   136.08    87.48      0.00    86.4
       14    3   136.08    29.16   145.80    38.88      1.09    69.1
       17    1   165.24     9.72   174.96    19.44      0.00   100.0
       17    3   165.24    29.16   174.96    38.88      0.00   100.0
       17    7   165.24    68.04   174.96    77.76      0.00   100.0
       18    0   174.96     0.00   184.68     9.72      0.00    77.8
       18    3   174.96    29.16   184.68    38.88      0.00   100.0
       18    4   174.96    38.88   184.68    48.60      0.00   100.0
       18    5   174.96    48.60   184.68    58.32      0.00   100.0
       18   11   174.96   106.92   184.68   116.64      0.04     0.0
       19    4   184.68    38.88   194.40    48.60      0.00    98.4
       21   11   204.12   106.92   213.84   116.64      0.00     0.0
       22    0   213.84     0.00   223.56     9.72      0.00    77.8
       22    2   213.84    19.44   223.56    29.16      0.00   100.0
       22    3   213.84    29.16   223.56    38.88      0.00   100.0
       22    4   213.84    38.88   223.56    48.60      0.00   100.0
       22    5   213.84    48.60   223.56    58.32      0.00   100.0
       22    7   213.84    68.04   223.56    77.76      0.00   100.0
       22   10   213.84    97.20   223.56   106.92      0.07     0.0
       23    2   223.56    19.44   233.28    29.16      0.00    55.6
       23    4   223.56    38.88   233.28    48.60      0.00    55.6
       23    5   223.56    48.60   233.28    58.32      0.00    55.6
       23    7   223.56    68.04   233.28    77.76      0.00    55.6
       23    8   223.56    77.76   233.28    87.48      0.00    48.0
       23   11   223.56   106.92   233.28   116.64      0.00     0.0

36 of them are covered by SRAM macros over 48 % or more of their area,
and the other nine lie along the west, south and north edges of the die,
one of them a row in from the north edge. None of them holds more than
2.1 um2 of logic cells. In the GDS an SRAM is a placeholder cell with its
outline and pin labels only (Adwa-SRCH integration notes, section 8,
Hand-off views), so the shapes that no deck read in those windows are the
wires and vias over and beside the macros, the taps, fill and decaps of
the rows beside them, and the placeholders.

Not checked
===========

- 45 of the 288 windows (15.6 %) were not read by the drc deck. The
  union does not reach all 288 windows, as the draws of windows that hold
  little or no logic are rare, and a further draw added one window or two.
  The item stays open in the sign-off pending list under a key of the
  project's own (``whole-die-drc``), and the union count stands in. With
  that row in place, ``signoff run signoff/adwa_srch_eco12.toml --release
  -j 6 --out build/signoff/release_pending`` on the same build ended
  ``SIGNOFF PASS adwa_srch-eco12: 30 passed`` after 30 min 18 s. The
  command printed nothing about the row, so the release bars do not see
  it, and the README's list of open items carries it.
- Nothing beyond the drc check's own verdict and figures was judged. The
  window layouts that each draw wrote were read only to place them on the
  grid, and the markers in ``violations.txt`` only through the command's
  count of stock-rule markers.
- The times are those of draws that shared the machine with other draws and
  with the sign-off run; they do not give the time of a draw alone.
