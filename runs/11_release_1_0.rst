..
   ----------------------------------------------------------------------
   11_release_1_0.rst
   Release run of 1.0 and its hand-off views
   ----------------------------------------------------------------------

===============
11 Release 1.0
===============

Release 1.0 is the layout that run 09 signed off, with the documents and
records that describe it. The release run is ``make signoff THREADS=4
SIGNOFF_FLAGS="--release -j 8"`` on a fresh clone of the release commit
(b9f9b9a) with an empty build folder. It rebuilt synthesis, the layout and the views,
ran the project's own checks, and then the whole sign-off with the release
bars, which compare the run's figures with ``runs/signoff.csv`` of run 09.

Report
======

The run took 39 min 15 s, and ``report.json`` marks it as a release run
with no check left unrun. The sign-off report ends as follows.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed
   SIGNOFF PASS adwa_srch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with those that run 09 wrote,
and found all 16 within their bound. The stage results of the two runs were
compared with ``scripts/compare_builds.py`` and are equal, file for file,
from the synthesized netlist to ``6_final.def``, so every figure of run 09
and of its records holds for the release. The project's own checks printed
these lines.

.. code-block:: text

   Summary SS: setup 142.1 ps over 20 cells (RVT 7 LVT 2 SLVT 11), hold 97.2 ps over 3 cells (RVT 1 LVT 2 SLVT 0)
   Summary FF: setup 515.8 ps over 20 cells (RVT 5 LVT 2 SLVT 13), hold 41.1 ps over 4 cells (RVT 4 LVT 0 SLVT 0)
   READ VIEWS SS: PASS
   READ VIEWS FF: PASS
   READ VIEWS LAYOUT: PASS
   RESET X CHECK PASS: 3410 samples known
   SCAN SHIFT PASS: 9 chains, longest 851 flops, 2818 bits checked
   vt_share: PASS: 44164 cells, SLVT 3326 (7.53 %), LVT 7152 (16.19 %), RVT 33686 (76.27 %), limit 25.00 % SLVT
   utilization: PASS: 53.59 % (cells 5796.18 um2, macros 7724.64 um2, core 224.64 x 112.32 um, expected 53.00 +- 1.00 %)

Hand-off views
==============

``make views`` wrote the views of the next table into ``build/views/``, and
``make views-read`` read each back as a parent would. None is committed.
The sizes are those of run 09, whose views the release run rebuilt.

============================  ===========  ================================================================
View                          Size (bytes) Read back
============================  ===========  ================================================================
``adwa_srch.gds``             80,962,428   KLayout: top cell, outline 233.28 x 116.64 um, 44,164 logic
                                           cells and 8 macros equal to the netlist cell by cell, the three
                                           SRAM masters as abstract cells, a label on every LEF pin
``adwa_srch.lef``             39,518       KLayout script: CLASS BLOCK, SIZE 233.28 BY 116.64 equal to the
                                           GDS outline, 221 signal pins equal to the netlist's ports by name
                                           and direction, VDD and VSS
``adwa_srch_SS.lib``          618,994      OpenSTA with the kit's SS cells, in a parent netlist with BUFx4
                                           drivers and loads: 221 pins, area 27,209.8 um2, setup and hold
                                           through three inputs and three outputs timed
``adwa_srch_FF.lib``          626,415      the same at FF
``adwa_srch.v``               11,355,023   OpenSTA: 44,172 instances linked with the kit's cells and the
                                           SRAM views, 221 ports
``adwa_srch_SS.spef``         39,976,770   OpenSTA, with the netlist and the func SDC: clk setup +23.7 ps,
                                           hold +38.1 ps, no unconstrained endpoint
``adwa_srch_FF.spef``         39,976,770   the same at FF: clk setup +297.1 ps, hold +13.7 ps
``adwa_srch_func.sdc``        141,305      read by plain OpenSTA with the netlist, no warning
``adwa_srch_shift.sdc``       141,422      written in its own session; read in plain OpenSTA during the
                                           script's development, not in the release run
============================  ===========  ================================================================

Each timing model's hold arcs on the inputs count from the block's clock
pin. With 0 ps of input delay, a parent whose clock reaches the block's pin
and its own flops at the same time misses hold on ``res_ready`` (-57.9 ps at
SS) and the samples (-34.1 ps at SS), as the read-back showed. A parent
balanced to the block's insertion delay, as the integration notes require,
launches those inputs about 217 ps later.

Not checked: the model's arcs against the netlist path by path, the pin
places of the LEF against the floorplan script (the floorplan check holds
them on the DEF), and the shift-mode SDC in the release run's read-back.
OpenSTA crashed in ``report_lib_cell`` on the model's clock-tree path arcs,
so the read-back lists the pins and arcs another way. In the shift mode,
plain OpenSTA leaves the registers behind the three clock gates unclocked
(7,744 unconstrained endpoints), because it passes no rising edge through
a clock gate whose test enable is held at 1; the sign-off command times
them.

Weaknesses at release
=====================

Mutants 11 and 27 survive, each argued in run 06 from the RTL to change no
port, without proof. The SRAM paths (among them the worst setup path at
SS), the power and the IR drop rest on typical-only SRAM views. The SRAM
cells of the GDS are placeholders with outline and pin labels.
