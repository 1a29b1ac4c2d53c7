..
   ----------------------------------------------------------------------
   10_loop_path_release.rst
   Worst candidate-list loop paths of the release layout
   ----------------------------------------------------------------------

==============================================
10 Candidate-list loop on the release layout
==============================================

The candidate list takes a new sum every cycle of ``clk`` (1017 ps), so
its compare, repeat match and shift must close in one cycle. This record
gives the worst setup and hold path between the list's entry registers
(``u_back.u_cand_list.entry_*``, 368 flops, D pins only) on the layout of
run 09, the final layout (``6_final``) of a fresh clone of commit c63100b.
The release run (run 11, commit b9f9b9a) rebuilt the same layout: its
stage results equal run 09's file for file, and its own ``make loop-path``
printed the same summary lines, so these figures hold for release 1.0.

The run-09 figures come from ``make loop-path``, which ran within the
project's own checks of the run-09 sign-off and timed the router's netlist
and extraction in ``build/views``. The reports are
``build/reports/loop_path_SS.txt`` and ``loop_path_FF.txt``, and the run
times of these two sessions were not logged. The set-up is that of run 03:
NLDM Liberty of the corner for RVT, LVT and SLVT, the typical SRAM views,
the functional constraints with the clock tree marked as built, propagated
clocks and on-chip variation with the derates of the constraints.

Results
=======

The loop meets setup and hold at both corners, as the table below shows.
Cell counts take each instance once.

======  ============  ===========  =========================  =========================
Corner  Setup slack   Hold slack   Setup path cells           Hold path cells
                                   (RVT / LVT / SLVT)         (RVT / LVT / SLVT)
======  ============  ===========  =========================  =========================
SS      +142.1 ps     +97.2 ps     20 (7 / 2 / 11)            3 (1 / 2 / 0)
FF      +515.8 ps     +41.1 ps     20 (5 / 2 / 13)            4 (4 / 0 / 0)
======  ============  ===========  =========================  =========================

Both setup paths start at bit 3 of the energy of entry 7 and run through
the chain of AO and OA cells from ``_1200_`` to ``_1210_`` and the logic
that follows it. At SS the path ends at bit 7 of the same energy, behind a
buffer with 32 loads (``rebuffer2000``). At FF it ends at bit 2 of the
angle of entry 1. Unlike run 03, that chain now holds RVT cells
(``_1200_`` and ``_1203_``) next to LVT and SLVT. The SLVT cap of 25 %
applies to the whole block, and the final DEF of run 09 stays well below
it, as the script's line shows.

.. code-block:: text

   python3 scripts/vt_share.py --limit 25 build/pnr/6_final.def
   vt_share: PASS: 44164 cells, SLVT 3326 (7.53 %), LVT 7152 (16.19 %), RVT 33686 (76.27 %), limit 25.00 % SLVT (345344 physical cells and 8 macros not counted)

The SS setup path is listed below. Increments include the wire ahead of
each cell, and times count from the clock edge at the source.

===  ====================================================  =====================  ====  ==========  ==========
No   Instance                                              Cell                   Vt    Incr (ps)   Time (ps)
===  ====================================================  =====================  ====  ==========  ==========
1    ``u_back.u_cand_list.entry_energy[7][3]$_DFFE_PP_``   SDFHx1_ASAP7_75t_R     RVT   123.8       360.7
2    ``u_back.u_cand_list._1200_``                         AO32x1_ASAP7_75t_R     RVT   68.4        429.1
3    ``u_back.u_cand_list._1202_``                         OA332x1_ASAP7_75t_L    LVT   41.1        470.2
4    ``u_back.u_cand_list._1203_``                         OA332x1_ASAP7_75t_R    RVT   48.6        518.7
5    ``u_back.u_cand_list._1204_``                         OA332x1_ASAP7_75t_SL   SLVT  32.3        551.0
6    ``u_back.u_cand_list._1205_``                         OA332x1_ASAP7_75t_SL   SLVT  32.9        583.9
7    ``u_back.u_cand_list._1206_``                         OA331x1_ASAP7_75t_SL   SLVT  30.0        614.0
8    ``u_back.u_cand_list._1207_``                         OA222x2_ASAP7_75t_SL   SLVT  32.4        646.4
9    ``u_back.u_cand_list._1208_``                         OA332x1_ASAP7_75t_SL   SLVT  31.1        677.5
10   ``u_back.u_cand_list._1210_``                         OA22x2_ASAP7_75t_L     LVT   33.9        711.4
11   ``u_back.u_cand_list._1351_``                         AOI22x1_ASAP7_75t_SL   SLVT  9.6         721.0
12   ``u_back.u_cand_list._1353_``                         AND4x1_ASAP7_75t_SL    SLVT  18.7        739.7
13   ``u_back.u_cand_list._1356_``                         AO32x1_ASAP7_75t_SL    SLVT  36.4        776.0
14   ``u_back.u_cand_list._1357_``                         AO21x2_ASAP7_75t_SL    SLVT  39.2        815.2
15   ``remap3553``                                         AO221x1_ASAP7_75t_R    RVT   63.0        878.2
16   ``u_back.u_cand_list._1363_``                         AND2x4_ASAP7_75t_SL    SLVT  32.2        910.4
17   ``rebuffer2000``                                      BUFx3_ASAP7_75t_SL     SLVT  47.3        957.6
18   ``u_back.u_cand_list._1838_``                         OA332x1_ASAP7_75t_R    RVT   70.5        1028.1
19   ``u_back.u_cand_list._1871_``                         INVx1_ASAP7_75t_R      RVT   16.1        1044.2
20   ``u_back.u_cand_list.entry_energy[7][7]$_DFFE_PP_``   SDFHx1_ASAP7_75t_R     RVT   0.0         1044.3
===  ====================================================  =====================  ====  ==========  ==========

The lines of the SS report that close the path follow.

.. code-block:: text

                   33.9    2.0 1213.5 ^ u_back.u_cand_list.entry_energy[7][7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                         -30.0 1183.5   clock uncertainty
                          31.4 1214.9   clock reconvergence pessimism
                         -28.5 1186.4   library setup time
                               1186.4   data required time
   -------------------------------------------------------------------------
                               1186.4   data required time
                               -1044.3   data arrival time
   -------------------------------------------------------------------------
                                142.1   slack (MET)

The FF setup path shares its first 14 cells with the SS path and then
branches off towards the angle of entry 1.

===  ====================================================  =====================  ====  ==========  ==========
No   Instance                                              Cell                   Vt    Incr (ps)   Time (ps)
===  ====================================================  =====================  ====  ==========  ==========
1    ``u_back.u_cand_list.entry_energy[7][3]$_DFFE_PP_``   SDFHx1_ASAP7_75t_R     RVT   59.3        196.8
2    ``u_back.u_cand_list._1200_``                         AO32x1_ASAP7_75t_R     RVT   32.0        228.9
3    ``u_back.u_cand_list._1202_``                         OA332x1_ASAP7_75t_L    LVT   23.0        251.8
4    ``u_back.u_cand_list._1203_``                         OA332x1_ASAP7_75t_R    RVT   25.5        277.3
5    ``u_back.u_cand_list._1204_``                         OA332x1_ASAP7_75t_SL   SLVT  20.1        297.4
6    ``u_back.u_cand_list._1205_``                         OA332x1_ASAP7_75t_SL   SLVT  20.7        318.1
7    ``u_back.u_cand_list._1206_``                         OA331x1_ASAP7_75t_SL   SLVT  18.7        336.8
8    ``u_back.u_cand_list._1207_``                         OA222x2_ASAP7_75t_SL   SLVT  20.4        357.2
9    ``u_back.u_cand_list._1208_``                         OA332x1_ASAP7_75t_SL   SLVT  19.9        377.1
10   ``u_back.u_cand_list._1210_``                         OA22x2_ASAP7_75t_L     LVT   18.6        395.7
11   ``u_back.u_cand_list._1351_``                         AOI22x1_ASAP7_75t_SL   SLVT  6.0         401.7
12   ``u_back.u_cand_list._1353_``                         AND4x1_ASAP7_75t_SL    SLVT  10.5        412.1
13   ``u_back.u_cand_list._1356_``                         AO32x1_ASAP7_75t_SL    SLVT  21.2        433.3
14   ``u_back.u_cand_list._1357_``                         AO21x2_ASAP7_75t_SL    SLVT  22.8        456.1
15   ``u_back.u_cand_list._1387_``                         OR2x2_ASAP7_75t_SL     SLVT  18.7        474.8
16   ``u_back.u_cand_list._1396_``                         AO21x2_ASAP7_75t_SL    SLVT  24.0        498.9
17   ``u_back.u_cand_list._1400_``                         AND2x4_ASAP7_75t_SL    SLVT  23.1        522.0
18   ``rebuffer2013``                                      BUFx6f_ASAP7_75t_SL    SLVT  23.7        545.7
19   ``u_back.u_cand_list._1920_``                         AO332x1_ASAP7_75t_R    RVT   48.5        594.2
20   ``u_back.u_cand_list.entry_angle[1][2]$_DFFE_PP_``    SDFHx1_ASAP7_75t_R     RVT   0.1         594.2
===  ====================================================  =====================  ====  ==========  ==========

The worst hold paths differ in kind between the corners. At FF it is the
shift of angle bit 10 from entry 1 to entry 2 through an inverter and an
AO332, all RVT, as in run 03. At SS it is bit 7 of the angle of entry 7
fed back to its own D pin through an LVT OA332 and an LVT inverter. The
script's cell table lists that flop once and gives it the figures of its
D pin, so the SS rows below are taken from the report lines, with the D
pin as the last row.

======  ====================================================  =====================  ====  ==========  ==========
Corner  Instance                                              Cell                   Vt    Incr (ps)   Time (ps)
======  ====================================================  =====================  ====  ==========  ==========
SS      ``u_back.u_cand_list.entry_angle[7][7]$_DFFE_PP_``    SDFHx1_ASAP7_75t_R     RVT   87.4        284.4
SS      ``u_back.u_cand_list._2149_``                         OA332x1_ASAP7_75t_L    LVT   26.4        310.8
SS      ``u_back.u_cand_list._2150_``                         INVx1_ASAP7_75t_L      LVT   7.2         318.0
SS      ``u_back.u_cand_list.entry_angle[7][7]$_DFFE_PP_``    SDFHx1_ASAP7_75t_R     RVT   0.0         318.1
FF      ``u_back.u_cand_list.entry_angle[1][10]$_DFFE_PP_``   SDFHx1_ASAP7_75t_R     RVT   41.1        156.1
FF      ``u_back.u_cand_list._1934_``                         INVx1_ASAP7_75t_R      RVT   8.5         164.6
FF      ``u_back.u_cand_list._1967_``                         AO332x1_ASAP7_75t_R    RVT   14.2        178.9
FF      ``u_back.u_cand_list.entry_angle[2][10]$_DFFE_PP_``   SDFHx1_ASAP7_75t_R     RVT   0.1         178.9
======  ====================================================  =====================  ====  ==========  ==========

Comparison with the sign-off run
================================

The same script was pointed at the sign-off's own netlist and extraction of
run 09 with the ``LOOP_NETLIST`` and ``LOOP_SPEF`` variables, added to it
after c63100b. It was run from a work tree of the project once the
sign-off had written both files, and the constraints are those of c63100b. Each corner took its
own OpenSTA session on two threads, 1 min 37 s at SS and 1 min 46 s at FF,
while the sign-off run was still busy on the same machine:

.. code-block:: text

   CORNER=SS LOOP_NETLIST=build/signoff/adwa_srch/layout/final.v \
     LOOP_SPEF=build/signoff/adwa_srch/parasitics/SS.spef \
     sta -no_splash -threads 2 -exit scripts/cand_loop_path.tcl
   CORNER=FF LOOP_NETLIST=build/signoff/adwa_srch/layout/final.v \
     LOOP_SPEF=build/signoff/adwa_srch/parasitics/FF.spef \
     sta -no_splash -threads 2 -exit scripts/cand_loop_path.tcl

The sign-off's ``final.def`` is the same file as ``6_final.def``. Its
``final.v`` differs from the router's netlist only in the order of the
declarations and of the SRAM pin connections. The SS and FF files of
either extraction are identical.

The sign-off's path reports (``timing/func/SS/setup.rpt`` and the like)
hold 15 setup and 10 hold paths, none of them at the list. Its endpoint
table (``timing/func/<corner>/sta.tsv``) gives the worst slack of every
endpoint with its startpoint, and the last column of the table below reads
it at the endpoint of the loop path found with the sign-off's inputs. The run-09 whole-design
figures come from ``make worst-paths`` on ``build/views``
(``build/reports/worst_paths_func_SS.txt`` and ``_FF.txt``), and those of
the sign-off from the figures of its ``report.json``.

==============================================  ============  ===============  ===============
Check                                           Run 09 views  Sign-off inputs  Sign-off report
==============================================  ============  ===============  ===============
Loop setup, SS                                  +142.1 ps     +149.7 ps        not listed
Loop hold, SS                                   +97.2 ps      +95.6 ps         not listed
Loop setup, FF                                  +515.8 ps     +519.4 ps        not listed
Loop hold, FF                                   +41.1 ps      +40.3 ps         +40.3 ps
Setup, ``entry_energy[7][7]`` D, any start, SS  +92.4 ps      not measured     +101.8 ps
Setup, whole design, SS                         +23.7 ps      not measured     +27.8 ps
Setup, whole design, FF                         +292.0 ps     not measured     +293.3 ps
Hold, whole design, SS                          +38.1 ps      not measured     +37.4 ps
Hold, whole design, FF                          +13.7 ps      not measured     +13.5 ps
==============================================  ============  ===============  ===============

Both inputs put the same cells on the setup paths and on the FF hold path.
At SS the sign-off's inputs rank the feedback of bit 8 of the angle of
entry 7 first (``_2151_`` and ``_2152_``, +95.6 ps), a path of the same
shape as the one listed above. The sign-off's extraction gives 3.6 ps
(FF) and 7.6 ps (SS) more setup slack on the loop than the router's and
0.8 ps (FF) and 1.6 ps (SS) less hold slack. At FF hold the endpoint table
lists the loop path itself at +40.3 ps, the script's figure. The worst
whole-design setup path at SS is a correlator lane on the router's views
and the delay SRAM into the CP autocorrelator (``sum_q[19]``) in the
sign-off.

Where the table says "not listed", the sign-off keeps a path from outside
the loop at that endpoint. For setup this is the insertion path from the
profile sum (``u_back.u_profile.sum[0]``, +101.8 ps at SS and +482.3 ps at
FF), and for SS hold the path from ``u_back.u_correlator.period_angle[8]``
(+68.5 ps). The least SS hold slack that the endpoint table gives to a path
between two entries at a D pin is +96.9 ps (``entry_angle[7][13]`` to
itself). The insertion path from the profile, not the loop, is the worst
setup path into the list at both corners.

Unchecked
=========

The loop was not timed at TT or in the shift mode. The sign-off lists hold paths between these flops
through the scan inputs (``entry_angle[1][9]`` to the SI pin of
``entry_hyp[1][3]``, +50.7 ps at SS and +15.2 ps at FF), which belong to
the scan chain and are not reported here. The whole-design figures were
not measured with the sign-off's inputs, and the paths behind the
differences in the whole-design rows were not traced. The clock gate's
enable check of the list, the hold paths into the list from the
correlator and the SRAM paths are outside the loop and were not examined.
