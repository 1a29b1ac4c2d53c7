..
   ----------------------------------------------------------------------
   14_shift_constraints.rst
   Shift constraints that a parent can time in OpenSTA
   ----------------------------------------------------------------------

=====================================
14 Shift constraints for the parent
=====================================

The 1.0 review found that a parent reading the shipped shift SDC with the
netlist and SPEF in OpenSTA gets 7,744 unconstrained endpoints behind the
three clock gates, so a parent timing of scan shift checks none of them.
This record gives the cause, the change to the shift view and the
read-back of both modes. The layout is that of release 1.0 (run 09, rebuilt
equal by run 11), and the scripts are those of commit 118b25e with this
change.

The netlist and SPEF were read from ``build/views``. Its SDC and Liberty
views were being rebuilt and had not been written after 40 minutes, so
both SDC views were written into a scratch build folder by
``flow/mode_sdc.tcl`` in the router, from a copy of
``build/pnr/6_final.odb``. The release view came from the script of commit
118b25e, which differs from the release commit in a comment only
(141,422 bytes, the size that run 11 recorded), and the new one from this
change. The func view came out byte for byte the same from both
scripts. Every OpenSTA session ran on two threads.

Cause
=====

The kit's Liberty gives ICGx1_ASAP7_75t_R three timing groups from CLK to
GCLK. The unconditional one holds the rising and the falling delay. The
other two hold a falling delay only, under the conditions ``ENA + !ENA*SE``
and ``!ENA*!SE``. OpenSTA disables an unconditional arc set as soon as a
conditional arc set between the same pins evaluates to 1 under the
constants. The shift constraints hold ``scan_en`` at 1 on the port, the
constant reaches the SE pin of each gate through the buffer tree, and
``ENA + !ENA*SE`` becomes 1. The only arc with a rising edge is then
disabled, GCLK carries the falling edge of ``clk`` alone, and the
rising-edge registers behind the gates have no active edge. The edges of
the candidate list's gate and the clock arrival at one of its registers
show it under the release view:

.. code-block:: text

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 28.47:32.71
     v -> v 26.43:29.88
   CLK -> GCLK combinational
     Disabled by constant
     Condition: !ENA*!SE
     v -> v 26.43:29.88
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 26.08:29.46

   report_arrival u_back.u_cand_list.entry_energy[6][5]$_DFFE_PP_/CLK
   (clk v) r ---:--- f 5197.88:5236.15

Case analysis on the gate pins cannot repair this, because any constant
that decides one of the two conditions (ENA at 1, SE at 1, or both at 0)
disables the arc, so SE has to stay free. The func mode is not affected.
There SE is 0 and ENA is a live signal, which leaves both conditions open.

The lost edge also reached the port budgets of the release view. Its core
inputs count from ``u_back.u_correlator.snapshot[21][0]$_DFF_P_/CLK``, a
register behind the snapshot gate that the router's session had taken as
its reference at the mean arrival. Plain OpenSTA gives that pin no rising
clock, so the release view leaves 7,800 endpoints unconstrained, 56 more
than the constraints file read directly. The 56 are the D pins of the 48 sample
registers and the SI pins of the first flop of chains 0 to 7.

Fix
===

The constraints file is unchanged, because the sign-off reads it for its
own shift timing, which times these registers. ``flow/mode_sdc.tcl`` now
writes the shift view differently. It walks the buffer and inverter tree of
``scan_en`` from the port, removes the case analysis from the port, and
holds every other load of the tree nets that lead to a gate's SE at its
shift value. The three SE pins stay free. ``scan_en`` gets the shift budget
of a core input (4 ns maximum, 0 minimum) from the same reference pin as
the other core inputs, because a free SE pin without a clocked arrival
counts as an unconstrained endpoint. A trial without that budget left
exactly the three SE pins unconstrained.

The script printed the following line for the release layout.

.. code-block:: text

   mode_sdc: scan_en held on 125 pins, 3 clock-gate SE pins free

The held pins are 73 at 1 and 52 at 0. They are 61 SE pins of scan flops,
8 inputs of the SRAM enable gating and 56 inputs of tree buffers and
inverters, which hold the branches without a gate.

The meaning of shift was checked in three ways. The logic values that
OpenSTA gives every pin were compared between the release view and the new
one. The new view has 23 fewer constant pins and no new or changed one. The
23 are the three SE pins and the input and output of the ten tree cells on
the paths to them. The rising clock arrival, early and late, at each of
the 7,163 register clock pins equals that of the func view. The falling
edge at the register shown above arrives 0.45 ps later than before,
because the gate's ``!ENA*!SE`` fall arc now counts as well.

The read-back (``scripts/read_views.tcl``) takes ``MODE=shift`` and reads
the shift view. It now fails when a register gets no clock on the edge
that its clock-to-output arc starts from, and when any endpoint is
unconstrained. Registers whose clock pin is driven by a tie cell (the spare
flops of release 1.1) are counted apart. The model part runs in the func
read-back only, because the model describes the func mode. The worst-path
script (``scripts/worst_paths.tcl``) reads the shift mode from its view
and the func mode from the constraints file, as before.

Results
=======

The next table compares the two shift views with the func view, read as a
parent would with the netlist and SPEF of ``build/views``. Slack is in ps.

=========================================  ==================  ==============  =========
Figure                                     Release shift view  New shift view  Func view
=========================================  ==================  ==============  =========
Register clock pins                        7,163               7,163           7,163
Unclocked registers                        5,172               0               0
Unconstrained endpoints                    7,800               0               0
Worst setup slack to ``clk``, SS           +557.7              +557.7          +23.7
Worst hold slack to ``clk``, SS            +38.1               +38.1           +38.1
Worst hold slack to ``clk``, FF            +13.7               +13.7           +13.7
=========================================  ==================  ==============  =========

The 5,172 registers are 2,500 behind the lane gate, 2,304 behind the
snapshot gate and 368 behind the list gate. The read-back gave these final
lines. The first two come from the release view, the last from the new view
with the two input delays of ``scan_en`` removed.

.. code-block:: text

   READ VIEWS SS shift: FAIL 5172 of 7163 registers get no clock on their active edge
   READ VIEWS FF shift: FAIL 5172 of 7163 registers get no clock on their active edge
   Summary SS shift: clk setup 557.7 hold 38.1; ring_clk setup 846.9 hold 50.3; registers unclocked 0, tied off 0; unconstrained endpoints 0
   Summary FF shift: clk setup 789.2 hold 13.7; ring_clk setup 930.8 hold 14.6; registers unclocked 0, tied off 0; unconstrained endpoints 0
   Summary SS func: clk setup 23.7 hold 38.1; ring_clk setup 846.9 hold 50.3; registers unclocked 0, tied off 0; unconstrained endpoints 0
   Summary FF func: clk setup 297.1 hold 13.7; ring_clk setup 930.8 hold 14.6; registers unclocked 0, tied off 0; unconstrained endpoints 0
   READ VIEWS SS shift: FAIL 3 unconstrained endpoints

The worst-path script gave the following summaries for shift. The func
runs repeated run 09's figures (+23.7 ps setup at SS, +13.7 ps hold at FF).

.. code-block:: text

   WORST PATHS shift SS: setup 557.7 ps u_cmd_ring.req_code[2]$_DFFE_PP_/QN -> u_cmd_core.cmd_payload[21]$_DFFE_PP_/D, hold 38.1 ps u_back.u_profile.sum[3]$_DFF_P_/QN -> u_back.u_profile.held_word[75]$_DFF_P_/SI
   WORST PATHS shift FF: setup 789.2 ps u_cmd_ring.req_code[1]$_DFFE_PP_/QN -> u_cmd_core.cmd_payload[18]$_DFFE_PP_/D, hold 13.7 ps u_back.u_energy.low_square[0][6]$_DFF_P_/QN -> u_back.u_energy.low_square[0][7]$_DFF_P_/SI

In the shift class tables, every endpoint of the correlator lanes (4,845)
and of the candidate list (372) has a path at both corners. The endpoints
without a path are held constant. They are the eight SRAM chip enables
and pins that are tied in both modes. The gates' SE pins have at least
+5,156.7 ps of setup slack at SS and +249.1 ps of hold slack at FF. The
sign-off's shift figures of release 1.0 are +561.0 ps setup at SS on the
same crossing and +13.5 ps hold at FF. The gaps are of the size that run
09 found between the router's extraction and the sign-off's in func.

Not checked
===========

The SDC views were written in a scratch build folder, not by the views
rule, and the Makefile's ``views-read`` and ``worst-paths`` targets were
not changed or run. The scripts ran by hand with ``VIEW_DIR`` set, and the
worst-path script with its thread count held to two. The 1.0 Liberty
models were missing from ``build/views``, so the release 1.1 ECO's models
(the same 221 pins) stood in for the presence check and for the func
model part, whose hold figures (-57.9 ps and -34.1 ps at SS) equal run
11's. The sign-off was not run again, since it reads the unchanged
constraints file. TT was not read.

With SE free, the gates' ENA checks are timed in shift, which is
pessimistic because SE holds the gates open, and none of them fails. Why
the router's session clocks the gated registers, so that it took one as
its reference, was not examined. The new checks are not among the script
cases of ``make check``, because they need a build's views. They were seen
to fail on the release view and on the new view without the budget of
``scan_en``. A shift read-back at SS of a copy of the 1.1 ECO's views
passed (7,216 registers, 48 spare flops with a tied clock), but those views
were being rebuilt at the time and do not stand for 1.1.
