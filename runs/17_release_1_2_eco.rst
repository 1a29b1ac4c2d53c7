..
   ----------------------------------------------------------------------
   17_release_1_2_eco.rst
   ENERGY_SATURATED and ID as a metal-only ECO on 1.1
   ----------------------------------------------------------------------

======================================
17 Release 1.2 metal-only ECO on 1.1
======================================

Release 1.2 makes STATUS bit 7 ENERGY_SATURATED and raises the ID to
0xAD5A0002 by taking spare cells of release 1.1 into use, so the base
layers of 1.1 stay as they are. make rebuilds 1.0 from its frozen sources
and 1.1 from its patches and ECO scripts, and the 1.1 final DEF (date lines
aside) must equal ``acd5a322...67be``, the checksum of runs 12 and 16. The
1.2 RTL and bench changes are patches applied after those of 1.1, and the
ECO has its own configuration, ``signoff/adwa_srch_eco12.toml``, with the
locked limits, a ``[frozen]`` table that keeps ports, base layers, pins, pin
order, outline and the M8 and M9 layers, and cells added, removed, moved
and resized held to 0 as goals.

Run 17 is the sign-off of the ECO build in the work tree at commit c80dad3,
``signoff run signoff/adwa_srch_eco12.toml --record -j 6``, 31 minutes. It
ended SIGNOFF PASS with 29 checks passed and wrote the figures of
``runs/signoff.csv`` under ``adwa_srch-eco12``.

Change
======

Synthesized, the patched RTL has the registers of 1.1 under the same names
and three new ones: the flag in search control, bit 58 of the held status
word and bit 58 of the ring shadow. The change script derives each gate from
the 1.1 netlist around the point where the RTL changes, and checks each of
its 14 base nets against its driver first. The flag reuses the registered
energy event of 1.1 (``eco_sat_energy_event_n``). The held bit loads through
an AOI22 on the inverted values, because the two status_held enables of 1.1
(``net1556``, ``net1576``) are each other's inverse. The ID changes bits 0
and 1 of the ring output register: bit 0 is cleared and bit 1 set when the
answer comes from the local registers and the address is 0, which the decode
terms ``_1084_`` and ``_1101_`` give. Bit 7 takes the shadow bit when the
address is STATUS.

The spares taken are listed by cluster in the next table. Each was checked
free (every input on its cluster's tie nets) before it was rewired, and
each cluster's tie cells keep other loads.

======== ================= ========================================= =====
Cluster  Place (um)        Spares taken                              Use
======== ================= ========================================= =====
0        (34.6, 107.2)     flop_0, aoi22_0                           held status bit
6        (82.0, 109.6)     nor2_0, nor2_1, nand2_0, nand2_1, inv_0,  ID bits 0 and 1,
                           inv_1, aoi21_0, mux_0 (AO22)              read of bit 7
7        (85.9, 98.3)      flop_0, inv_0, inv_1, nor2_0, oai21_0,    flag, its scan
                           buf_0                                     input
8        (89.9, 108.0)     flop_0, inv_0, nor2_0, mux_0 (AO22)       shadow bit
======== ================= ========================================= =====

By kind, 20 spares were taken: 3 flops, 4 NOR2, 2 NAND2, 4 inverters, 2
AO22, 1 AOI21, 1 OAI21, 1 AOI22 and 1 buffer. 364 spares stay free.

Clocks and scan
===============

Each flop is clocked from the leaf net of an ungated register beside it
(``clknet_leaf_24_clk``, ``clknet_leaf_40_clk`` and
``clknet_leaf_7_ring_clk``) and takes that register's scan enable. Each
joins the shortest chain of its clock after the register of that chain
nearest to it. Chain 0 was the one chain a flop short (850), and its
nearest register lies 50 um or more from clusters 6 to 8, on a CORDIC
output. The held bit was therefore put into cluster 0, 4.5 um from
``u_search_ctrl.cfg_nco_inc[20]`` of chain 0, and joined it first. The flag
then joined chain 3 and the shadow bit chain 8. The chains are now 851,
851, 851, 852, 851, 851, 851, 851 and 344 flops long.

The flag's flop landed 1.0 um from its predecessor, which left 8.2 ps of
hold at FF on its scan input, under the 10 ps allowance. The cluster's
spare buffer (``spare_c07_buf_0``) was put in front of the scan input, which
gave 26.6 ps. It is the one use of a spare for timing, and the timing stage
found nothing else to repair.

The new status bit crosses from ``clk`` to ``ring_clk`` on spare flops, which
the status crossing of the mode constraints does not name. Without an
exception the timing stage stopped on the unrelated periods (STA-1010).
``constraints/adwa_srch_spares.sdc`` bounds it to one core period as every
other crossing, and each mode's constraints take it, in the flow and in
sign-off. The status crossing of the configuration lists
``spare_c00_flop_0`` beside ``u_cmd_core.status_held*``, and sign-off's
crossings check passed.

Routing
=======

The first change stage destroyed the wires of every touched net and routed
them again. The router completes a net that only gained or lost pins in
place, so the final stage keeps the wires of the existing nets, which
changed fewer shapes. A trial that also held M6 and M7 by limiting the
ECO's routing to M2 to M5 (``set_routing_layers -signal M2-M5`` before the
incremental global route, and the detailed router's top layer at M5)
rerouted 2,164 nets and left 814 violations after 26 minutes, so the layers
follow the router's choice below M8. The next table gives the routed shapes
that changed between the 1.1 and 1.2 final DEFs, from
``scripts/layer_changes.py``.

====== ======== ======
Layer  Removed  Added
====== ======== ======
M1     67       89
M2     209      295
M3     93       197
M4     11       71
M5     0        39
M6     1        20
M7     0        4
V1     67       89
V2     90       147
V3     13       66
V4     0        18
V5     0        12
V6     0        8
====== ======== ======

M8, M9, V7 and V8 are unchanged, which sign-off's frozen check confirms
(``layer/M8`` to ``layer/V8``, 0 changes). M7 changed on two new nets, the
flag's output to cluster 0 and the held bit's output to cluster 8, both about
50 um long, and M6 on those and on ``net1556``, ``net1576``,
``eco_sat_energy_event_n`` and ``_1101_``.

Results
=======

The next table gives the ECO's own figures from the sign-off report.

======================================  ====================================
Figure                                  Run 17
======================================  ====================================
Spares taken                            20 (3 flops, 17 gates)
Cells added, removed, moved, resized    0, 0, 0, 0
Base layers, pins, pin order, outline   0 changes
Nets rerouted (sign-off)                48
Nets touched by the change stage        48, routed with 0 violations
Synthesized cells of the patched RTL    37,577 (1.1: 37,537)
======================================  ====================================

Setup and hold at each mode and corner are those of 1.1 to 0.1 ps, as the
next table shows (sign-off, runs 16 and 17).

=================  =============  =============
Slack (ps)         1.1 (run 16)   1.2 (run 17)
=================  =============  =============
setup func SS      +27.8          +27.8
setup func FF      +293.4         +293.5
setup shift SS     +561.3         +561.4
hold func SS       +37.3          +37.3
hold func FF       +13.5          +13.5
hold shift FF      +13.5          +13.5
=================  =============  =============

The worst paths into, out of and through the spares taken are given in the
next table, from ``make eco12-paths`` on the 1.2 views (the same values in
both modes wherever the path is a scan or status path).

======================  ====================  ====================  ====================  ====================
Group                   setup SS (func)       hold FF (func)        setup SS (shift)      hold FF (shift)
======================  ====================  ====================  ====================  ====================
into the new registers  +590.5                +20.7                 +759.6                +20.7
from the new registers  +700.0                +28.4                 +759.6                +28.4
through the new gates   +590.5                +26.6                 +759.6                +26.6
======================  ====================  ====================  ====================  ====================

The worst hold into the new registers is the scan input of the cluster-0
flop from ``cfg_nco_inc[20]``, and the worst setup in func the reset into
the flag. In shift the worst setup is the bounded status crossing from
``spare_c00_flop_0`` to ``spare_c08_flop_0``. Hold at SS is +62.5 ps or more
and setup at FF +783.9 ps or more in both modes.

The clock figures before and after are given in the next table (own clock
report at SS, extracted, and sign-off's clocks check).

==============================  =============  =============
Figure                          1.1            1.2
==============================  =============  =============
``clk`` sinks                   6,811          6,813
``clk`` mean, late, skew (ps)   217.4, 246.2,  217.4, 246.2,
                                17.7           17.7
``ring_clk`` sinks              349            350
``ring_clk`` mean, late (ps)    71.2, 80.8     71.3, 80.8
sign-off latency, skew (ps)     216.1, 21.0    216.1, 21.0
sign-off port skew (ps)         11.3           11.3
==============================  =============  =============

Equivalence
===========

Sign-off's equiv check proved the final netlist equal to a fresh synthesis
of the patched RTL, and its rtl check matched it to the RTL (156 of 22,379
points on random cycles, as in 1.1). The project's own equivalence job
ended without an answer twice, after 9 and 22 minutes, while the three spare
flops kept their layout names, which the synthesis stages that guide the
search do not know. With the flops renamed to the registers' names in the
checker's copy of the netlist only, it closed in about a minute
(EQUIVALENT). The case that holds the 1.2 netlist to the 1.1 RTL must end
NOT-EQUIVALENT.

Not checked
===========

No layer below M8 is held, since the one trial to hold M6 and M7 failed as
described above. The DRC of this run covers the default draw of 58 windows only; the whole die is
covered by run 20. Power and IR drop in this run are over the search window
of run 19.
