..
   ----------------------------------------------------------------------
   32_drc_whole_die_h40.rst
   Whole-die DRC of the derivative's first pass
   ----------------------------------------------------------------------

===========================================
32 Whole-die DRC of ``adwa_srch_h40``
===========================================

The derivative's die of 259.20 x 129.60 um holds 338 windows of the
sign-off drc check, which reads 68 of them a draw. Run 31's sign-off drew
one set, and the own stand-in (``scripts/drc_standin.py``, the flow's
deck over every window that no draw of the same GDS read, with a 1 um
margin, and its five long-reach rules once over the whole die) decided
the rest. Both ran on the GDS of run 31 (``build/h40/views``), with
``--top adwa_srch_h40 --die 259.20 129.60 --grid 26 13`` given to the
stand-in.

On this die two windows of the draw shared the same largest layer box, a
cell kept whole across the halo of both, so the stand-in first failed
with "68 windows fall on 67 grid cells". ``scripts/drc_windows.py`` now
places such windows by the vote of their clipped layers. The unions of the
2.0 and 1.2 draws stay at 167 and 243 windows.

The runs are given in the next table.

==============================  ========  ============================================
Run                             Time      Result
==============================  ========  ============================================
Sign-off draw of run 31         1,991 s   PASS, 0 violations, 72,052 stock markers
Stand-in, one draw, 6 CPUs      2,256 s   FAIL, LIG.SDT.S.8 with 6 markers in windows
                                          9,10 and 9,12, a rule that draw did not
                                          report
Sign-off draw, seed 2, -j 4     1,141 s   PASS, 0 violations, 73,263 stock markers in
                                          16 rules, LIG.SDT.S.8 among them
Stand-in, two draws, 8 CPUs     1,288 s   PASS, 229 unread windows, 189,746 markers in
                                          15 rules that the draws report; 0 markers
                                          of the five long-reach rules over the die
==============================  ========  ============================================

LIG.SDT.S.8 is a rule that stock blocks break too. All seven draws of the
2.0 GDS report it as a stock marker, in the same place of the north
logic near x = 91 um, y = 102 um, and the second draw of the derivative
reports it too. The first stand-in failed by its own rule, which accepts
only rules that a draw of the same GDS reported. The second passed, with
the two draws reading 109 of the 338 windows.

The stand-in leaves these things unjudged. It does not judge 265,487
markers in the clips' 1 um margins, and it sees only the wiring and grid
above the black-box SRAM macros. It accepts any number of markers in the
stock rules that the draws report, as sign-off does. The sign-off command
still reads only part of the die a draw, so the row ``whole-die-drc``
stays in ``signoff/pending`` for the derivative too.
