..
   ----------------------------------------------------------------------
   05_first_signoff_pass.rst
   Mutant baseline, IR drop and the first passing sign-off
   ----------------------------------------------------------------------

=============================
05 First passing sign-off
=============================

Run 04 left the function group out and failed power, IR drop, the goal
and the record. The function group was run next with
``signoff run signoff/adwa_srch.toml --only lock,design,bench,coverage,mutants,gatesim,power,ir,goals``
(12 min on eight cores, at commit fe844d7).

What failed
===========

The report's lines, shortened, follow.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   ERROR mutants      0 of 1 items passed
           error run: with no mutant on, run test=workload of adwa_srch_tb does not
           pass on the RTL as Yosys reads it: ... 8 of 8 results differ from the model
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 3.7456 % (at most 3), 26.2 mV at u_front.u_window_ram0.u_macro

Diagnosis and fixes
===================

The testbench passed on the RTL and on both netlists, so the mutant
baseline was a reading of the RTL that differed from the others. Each
front-end unit was taken through the same reader alone and put back into
the RTL bench. Only the derotator failed, and a side-by-side run against
the RTL showed that the reader wrote byte 0 of each derotated sample and
never the other three: it narrowed the computed part-select
``rot_sample[8*round_slot +: 8]`` on the left to its lowest slice. The
derotator now picks the byte with a case, and the profile write-back,
which used the same form, a loop of constant selects (commit cf782a1).
The two forms are equal under every other reader, and the mutant check
then passed its bars.

The VSS drop sat on the narrow window bank. M5 is the only layer that
joins the SRAMs' M4 supply bars to the grid, and it takes no width above
0.12 um, so the M5 strap pitch was halved from 5.4 to 2.7 um (commit
8017669). That gives every SRAM twice the M4 to M5 vias.

Result
======

The whole sign-off then ran on the rebuilt layout,
``signoff run signoff/adwa_srch.toml --record`` (28 min on six cores), and
ended as follows.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 11 (all): rtl/srch_window.sv:82: u_front.u_window.eval_first inverted
           note: survivor 23 (all): rtl/srch_front.sv:90: u_front.u_cordic.flush stuck at 0
           note: survivor 27 (all): rtl/srch_search_ctrl.sv:206: ... in the logic of u_search_ctrl.offset
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS adwa_srch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures before and after are given below.

=========================  ================  ================
Figure                     Run 04            Run 05
=========================  ================  ================
Setup slack, func, SS      +19.5 ps          +31.9 ps
Hold slack, func, FF       +4.5 ps           +4.4 ps
IR drop, VSS               not run           within 3 %
Power (TT, workload)       not run           66.2 mW
Mutants                    not run           27 of 30 caught
=========================  ================  ================

Weaknesses
==========

During this run the layout stages were rebuilt once, from the same
inputs, while the sign-off command was reading them, so the run was
repeated from a clean checkout before the figures went into the README.
Three mutants survived and are answered by run 06. The hold slack at FF
is 4.4 ps, close to zero.
