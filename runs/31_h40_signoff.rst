..
   ----------------------------------------------------------------------
   31_h40_signoff.rst
   Sign-off of the derivative's first pass after the slew ECO
   ----------------------------------------------------------------------

==========================================
31 Sign-off of ``adwa_srch_h40``, first pass
==========================================

Run 30 failed sign-off on the slew of nine pins of the scan-enable tree
(343.8 ps at SS against 320 ps). The derivative's ECO stage now runs
``repair_design`` with a 10 % slew and load margin on the extracted
layout, with the case analysis on ``scan_en`` lifted while it runs. The
func constraints hold ``scan_en`` at 0, and under them the first try of
the repair saw nothing to mend ("Nets repaired 0"), because the constant
hides the tree. With the case lifted it found the two slew violations,
resized one cell and inserted one buffer, as the ECO log shows.

::

    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.

The stages from the ECO on were run again in the work tree at commit
6499a9c, with ``make signoff-h40 THREADS=4 H40_SIGNOFF_FLAGS="--record
-j 6"``. The own checks passed as in run 30, and sign-off of both modes
ended as follows.

::

    PASS  electrical   13 of 13 items passed, 342 s
    PASS  slack        42 of 42 items passed, 351 s
    PASS  ir           2 of 2 items passed, 1288 s
    PASS  drc          3 of 3 items passed, 1991 s
            note: the deck ran on 68 of the die's 338 windows; --seed draws others
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS adwa_srch_h40: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of ``runs/signoff.csv`` under ``adwa_srch_h40`` come from this
run. The next table gives those that moved from run 30, the rest being
equal to run 30's.

==========================  ==============  ==============
Figure                      Run 30          Run 31
==========================  ==============  ==============
Electrical                  FAIL, 9 pins    PASS
Placed cells                47,708          47,709
Cell area                   7,228.8 um2     7,228.8 um2
Setup slack at SS, func     +35.4 ps        +35.4 ps
Hold slack at FF            +14.7 ps        +14.7 ps
IR drop, VDD and VSS        1.20, 1.50 %    1.20, 1.50 %
Power, search window        80.83 mW        80.83 mW
==========================  ==============  ==============

The whole-workload configuration, run after the sign-off on the same
build, gives 56.09 mW at TT over the 240.9 us of the workload, of which
51.80 mW are the macros with the 5 mW each that the IR-drop limit
assumes, against 45.37 mW and 41.39 mW for 2.0 (run 24). The drop is
worst on VDD at REF_EXT_RAM (8.4 mV) and on VSS at WIN0
(10.5 mV). The sign-off DRC draw read 68 of the die's 338 windows with
0 violations and 72,052 markers in 15 stock rules. The rtl check rests 64
of 26,501 compare points on random cycles, all multiplier outputs of the
energy unit. Mutants 13 and 27 survive and are proved equivalent from
reset by ``make mutant-proofs-h40``.

A fresh clone of commit 6499a9c with an empty build folder, running
``make signoff THREADS=4 SIGNOFF_FLAGS="-j 4" H40_SIGNOFF_FLAGS="-j 4"``
in 2 h 8 min, held 1.0, 1.1, 1.2 and 2.0 to their checksums, signed off
2.0 again (SIGNOFF PASS, 29 checks) and rebuilt the same synthesized
netlist and the same final DEF of the derivative (checksum without date
lines a0815e8c1e2fd230). Its sign-off of the derivative passed 27 checks
and ended SIGNOFF FAIL on ``record`` alone, because at that commit
``runs/signoff.csv`` had no rows of ``adwa_srch_h40`` yet. They were
committed with this record, and no fresh clone that holds them has been
signed off since.
