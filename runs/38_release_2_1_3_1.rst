..
   ----------------------------------------------------------------------
   38_release_2_1_3_1.rst
   Release run of 2.1 and 3.1
   ----------------------------------------------------------------------

==============================
38 Release run of 2.1 and 3.1
==============================

Releases 2.1 and 3.1 are the layouts of run 37: the 32-hypothesis design
and the derivative with the STATUS and synchronizer repair. The release
run took a fresh clone of commit 05b675b with an empty build folder and an
empty home folder and ran::

    make signoff THREADS=4 SIGNOFF_FLAGS="--release -j 6"

Make rebuilt 1.0 from synthesis and the 1.1 and 1.2 ECOs on it, held each
final DEF to its checksum, built 2.1 from synthesis to its views, ran its
own checks and its sign-off with the release bars, then built the
derivative, ran its own checks, held its final DEF to the checksum of 3.1,
signed it off with the release bars and ran its whole-workload power. The
checksum lines were these.

::

    def_checksum: PASS, build/pnr/6_final.def equals the release (911cea46832a0f43)
    def_checksum: PASS, build/eco/pnr/6_final.def equals the release (acd5a3221b7ff7e8)
    def_checksum: PASS, build/eco12/pnr/6_final.def equals the release (cea0643b3cb4c7d5)
    def_checksum: PASS, build/r20/pnr/6_final.def equals the release (33fc2c42103e6508)
    def_checksum: PASS, build/h40/pnr/6_final.def equals the release (70e40ea6fe5456cf)

Both sign-offs passed with the release bars, the ``record`` check
included, with the figures of run 37::

    SIGNOFF PASS adwa_srch-2.1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS adwa_srch_h40: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The whole-workload power read 45.40 mW on 2.1 and 56.13 mW on 3.1, within
the goals. The run then ended with an error after 62 min 20 s, on its last
step, the derivative's hold-class limits, which ``signoff/pending`` lists::

    hold_classes: FAIL, classes over their limits: u_search_ctrl 1 over 0
    EXIT 2 after 3740 s

The lock check is not applicable on a clone with no lock folder beside
it. CI on a second fresh clone of the same commit with an empty home
folder ended "21 passed, 0 failed" in 12 min 1 s.
