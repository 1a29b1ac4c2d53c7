..
   ----------------------------------------------------------------------
   13_mutants_11_27.rst
   Proofs that mutants 11 and 27 of 1.0 change no output
   ----------------------------------------------------------------------

=============================
13 Mutants 11 and 27 of 1.0
=============================

The mutant check of the sign-off command leaves two survivors on release
1.0, and run 06 argued from the RTL that neither reaches a port. This run
settles both. No input sequence from reset makes either mutant change an
output port, so no test can catch them, and each was proved equal to the
frozen RTL with the equivalence checker instead. The proofs are the target
``make mutant-proofs`` in ``tools/mutants.mk``, and ``make
mutant-proof-cases`` is their bad input. Both ran on a fresh clone of
commit b69a795 with the files of this record added and an empty build
folder, at four threads. The RTL in ``rtl/`` is that of release 1.0.

1. Mutants
==========

The sign-off command draws the same mutants in every run. Its mutant list
(``signoff run signoff/adwa_srch.toml --only design,mutants -j 4``)
describes the two survivors as the table below gives them. Each is a patch
of ``rtl/`` in ``tests/mutants/``, written to match the mutated netlist of
the sign-off command.

======  ==================================  ===============================================
Mutant  Place                               Change
======  ==================================  ===============================================
11      ``rtl/srch_window.sv:82``           ``u_front.u_window.eval_first`` inverted at its
                                            readers, its own hold path included
27      ``rtl/srch_search_ctrl.sv:206``     reset condition of ``u_search_ctrl.offset``
                                            alone stuck inactive
======  ==================================  ===============================================

Under mutant 11 the flop loads ``role_first`` with each accepted sample
and takes its own complement in every other cycle, and its readers see the
complement. Its only other reader is the tag's first-burst flag, which
loads two cycles after an evaluated sample is accepted. An accepted sample
restarts the spacing counter of the input at 1, so no sample can be
accepted in the next cycle, and a reset or flush in that cycle stops the
read sequence before the tag loads. The flop therefore turns over exactly
once between the two loads, and the tag receives ``role_first`` as
without the mutant.

Under mutant 27 the offset counter keeps its value through a reset until
the next fill sample loads it with zero. The counter reaches the window's
``eval_offset`` with every accepted sample, but the tag load and the timing
estimate read ``eval_offset`` only for a sample taken in the evaluation.
The evaluation is entered only from the fill, on a sample that loads the
counter with zero, so every value that a reader takes is the same with and
without the mutant.

2. Proof set-up
===============

Each proof compares the frozen RTL, as written by the reference command of
synthesis, with the synthesized netlist of the patched copy. The synthesis
proves its own netlist against the patched RTL, and the target fails
without that line. Both designs start from the reset, with ``rst_n`` low
for three core clock cycles, and every output port and every pin of a
black box is compared in every cycle after it.

The units that neither mutant reaches are black boxes on both sides. These
are the back end (``srch_back``), the register ring with its command path
(``srch_ring_node``, ``srch_reg_bank``, ``srch_cmd_ring``,
``srch_cmd_core``), the derotator, the CP autocorrelator and the reference
store. The checker compares their input pins in every cycle and lets their
outputs take any value, so a proof holds whatever these units do. With the
ring units boxed, only the ring reset synchronizer is left on ``ring_clk``
and it drives box pins alone, so the ring clock and reset are held. The
scan enable is held at 0, as in the proof of the placed netlist.

The checker found neither relation by itself within its budget (section
4), so each proof carries the invariants of the arguments above as hints
(``tools/mutant_11.lec`` and ``tools/mutant_27.lec``). The checker takes
nothing in them on trust. It proves each invariant inductive and the
outputs equal under them, and a false hint makes the proof fail. Every
other register of the netlist is mapped to the RTL register of its name.
The invariants are listed in the table below, where "after a start" means
the cycle after an evaluated sample starts the read sequence.

======  =================================================================
Mutant  Invariant
======  =================================================================
both    an accepted sample finds the spacing counter at 1
both    no sample is accepted in the cycle after a start
11      the two ``eval_first`` flops are equal in the cycle after a start
11      the two flops are complementary when the tag loads
27      the two offset counters are equal in the evaluation
27      the two ``eval_offset`` words are equal while ``eval_sample`` is
        set, in the cycle after a start and when the tag loads
======  =================================================================

3. Results
==========

Both mutants were proved equal to the RTL from reset, and the bad input
was rejected. The target printed these lines, and the checker's own
closing lines are kept in ``tools/mutant_proofs.txt``.

.. code-block:: text

   mutant 11: checker exit 0 after 12 s
   mutant 27: checker exit 0 after 12 s
   mutant proofs: 11 27 change no output from reset
   mutant bad: checker exit 1 after 3 s
   mutant proof cases: the output-changing mutant is rejected

The run times are given in the table below. The checker ran on four
threads with a budget of 30 minutes, and the whole command took 33 s.

=========================  ====================  ============  ==============
Case                       Result                Checker time  Peak memory
=========================  ====================  ============  ==============
Mutant 11                  equal from reset      12 s          405 MB
Mutant 27                  equal from reset      12 s          419 MB
Bad mutant                 rejected              3 s           388 MB
=========================  ====================  ============  ==============

The bad mutant (``tests/mutants/mutant_bad.patch``) sets ``done_irq`` in
the reset instead of clearing it. It is given the hints of mutant 27,
which hold for it too. The checker found the difference at the status word
of the command path and ended with exit code 1. The proof targets pass on
exit code 0 with an equal verdict alone, so they fail on this input, and
``mutant-proof-cases`` passes only when it is rejected.

4. Runs that did not close
==========================

Scratch runs on the same patches led to this set-up. On the whole block
with no boxes and no hints, the checker gave no answer for either mutant
after 23 min of its 30-minute budget. With the back end, the ring or all
eight units boxed and no hints, it gave no answer after 14 to 27 min, with
both clocks or with the ring clock held. The front end alone (``srch_front``) was
proved for mutant 11 without hints in 4 min on two threads. The whole
block with hints did not close either. With two clocks the reset is
applied in no clock cycle, so the invariants would have to hold from
power-up, and this was not pursued.

The same targets were also run on the patched copy of 1.1, as a scratch
clone with the RTL patch of the ECO applied to ``rtl/``. Both proofs
passed (12 s and 13 s) and the bad input was rejected. The sign-off
command numbers these mutants 12 and 27 in its draw on 1.1.

5. Unchecked
============

The sign-off command still lists both mutants as survivors, because its
own proof stops after about a minute. Outputs during the three reset
cycles are not compared, and glitches, clock-domain crossings and the scan
mode are outside these proofs. The link from the patched RTL to its netlist
rests on the self-check of synthesis, not on the equivalence checker. The
hints name registers of the netlist, so a synthesis that renames them
makes the proofs fail, and the hints must then follow. No testbench run
was added or changed, since no input sequence reaches a port.
