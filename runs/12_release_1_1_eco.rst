..
   ----------------------------------------------------------------------
   12_release_1_1_eco.rst
   SATURATED flag and spare cells as an ECO on 1.0
   ----------------------------------------------------------------------

=================================
12 Release 1.1 ECO on 1.0 layout
=================================

Release 1.1 adds STATUS bit 15, SATURATED, and 384 spare cells to the
routed layout of release 1.0 without placing it again. The frozen RTL,
bench and layout scripts rebuild the 1.0 database, whose final DEF (date
lines aside) must equal the release's checksum, ``911cea46...95e3``. That
checksum was taken from a build of the release commit b9f9b9a on a fresh
clone, and a build of the current tree gave the same value, so the start of
the ECO is the released layout. The RTL and bench changes are patches that
make applies to a copy, and the ECO's own sign-off configuration holds the
same locked limits with ports, placement, pins, pin order and outline
frozen, and cells moved and removed held to 0 as goals.

Run 12 is the sign-off of the ECO build in the work tree at commit cd3b454,
``signoff run signoff/adwa_srch_eco.toml -j 8 --record``, about 30 minutes. Its
figures are those of ``runs/signoff.csv`` under ``adwa_srch-eco``.

Change
======

The RTL patch registers two events: an energy whose shifted power exceeds
16 bits (stage 4 of the energy unit) and a profile sum whose 17-bit
accumulate carries. The search control keeps a sticky flag of them, which
goes through the status register of the command channel and the ring
shadow to STATUS bit 15. Resynthesized, the patched RTL gives the 1.0
netlist's registers under the same names, and exactly five new ones.

The change stage names each new cell and connection. Its 13 gates take
their inputs from 13 nets of the 1.0 database, each checked against its
driver first: for example the saturation select of the energy unit
(``u_back.u_energy._0406_``, the common input of the 16 output bits), the
carry of the profile's accumulate (``u_back.u_profile._1150_``) and the
decode of an answer from the STATUS register in the ring node. The ring
output register of bit 15 moves from its 1.0 driver to an OR of that
driver and the new read term. Every 1.0 cell is locked while the legalizer
places the new ones, and the spare clusters go on free sites after them.
Each new register joins the shortest chain of its clock after the nearest
register of that chain, and the three scan wires of over 10 um each got a
buffer beside the previous register. The timing ECO on the extracted
wires then found nothing to repair.

The next table gives the ECO's own figures from the sign-off report, with
the change stage's log for the nets.

======================================  ====================================
Figure                                  Run 12
======================================  ====================================
Cells added                             405 (5 registers, 13 gates, 3 scan
                                        buffers, 384 spare cells)
Cells resized, moved, removed           0, 0, 0
Nets rerouted (sign-off)                119
Nets touched by the change stage        92, of which 23 had wires
Repairs of the timing ECO               0 buffers, 0 resized cells
Frozen ports, placement, pins,          0 changes each
pin order, outline
======================================  ====================================

Report
======

The sign-off report ends as follows (notes left out).

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 270 s
   PASS  frozen       5 of 5 items passed, 365 s
   PASS  slack        42 of 42 items passed, 312 s
   PASS  power        4 of 4 items passed, 1089 s
   PASS  ir           2 of 2 items passed, 1384 s
   PASS  drc          3 of 3 items passed, 1665 s
   PASS  mutants      2 of 2 items passed, 1762 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adwa_srch-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals read ``cells_moved 0 (at most 0)`` and ``cells_removed 0 (at
most 0)``. Equivalence proved the final netlist equal to a fresh synthesis
of the patched RTL, and the rtl check equal to the patched RTL itself.

Before and after
================

The next table compares release 1.0 (run 09, equal to run 11) with the ECO.
The worst setup and hold paths of the block are those of 1.0.

==============================  ==================  ==================
Figure                          1.0 (run 09)        1.1 (run 12)
==============================  ==================  ==================
Setup slack, SS                 +27.8 ps            +27.8 ps
Hold slack, FF, both modes      +13.5 ps            +13.5 ps
Hold slack, SS, both modes      +37.4 ps            +37.3 ps
Shift setup slack, SS           +561.0 ps           +561.3 ps
Placed cells                    44,164              44,569
Cell area                       6,417.4 um2         6,469.6 um2
Wire length                     211,384 um          212,143 um
Power at TT, workload           66.19 mW            66.19 mW
IR drop, VDD and VSS            1.27 %, 1.74 %      1.27 %, 1.74 %
==============================  ==================  ==================

The worst paths into, out of and through the new logic, in the func mode,
are listed below (``make eco-paths``).

========  =======================  ==========  ==================================================================================
Corner    Group                    Slack       Path
========  =======================  ==========  ==================================================================================
SS setup  into the new registers   +98.3 ps    ``u_back.u_correlator.period_first`` to ``u_back.u_profile.sum_saturated/D``
SS setup  through the new gates    +98.3 ps    the same path, through ``eco_sat_sum_and``
SS setup  from the new registers   +611.7 ps   ``sum_saturated`` to a scan input of the correlator snapshot
FF hold   into the new registers   +16.5 ps    ``acc_i[10]`` of lane 1, hypothesis 2, group 1 to ``out_saturated/SI``, through a scan buffer
FF hold   from the new registers   +26.7 ps    ``saturated_flag`` to ``strobe_ignored_flag/SI``
FF hold   through the new gates    +47.1 ps    ``out_valid`` to ``sum_saturated/D``, through ``eco_sat_sum_and``
========  =======================  ==========  ==================================================================================

Steps on the way
================

Four builds of the ECO came before run 12, and each found one fault.

* A gate and a net of one name (``eco_sat_flag_next``) made the netlist
  unreadable for sign-off's netlist reader. The gates now end in ``_mux``.
* The two new registers with a bus bit in their names were created with
  bare brackets, while the database keeps every other one escaped. The
  extraction and the netlist then named them apart, so nine nets had
  partial parasitics and the power check could not match the SPEF. The
  names are now escaped.
* The floorplan check failed the chains as unbalanced (850 to 853 flops),
  because each register followed its functional neighbour. Each now joins
  the shortest chain of its clock.
* The nearest register of a free chain lay 64.9 um from ``sum_saturated``,
  and the scan wire on that register's functional net cost a lane
  accumulator 40 ps of setup at the router's own timing (from +23.3 to
  -17.3 ps, repaired to +8.7 ps with three cells). A buffer beside the
  previous register now drives each scan wire of over 10 um, and the
  setup slack stayed at +23.1 ps with no repair.

Not checked
===========

The SRAM views are typical only, so the SRAM paths, the power and the IR
drop remain estimates, as in 1.0. The ECO was built and signed off at four
threads only. Its DRC ran on the 58 windows that the default draw picks;
run 15 covers four more draws.
