..
   ----------------------------------------------------------------------
   06_signoff_clean.rst
   Sign-off from a clean checkout, and the surviving mutants
   ----------------------------------------------------------------------

===============================
06 Sign-off on a clean checkout
===============================

Run 05 passed, but its layout stages were rebuilt once while the sign-off
command read them. The whole flow was therefore run again on a fresh clone
of commit 166f4eb, with an empty build folder:
``make signoff THREADS=4 SIGNOFF_FLAGS="--record -j 8"``. It rebuilt
synthesis, the layout, the views and the GDS, ran the project's own checks
and then the whole sign-off, in 34 min. Before it, the testbench had gained
a check that catches mutant 23 of run 05.

Report
======

The sign-off report ends as follows (notes shortened).

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: 45376 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 11 (all): rtl/srch_window.sv:82: u_front.u_window.eval_first inverted
           note: survivor 27 (all): rtl/srch_search_ctrl.sv:206: ... in the logic of u_search_ctrl.offset
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS adwa_srch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same build printed these lines.

.. code-block:: text

   RESET X CHECK PASS: 3410 samples known          (synthesized and final netlists)
   SCAN SHIFT PASS: 9 chains, longest 851 flops, 2818 bits checked
   vt_share: PASS: 42548 cells, SLVT 3493 (8.21 %), LVT 6963 (16.37 %), RVT 32092 (75.43 %)
   utilization: PASS: 53.59 % (core 224.64 x 112.32 um)
   clk  insertion 185.3 to 238.1 ps, mean 212.3 ps, skew 14.6 ps, SRAMs within 6.4 ps, slew 44.3 ps: PASS
   Summary SS: setup 124.4 ps over 22 cells (RVT 3 LVT 10 SLVT 9), hold 100.7 ps over 4 cells
   Summary FF: setup 513.4 ps over 22 cells (RVT 3 LVT 10 SLVT 9), hold 40.7 ps over 4 cells

Figures
=======

The main figures of the report are given below, beside those of run 05.

==============================  ==============  ==============
Figure                          Run 05          Run 06
==============================  ==============  ==============
Setup slack, func, SS           +31.9 ps        +14.9 ps
Setup slack, func, TT / FF      not noted       +168.2 / +244.6 ps
Hold slack, func, SS / FF       +20.5 / +4.4    +22.2 / +5.7 ps
Setup slack, shift, SS          +520.1 ps       +583.5 ps
Clock latency, skew (sign-off)  207 ps, 22 ps   213 ps, 24 ps
Clock slew (TT)                 31.7 ps         34.3 ps
IR drop, worst rail             2.91 %          2.91 % (20.4 mV)
Power (TT, workload)            66.2 mW         66.2 mW
Placed cells                    41,775          42,548
Cell area                       6,217 um2       6,284 um2
Wire length                     209,897 um      215,889 um
==============================  ==============  ==============

The two runs differ by 17 ps of setup slack although their inputs differ
only in how the frozen outline is written. Run 05's layout was rebuilt
during its sign-off, so its figures are not taken further, and the README
quotes run 06. The worst hold path at FF is a scan shift path between two
broadcast registers, +5.7 ps.

Surviving mutants
=================

Mutant 23 of run 05 (the front end's flush held at 0) kept the window's
read sequence running after an ABORT, so the reference RAM stayed busy.
``r7_arm_abort`` now sends a REF_WRITE right after an ABORT during the
evaluation and requires it to be executed, and the mutant is caught.

Mutant 11 makes ``eval_first`` load ``role_first`` on a taken sample and
its own complement in every other cycle, and gives its reader the
complement. Its only reader is the tag's first-burst flag, which loads it
exactly one cycle after the sample's load, because no sample can be taken
in between (samples are at least 256 cycles apart). The flop then holds
the complement, so the tag receives ``role_first`` as without the mutant,
and every port is unchanged. Mutant 27 removes the reset of the
offset counter. The counter is read only in the evaluation state, which is
entered only from the fill on an edge that loads the counter with zero, so
its reset value never reaches a port. Both arguments were worked out from
the RTL and the mutated netlist; neither is a proof, and both stay listed.
