..
   ----------------------------------------------------------------------
   36_release_3_0.rst
   Release run of 3.0, the derivative beside 2.0
   ----------------------------------------------------------------------

=====================================
36 Release run of 3.0
=====================================

Release 3.0 is the 40-hypothesis derivative ``adwa_srch_h40`` with its
hold repaired once (run 33), released beside release 2.0, which stays the
32-hypothesis product. The release run took a fresh clone of commit
02dab05 with an empty build folder and an empty home folder and ran::

    make signoff THREADS=4 SIGNOFF_FLAGS="--release -j 6"

It ended with exit 0 after 55 min 2 s. Make rebuilt 1.0 from synthesis and
the 1.1 and 1.2 ECOs on it, held each final DEF to its checksum, built 2.0
from synthesis to its views, ran its own checks and its sign-off with the
release bars, then built the derivative from synthesis to its views with
the scripts of ``flow_h40`` and the unchanged ones of ``flow_2_0``, ran its
own checks, held its final DEF to the new checksum of 3.0 and signed it
off with the release bars. The checksum lines were these.

::

    def_checksum: PASS, build/pnr/6_final.def equals the release (911cea46832a0f43)
    def_checksum: PASS, build/eco/pnr/6_final.def equals the release (acd5a3221b7ff7e8)
    def_checksum: PASS, build/eco12/pnr/6_final.def equals the release (cea0643b3cb4c7d5)
    def_checksum: PASS, build/r20/pnr/6_final.def equals the release (875e646fea25584c)
    def_checksum: PASS, build/h40/pnr/6_final.def equals the release (8bea04c944ad6c32)

The derivative's final DEF of this clone, built with the eight shared
scripts taken from ``flow_2_0``, equals that of run 33, which was built
while ``flow_h40`` still held its own copies of them.

Both sign-offs passed with the release bars, the ``record`` check
included.

::

    SIGNOFF PASS adwa_srch-2.0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  slack        42 of 42 items passed, 129 s
    PASS  drc          3 of 3 items passed, 904 s
            note: the deck ran on 68 of the die's 338 windows; --seed draws others
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS adwa_srch_h40: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable on a clone that has no copy of the
specification's locked files beside it, so nothing was compared there. In
the work tree it passed (run 33 for the derivative). The
derivative's draw read the same 68 windows as run 33's, with the same
72,169 stock markers, and run 34 decided the other windows of this GDS.

The own checks of both designs passed. Those of the derivative gave the
lines below.

::

    RESET X CHECK PASS: 3410 samples known
    SCAN SHIFT PASS: 9 chains, longest 1011 flops, 2940 bits checked
    vt_share: PASS: 46897 cells, SLVT 3676 (7.84 %), LVT 8409 (17.93 %), RVT 34812 (74.23 %), limit 25.00 % SLVT
    hold_classes: 325 hold buffers, 626 endpoints, 65 mixed, 23.459 um2
    compare_liberty: PASS, 2 corners, 2622 timing arcs in both views
    Summary SS: setup 151.8 ps over 21 cells (RVT 6 LVT 1 SLVT 14), hold 91.7 ps over 3 cells (RVT 3 LVT 0 SLVT 0)
    Summary FF: setup 531.1 ps over 21 cells (RVT 6 LVT 1 SLVT 14), hold 36.7 ps over 3 cells (RVT 3 LVT 0 SLVT 0)

The figures of both sign-offs equal those in ``runs/signoff.csv``. The
next table gives the main ones.

=============================  ==============  ==============
Figure                         2.0             3.0 (h40)
=============================  ==============  ==============
Setup slack at SS              +27.7 ps        +35.1 ps
Hold slack at FF, both modes   +14.4 ps        +11.2 ps
Cell area                      6,102 um2       7,182 um2
Power, search window           64.16 mW        80.80 mW
Power, whole workload          45.37 mW        56.09 mW
Synthesized cells              37,641          44,861
=============================  ==============  ==============

Not run in this run: the whole-die DRC stand-in (run 34 ran it on the
same GDS), the mutant answers of the mutant record and CI, which run in
``make check``. No thread count other than four was tried.
