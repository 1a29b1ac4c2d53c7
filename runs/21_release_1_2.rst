..
   ----------------------------------------------------------------------
   21_release_1_2.rst
   Release run of 1.2 from a fresh clone
   ----------------------------------------------------------------------

===============
21 Release 1.2
===============

Release 1.2 is commit 04a2fd1. The release run is ``make signoff THREADS=4
SIGNOFF_FLAGS="--release -j 6"`` on a fresh clone of that commit with an
empty build folder. It rebuilt the 1.0 database from the frozen sources and
held its final DEF to the 1.0 checksum, ran the 1.1 ECO and held its final
DEF to the 1.1 checksum, ran the metal-only ECO of 1.2, wrote the views, ran
the project's own checks on 1.2 and then the whole sign-off of the 1.2
configuration with the release bars, which compare the run's figures with
those that run 17 recorded. Three DRC draws of run 20 shared the machine
with it.

Report
======

The run took 62 min 52 s, and ``report.json`` marks it as a release run with
no check left unrun. The sign-off report ends as follows (notes left out).

.. code-block:: text

   PASS  lock         1 of 1 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    7 of 7 items passed
   PASS  frozen       9 of 9 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   SIGNOFF PASS adwa_srch-eco12: 30 passed; not applicable: antenna, rebuilt, levels, faults

The final DEF of 1.2 (date lines aside) has the checksum
``cea0643b...d589`` in this run and in the build of run 17, so the layout is
the one that run 17 signed off and every figure of run 17 holds for the
release. The GDS of the two builds differs only in the date fields of its
records, and the SPEF views are equal, date line aside. The project's own
checks printed these lines.

.. code-block:: text

   def_checksum: PASS, build/pnr/6_final.def equals the release (911cea46832a0f43)
   def_checksum: PASS, build/eco/pnr/6_final.def equals the release (acd5a3221b7ff7e8)
   Verdict: EQUIVALENT (exit 0): ... mode replace ...
   eco12-eq-case: the 1.2 netlist differs from the 1.1 RTL, as it must
   RESET X CHECK PASS: 3410 samples known
   SCAN SHIFT PASS: 9 chains, longest 852 flops, 2819 bits checked
   vt_share: PASS: 44569 cells, SLVT 3326 (7.46 %), LVT 7152 (16.05 %), RVT 34091 (76.49 %), limit 25.00 % SLVT
   PASS  chains         9 chains of 851, 851, 851, 852, 851, 851, 851, 851, 344 flops (45 unused spare flops excepted)
   PASS  dead_cells     every logic cell drives a load (271 unused spare cells excepted)
   layer_changes: PASS, M8 M9 V7 V8 unchanged
   Summary SS: setup 149.7 ps over 20 cells (RVT 7 LVT 2 SLVT 11), hold 95.6 ps over 3 cells (RVT 1 LVT 2 SLVT 0)
   Summary FF: setup 519.4 ps over 20 cells (RVT 5 LVT 2 SLVT 13), hold 40.3 ps over 4 cells (RVT 4 LVT 0 SLVT 0)
   READ VIEWS SS func: PASS
   READ VIEWS FF func: PASS
   READ VIEWS SS shift: PASS
   READ VIEWS FF shift: PASS
   READ VIEWS LAYOUT: PASS
   WORST PATHS func SS: setup 27.8 ps ..., hold 37.3 ps ...
   WORST PATHS func FF: setup 293.4 ps ..., hold 13.5 ps ...

The own worst-path tables now equal sign-off's slacks to 0.1 ps, because the
SPEF views are extracted as sign-off extracts them (run 18).

Notes
=====

The sign-off command's rtl check rested 61 of 22,379 compare points on
random cycles in this run against 156 in run 17, on the same netlist. The
difference was not traced. Its mutation run kept mutants 12 and 27 of its
draw as survivors, the known mutants 11 and 27, which the own proofs show
to change no output from reset (CI runs them on the 1.2 RTL). The drc check
of this run covered the default draw of 58 windows; run 20 gives the
coverage of the whole die. The run's 30 checks and their figures are those
of run 17, so ``runs/signoff.csv`` is unchanged.
