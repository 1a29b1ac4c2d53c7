..
   ----------------------------------------------------------------------
   15_drc_windows.rst
   DRC of release 1.1 on more window draws
   ----------------------------------------------------------------------

=========================
15 DRC on more windows
=========================

The sign-off command runs the kit's DRC deck on a draw of 58 of the die's
288 windows of about 10 um, and ``--seed`` draws others. For release 1.1 the
drc check ran four more times on the GDS of run 12 (seeds 11 to 14), each
with its own output folder, two at a time on three cores (seeds 11 and 12)
and on four cores (seeds 13 and 14):

.. code-block:: text

   signoff run signoff/adwa_srch_eco.toml --only drc --seed N -j 3 --out build/signoff/drc_seed_N

``scripts/drc_windows.py`` reads the window layouts that each run left in
its ``drc`` folder, places each window on the 24 x 12 grid of the die, and
counts the windows that the runs covered together.

Results
=======

The next table gives each run with its seed. Markers of the rules that
stock blocks break too are counted by the command and not judged.

==============  ========  ===========  ===================  ==========
Run             Windows   Violations   Stock-rule markers   Time
==============  ========  ===========  ===================  ==========
Run 12 default  58        0            59,078               27.7 min
Seed 11         58        0            61,092               31.9 min
Seed 12         58        0            59,756               30.8 min
Seed 13         58        0            59,049               19.3 min
Seed 14         58        0            60,202               20.3 min
==============  ========  ===========  ===================  ==========

Every run ended ``PASS  drc  3 of 3 items passed`` (the GDS equal to the
database in wires and cells, and no marker beyond the stock rules).

Together the five draws covered 141 of the 288 windows (49.0 %), as
``drc_windows.py`` printed:

.. code-block:: text

   drc_windows: 5 runs covered 141 of the die's 288 windows (49.0 %)

Each draw overlaps the others, so four more draws added 83 windows to the
58 of the default one.

Not checked
===========

147 windows (51.0 %) were not checked by any draw. The seeds were chosen by
hand, not to cover the die in full, and the times are those of runs that
shared the machine with other runs. The release run (run 16) ran the drc
check once more on its own rebuilt GDS with the default draw.
