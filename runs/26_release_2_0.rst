..
   ----------------------------------------------------------------------
   26_release_2_0.rst
   Release run of 2.0 from a fresh clone
   ----------------------------------------------------------------------

===============
26 Release 2.0
===============

Release 2.0 is commit a12beb5. The release run is ``make signoff THREADS=4
SIGNOFF_FLAGS="--release -j 6"`` on a fresh clone of that commit with an
empty build folder. It rebuilt the 1.0 database from the frozen sources and
the 1.1 and 1.2 databases with their ECOs, and held each final DEF to its
release's checksum. It then synthesized the 2.0 sources, laid them out
with the scripts of ``flow_2_0``, wrote the views, ran the project's own
checks on 2.0, the whole sign-off of ``signoff/adwa_srch_2_0.toml`` with
the release bars, which compare the run's figures with those that run 24
recorded, and the whole-workload goals of
``signoff/adwa_srch_2_0_workload.toml``. CI ran on a second fresh clone
of the same commit beside it, and DRC runs of run 25 for part of the time.

Report
======

The run took 63 min 43 s. ``report.json`` marks the sign-off as a release
run with no check left unrun. The closing lines follow.

.. code-block:: text

   def_checksum: PASS, build/pnr/6_final.def equals the release (911cea46832a0f43)
   def_checksum: PASS, build/eco/pnr/6_final.def equals the release (acd5a3221b7ff7e8)
   def_checksum: PASS, build/eco12/pnr/6_final.def equals the release (cea0643b3cb4c7d5)
   hold_classes: 1039 hold buffers, 1002 endpoints, 38 mixed, 66.981 um2
   compare_liberty: PASS, 2 corners, 2622 timing arcs in both views
   PASS  frozen       4 of 4 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 63 of 22387 compare points rest on 20000 random cycles (...)
   PASS  drc          3 of 3 items passed
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS adwa_srch-2.0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PARTIAL adwa_srch-2.0-workload (not signed off): 4 passed

The lock check is not applicable in a clone that has no locked files
beside it. Run 24 in the work tree passed it.

Figures
=======

The final DEF of 2.0, date lines aside, is ``875e646f...2693``, the same as
in run 24, and every figure of the sign-off report equals run 24's: setup
+27.7 ps at SS, hold +14.4 ps at FF, 64.16 mW over the search window,
45.37 mW over the whole workload with 41.39 mW in the macros, IR drop
1.53 % on VSS, 40,229 placed cells and 1,039 hold buffers. The rtl check
again rested 63 points on random cycles, as in run 24.

CI on the other clone ended "13 passed, 0 failed" in 10 min 23 s.

Not checked
===========

The run did not write the views of 1.0, 1.1 and 1.2, which ``make
signoff-1.0``, ``signoff-1.1`` and ``signoff-1.2`` do. The DRC of the
windows that no draw read is run 25's, on the GDS of run 24's build, whose
final DEF equals this one.
