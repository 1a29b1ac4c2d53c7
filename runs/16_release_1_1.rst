..
   ----------------------------------------------------------------------
   16_release_1_1.rst
   Release run of 1.1 from a fresh clone
   ----------------------------------------------------------------------

===============
16 Release 1.1
===============

Release 1.1 is commit 2d4de12. The release run is ``make signoff THREADS=4
SIGNOFF_FLAGS="--release -j 8"`` on a fresh clone of that commit with an
empty build folder. It rebuilt the 1.0 database from the frozen sources,
held its final DEF to the release checksum, ran the ECO, wrote the views,
ran the project's own checks on 1.1 and then the whole sign-off of the
ECO's configuration with the release bars, which compare the run's figures
with those that run 12 recorded.

Report
======

The run took 46 min 41 s, and ``report.json`` marks it as a release run with
no check left unrun. The sign-off report ends as follows (notes left out).

.. code-block:: text

   PASS  lock         1 of 1 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  design       14 of 14 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    7 of 7 items passed
   PASS  frozen       5 of 5 items passed
   PASS  macros       15 of 15 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed
   SIGNOFF PASS adwa_srch-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The final DEF of the ECO (date lines aside) has the checksum
``acd5a322...67be`` in this run and in run 12, so the layout is the one that
run 12 signed off and every figure of run 12 holds for the release. The
project's own checks printed these lines.

.. code-block:: text

   def_checksum: PASS, build/pnr/6_final.def equals the release (911cea46832a0f43)
   eco-eq-case: the ECO netlist differs from the 1.0 RTL, as it must
   RESET X CHECK PASS: 3410 samples known
   SCAN SHIFT PASS: 9 chains, longest 851 flops, 2813 bits checked
   vt_share: PASS: 44569 cells, SLVT 3326 (7.46 %), LVT 7152 (16.05 %), RVT 34091 (76.49 %), limit 25.00 % SLVT
   PASS  chains         9 chains of 850, 851, 851, 851, 851, 851, 851, 851, 343 flops (48 unused spare flops excepted)
   PASS  dead_cells     every logic cell drives a load (288 unused spare cells excepted)
   Summary SS: setup 142.1 ps over 20 cells (RVT 7 LVT 2 SLVT 11), hold 97.2 ps over 3 cells (RVT 1 LVT 2 SLVT 0)
   Summary FF: setup 515.8 ps over 20 cells (RVT 5 LVT 2 SLVT 13), hold 41.1 ps over 4 cells (RVT 4 LVT 0 SLVT 0)
   READ VIEWS SS func: PASS
   READ VIEWS FF func: PASS
   READ VIEWS SS shift: PASS
   READ VIEWS FF shift: PASS
   READ VIEWS LAYOUT: PASS
   WORST PATHS func SS: setup 23.5 ps ... hold 38.0 ps ...
   WORST PATHS func FF: setup 292.1 ps ... hold 13.7 ps ...
   WORST PATHS shift SS: setup 558.1 ps ... hold 38.0 ps ...
   WORST PATHS shift FF: setup 789.5 ps ... hold 13.7 ps ...

The clock report of this run equals that of run 12 but for one line, the
offset of ``u_profile_ram1``'s clock pin from the register mean, which
reads +10.8 ps here and +10.7 ps in run 12 from an equal layout. The cause
of that last-digit step was not traced.

The worst-path tables are read in OpenSTA from the views, with the SPEF of
the flow's own extraction, while the sign-off command extracts the layout
itself. Their setup figure at SS is therefore +23.5 ps against the
command's +27.8 ps, and their hold figures agree with it. The cause of the
4.3 ps step was not traced.

Views
=====

The views of 1.1 were written into ``build/eco/views`` and read back as
above. Their sizes in this run are given below.

================== ============ ==================================================
View               Bytes        Read back by
================== ============ ==================================================
GDS                81,105,234   KLayout, against the LEF and the netlist
LEF                39,518       KLayout
Liberty, SS        618,895      OpenSTA, inside a small parent netlist
Liberty, FF        626,402      OpenSTA, inside a small parent netlist
Netlist            11,401,025   OpenSTA, with the SPEF and both SDC views
SPEF, SS and FF    40,160,523   OpenSTA
SDC, func          141,547      OpenSTA, 0 unclocked registers
SDC, shift         150,397      OpenSTA, 0 unclocked registers
================== ============ ==================================================

Not checked
===========

The SRAM paths, power and IR drop rest on the typical-only SRAM views and
remain estimates. The drc check of this run used the default draw of 58
windows; run 15 gives the coverage of five draws. Mutants 11 and 27 of 1.0
(12 and 27 in this draw) count as survivors in this run, as in 1.0; run 13
proves on the 1.0 RTL that neither changes an output from reset.
