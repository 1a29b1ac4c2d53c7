..
   ----------------------------------------------------------------------
   24_release_2_0_signoff.rst
   Sign-off of the kept 2.0 layout
   ----------------------------------------------------------------------

==========================
24 Sign-off of 2.0
==========================

Run 24 signs off the layout of attempt 6 of run 22, with every signal pin
placed from the 1.2 database. It is ``signoff run
signoff/adwa_srch_2_0.toml --record -j 6`` in the work tree at commit
5353a3f, 29 minutes, beside ``make own-checks-r20``, the whole-workload
configuration with ``--only bench,power,placement,goals`` and three DRC
draws of run 25. The final DEF (date lines aside) is ``875e646f...2693``.

Report
======

The run ended SIGNOFF PASS and wrote 17 figures of ``adwa_srch-2.0`` to
``runs/signoff.csv``. The report ends as follows (notes left out).

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 226 s
   PASS  slack        42 of 42 items passed, 346 s
   PASS  rtl          7 of 7 items passed, 775 s
   PASS  ir           2 of 2 items passed, 1330 s
   PASS  gatesim      24 of 24 items passed, 1481 s
   PASS  drc          3 of 3 items passed, 1660 s
   PASS  mutants      2 of 2 items passed, 1767 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adwa_srch-2.0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The whole-workload run ended as below.

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   figures: ... die_area_um2=27210 core_area_um2=25232 cell_area_um2=6102 power_mw=45.37
   SIGNOFF PARTIAL adwa_srch-2.0-workload (not signed off): 4 passed

Figures
=======

The next table gives the figures of run 24 beside those of release 1.2.
Power is at TT. The whole-workload power of 1.2 comes from a scratch copy of
the 1.2 configuration without the window, run with ``--only bench,power``
beside run 24, as run 19 did for 1.1 (66.19 mW then).

==================================  ==================  ==================
Figure                              1.2 (run 21)        2.0 (run 24)
==================================  ==================  ==================
Setup slack, func, SS               +27.8 ps            +27.7 ps
Hold slack, SS and FF, both modes   +37.3, +13.5 ps     +36.3, +14.4 ps
Setup slack, shift, SS              +561.4 ps           +615.2 ps
Clock latency (sign-off)            216.1 ps            222.5 ps
Clock mean at SS (clock report)     217.4 ps            224.1 ps
Power, whole workload               66.20 mW            45.37 mW
Macros, whole workload              62.19 mW            41.39 mW
Power, search window                79.54 mW            64.16 mW
Macros, search window               62.24 mW            47.04 mW
IR drop, VDD and VSS                1.32, 1.86 %        1.10, 1.53 %
Hold buffers                        5,480               1,039
Placed cells                        44,569              40,229
Cell area                           6,469.6 um2         6,102.0 um2
Wire length                         212,469 um          229,345 um
SLVT share                          7.46 %              10.23 %
==================================  ==================  ==================

The macros' Liberty share over the whole workload, their power less the 40
mW that the limits assume, fell from 22.19 to 1.39 mW. The clock,
sequential and combinational groups over the whole workload stayed within
0.03 mW of 1.2's (1.26, 2.21 and 0.51 mW).

Hold buffers by class are given in the next table, from
``scripts/hold_classes.py`` on the two final DEFs.

============================  ==========  ==========
Class                         1.2         2.0
============================  ==========  ==========
Scan hops                     3,269       210
Correlator (snapshot inputs)  1,302       195
SRAM inputs                   217         401
Sample input                  217         149
Ring node                     30          24
Other units                   14          22
Reaching several classes      431         38
Total                         5,480       1,039
Area                          448.9 um2   67.0 um2
============================  ==========  ==========

Most 2.0 hold cells are HB1xp67 delay cells. The SRAM inputs now carry
more than in 1.2, 401 on the four front macros (194 on the reference RAM's
write data from the command payload, 123 on the delay line). Their clock
pins arrive 51 to 60 ps ahead of the register mean at SS, against 65 to 81
ps for the profile RAMs, which need none. The clock report gives the leads
below.

.. code-block:: text

   clk    6813  8  132.5  262.0  224.1  96.5  81.2  63.7
     u_back.u_profile.u_profile_ram0.u_macro/clk  142.8 ps,  -81.2 ps from the register mean
     u_back.u_profile.u_profile_ram1.u_macro/clk  145.8 ps,  -78.3 ps from the register mean
     u_back.u_profile.u_profile_ram2.u_macro/clk  155.4 ps,  -68.7 ps from the register mean
     u_back.u_profile.u_profile_ram3.u_macro/clk  159.3 ps,  -64.8 ps from the register mean
     u_front.u_delay_ram.u_macro/clk              172.6 ps,  -51.4 ps from the register mean
     u_front.u_ref_ram.u_macro/clk                169.1 ps,  -54.9 ps from the register mean
     u_front.u_window_ram0.u_macro/clk            171.3 ps,  -52.7 ps from the register mean
     u_front.u_window_ram1.u_macro/clk            164.0 ps,  -60.1 ps from the register mean

The layout script aims each macro 100 ps ahead at SS on placement
estimates, but chooses among whole tree levels and adds the feed wire,
so the front macros came out short of the aim. The worst paths of the new class of endpoints, the
eight gate enables, have +300.7 ps of setup at SS and +128.4 ps of hold at
FF.

Random cycles of the rtl check
==============================

The rtl check proves the final netlist against the RTL and compares the
points that its proof leaves open over 64 random runs of 20,000 cycles. Its
second proof pass takes about two minutes of CPU. At the default patience
its time-out lies at that edge, so the load of the machine decided the
count. Three runs of the check alone on the 1.2 netlist showed it. At
patience 1, beside other runs, the pass was killed and 156 points were
left, as in run 17. At patience 4 beside the same runs, and at patience 1
on an otherwise idle machine, it finished in 115 to 130 s and 61 were left,
as in run 21. The 2.0 configuration sets ``patience = 2``. In run 24, 63 of 22,387 points rested on random cycles,
each an output register of a multiplier, whose middle product bits the
proof's conflict bound leaves open.

=====================================  =======================  ======
Register                               Bits                     Points
=====================================  =======================  ======
``u_back.u_energy.cross_term[0..3]``   6 to 15                  40
``u_front.u_cp_autocorr.product``      7 to 13                  7
``u_front.u_derotator.product_high``   7 to 14                  8
``u_front.u_derotator.product_low``    7 to 14                  8
=====================================  =======================  ======

No cone of these registers holds an SRAM output. The random runs found 0
differences.

Not checked
===========

The hold buffers on the front SRAM inputs were not traced further. The
wire length grew by 8 %, which was not broken down by net class. Timing of
the SRAM paths rests on the macros' typical views, as the slack check
notes.
