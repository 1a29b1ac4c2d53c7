..
   ----------------------------------------------------------------------
   release_2_0.rst
   Plan of release 2.0, SRAM clock gates and hold
   ----------------------------------------------------------------------

===========================
Adwa-SRCH release 2.0 plan
===========================

1 Design and reason
===================

Release 2.0 is a new layout of the 1.2 function in the same outline and
pins, and a parent drops it in where 1.2 sits. The function, the register
map, the ports, the stream timing and the ID (0xAD5A0002) are those of 1.2.
The release removes two costs at their causes. The eight SRAM macros are
clocked only in the cycles in which they are read or written, and most of
the hold buffers of 1.2 are replaced by a planned clock lead at the macros,
ordered scan chains and delay cells.

In 1.2 every macro is clocked on every ``clk`` edge. Run 19's power table
gives 62.19 mW for the macros over the whole workload (its 1.1 column,
from run 12) and 62.24 mW over the search window. Of that, 40 mW is the
5 mW per macro that the specification's IR-drop limit assumes and 22.2 mW
is their Liberty power. The kit's Liberty views of the three macros
(``fakeram_256x64``, ``fakeram7_256x32`` and ``fakeram_256x128``) give each
the same 1.345 pJ on every rising and every falling edge of its clock pin
and 128.9 uW of leakage, which comes to 2.64 mW of clock power and
2.77 mW in all per macro at 983.04 MHz, or 22.19 mW for eight. The Liberty
power is therefore almost all charged on clock edges, whether or not the
macro is read or written, while the correlator array evaluates in only
12.5 of the workload's 240.8 us (5.2 %, run 19). The 1.2 configuration,
run over the whole workload beside run 24, gives the same 62.19 mW for the
macros and 66.20 mW for the block.

Run 09 counted 5,480 hold buffers among its 44,164 placed cells (12.4 %).
The Adwa-SRCH specification, section 6.3, gives the main cause. Each of
the 784 SRAM inputs asks for 50 ps of hold at every corner, while the macro
clock pins arrive with the registers, within 11.1 ps of their mean. The
worst hold path of the block is a scan hop with no logic between two flops.

The RTL change is ``release_2_0/sram_clock_gate_rtl.patch``. It puts a
``clock_gate`` (the project's ICG wrapper, an ICGx1 with test enable) in
each of the three SRAM wrappers, ``ram_256x32``, ``ram_256x64`` and
``ram_256x128``. The gate is enabled by the wrapper's ``ce``, which is 1 in
a cycle with a read or a write, and its SE pin is ``scan_en``, as for the
correlator's gates. The macro's own chip enable stays ``ce & ~scan_en``,
so scan shift never writes a macro. An ICGx1 cannot drive the macro's
clock pin (section 3.1), so the clock-tree stage of the flow replaces each
of the eight SRAM gates by an LVT ICGx4 (``ICGx4_ASAP7_75t_L``) before the
tree is built. The RTL keeps the ICGx1 in the wrapper, and the lane,
snapshot and list gates are left as they are. ``make r20-src`` builds the
patched copy of the sources in ``build/r20/src``, and the testbench, which
simulates the gates with the kit's cell model, passes all 12 runs on it
unchanged (``make r20-bench``).

2 SRAM clock gates
==================

2.1 Gate enables
----------------

Every gate is the instance ``u_clock_gate`` of its wrapper, and it opens
on the wrapper's ``ce``. Each enable is formed from registers, none from a
reset, as the next table shows. Most of those registers belong to the unit
that forms the enable. ``delay_ce`` takes ``sample_accepted`` from
``srch_input``, however, and ``ref_ce`` takes ``ref_wr_en``, which the
search control forms from its own state and the command of
``srch_cmd_core``.

=========== ======================================= ============== ==================================================
Macro       Instance                                Gate enable    Formed as
=========== ======================================= ============== ==================================================
DLY         ``u_front.u_delay_ram``                 ``delay_ce``   ``sample_accepted | read_cp | write_line`` in
                                                                   ``srch_cp_autocorr``
WIN0        ``u_front.u_window_ram0``               ``bank0_ce``   ``write0 | (bank_read & ~read_bank)`` in
                                                                   ``srch_window``
WIN1        ``u_front.u_window_ram1``               ``bank1_ce``   ``write1 | (bank_read & read_bank)`` in
                                                                   ``srch_window``
REF         ``u_front.u_ref_ram``                   ``ref_ce``     ``read_active | ref_wr_en`` in ``srch_ref_store``
PRF0..PRF3  ``u_back.u_profile.u_profile_ram0``     ``ram_ce[r]``  ``ram_we[r] | (ahead_valid & ahead_hyp[1:0] ==
            to ``u_profile_ram3``                                  r)`` in ``srch_profile``, with ``ram_we[r] =
                                                                   sum_valid & sum_hyp[1:0] == r``
=========== ======================================= ============== ==================================================

``read_active`` and ``bank_read`` come from the read sequencer of
``srch_window``, and ``ref_wr_en`` from the search control, which sets it
for a REF_WRITE executed outside a burst and outside a feed period. A
macro receives a clock edge at the end of each cycle in which its
enable is 1, which is the edge at which its read or write takes place in
1.2. Read data is valid in the next cycle and then holds until the macro's
next read, as it held in 1.2 over the cycles without a chip enable.

2.2 Clocked cycles by phase
---------------------------

The next table gives the cycles in which each macro is clocked, counted as
in the Adwa-SRCH specification, section 4.3, from the cycle in which the
``rx_valid`` of a sample is 1 (cycle 0). A sample period is 256 cycles. The
DLY, REF and profile cycles follow from that section. The window writes in
cycles 3 and 12 come from ``srch_window``, where the idle bank takes the
previous sample in the cycle after the start and the new one when the
derotator delivers it. r is the number of the profile macro, and i runs
from 0 to 7.

================== ================ ========================== ================== =========================
Phase              DLY              WIN0, WIN1                 REF                PRF0 .. PRF3
================== ================ ========================== ================== =========================
Idle               none             none                       1 per executed     none
                                                               REF_WRITE
Armed, between     3 per sample     after a burst, those of    after a burst, 256 after a burst, update of
bursts             (2, 21, 22),     offset W - 1: read bank    of offset W - 1    offsets W - 2 and W - 1
                   after a burst    255 (3 to 257), other bank (3 to 258), and 1
                   also 21, 22 of   2 (3 and 12, writes)       per executed
                   offset W - 1                                REF_WRITE
Window fill        3 per sample     1 per sample on each bank  none               none
(255 samples)      (2, 21, 22)      (12, write)
Search, offset j   3 (2, 21, 22)    read bank 255 (3 to 257),  256 (3 to 258)     update of offset j - 1
                                    other bank 2 (3 and 12,
                                    writes)
Profile update of  none             none                       none               16 each: reads in 265 +
offset j                                                                          r + 4i, writes in 268 +
                                                                                  r + 4i
Tail               21, 22 of offset those of offset W - 1:     256 of offset      update of offsets W - 2
                   W - 1            read bank 255 (3 to 257),  W - 1 (3 to 258),  and W - 1
                                    other bank 2 (3 and 12,    and 1 per executed
                                    writes)                    REF_WRITE
Stream             none             none                       1 per executed     none
                                                               REF_WRITE
================== ================ ========================== ================== =========================

The update of offset j falls in cycles 9 to 43 of the period of offset
j + 1, so it overlaps the search of the next offset, and that of the last
offset of a burst follows the burst. The reads of the last offset
(cycles 3 to 258) run on after the search control has left the burst, in
ARMED or TAIL. The burst ends in cycle 2 of the period of offset W - 1,
so the rest of that period, with the update of offset W - 2, falls in
ARMED or TAIL as well, as the rows of those states show. An executed
REF_WRITE clocks REF for one cycle in IDLE, ARMED, TAIL and STREAM. The
two banks swap roles at every offset. An ABORT or a core reset closes
every gate from the next cycle on, except for a profile write-back already
due in the ABORT cycle (section 7).

For a burst of W offsets the counts are those of the next table. Samples
that arrive in ARMED between bursts add 3 DLY cycles each, and every
executed REF_WRITE adds one REF cycle.

=========== ======================================================================
Macro       Clocked cycles per burst
=========== ======================================================================
DLY         3 (W + 255)
WIN0, WIN1  255 + 255 ceil(W/2) + 2 floor(W/2) on the bank read first in the burst,
            255 + 255 floor(W/2) + 2 ceil(W/2) on the other
REF         256 W
PRF0..PRF3  16 W each (8 W reads and 8 W writes)
=========== ======================================================================

2.3 Share over the bench workload
---------------------------------

The bench's workload run loads 256 reference words over the ring, arms a
search of W = 16 and B = 3, and takes 832 samples in 236,793 ``clk``
cycles. A scratch build of the 2.0 testbench with a counter bound to the
eight wrappers' ``ce`` (not kept in the repository) counted the clocked
cycles of each macro over the whole run and over the search window
(4,097 cycles, ``search_from_ns`` to ``search_to_ns``). It passed the
workload and the other eleven runs, and its counts equal the formulas of
section 2.2. It is not a recorded run. The Liberty power in the next
table is an estimate, 2.64 mW times the clocked share plus 0.129 mW of
leakage for each macro.

=========== ============= ======== ============= ======== ============== ==============
Macro       Workload      Share    Search window Share    Liberty power, Liberty power,
            (cycles)               (cycles)               workload       search window
=========== ============= ======== ============= ======== ============== ==============
DLY         2,496         1.05 %   48            1.2 %    0.16 mW        0.16 mW
WIN0        6,933         2.93 %   2,055         50.2 %   0.21 mW        1.46 mW
WIN1        6,933         2.93 %   2,054         50.1 %   0.21 mW        1.46 mW
REF         12,544        5.30 %   4,094         99.9 %   0.27 mW        2.77 mW
PRF0..PRF3  768 each      0.32 %   240 each      5.9 %    0.14 mW each   0.28 mW each
All eight   31,978        1.69 %   9,211         28.1 %   1.39 mW        6.98 mW
=========== ============= ======== ============= ======== ============== ==============

Run 24 measured the Liberty power of each macro at TT, as the power
check's instance table gives it. The next table sets it beside the
estimate. Each macro's internal power divided by the 2.64 mW of a macro
clocked in every cycle gives its clocked share over the workload, which
matches the counted share to within 0.02 percentage points (REF 5.31 %).

=========== ============== ============== ============== ==============
Macro       Estimate,      Run 24,        Estimate,      Run 24,
            workload       workload       search window  search window
=========== ============== ============== ============== ==============
DLY         0.16 mW        0.157 mW       0.16 mW        0.160 mW
WIN0        0.21 mW        0.207 mW       1.46 mW        1.467 mW
WIN1        0.21 mW        0.207 mW       1.46 mW        1.461 mW
REF         0.27 mW        0.271 mW       2.77 mW        2.810 mW
PRF0..PRF3  0.14 mW each   0.138 mW each  0.28 mW each   0.286 mW each
All eight   1.39 mW        1.393 mW       6.98 mW        7.041 mW
=========== ============== ============== ============== ==============

In 1.2 every macro is clocked in all 236,793 cycles, for 22.2 mW. The
release's goal of at most 44 mW for the macro group leaves 4 mW for the
Liberty power. Leakage takes 1.03 mW of it whatever the gates do, so the
clock power may use at most 14 % of 1.2's clocked cycles on average, not
the 18 % that 4 mW of 22.2 mW would suggest. The estimate is 1.69 %, which
puts the macro group near 41.4 mW and the whole block near 45.4 mW
against the goals of 44 mW and 48 mW (section 6). Run 24 measured
41.39 mW and 45.37 mW. The eight gates themselves, which are clocked in
every cycle, draw 5.7 uW together over the workload and 35.0 uW over the
search window in the instance tables of run 24.

The sign-off power check simulates the workload on the final netlist and
must find the activity of 95 % of the pins, clock pins included, so gated
and stopped clocks count. That rule does not reach every pin, and a macro
clock pin without activity could be given the full clock activity. The 2.0
power run must therefore show the activity of each ``u_macro/clk``, which
must agree with the shares of the table above (REF 5.30 % over the
workload, for example). In run 24 the check annotated 100 % of 161,913
pins, clock pins included, and the macro powers of the table above agree
with the counted shares.

3 Clock tree
============

3.1 Lead of the macro clocks
----------------------------

In 1.0 to 1.2 the macro clock pins are taken off the tree before it is
built and hung on a copy of the nearest leaf buffer, so they arrive with
the registers. In 2.0 the gate of each macro is taken off instead, placed
next to the macro's clock pin, and hung after the tree is built on a copy
of a tree buffer chosen so that the macro's clock pin arrives ahead of the
registers that drive its inputs. This lead gives the macro inputs their
hold without buffers. The tree builder must not see the gates, because it
would clock them from a separate tree well ahead of the registers.

The gate of each macro is an LVT ICGx4 in the layout. The wrapper's ICGx1
would drive the 0.025 pF macro clock pin with 183.6 ps from CLK to GCLK
and a slew of 357 to 399 ps at SS (Liberty estimates), over the macros'
0.227 ns limit on transition, and no lead could then be reached. In the
first 2.0 layout (run 22) the placement estimate of the slew at the macro
clock pins is 62.0 to 63.4 ps at SS with the ICGx4, against about 287 ps
with the ICGx1. In the clock report of run 24 the largest slew at any
``clk`` sink, the macro clock pins included, is 63.7 ps at SS.

The lead is budgeted for each macro input pin. Its lower bound is the hold
of the input at FF, counted with derates from the macro clock pin to the
clock pin of the register that drives the input. The lead, the register's
minimum clock-to-output and the delay of the path must together cover the
macro hold, the hold uncertainty and the repair margin. Its upper bound is
the least of three limits at SS: the hold of the read paths against the
latest register that captures a read (``old_sample``, ``sum_i`` and
``sum_q``, ``feed_sample``, ``feed_ref`` and ``read_word``), the setup of
the SRAM inputs, and the setup of the gate enables. The 10 % derate of the
macros applies to their clock-to-output delay, not to their setup and hold
checks, because the constraints derate cell delays only. The next table
derives the bounds. The figures without a run are Liberty estimates.

========================================= ========== ==============================================
Item                                      Value      Basis
========================================= ========== ==============================================
Macro input hold                          50 ps      the macros' Liberty, at every corner
Hold uncertainty                          10 ps      the constraints
Repair margin                             15 ps      the flow's hold target after the tree
Minimum clock-to-output of the driving    about      36 to 41 ps at FF, about 100 ps at SS
flop at FF                                40 ps
Least lead at FF, flop wired straight to  about      75 ps less the clock-to-output, or about
the input                                 35 ps      70 ps at SS at an SS/FF delay ratio of about 2
Macro clock-to-output, early              196.2 ps   218 ps of the typical-only view less the
                                                     10 % derate, at every corner
Hold of the read capture flops at SS      -0.3 to    their Liberty
                                          14.7 ps
Greatest lead at SS by read hold          about      196.2 ps less the capture hold, the 10 ps
                                          161 ps     uncertainty and the 10 ps that sign-off keeps
SRAM input setup slack at SS (1.2)        281.9 ps   run 09, worst of the 784 inputs
Gate enable setup slack at SS             about      next table, at a lead of 150 ps
                                          64 ps
Greatest lead at SS                       150 ps     below the read hold bound, leaves at least
                                                     131.9 ps of the SRAM input setup slack
========================================= ========== ==============================================

A register wired straight to a macro input needs about 35 ps of lead at FF
and up to 39 ps behind the fastest flop, and logic on the path lowers that.
The read paths lose hold as the lead grows, because the macro's
clock-to-output does not change with the corner while the lead roughly
doubles from FF to SS. At the greatest lead of 150 ps a read keeps about
21.5 ps of hold slack against its latest capture flop, 11.5 ps more than
sign-off asks. The read paths also start up to 150 ps earlier and gain
that much setup slack, which helps the worst setup path of 1.2, a DLY read
to the CP autocorrelator's moving sum at +27.8 ps. In run 24 the worst
setup path at SS is no longer a read but a correlator path, from a group's
broadcast sign to a lane accumulator, at +27.7 ps.

The enable of each gate loses the lead and the gate's own delay, and its
ENA pin asks for a setup that differs from the macros' 50 ps. Compared
with the chip-enable input of the macro in 1.2, whose setup slack was at
least 281.9 ps, the enable keeps the slack derived in the next table.

========================================= ========== ==============================================
Item                                      Value      Basis
========================================= ========== ==============================================
Chip-enable setup slack at SS (1.2)       281.9 ps   run 09, worst of the 784 SRAM inputs
Lead at SS                                -150 ps    greatest lead
CLK to GCLK of the ICGx4 at SS            -55 ps     53.7 to 55.6 ps from the feeding copy to GCLK
                                                     (run 22, placement estimates), 48 to 61 ps at
                                                     23 fF and CLK slews of 5 to 80 ps in Liberty
ENA setup of the ICGx4 at SS beyond 50 ps -13 ps     44 to 63 ps for slews of 5 to 80 ps in
                                                     Liberty
Enable setup slack at SS                  about      at the greatest lead
                                          64 ps
========================================= ========== ==============================================

The enable of REF is the deepest. ``ref_wr_en`` runs from the command state
of ``srch_cmd_core`` through ``in_burst`` of the search control and
``read_active`` of ``srch_window`` across the block, so the enables are
kept shallow, and every path to a ``u_clock_gate/u_icg/ENA`` pin is timed
as a class of its own in the worst-path tables (``make r20-paths``). In
run 24 the eight enables keep +300.7 ps of setup slack at SS, against the
estimate of about 64 ps, because the leads came out well below 150 ps.
They keep +128.4 ps of hold slack at FF.

``flow_2_0/cts.tcl`` aims each macro at the mean register arrival at SS less
``SRAM_CLOCK_LEAD``, 100 ps by default. In run 22, after the tree and on
placement estimates, the gates hung ahead of the mean register arrival at
SS by the leads of the next table, well short of the 100 ps aimed at. The
cause has not been analysed. The hold repair of the tree left no hold
buffer on an SRAM input (``scripts/hold_classes.py`` on the tree stage of
run 22).

======= ============
Macro   Lead at SS
======= ============
PRF0    53.5 ps
PRF1    53.7 ps
PRF2    47.9 ps
PRF3    47.5 ps
DLY     40.8 ps
REF     25.3 ps
WIN0    44.0 ps
WIN1    49.0 ps
======= ============

These leads are counted against the mean, not against the driving and
capturing registers of each pin, and at SS, not at FF. The lower ones lie
below the 70 ps at SS that a flop wired straight to an input would need.
The lead must therefore be checked for every macro against its earliest
driving register at FF and against its latest driving and capturing
registers at SS, in the clock report and in sign-off hold at SS and FF.

The clock report of run 24, on the final layout with extracted wires,
gives the leads of the next table, again against the register mean at SS.

======= ============== ============
Macro   Arrival at SS  Lead at SS
======= ============== ============
PRF0    142.8 ps       81.2 ps
PRF1    145.8 ps       78.3 ps
PRF2    155.4 ps       68.7 ps
PRF3    159.3 ps       64.8 ps
DLY     172.6 ps       51.4 ps
REF     169.1 ps       54.9 ps
WIN0    171.3 ps       52.7 ps
WIN1    164.0 ps       60.1 ps
======= ============== ============

The report does not give the lead against each input's own registers. In
run 24 sign-off hold slack is +36.3 ps at SS and +14.4 ps at FF in both
modes, and the worst-path tables give the 784 SRAM inputs +44.8 ps of
hold at FF and +250.7 ps of setup at SS. The four front macros, which have
the smallest leads, still carry 401 hold buffers on their inputs
(section 4.1).

3.2 Insertion delay and skew
----------------------------

The register tree is built as in 1.2, with the same root, buffers and
skew bound. The limits of the next table apply at SS with derates, from
the extracted layout. The mean, latest arrival and skew are taken over the
register clock pins, and the macros are reported by their lead.

================================== ===================== ====================== =====================
Figure                             Release 1.2 (run 17)  Release 2.0 limit      Release 2.0 (run 24)
================================== ===================== ====================== =====================
Mean ``clk`` insertion delay       217.4 ps              197.4 to 237.4 ps      224.1 ps
Latest arrival, macros included    246.2 ps              350 ps                 262.0 ps
Skew among register clock pins     17.7 ps               40 ps                  not reported
Macro clock pins                   within 11.1 ps of     lead within the bounds lead of 51.4 to
                                   the mean              of section 3.1 at      81.2 ps at SS
                                                         every input, 150 ps
                                                         at SS or less
================================== ===================== ====================== =====================

The mean stays within 20 ps of 1.2's, because the parent's front end and
L1 controller balance their trees to it and the port budgets count from it
(Adwa-SRCH integration notes, sections 2 and 4). The copy of a tree buffer
that feeds a gate adds one load on the net that it is taken from, which
delays the registers on that branch by a little. The clock report
(``scripts/clock_report.tcl``) must give the lead of each macro, at FF
against its earliest driving register and at SS against its latest
driving and capturing registers, its gate's CLK arrival, the GCLK slew,
the macro clock pin arrival and the register figures above. The report of
run 24 gives the macro clock pin arrivals, their distance from the mean,
the mean and the latest arrival. It gives neither the lead at each input,
nor the gate's CLK arrival and GCLK slew, nor the skew among the register
clock pins alone. Its skew over every sink, the macros included, is
96.5 ps, and the sign-off command's clock skew figure is 28.7 ps.

4 Hold
======

4.1 Hold buffers by class
-------------------------

Run 22 counted the hold buffers of the final 1.2 layout with
``scripts/hold_classes.py``, by the class of the endpoints that each
buffer reaches through hold buffers and logic. The final 1.0 layout gives
the same counts. A buffer that reaches endpoints of more than one class is
counted as mixed. The counts are given in the next table.

====================================== ========= ============ ======== ==========================================
Class                                  Endpoints Hold buffers Share    Fix in 2.0
====================================== ========= ============ ======== ==========================================
SRAM inputs                            324       217          4.0 %    clock lead of section 3.1
Scan hops                              2,270     3,269        59.7 %   chains ordered by clock leaf and arrival,
                                                                       delay cells where a hop cannot be ordered
Correlator (``u_back.u_correlator``),  1,294     1,302        23.8 %   delay cells in place of strings of buffers
snapshot D pins fed from the lane
accumulators
Sample input (``u_front.u_input``),    49        217          4.0 %    delay cells
from the ``rx`` ports at 0 ps
minimum input delay
Ring node                              16        30           0.5 %    delay cells
Energy, result port, register bank,    12        14           0.3 %    delay cells
search control
Clock-gate enables, outputs            0         0            0 %      none needed
Mixed                                            431          7.9 %    by the classes that they serve
Total                                            5,480        100 %    at most 2,740
                                                 (448.9 um2)
====================================== ========= ============ ======== ==========================================

The scan hops are the largest class, and their cause lies in the clock
tree. Of the 2,702 hops that join flops on different clock leaf nets,
2,162 carry hold buffers, against 115 of the 4,442 hops within one leaf.
1,773 of the buffered hops join the two gated branches of the correlator,
behind the lane gate and behind the snapshot gate. The SRAM inputs needed
few buffers because 1.0 to 1.2 hang each macro on a copy of its nearest
leaf buffer.

After the tree and its hold repair, run 22 holds the hold cells of the
next table in the 2.0 layout (``scripts/hold_classes.py`` on the tree
stage). They are not final figures, because routing and the routed ECO
add more. Hops between clock leaves fell from 2,693 to 259 when the chains
were ordered by leaf after the tree.

=============================== ========================= ========================================
Class                           Hold cells, tree stage    Cells
=============================== ========================= ========================================
SRAM inputs                     0
Scan hops                       148                       mostly HB1xp67 delay cells
Correlator                      202                       HB1xp67 delay cells
Sample input                    96                        mostly HB3xp67 delay cells
Other units                     31                        ring node 15, register bank 8, energy 3,
                                                          result port 3, search control 1, command
                                                          channel synchronizer 1
Mixed                           37
Total                           514
=============================== ========================= ========================================

The final layout of run 24 holds 1,039 hold cells (67.0 um2), against
5,480 (448.9 um2) in 1.2. The next table gives them by class
(``scripts/hold_classes.py`` on the final DEF). Most are HB1xp67 delay
cells, with a few BUFx2.

=============================== ============ ============ ========================================
Class                           Release 1.2  Release 2.0  Cells in 2.0
                                             (run 24)
=============================== ============ ============ ========================================
SRAM inputs                     217          401          HB1xp67 256, HB2xp67 78, HB3xp67 24,
                                                          HB4xp67 43
Scan hops                       3,269        210          mostly HB1xp67
Correlator                      1,302        195          HB1xp67 and one BUFx2
Sample input                    217          149          HB1xp67 to HB3xp67, strings of up to 4
Ring node                       30           24           HB1xp67 to HB3xp67
Other units                     14           22           register bank 8, energy 6, result port
                                                          4, search control 2, profile 1, command
                                                          channel synchronizer 1
Clock-gate enables, outputs     0            0
Mixed                           431          38
Total                           5,480        1,039
=============================== ============ ============ ========================================

Every hold cell on an SRAM input lies on a front macro, as the next table
shows. The profile macros, which lead by 64.8 to 81.2 ps, need none.

==================== ======= ========== ============= ============ =====
Macro                Address Write data Write enable  Chip enable  Total
==================== ======= ========== ============= ============ =====
DLY                  14      107        1             1            123
REF                  10      183        1             0            194
WIN0                 8       41         0             1            50
WIN1                 4       24         0             0            28
Several macros       0       6          0             0            6
PRF0..PRF3           0       0          0             0            0
==================== ======= ========== ============= ============ =====

4.2 Fixes
---------

The SRAM inputs get their hold from the clock lead of section 3.1, so no
buffer should remain on them. In run 24 this holds for the profile
macros only, and 401 hold cells remain on the inputs of the front macros.

Scan hops are ordered and stitched after the tree is built, not after the
first global placement as in releases 1.0 to 1.2. Within each chain the flops are ordered
by clock leaf and by arrival, so that no hop runs from a flop on an
earlier leaf to one on a later leaf. A hop whose capture clock is not
later than its launch clock meets hold through the flop's own
clock-to-output delay. Where wire length or the balance of the nine chains
forces a hop from an earlier to a later leaf, a delay cell is placed on
it. The chains keep their clocks and ports and stay balanced, and none
crosses a domain.

Every other path that still lacks hold after the tree gets delay cells,
the kit's HB1xp67 to HB4xp67, in place of strings of buffers. One delay
cell replaces several buffers.

The hold requirement is unchanged. Sign-off hold slack is at least
+10 ps at SS and FF in both modes on top of the 10 ps uncertainty, and the
flow repairs to 15 ps after the tree and at global route and to 12 ps
after routing. The target is at most 2,740 hold buffers and delay cells
together, half of run 09's count. Run 24 has 1,039, with hold slack of
+36.3 ps at SS and +14.4 ps at FF in both modes. No per-class target was
set.

5 Scan shift and capture
========================

In shift (``scan_en`` = 1) every SRAM gate is held open through its SE
pin, as the lane, snapshot and list gates are, while the macro's chip
enable is held at 0. The macros see the 100 MHz shift clock and do
nothing, so shift never reads or writes a macro, as in 1.2.

In capture (``scan_en`` = 0) each gate follows its ``ce``, which the loaded
pattern sets through the registers of section 2.1. A capture clock reaches
a macro only when its ``ce`` is 1, and the macro then reads or writes as it
would in 1.2. When ``ce`` is 0 the 1.2 macro took the edge and did nothing,
so the captured state is the same in both releases. The ICG's latch is
transparent while its clock is low, so ``scan_en`` must meet the gate's setup
before the capture edge, as it must for the existing gates.

The block gains eight clock gates, eleven in all. The shift view of the
constraints is written so that OpenSTA clocks every register behind a gate
(run 14), and its walk of the ``scan_en`` tree takes every ICG, so it
should report eleven SE pins free. The macros are not on the chains and
are black boxes to the pattern generator, so a stuck gate enable is
observed only through a macro read, which the patterns do not model. The
ENA and GCLK pins of the eight gates, and the ``ce`` logic where it feeds
only a gate and its macro's chip enable, drive nothing but black-box
macros. Their faults are therefore not covered by scan test.

6 What a parent sees
====================

The outline, the pins, their order and shapes, the ports, the register map,
the stream timing and the ID are those of 1.2, and the sign-off
configuration holds ports, pins, pin order and outline to the 1.2 database
(``signoff/adwa_srch_2_0_layout.toml``). Firmware sees nothing new.

The next table lists what changes in the views.

=============================== ============================================ ================================
View                            Release 1.2                                  Release 2.0 (run 24)
=============================== ============================================ ================================
Power at TT, whole workload     66.20 mW, macros 62.19 mW (measured beside   45.37 mW, macros 41.39 mW,
                                run 24, 66.19 mW for 1.1 in run 12)          against goals of at most 48 mW
                                                                             and 44 mW
Power at TT, search window      79.54 mW, macros 62.24 mW (run 17)           64.16 mW, macros 47.04 mW
Port arcs of the Liberty views  from the mean clock arrival, 217.4 ps at SS  from the mean clock arrival,
                                (run 17)                                     224.1 ps at SS
Static IR drop                  1.32 % VDD, 1.86 % VSS (run 17)              1.10 % VDD, 1.53 % VSS, both
                                                                             at WIN0
=============================== ============================================ ================================

The search-window share of 28 % leaves out the window fill, which clocks
only DLY and the window banks, 5 macro cycles per sample, so a parent that
searches continuously stays well below it. With bursts back to back the formulas of
section 2.2 give 1.9 % of 1.2's cycles at W = 16 and at most 14.3 % at
W = 256, which puts the Liberty power of the macros between 1.4 mW and
about 4.1 mW depending on W (estimate). The macro power figures rest on the kit's typical views and on
the 5 mW per macro of the IR-drop limit, as in 1.2. The current of the
macros now starts and stops with each burst, which a parent's dynamic
analysis of the supply must take into account. No run of this project has
analysed drop within a cycle.

7 Cases for review
==================

The next table gives the cases that the plan must answer and what it says
should happen in each.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Case
     - Expected behaviour
     - Checked by
   * - First access after a long gated stretch. REF is gated for 68,912
       cycles and the profile macros for 66,273 in the workload run,
       between the last access of one burst and the first of the next.
     - The ICG's latch is refreshed in every low phase of ``clk``, so the
       first enabled edge is an ordinary edge with the timing of every
       other. The macro kept its contents and its last read word. Only a
       word that a macro delivers in the cycle after a read is used.
       ``read_word`` of ``srch_profile`` loads the macro output in every
       cycle and ``held_word`` copies it, but the profile sums and merges
       only the words loaded in the cycle after a read.
     - workload, r1_profile, list_sat
   * - ABORT in mid-search
     - Every enable falls at the edge that ends the ABORT cycle, because
       ``read_active``, the fill and sample registers and ``sum_valid``
       are cleared by it. A read or write in the ABORT cycle itself still
       gets its edge, and a profile write-back due in that cycle takes
       place, as in 1.2. In the counting simulation of section 2.3 an
       ABORT of r7_arm_abort during the evaluation clocked WIN0 and REF
       in the ABORT cycle alone, and a REF_WRITE 59 cycles later opened
       REF for one cycle.
     - r7_arm_abort
   * - Core reset in mid-search
     - The reset asserts asynchronously through the synchronizer, but no
       enable is formed from it, so no gate enable changes before the next
       edge. From that edge on every enable is 0 until the reset ends. The
       reference memory and the profile keep their contents, as the
       specification requires.
     - r5_core_reset, resets
   * - Reference load over the ring while a search runs
     - A REF_WRITE in a burst or a feed period is refused with REF_REFUSED
       and opens no gate. One executed in ARMED, TAIL or STREAM opens REF
       for its one cycle, as in IDLE, which cannot meet a read because
       ``ref_wr_en`` excludes the feed periods.
     - r6_refload, r7_arm_abort, flags_backpressure
   * - Scan shift and capture
     - In shift every SRAM gate is open and every macro idle. In capture a
       macro is clocked only when its ``ce`` is 1 (section 5). The shift
       view leaves eleven SE pins free and clocks every register.
     - ``make scan-shift``, views read-back in the shift mode
   * - Hold budget
     - Every SRAM input meets hold at FF through the lead, its driving
       flop's minimum clock-to-output and its path, every read path meets
       hold at SS against its latest capture flop, the SRAM inputs need
       no hold buffer, no scan hop
       runs from an earlier to a later leaf without a delay cell, and the
       flow inserts at most 2,740 hold buffers and delay cells. Hold slack
       is at least +10 ps at SS and FF in both modes. Run 24 meets the
       count with 1,039 and the slack with +36.3 ps and +14.4 ps, but 401
       hold cells remain on the SRAM inputs.
     - ``scripts/hold_classes.py``, sign-off slack
   * - Insertion delay budget
     - The mean register arrival at SS is 197.4 to 237.4 ps, the latest
       arrival at most 350 ps, register skew at most 40 ps, and each macro
       leads by at most 150 ps at SS. The SRAM inputs and the clock-gate
       enables keep positive setup slack at SS, and the macro clock pins
       stay within their 0.227 ns transition limit. Run 24 gives a mean of
       224.1 ps, a latest arrival of 262.0 ps, leads of 51.4 to 81.2 ps,
       +250.7 ps and +300.7 ps of setup at the SRAM inputs and enables,
       and 63.7 ps of slew at most. The register skew alone is not
       reported.
     - ``scripts/clock_report.tcl``, ``make r20-paths``, sign-off slack,
       clocks and electrical checks
   * - Power goals
     - Over the whole workload the block draws at most 48 mW and the
       macro group at most 44 mW at TT. The estimate is 45.4 mW and
       41.4 mW, and run 24 measured 45.37 mW and 41.39 mW.
     - ``signoff/adwa_srch_2_0_workload.toml``
