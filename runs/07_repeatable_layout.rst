..
   ----------------------------------------------------------------------
   07_repeatable_layout.rst
   Repeated layout runs and the cause of the run 05 to 06 step
   ----------------------------------------------------------------------

=======================
07 Repeatable layout
=======================

Runs 05 and 06 differed by 17 ps of setup slack at sign-off, although their
layout inputs differed only in how the frozen core height was written. Two
questions were run down: whether the flow gives the same database twice
from the same commit, and where the two runs parted.

Same commit twice
=================

Two fresh clones of commit 3f1ab73 were built side by side from empty build
folders with ``make final THREADS=4`` (four threads each). The synthesized
netlist and every stage DEF were then compared line by line with
``scripts/compare_builds.py``.

.. code-block:: text

   SAME     synth/adwa_srch.v (258900 and 258900 lines)
   SAME     pnr/1_floorplan.def (91632 and 91632 lines)
   ...
   SAME     pnr/6_1_eco.def (1264438 and 1264438 lines)
   SAME     pnr/6_final.def (1264438 and 1264438 lines)
   compare_builds: PASS: 14 files equal, date lines aside

The flow's slacks after the ECO were equal as well (setup +41.21 ps at SS,
hold +15.32 ps at FF, from the flow's own extraction). No step of synthesis
or layout differed by itself at a fixed thread count. Other thread counts
were not tried, so the README pins the count at four.

Runs 05 and 06 rebuilt
======================

Commits 8017669 (run 05) and 166f4eb (run 06) were rebuilt the same way.
Synthesis gave equal netlists, and the first file that differed was the
floorplan:

.. code-block:: text

   SAME     synth/adwa_srch.v (258900 and 258900 lines)
   DIFFERS  pnr/1_floorplan.def (91632 and 91632 lines)
            first difference at line 39590:
            <     - u_front.u_delay_ram.u_macro fakeram_256x64 + FIXED ( 2160 37344 ) FN ;
            >     - u_front.u_delay_ram.u_macro fakeram_256x64 + FIXED ( 2160 37296 ) FN ;

The delay line is centred on the core height and its origin is rounded to
the 48 nm M4 grid. With a 112.32 um core and a 42 um macro the centred origin
lies at exactly 732.5 grid steps, so ``round()`` was decided by the
floating-point error of the height. Run 05 derived the height from the
netlist and rounded up, and run 06 wrote it as a number and rounded down.
Every later stage followed from the 48 nm shift, and the flow's setup slack
after the ECO was +29.4 ps for the first and +7.8 ps for the second. The
rebuild of 166f4eb was also equal, file for file, to the build from which a
partial sign-off (slack only) gave run 06's figures again (+14.9 ps setup,
+5.7 ps hold at FF).

Fix
===

The floorplan now rounds the delay line's origin down explicitly, which is
where run 06 had it (commit 6e2f8b9). No other rounding in the floorplan
falls on a tie: the window column is rounded up from 80.4 steps of 0.432 um.

==============================  ==============  ==============
Figure                          Run 05 inputs   Run 06 inputs
==============================  ==============  ==============
Delay-line origin, y            37.344 um       37.296 um
Flow setup slack after ECO, SS  +29.4 ps        +7.8 ps
Flow hold slack after ECO, FF   +3.3 ps         +5.7 ps
Sign-off setup slack, SS        +31.9 ps        +14.9 ps
==============================  ==============  ==============

Not checked: repeatability of the sign-off command itself beyond the one
repeated slack run, and of the layout at other thread counts.
