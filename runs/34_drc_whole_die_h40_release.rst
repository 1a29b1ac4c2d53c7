..
   ----------------------------------------------------------------------
   34_drc_whole_die_h40_release.rst
   Whole-die DRC of the derivative's release GDS
   ----------------------------------------------------------------------

=====================================================
34 Whole-die DRC of the ``adwa_srch_h40`` release GDS
=====================================================

Run 33 changed the derivative's layout from routing on, so the windows
that run 32 decided were decided again on the new GDS, the one of the
final DEF with checksum 8bea04c9 that release 3.0 holds. The method is run
32's. The sign-off draw of run 33 and a second sign-off draw with
``--seed 2`` read 109 of the die's 338 windows, and the own stand-in
(``scripts/drc_standin.py``) ran the flow's deck over the other 229,
each grown by a 1 um margin, and its five long-reach rules once over the
whole die. The stand-in read a copy of the GDS and copies of both drc
folders, with ``--top adwa_srch_h40 --die 259.20 129.60 --grid 26 13
--margin 1.0 --threads 6``.

The runs are given in the next table.

==============================  ========  ============================================
Run                             Time      Result
==============================  ========  ============================================
Sign-off draw of run 33, -j 6   852 s     PASS, 0 violations, 72,169 stock markers in
                                          15 rules
Sign-off draw, seed 2, -j 4     555 s     PASS, 0 violations, 73,406 stock markers in
                                          16 rules
Stand-in, two draws, 6 CPUs     797 s     PASS, 229 unread windows, 189,763 markers in
                                          15 rules that the draws report; 0 markers
                                          of the five long-reach rules over the die
==============================  ========  ============================================

The stand-in's closing lines were::

    drc_standin: whole-die deck in 69 s, 0 markers of 5 rules reaching past the margin, 76 markers of those rules in the clips not judged
    drc_standin: PASS, 229 unread windows ran the deck, and their 189763 markers lie in 15 rules that the 2 draws also reported; the 5 rules reaching past the margin ran over the whole die and gave 0 markers

The stand-in leaves the same things unjudged as in run 32: 265,637
markers in the clips' 1 um margins, the inside of the black-box SRAM
macros, and the number of markers in the stock rules that the draws
report. The row ``whole-die-drc`` of ``signoff/pending`` stays, since
the sign-off command still reads only part of the die a draw.
