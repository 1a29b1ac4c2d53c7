..
   ----------------------------------------------------------------------
   28_clock_and_liberty_2_0.rst
   Register skew, macro leads and scan arcs of 2.0
   ----------------------------------------------------------------------

==============================================
28 Clock report and Liberty arcs of 2.0 traced
==============================================

Run 24's clock report took its skew over every sink, the SRAM clock pins
included, so it gave neither the skew among the register clock pins nor
the lead of each macro on the registers that drive its inputs. The Liberty
arcs of the scan ports had moved by more than 100 ps against 1.2's with no
traced cause, and the README and the integration notes gave different
figures for them (about 145 ps against 121.0 ps).

Clock report
============

``scripts/clock_report.tcl`` now also reports the skew among the
rising-edge register clock pins of ``clk`` alone, and for every SRAM macro
its clock-pin arrival, the mean and the earliest arrival of the registers
in the fan-in of its address, data, write-enable and chip-enable pins, and
its lead on both. The fan-in is traced through logic, hold buffers and
delay cells and stops at register clock pins, ports and other macros. The
report takes its flow folder (``CLOCK_FLOW_DIR``) and the number of macros
that the clock must reach (``CLOCK_MACROS``). It was run on the final
database of run 24 with the 2.0 rule's settings, into a folder of its own.
Its first table equals run 24's line for line. The new figures at SS are
given in the next table.

=====================  ==========  ==========
Figure                 1.2         2.0
=====================  ==========  ==========
Register clock pins    6,813       6,813
Earliest, registers    210.9 ps    210.4 ps
Latest, registers      225.0 ps    239.4 ps
Register-only skew     14.1 ps     29.0 ps
=====================  ==========  ==========

The 17.7 ps given for 1.2's skew before is the all-sink figure. The next
table gives the macros of 2.0.

=====  ======  =======  =========  =============  ========  ==========
Macro  Inputs  Drivers  Clock pin  Drivers' mean  Lead      Least lead
=====  ======  =======  =========  =============  ========  ==========
PRF0   138     164      142.8 ps   219.7 ps       76.9 ps   73.3 ps
PRF1   138     164      145.8 ps   219.7 ps       73.9 ps   70.3 ps
PRF2   138     164      155.4 ps   219.7 ps       64.3 ps   60.8 ps
PRF3   138     164      159.3 ps   219.7 ps       60.4 ps   56.8 ps
DLY    74      78       172.6 ps   218.5 ps       45.8 ps   42.0 ps
REF    74      89       169.1 ps   217.1 ps       47.9 ps   46.6 ps
WIN0   42      62       171.3 ps   217.4 ps       46.0 ps   43.3 ps
WIN1   42      62       164.0 ps   217.4 ps       53.4 ps   50.7 ps
=====  ======  =======  =========  =============  ========  ==========

The four front macros lead their earliest drivers by 42.0 to 50.7 ps,
below the 70 ps at SS that a flop wired straight to an input needs, which
fits the 401 hold cells on their inputs. The report was seen to fail on a
stage that does not exist, on a clock that does not exist, on a flow
folder without a setup script, on ``CLOCK_MACROS=11`` ("clk reaches 8 SRAM
macros, not 11") and on a mean and limit that the figures break.

Liberty arcs
============

Two 1.2 timing views exist. The 1.2 view rules did not wait for the
hand-off SPEF, so a view was written from whichever SPEF was there, the
router's or the hand-off one, in make's order. Both were rebuilt in a
scratch folder and each equalled its original. The 1.2 view rules now
wait for the hand-off SPEF, as those of 2.0 do. Against the view written
from 1.2's hand-off SPEF, the largest change at SS is the setup of
``scan_in[5]``, +124.4 ps (from -21.8 to +102.6 ps); against the view from
the router's SPEF, which the integration notes used in run 24, it is
+121.0 ps. The README's "about 145 ps" came from a view of run 23.

``scripts/scan_port_paths.tcl`` reports in OpenSTA, on a release's hand-off
views, the path from each scan port to the first flop of its chain and
from the last flop to its scan output. The next table breaks down the arc
of ``scan_in[5]``.

=======================================  =========  =========  =========
Part                                     1.2        2.0        Change
=======================================  =========  =========  =========
Port to first flop (placement)           62.6 um    128.0 um
Port to the first scan input             136.2 ps   256.0 ps   +119.8 ps
Setup of the flop (scan-input slew)      18.8 ps    30.0 ps    +11.2 ps
Capture clock at the flop                176.8 ps   183.5 ps   -6.7 ps
Setup arc                                -21.8 ps   102.5 ps   +124.3 ps
=======================================  =========  =========  =========

The cause is the chain order of 2.0. The reorder by clock leaf keeps each
chain's head net but puts the flops of its latest-clocked leaf group
first, wherever the port lies, so chain 5 now starts at
``u_back.u_energy.low_square[2][8]``. The tree stage buffered the longer
head net with two INVx1, and the post-route hold repair, the only step
that may use delay cells, turned the port buffer ``input2960`` from a
BUFx2 into an HB1xp67. The same repair put two HB1xp67 at ``res_ready``
(+57.9 ps), and 60 of the 111 input-port buffers of 2.0 are delay cells.

Not traced: the FF paths, and why OpenSTA's clock-to-output values lie 18
to 35 ps above those of the views' tables (their changes agree within
12 ps). The post-route hold repair was not run again to confirm its
choice of delay cells.
