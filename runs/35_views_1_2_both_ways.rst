..
   ----------------------------------------------------------------------
   35_views_1_2_both_ways.rst
   Liberty views of 1.2 written before and after its SPEF
   ----------------------------------------------------------------------

========================================
35 Timing views of 1.2 built both ways
========================================

At commit 04a2fd1, release 1.2, the rules of the 1.2 Liberty views depend
on the final DEF, the view script and the ``func`` constraints, but not on
the hand-off SPEF. The view script reads whatever SPEF lies in
``build/eco12/views``. The finish stage writes the router's own extraction
there, and the SPEF rule later writes the hand-off extraction over it, so
the file that a view reads depends on the order that make chose. Later
commits make the Liberty rules wait for the hand-off SPEF (run 28). In
this run the 1.2 views were built at 04a2fd1 as shipped and again with the
Liberty views written after the hand-off SPEF, and the two sets were
compared.

Builds
======

A worktree of commit 04a2fd1 with an empty build folder of its own rebuilt
1.0 from synthesis, the 1.1 ECO and the 1.2 ECO in 1 min 32 s at four
threads. Commit 04a2fd1 has no checksum of 1.2, so the 1.2 final DEF was
held by hand to ``eco/release_1_2.sha256`` of the current tree. The three
checks printed these lines.

.. code-block:: text

   def_checksum: PASS, build/pnr/6_final.def equals the release (911cea46832a0f43)
   def_checksum: PASS, build/eco/pnr/6_final.def equals the release (acd5a3221b7ff7e8)
   def_checksum: PASS, build/eco12/pnr/6_final.def equals the release (cea0643b3cb4c7d5)

The views were then written with ``make eco12-views``. The build was
split after the final stage only to save a copy of the router's SPEF
before the SPEF rule replaced it, and ``make -n`` gives the view rules the
same order with and without the split::

    make eco12-final THREADS=4
    cp build/eco12/views/adwa_srch_SS.spef build/eco12/views/adwa_srch_FF.spef ../router_spef/
    make eco12-views THREADS=4

For the second build, called waited below, a copy of the same tree got a
new empty build folder and one added line in its Makefile, after the
``eco12-views`` target. The
worktree itself was not changed. The whole chain was rebuilt with the same
command, ``make eco12-views THREADS=4``, in 2 min 24 s.

.. code-block:: make

   $(addprefix $(ECO12_VIEW_DIR)/$(TOP),_SS.lib _FF.lib): $(ECO12_DIR)/spef.done

``scripts/compare_builds.py`` found the two builds equal, date lines aside,
in the synthesized netlist, the 13 stage DEFs of 1.0, the three of 1.1,
the three of 1.2 and the netlist, LEF and both SDC views of 1.2. The
hand-off SPEF files of the two builds are equal, date line aside, and each
build's SS and FF files hold the same values.

Order of the rules
==================

Serial make takes the view list in its written order (``.gds .lef .v
_SS.lib _FF.lib _SS.spef _FF.spef _func.sdc _shift.sdc``), so as shipped
both Liberty views are written before the SPEF rule runs. ``make -n
signoff``, the target of the release run 21, gives the same order. The
stage log of each view names the SPEF that it read and its writer, and the
stage's run record gives that file's SHA-256. The next table gives the
times of the rules (UTC, 22 December) and the SPEF that each view read.

=============  ===========  ========  ==========================  ============
View           Build        Written   SPEF read                   SHA-256
=============  ===========  ========  ==========================  ============
Liberty, SS    as shipped   12:47:29  the router's, finish stage  44e1ac6e...
Liberty, FF    as shipped   12:47:33  the router's, finish stage  44e1ac6e...
Liberty, SS    waited       12:53:46  hand-off                    421d0412...
Liberty, FF    waited       12:53:50  hand-off                    aaacbd43...
=============  ===========  ========  ==========================  ============

The SPEF rule wrote the hand-off files at 12:47:46 and 12:47:47 in the
first build and at 12:53:39 and 12:53:40 in the second.

Both shipped views therefore read the router's SPEF. Written again from
the saved copy of that SPEF, in a third folder with the 1.2 database of
the first build, both views came out equal byte for byte to the first
build's. The views that the current tree writes with ``make eco12-views``
(commit 4e03690, built from an export of that commit in a folder of its
own) are equal byte for byte to those of the second build.

Under ``make -j`` the two Liberty rules and the SPEF rule have no order
among them, because each depends on the final DEF alone. Each view then
reads whichever file the folder holds when it reads its SPEF, and a view
that reads while the extraction writes (14 s in these builds) could read a
partial file. A parallel build was not run.

SPEF
====

A short script outside the project summed the two SPEF files net by net
after their name maps. The next table gives the figures of the SS files.

=============================  ==============  ==============
Figure                         Router's        Hand-off
=============================  ==============  ==============
File size                      40.2 MB         63.6 MB
Nets                           49,078          49,078
Total capacitance              31.99 pF        28.94 pF
Median net capacitance         0.156 fF        0.131 fF
Total resistance               10.93 Mohm      11.15 Mohm
Coupling capacitors            256,798         749,000
Capacitance of the 221 ports   116.6 fF        111.7 fF
=============================  ==============  ==============

The router's file holds 10.6 % more capacitance in total and more on
48,470 of the 49,078 nets, with 1.9 % less resistance, as run 18 found on
the 1.1 layout. On a port net the router's file holds at most 0.35 fF more
(``clk``, 8.22 against 7.87 fF) and 0.30 fF more on ``res_valid``.

Liberty arcs
============

The two sets were compared with the project's script, the shipped views
first::

    python3 scripts/compare_liberty.py --labels shipped waited \
      shipped/adwa_srch_SS.lib waited/adwa_srch_SS.lib \
      shipped/adwa_srch_FF.lib waited/adwa_srch_FF.lib \
      --out liberty_shipped_against_waited.txt

It ended "compare_liberty: PASS, 2 corners, 2622 timing arcs in both
views", with the same pins and 1,311 arcs at each corner and no arc in one
view only. Every table is read at 40 ps of transition and 3 fF of load.
The next table gives the range of the moves within each port group, as the
waited views less the shipped ones, in ps. A negative move of setup or of
the late clock-to-output delay means that the shipped view was
pessimistic. A positive move of hold or a negative move of the early
clock-to-output delay means that it was optimistic.

===============================  ======  ===============  ===============  ===============  ===============
Port group                       Corner  Setup            Hold             Clock to         Clock to
                                                                           output, late     output, early
===============================  ======  ===============  ===============  ===============  ===============
``rx_*``, ``tmr_win_start``      SS      -0.91 to +1.64   -1.38 to +1.04
\                                FF      -0.61 to +0.46   -0.25 to +0.66
``res_*``, ``done_irq``          SS      -2.08 to -1.93   +0.37 to +0.47   -7.42 to +1.10   -7.50 to +1.00
\                                FF      -1.36 to -1.33   +0.45 to +0.57   -3.37 to +0.75   -3.54 to +0.73
``ring_in_*``, ``ring_out_*``    SS      -13.94 to +1.46  -0.82 to +2.24   -5.83 to -0.33   -5.91 to -0.33
\                                FF      -5.59 to +0.61   -0.46 to +0.87   -2.39 to -0.15   -2.45 to -0.09
``scan_*``                       SS      -3.38 to +3.27   -2.93 to +3.05   -7.65 to -0.06   -7.85 to -0.14
\                                FF      -1.48 to +1.41   -1.20 to +1.38   -2.91 to +0.96   -3.12 to +0.89
``rst_n``                        SS      -3.95 to -3.59
\                                FF      -1.55 to -1.51
``ring_rst_n``                   SS      +0.30
\                                FF      +0.08
===============================  ======  ===============  ===============  ===============  ===============

The largest moves are the setup of ``ring_in_data[38]`` at SS, -13.94 ps
(813.44 to 799.50 ps), the early clock-to-output delays of ``scan_out[8]``
and ``res_valid`` at SS, -7.85 and -7.50 ps, and the hold of ``scan_in[5]``
at SS, +3.05 ps (87.10 to 90.15 ps). At FF no move exceeds 5.6 ps, and the
largest optimistic ones are the early clock-to-output delay of
``res_valid``, -3.54 ps, and the hold of ``scan_in[5]``, +1.38 ps. Over the
whole tables no timing arc moves more than 0.34 ps beyond its move at the
reading point, and the output transitions move by at most 0.78 ps. The
minimum period shrinks by 4.61 ps on ``clk`` and 9.53 ps on ``ring_clk``
at SS, the clock tree paths move by less than 1 ps, and no pin capacitance
moves by more than 0.35 fF (``clk``, smaller).

The setup of ``scan_in[5]`` at SS moves by -3.38 ps. This equals the
difference between the two draws of run 28 against 2.0, +121.0 ps from the
view written from the router's SPEF and +124.4 ps from the one written
from the hand-off SPEF.

``make views-read``, with the report variables of ``own-checks-eco12``,
read each set with the netlist, SPEF, both SDC views and the layout views,
and printed "READ VIEWS ... PASS" five times for each. The setup slack
that it reads through the model at ``res_ready`` was 838.2 ps with the
shipped view and 840.2 ps with the waited one.

Not run
=======

Neither set was signed off, and no parent netlist was timed with either.
The own worst-path tables were not run, since they read the SPEF and not
the Liberty views, and the SPEF is the same in both builds. The GDS views
of the two builds were not compared. A build with ``make -j`` was not run,
so the order that it gives was not observed. The SPEF figures are of the
SS files, and the FF files hold the same values.
