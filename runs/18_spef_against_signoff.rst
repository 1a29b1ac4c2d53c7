..
   ----------------------------------------------------------------------
   18_spef_against_signoff.rst
   Hand-off SPEF traced against sign-off's extraction
   ----------------------------------------------------------------------

================================
18 Hand-off SPEF and sign-off
================================

The own worst-path tables of release 1.1, read from the shipped SPEF, gave
+23.5 ps of setup at SS where sign-off gave +27.8 ps (runs 12 and 16). A
parent times the block with the shipped SPEF, so the difference was traced
on the 1.1 layout (final DEF ``acd5a322...67be``). The shipped SPEF of
``build/eco/views`` was re-timed in OpenSTA with the own settings and in
OpenROAD with the settings that sign-off's run folder of run 16 records,
and so was sign-off's own ``parasitics/SS.spef`` of that run. Sign-off's
scripts were read, not run or copied.

Cause
=====

Both settings gave the same slack from the same file to 0.01 ps, so the
difference is in the parasitics alone. Derates (5 %, and 10 % on the SRAM
arcs), uncertainty, propagated clocks, the SRAM models, the port driver and
load, and the Liberty copies changed nothing. The next table gives the
re-timed slacks in ps.

=========================  =================  ========  =====  =====  =======  =======
SPEF                       Settings           Worst SS  Lane   SRAM   Hold SS  Hold FF
=========================  =================  ========  =====  =====  =======  =======
shipped (router)           own                +23.49    23.49  26.43  38.05    13.72
shipped (router)           sign-off's         +23.49    23.49  26.43  38.05
sign-off's                 own                +27.77    29.31  27.77  37.34    13.51
sign-off's                 sign-off's         +27.77    29.31  27.77  37.34    13.51
sign-off's report                             +27.774   29.306 27.774 37.343   13.511
=========================  =================  ========  =====  =====  =======  =======

The two worst slacks belong to two different paths. With the shipped SPEF
the worst is the correlator lane path from ``g_group[2].bcast_sample[16]``
into ``g_hyp[3].u_lane1.acc_q[16]``, which sign-off reads at +29.3 ps. On it
sign-off's file gains 1.7 ps on the launch clock and 5.6 ps on the data,
mostly in the cell delays of the repair buffers on the broadcast net (for
example ``rebuffer2807`` at 14.82 fF of load against 15.32 fF), and gives
back 1.0 ps on the capture clock and 0.5 ps on reconvergence pessimism and
setup time. With sign-off's parasitics the worst is
the delay-line SRAM read ``rd_out[48]`` into ``u_cp_autocorr.sum_q[19]``,
which the shipped SPEF reads at +26.4 ps.

The finish stage extracts inside the router, whose engine is not OpenRCX,
while sign-off runs OpenRCX with the same rules file and the kit's via
resistances. Over the 49,058 signal nets the router's file holds 31.94 pF
against 28.89 pF, 10.6 % more in total and 13.5 % more on the median net,
with about 2 % less resistance. Files that mix one side's resistances with
the other's capacitance put 5.7 ps of the lane path's 5.8 ps on the
capacitance, and grounding every coupling capacitance left both files'
slacks unchanged. No option of the router's extraction that was tried
(extraction version, coupling model, context depth, coupling threshold,
exact and pair modes, cut resistances) closed the gap.

Neither file is the more pessimistic for both checks. The router's file
reads every setup endpoint within 30 ps of the worst at SS 1.3 to 8.2 ps
worse than sign-off, and hold at FF up to 2.9 ps better among the 2,029
endpoints under 20 ps.

Fix
===

From release 1.2 the hand-off SPEF is extracted again from the final DEF in
OpenROAD (``flow/spef.tcl``): the tech, cell and SRAM LEFs, the DEF, the
kit's via resistances on V1 to V9 (the technology LEF has none, and the
extractor does not take ``set_layer_rc -via``), one process corner and the
kit's rules file. It takes 35 s on one thread, and the file grows from 40.2
to 63.5 MB. On the 1.2 layout of run 17 the SPEF equals sign-off's
``parasitics/SS.spef`` byte for byte, date line aside, and the own
worst-path tables read the next figures (``make worst-paths`` on the 1.2
views).

==========  =========  ========  =========  ========
Mode        Setup SS   Hold SS   Setup FF   Hold FF
==========  =========  ========  =========  ========
func        +27.8      +37.3     +293.4     +13.5
shift       +561.4     +37.3     +791.5     +13.5
==========  =========  ========  =========  ========

These equal sign-off's figures of run 17 to 0.1 ps. The views of 1.0 and
1.1 keep the router's SPEF as released, and the integration notes say how
it differs.

Not checked
===========

The setup spread over every endpoint was measured on the 1.1 layout only.
The router's extraction was not compared with sign-off's at FF beyond the
worst hold path, since ASAP7 has one set of rules for both corners.
