..
   ----------------------------------------------------------------------
   03_candidate_list_loop.rst
   Measured worst path of the candidate-list loop
   ----------------------------------------------------------------------

===========================
03 Candidate-list loop
===========================

The candidate list takes a new sum every cycle, so its compare, repeat
match and shift must close in one cycle (Adwa-SRCH specification, section
7.1). This record gives the worst setup and hold path that starts and ends
at the list's entry registers (``u_back.u_cand_list.entry_*``, 368 flops),
measured on the routed layout of run 04 at SS and FF.

The layout was made at commit f65e415, and the measurement was run at
commit fe844d7, which changes only the testbench and its make target. Each
corner ran in its own OpenSTA session, 1 min 25 s at SS and 1 min 18 s at
FF on two threads:

.. code-block:: text

   CORNER=SS sta -no_splash -threads 2 -exit scripts/cand_loop_path.tcl
   CORNER=FF sta -no_splash -threads 2 -exit scripts/cand_loop_path.tcl

The script reads the kit's NLDM Liberty of the corner for RVT, LVT and
SLVT (the SRAM views are typical only), the final netlist, the extracted
parasitics of ``build/views`` and the functional constraints with the clock
tree marked as built. Clocks are propagated and the analysis is on-chip
variation with the 5 % derates of the constraints, as in the sign-off
timing run. Only paths into the D pins are taken, because the scan inputs
of these flops are no part of the loop.

Results
=======

The loop meets setup and hold at both corners, as the table below shows.

======  ============  ===========  =========================  ===========
Corner  Setup slack   Hold slack   Setup path cells           Hold path
                                   (RVT / LVT / SLVT)         cells
======  ============  ===========  =========================  ===========
SS      +184.0 ps     +105.7 ps    19 (4 / 7 / 8)             4, all RVT
FF      +537.3 ps     +41.7 ps     20 (4 / 4 / 12)            4, all RVT
======  ============  ===========  =========================  ===========

At SS the setup path runs from bit 1 of the energy of entry 5 through the
energy compare, the placement chain and the shift select into bit 5 of
the offset of entry 6. The compare is mapped to LVT, and the logic that
drives the shift select of every entry is SLVT. The SLVT cap applies
to the whole block, whose routed netlist holds 7.63 % SLVT cells against
the limit of 25 % (``scripts/vt_share.py build/views/adwa_srch.v``).

The SS setup path is listed below. Increments include the wire ahead of
each cell, and times count from the clock edge at the source.

===  ====================================================  =====================  ====  ==========  ==========
No   Instance                                              Cell                   Vt    Incr (ps)   Time (ps)
===  ====================================================  =====================  ====  ==========  ==========
1    ``u_back.u_cand_list.entry_energy[5][1]$_DFFE_PP_``   SDFHx1_ASAP7_75t_R     RVT   120.4       342.9
2    ``u_back.u_cand_list._1275_``                         AO32x1_ASAP7_75t_L     LVT   47.8        390.8
3    ``u_back.u_cand_list._1276_``                         OA331x1_ASAP7_75t_L    LVT   22.3        413.0
4    ``u_back.u_cand_list._1278_``                         OA222x2_ASAP7_75t_L    LVT   35.5        448.5
5    ``u_back.u_cand_list._1280_``                         OA332x1_ASAP7_75t_L    LVT   33.0        481.6
6    ``u_back.u_cand_list._1282_``                         OA332x1_ASAP7_75t_L    LVT   44.2        525.8
7    ``u_back.u_cand_list._1284_``                         OA222x2_ASAP7_75t_L    LVT   40.7        566.5
8    ``u_back.u_cand_list._1286_``                         OA332x1_ASAP7_75t_L    LVT   33.4        599.8
9    ``u_back.u_cand_list._1288_``                         OA332x1_ASAP7_75t_SL   SLVT  35.1        634.9
10   ``u_back.u_cand_list._1289_``                         INVx1_ASAP7_75t_SL     SLVT  18.8        653.7
11   ``u_back.u_cand_list._1347_``                         OA22x2_ASAP7_75t_SL    SLVT  22.6        676.3
12   ``u_back.u_cand_list._1353_``                         AND4x1_ASAP7_75t_SL    SLVT  28.7        705.0
13   ``remap3206``                                         AO31x2_ASAP7_75t_SL    SLVT  33.3        738.3
14   ``u_back.u_cand_list._1357_``                         AO21x1_ASAP7_75t_SL    SLVT  37.8        776.1
15   ``remap3235``                                         OR2x2_ASAP7_75t_SL     SLVT  53.5        829.6
16   ``u_back.u_cand_list._1467_``                         INVx2_ASAP7_75t_SL     SLVT  49.5        879.1
17   ``u_back.u_cand_list._1610_``                         OA332x1_ASAP7_75t_R    RVT   90.8        969.9
18   ``u_back.u_cand_list._1611_``                         INVx1_ASAP7_75t_R      RVT   15.9        985.8
19   ``u_back.u_cand_list.entry_offset[6][5]$_DFFE_PP_``   SDFHx1_ASAP7_75t_R     RVT   0.0         985.8
===  ====================================================  =====================  ====  ==========  ==========

The lines of the SS report that close the path follow.

.. code-block:: text

                   29.5    0.4 1200.4 ^ u_back.u_cand_list.entry_offset[6][5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                         -30.0 1170.4   clock uncertainty
                          29.9 1200.3   clock reconvergence pessimism
                         -30.5 1169.8   library setup time
                               1169.8   data required time
   -------------------------------------------------------------------------
                               1169.8   data required time
                               -985.8   data arrival time
   -------------------------------------------------------------------------
                                184.0   slack (MET)

At FF the worst setup path starts at bit 3 and ends at bit 11 of the
energy of entry 7, through the same placement and select logic.

===  ====================================================  =====================  ====  ==========  ==========
No   Instance                                              Cell                   Vt    Incr (ps)   Time (ps)
===  ====================================================  =====================  ====  ==========  ==========
1    ``u_back.u_cand_list.entry_energy[7][3]$_DFFE_PP_``   SDFHx1_ASAP7_75t_R     RVT   59.6        189.1
2    ``u_back.u_cand_list._1200_``                         AO32x1_ASAP7_75t_L     LVT   26.5        215.5
3    ``u_back.u_cand_list._1202_``                         OA332x1_ASAP7_75t_L    LVT   22.7        238.3
4    ``u_back.u_cand_list._1203_``                         OA332x1_ASAP7_75t_L    LVT   21.5        259.8
5    ``u_back.u_cand_list._1204_``                         OA332x1_ASAP7_75t_L    LVT   22.0        281.7
6    ``u_back.u_cand_list._1205_``                         OA332x1_ASAP7_75t_SL   SLVT  20.7        302.4
7    ``u_back.u_cand_list._1206_``                         OA331x1_ASAP7_75t_SL   SLVT  18.7        321.2
8    ``u_back.u_cand_list._1207_``                         OA222x2_ASAP7_75t_SL   SLVT  21.0        342.1
9    ``u_back.u_cand_list._1208_``                         OA332x1_ASAP7_75t_SL   SLVT  20.1        362.3
10   ``u_back.u_cand_list._1210_``                         OA22x2_ASAP7_75t_SL    SLVT  16.3        378.6
11   ``u_back.u_cand_list._1351_``                         AOI22x1_ASAP7_75t_SL   SLVT  5.9         384.5
12   ``u_back.u_cand_list._1353_``                         AND4x1_ASAP7_75t_SL    SLVT  12.1        396.5
13   ``remap3206``                                         AO31x2_ASAP7_75t_SL    SLVT  17.2        413.7
14   ``u_back.u_cand_list._1357_``                         AO21x1_ASAP7_75t_SL    SLVT  24.2        437.9
15   ``u_back.u_cand_list._1362_``                         OR3x2_ASAP7_75t_SL     SLVT  28.8        466.7
16   ``u_back.u_cand_list._1363_``                         AND2x4_ASAP7_75t_SL    SLVT  16.8        483.6
17   ``rebuffer1890``                                      BUFx3_ASAP7_75t_SL     SLVT  22.5        506.0
18   ``u_back.u_cand_list._1852_``                         OA332x1_ASAP7_75t_R    RVT   46.5        552.5
19   ``u_back.u_cand_list._1875_``                         INVx1_ASAP7_75t_R      RVT   7.5         560.0
20   ``u_back.u_cand_list.entry_energy[7][11]$_DFFE_PP_``  SDFHx1_ASAP7_75t_R     RVT   0.1         560.1
===  ====================================================  =====================  ====  ==========  ==========

The worst hold paths are the shift of one angle bit to the next entry, an
inverter and an AO332 between two flops, all RVT.

======  ====================================================  =====================  ====  ==========
Corner  Instance                                              Cell                   Vt    Incr (ps)
======  ====================================================  =====================  ====  ==========
SS      ``u_back.u_cand_list.entry_angle[0][14]$_DFFE_PP_``   SDFHx1_ASAP7_75t_R     RVT   80.4
SS      ``u_back.u_cand_list._1911_``                         INVx1_ASAP7_75t_R      RVT   21.8
SS      ``u_back.u_cand_list._1943_``                         AO332x1_ASAP7_75t_R    RVT   32.0
SS      ``u_back.u_cand_list.entry_angle[1][14]$_DFFE_PP_``   SDFHx1_ASAP7_75t_R     RVT   0.0
FF      ``u_back.u_cand_list.entry_angle[5][3]$_DFFE_PP_``    SDFHx1_ASAP7_75t_R     RVT   42.8
FF      ``u_back.u_cand_list._2064_``                         INVx1_ASAP7_75t_R      RVT   8.4
FF      ``u_back.u_cand_list._2108_``                         AO332x1_ASAP7_75t_R    RVT   13.7
FF      ``u_back.u_cand_list.entry_angle[6][3]$_DFFE_PP_``    SDFHx1_ASAP7_75t_R     RVT   0.0
======  ====================================================  =====================  ====  ==========

Comparison with the sign-off run
================================

The sign-off timing run keeps only the worst path of each endpoint. At the
list's D pins that is the insertion path from the profile sum
(``u_back.u_profile.sum_hyp[3]`` at SS), not the loop, so the loop setup
slack cannot be read from its report. For a like-for-like check, a copy of
the script was pointed at the sign-off's own netlist and extraction
(``build/signoff/trial1/layout/final.pg.v`` and
``build/signoff/trial1/parasitics``), with a query per endpoint added. The
table compares the three sources. The sign-off report gives the worst path
of the endpoint, which for the loop hold rows is the loop path itself.

==============================================  ============  ===============  ===============
Check                                           Run 04 views  Sign-off inputs  Sign-off report
==============================================  ============  ===============  ===============
Loop setup, SS                                  +184.0 ps     +192.0 ps        not listed
Loop hold, SS                                   +105.7 ps     +102.7 ps        +102.7 ps
Loop setup, FF                                  +537.3 ps     +540.3 ps        not listed
Loop hold, FF                                   +41.7 ps      +40.8 ps         +40.8 ps
Setup, ``entry_offset[6][5]`` D, any start, SS  +135.9 ps     +146.5 ps        +146.5 ps
Setup, ``entry_offset[6][5]`` D, any start, FF  +500.2 ps     +504.0 ps        +504.0 ps
Setup, whole design, SS                         +8.0 ps       +19.5 ps         +19.5 ps
Setup, whole design, FF                         +274.9 ps     +276.4 ps        +277.7 ps
Hold, whole design, SS                          +12.2 ps      +13.5 ps         +13.5 ps
Hold, whole design, FF                          +3.8 ps       +3.2 ps          +4.5 ps
==============================================  ============  ===============  ===============

With the sign-off's inputs the set-up reproduces the sign-off's figures
exactly at SS and at every list endpoint at FF. The whole-design figures
at FF differ by up to 1.3 ps on paths outside the list, which were not
traced. The one known difference in set-up is the sign-off's copy of the
sequential Liberty, in which the clock gate's falling CLK-to-GCLK arc has
no condition.

The remaining difference comes from the parasitics. The router's
extraction in ``build/views`` gives 3 to 12 ps less setup slack than the
sign-off's own and a hold slack within 3 ps of it. Both extractions put
the same cells on the loop paths, except at FF hold, where the sign-off's
ranks the shift of angle bit 14 from entry 0 to entry 1 first (+40.8 ps),
0.4 ps ahead of the path listed above. The loop setup slack is above the
endpoint's sign-off slack (+184.0 ps against +146.5 ps at SS), as it must
be.

The insertion path from the profile, not the loop, is the worst path into
the list in the sign-off report at both corners (+146.5 ps at SS and
+504.0 ps at FF, against +192.0 ps and +540.3 ps for the loop on the same
inputs).

Unchecked
=========

TT was not run. The figures belong to the layout of run 04. The views in
``build/views`` were rebuilt by a later flow run after these measurements,
so the same commands now time that newer layout. The sign-off lists hold
paths between these flops through the scan inputs (+50.5 ps at SS and
+14.9 ps at FF), which belong to the scan chain and are not reported here.
The clock gate's enable check of the list and the SRAM paths are outside
the loop and were not examined. The script was seen to fail (exit 1) on a
misspelled instance pattern
(``LOOP_REGISTERS='u_back.u_cand_lst.entry_*'``), on a pattern without a
loop (``u_back.u_cand_list.list_final*``), on a missing or unknown corner,
and, in a copy changed to print the summary report format, on the missing
slack line.

Run 06
======

The same script, run by ``make loop-path`` on the clean-checkout layout of
run 06 (commit 166f4eb), gave the summary lines below. The loop still meets
setup and hold at both corners.

.. code-block:: text

   Summary SS: setup 124.4 ps over 22 cells (RVT 3 LVT 10 SLVT 9), hold 100.7 ps over 4 cells (RVT 4 LVT 0 SLVT 0)
   Summary FF: setup 513.4 ps over 22 cells (RVT 3 LVT 10 SLVT 9), hold 40.7 ps over 4 cells (RVT 4 LVT 0 SLVT 0)
