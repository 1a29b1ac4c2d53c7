..
   ----------------------------------------------------------------------
   01_first_synthesis.rst
   First full-size synthesis and the cell count
   ----------------------------------------------------------------------

=====================
01 First synthesis
=====================

The whole RTL was synthesized at full size at commit f221b6e (``make synth``,
four threads, slow-corner Liberty of LVT, RVT and SLVT, flops mapped to
scan-ready cells, registers kept by name). Synthesis estimates that the
1,017 ps clock is met with 10 ps to spare, and 15.8 % of the cells are SLVT.

The count by unit, from ``build/synth/units.txt``, is given below.

=========================  =======  =========  ==========
Unit                         Cells  Registers  Area (um2)
=========================  =======  =========  ==========
Correlator array            25,825      4,841     3,619.5
Energy unit                  2,349        347       343.7
Candidate list               1,459        370       218.0
Profile control              1,101        280       163.6
Result port                    308         52        48.1
Derotator                    1,510        195       202.4
CORDIC                       1,005        115       133.1
CP autocorrelator              803        132       113.8
Window, input, reference       727        215       109.9
Register bank                  740        286       126.8
Core command channel           464        185        82.0
Search control                 250         73        38.4
Ring node                      204         49        32.2
Top and synchronizers         808         15        43.7
Macros                           8          0     7,567.7
Total                       37,561      7,155    12,843.0
=========================  =======  =========  ==========

The plan estimated 50,000 placed cells and 7,500 registers. The correlator
array is close to its estimate (4,841 registers against 4,600), and the
other units came out smaller than planned.

Sizing decision
===============

``HYPOTHESES`` stays at 32. The requirements fix the memories at the
32-hypothesis size (references in one 256x64, the profile in four
256x128), and a larger value would need a wider reference word and a fifth
profile memory, which changes the macro set. At 32 the design reaches
about 39,000 placed cells before the clock tree and hold repair, which
will add an estimated 2,000 to 5,000 more. The block therefore lands below
the 50,000-cell estimate, with no function cut and no logic added to reach
a size.
