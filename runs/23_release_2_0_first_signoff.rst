..
   ----------------------------------------------------------------------
   23_release_2_0_first_signoff.rst
   First sign-off of the 2.0 layout
   ----------------------------------------------------------------------

==============================
23 First sign-off of 2.0
==============================

Run 23 is ``signoff run signoff/adwa_srch_2_0.toml -j 8`` in the work tree
at commit ff1c1f5, on the layout of attempt 5 of run 22, with the
whole-workload configuration ``signoff/adwa_srch_2_0_workload.toml`` run
beside it with ``--only bench,power,goals``.

Report
======

The run ended SIGNOFF FAIL with 28 checks passed. The frozen check failed
on the pins, and the record check found no 2.0 figures in
``runs/signoff.csv`` to compare with. The lines of the frozen check follow
(shortened).

.. code-block:: text

   FAIL  frozen       2 of 4 items passed, 270 s
           fail pins: 192 changes: done_irq (was M4 233.196 104.016 233.28 104.04,
                is M4 233.196 109.008 233.28 109.032), res_angle[0] (...) and 187 more
           fail pin_order: 138 changes: done_irq (was right edge after res_offset[3],
                is right edge after res_valid), ... and 133 more
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL adwa_srch-2.0 (not signed off): 28 passed; failed: frozen, record

The pin placer had ordered the pins anew from the 2.0 netlist. The fix,
pins placed from a table of the 1.2 database, is attempt 6 of run 22. The
whole-workload run failed its goals check for want of the die-area figure,
which the placement check measures, so that configuration now runs with
``--only bench,power,placement,goals``. Its power figures were measured all
the same: 45.33 mW, of which 41.39 mW in the macros.

Figures
=======

The next table gives the figures of run 23 beside those of 1.2 (run 21,
whose figures equal run 17's). Power is at TT over the search window.

==============================  ===============  ===============
Figure                          1.2 (run 21)     2.0 (run 23)
==============================  ===============  ===============
Setup slack, func, SS           +27.8 ps         +31.0 ps
Hold slack, FF (both modes)     +13.5 ps         +14.4 ps
Hold slack, SS (both modes)     +37.3 ps         +36.4 ps
Setup slack, shift, SS          +561.4 ps        +598.1 ps
Clock latency (sign-off)        216.1 ps         227.6 ps
Power, search window            79.54 mW         64.07 mW
Macro power, search window      62.24 mW         47.03 mW
Power, whole workload           66.19 mW         45.33 mW
IR drop, worst rail             1.86 %           1.54 %
Placed cells                    44,569           40,617
Cell area                       6,469.6 um2      6,115.9 um2
Wire length                     212,469 um       228,975 um
==============================  ===============  ===============

The rtl check rested 65 of 22,387 compare points on random cycles, with
the configuration's ``patience`` at 2 (the record of run 24 gives which
and why).

Not checked
===========

The layout of run 23 was replaced by that of attempt 6, so its figures
are not those of the release.
