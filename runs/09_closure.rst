..
   ----------------------------------------------------------------------
   09_closure.rst
   Sign-off of the 2:1 die with the denser mesh
   ----------------------------------------------------------------------

==============
09 Closure
==============

Run 08 met every check but IR drop, with 3.03 % on VSS at a window bank.
M8 and M9 carry no signals, so their straps now alternate between VDD and
VSS every 2.7 um (a 5.4 um pitch for each rail, 1.6 um wide, 1.1 um
apart), and the supply feed points under the pads were regenerated from
the new grid (150 on VDD, 130 on VSS). Nothing else changed in the layout's
inputs.

Run 09 is ``make signoff THREADS=4 SIGNOFF_FLAGS="--record -j 8"`` on a
fresh clone of commit c63100b with an empty build folder, 35 min 9 s from
synthesis to the verdict. Its sign-off figures were written to
``runs/signoff.csv``. An earlier build of the same layout inputs (a work
tree with the grid change alone) gave stage results equal to run 09's,
file for file, and its IR-drop run gave the same drop.

Report
======

The report ends as follows (notes shortened).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  macros       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adwa_srch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
=======

The next table compares run 09 with run 08 and with run 06.

==============================  ===============  ===============  ===============
Figure                          Run 06           Run 08           Run 09
==============================  ===============  ===============  ===============
Die (um)                        228.96 x 116.64  233.28 x 116.64  233.28 x 116.64
Setup slack, func, SS           +14.9 ps         +38.0 ps         +27.8 ps
Setup slack, shift, SS          +583.5 ps        +558.3 ps        +561.0 ps
Hold slack, SS (both modes)     +22.2 ps         +41.6 ps         +37.4 ps
Hold slack, TT (both modes)     +11.6 ps         +24.5 ps         +24.5 ps
Hold slack, FF (both modes)     +5.7 ps          +14.3 ps         +13.5 ps
IR drop, VDD / VSS              2.91 % (worst)   1.80 / 3.03 %    1.27 / 1.74 %
Clock latency, skew (sign-off)  213 ps, 24 ps    211 ps, 18 ps    216 ps, 21 ps
Power (TT, workload)            66.2 mW          66.3 mW          66.2 mW
Placed cells                    42,548           44,355           44,164
Cell area                       6,284 um2        6,459 um2        6,417 um2
Wire length                     215,889 um       211,043 um       211,384 um
==============================  ===============  ===============  ===============

Global placement and its repair gave the same cells and places as in run
08, but the detailed placement that follows differed with the new grid,
and the later stages followed from it. Setup at SS fell from
+38.0 ps to +27.8 ps and hold at FF from +14.3 ps to +13.5 ps, both within
their targets.

Worst paths
===========

The worst setup path at SS and the worst hold path at FF of each mode, as
the sign-off command's timing reports list them, are given in the next
table. The ``shift`` mode holds ``scan_en`` at 1 and runs both clocks at
10 ns, so its worst setup path is a crossing bound, and its hold paths are
the same as in ``func`` because the SI pins' hold checks do not depend on
``scan_en``.

=====  ======  ======  ===========  ==================================================  =================================================
Mode   Check   Corner  Slack (ps)   Start                                               End
=====  ======  ======  ===========  ==================================================  =================================================
func   setup   SS      +27.8     ``u_front.u_delay_ram.u_macro`` (SRAM read)         ``u_front.u_cp_autocorr.sum_q[19]`` D
func   hold    FF      +13.5        ``u_back.u_energy.low_square[0][6]``                ``u_back.u_energy.low_square[0][7]`` SI
shift  setup   SS      +561.0     ``u_cmd_ring.req_code[2]`` (ring side)                                            ``u_cmd_core.cmd_payload[21]`` D
shift  hold    FF      +13.5        ``u_back.u_energy.low_square[0][6]``                ``u_back.u_energy.low_square[0][7]`` SI
=====  ======  ======  ===========  ==================================================  =================================================

The worst setup path at SS starts at a read of the delay-line SRAM and runs
through the adder of the CP autocorrelator's moving sum. The SRAM has a
typical timing view only, derated by 10 %, so this slack is an estimate.
The closing lines of its report follow (times in ns).

.. code-block:: text

      1    0.5273    0.0170    0.0215    1.1603 ^ u_front.u_cp_autocorr._1027_/Y (AO32x1_ASAP7_75t_SL)
                     0.0170    0.0000    1.1603 ^ u_front.u_cp_autocorr.sum_q[19]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                         1.1603   data arrival time
   ...
                                -0.0300    1.1907   clock uncertainty
                                 0.0274    1.2181   clock reconvergence pessimism
                                -0.0300    1.1881   library setup time
                                           1.1881   data required time
                                          -1.1603   data arrival time
                                           0.0278   slack (MET)

The worst hold path at FF is a scan-chain hop between two flops of the
energy unit's square stage, with no logic between QN and SI.

Worst paths by class
====================

The func mode's worst paths of each class of endpoint, as run 02 gave them
for placement, come from ``make worst-paths`` on the same build. It times
the final netlist with the router's extraction of ``build/views`` in
OpenSTA, which reads setup 4 ps lower than the sign-off's own extraction
(+23.7 ps against +27.8 ps at SS) and hold within 0.2 ps at FF. The next
table gives setup at SS and hold at FF.

=========================  =========  ============  ===========  ==============================================================
Class                      Endpoints  Setup SS      Hold FF      Worst setup path at SS
=========================  =========  ============  ===========  ==============================================================
Correlator lanes           4,843      +23.7         +20.5        group broadcast sample to a lane accumulator
CP autocorrelator          132        +26.4         +36.7        delay-line SRAM read to the moving sum
Derotator                  195        +27.1         +28.1        step counter to the accumulator
Energy unit                339        +28.9         +26.5        low square to the antenna power
CORDIC                     115        +36.1         +32.0        iteration counter to the x register
Candidate list             371        +92.4         +25.7        profile sum to an entry energy
Profile                    280        +101.5        +23.9        first flag to the saturating sum
Result port                52         +121.2        +27.7        ``res_ready`` to the read index
Registers to outputs       98         +190.2        +48.1        ``res_valid`` to its port
Scan shift                 7,154      +195.4        +13.7        last flop of chain 7 to ``scan_out[7]``
Search control             73         +250.1        +27.3        command state to the offset counter
Core command channel       194        +254.5        +17.3        confirmation counter to the command payload
Window and reference       215        +272.8        +26.2        ``rx_ant1_i[4]`` to its port register
SRAM inputs                784        +281.9        +17.8        period offset to a profile SRAM write data
Ring node, register bank   335        +846.9        +15.9        status to the shadow register (crossing bound)
Reset synchronizers        9          +852.8        +18.2        first to second synchronizer stage
=========================  =========  ============  ===========  ==============================================================

All 15,189 endpoints fall into a class. Eight have no hold path, the six
reset pins of the synchronizers and the two first synchronizer stages,
whose hold checks are false paths by the constraints. The ``shift`` mode
is not tabulated by class, because OpenSTA passes no rising edge through a
clock gate whose test enable is held at 1 and leaves the registers behind
the three gates unclocked there. The sign-off command times them.

Not checked
===========

Repeatability of this run was judged by the equal stage results of the
earlier build with the same inputs, not by a second sign-off. TT hold
(+24.5 ps) has no margin target of its own.
