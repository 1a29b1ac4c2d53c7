..
   ----------------------------------------------------------------------
   19_ir_drop_while_searching.rst
   Power and IR drop over a stretch of continuous searching
   ----------------------------------------------------------------------

==============================
19 IR drop while searching
==============================

Up to release 1.1 the power and IR-drop checks judged the block at the
average power of the bench's whole workload run, in which the correlator
array evaluates in only 12.5 of 240.8 us (5.2 %). The drop at the block's
busiest was therefore not analysed. The workload loads the reference and
then takes three bursts of 16 offsets. Each burst waits 65,408 cycles for
its sample window to fill and then correlates its offsets in 4,096
consecutive cycles, with one more cycle that adds the last sample, so the
lane clock runs for 4,097 cycles a burst.

Window
======

The 1.2 bench prints three figures in the workload run:
``search_from_ns`` and ``search_to_ns``, the times of the first and last
``clk`` edge of the longest stretch in which the lane clock runs, and
``search_cycles``. The bench works the stretch out from the samples that it
drives, since the sign-off power check runs it on the final netlist, where
no internal enable can be probed. The three bursts tie, and the first is
kept. A scratch simulation of the 1.1 RTL that recorded the lane clock
directly gave the same stretch. The 1.2 configuration sets ``[power]
from_ns = "search_from_ns"`` and ``to_ns = "search_to_ns"``.

=================  ================
Figure             Value
=================  ================
search_from_ns     93,362.126 ns
search_to_ns       97,527.758 ns
search_cycles      4,097
=================  ================

Results
=======

The window was first tried on the 1.1 layout, with ``--only power,ir`` and
a scratch copy of the 1.1 configuration that added the window by number
(93,362.0 to 97,528.7 ns, the same 4,097 cycles), beside a run of the
unchanged configuration over the whole workload. Run 17 then judged the 1.2
layout over the window that its bench printed. The next table gives the
power at TT by group and the worst drop on each rail.

=============================  ================  ================  ================
Figure                         1.1, whole run    1.1, window       1.2, window
                               (run 12)          (this run)        (run 17)
=============================  ================  ================  ================
Total power                    66.19 mW          79.54 mW          79.54 mW
SRAM macros                    62.19 mW          62.24 mW          62.24 mW
Clock                          1.28 mW           2.67 mW           2.67 mW
Sequential                     2.21 mW           6.51 mW           6.51 mW
Combinational                  0.51 mW           8.13 mW           8.13 mW
Leakage (in the groups)        1.07 mW           1.07 mW           1.07 mW
IR drop VDD                    1.27 % (8.9 mV)   1.32 % (9.2 mV)   1.32 % (9.2 mV)
IR drop VSS                    1.74 % (12.2 mV)  1.86 % (13.0 mV)  1.86 % (13.0 mV)
=============================  ================  ================  ================

The logic draws 17.3 mW over the window against 4.0 mW over the whole run,
of which the correlator array draws 10.9 mW. The drop stays within the
3 % limit, so the grid is unchanged. Every worst drop is at the window SRAM
``u_front.u_window_ram0`` (43.5, 23.3 um), where the 5 mW that the limits
assume for every SRAM macro sets it whatever the activity. The largest rise
at a standard cell is 2.3 mV on VSS, at the lane array's clock buffers near
(84 to 92, 23 to 28) um, which stay below 4.6 mV of drop.

The two 1.1 runs took 11 min 45 s and 12 min 37 s at ``-j 4``. The SRAM
figures rest on their typical Liberty views and the assumed 5 mW, so power
and drop are estimates, as every run before.

Not run
=======

The windows of bursts 2 and 3 were not analysed, nor any drop within a
``clk`` cycle. Activity comes from a run without cell delays, so glitch
power is left out.
