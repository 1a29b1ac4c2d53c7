..
   ----------------------------------------------------------------------
   37_release_2_1_3_1.rst
   Layouts and sign-off of releases 2.1 and 3.1
   ----------------------------------------------------------------------

===============================================
37 Layouts and sign-off of releases 2.1 and 3.1
===============================================

Three faults were found in releases 2.0 and 3.0. STATUS showed the old
shadow bits beside CORE_IN_RESET = 1 for one or two reads, because the
shadow is cleared one ``ring_clk`` edge after ``core_in_reset`` rises and a
status load in that cycle wins over the clear. The two flops behind the
core-reset copy's synchronizer were written inline in ``srch_cmd_ring``,
missed the scan swap's ``stage1``/``stage2`` pattern and became scan flops
on chain 8. The content stamp of the 2.0 clock-tree stage did not list
``scan_order.tcl``, which that stage sources.

Fix
===

* ``release_2_0/status_reset_rtl.patch`` masks the 13 shadow bits of the
  STATUS word with ``~core_in_reset`` and puts the two flops into the
  ``sync_2ff`` instance ``u_cmd_ring.u_core_reset_copy_sync``. The
  derivative's copy takes the same patch, and its own patches only have
  their hunk offsets renewed.
* ``release_2_0/status_reset_bench.patch`` adds the STATUS test to the
  ``r5_core_reset`` run: STATUS read in every ``ring_clk`` cycle across 35
  core resets of 0.1 to 40 ns, two of them with a status load in their
  first cycle. On the 2.0 and 3.0 RTL every one of the 35 resets failed,
  for example::

      core reset of 0.1 ns, 1.10 ns after a ring edge, from IDLE with STROBE_IGNORED: read 1 with CORE_IN_RESET set is 0x00001001
      core reset of 0.3 ns, 4.30 ns after a ring edge, from the end of a search: read 1 with CORE_IN_RESET set is 0x00000141

  With the patch both benches pass all 12 runs, and the mutant draws keep
  their numbers.
* ``tools/r20.mk`` lists ``scan_order.tcl`` in the stamp of the 2.0 tree
  stage.

Both designs were laid out anew from synthesis, each once, in the work
tree at THREADS=4, with ``make r20-views`` and ``make h40-views``. The
derivative's route stage first stopped on its own end check of hold::

    Check hold: fail, 62 end(s) miss hold on estimates from global routes; the worst slack is -37.1365 ps

The misses were the registered sample and strobe inputs on global-route
estimates, which the ECO stage repairs on extracted wires and then checks.
``tools/route_checks.tcl`` ends the route stage on every check but hold,
and the rebuild from routing on went through. The ECO stage then read::

    Worst hold slack at the fast corner: -15.29 ps
    [INFO RSZ-0032] Inserted 7 hold buffers.
    Worst hold slack at the fast corner: 12.24 ps

The final DEFs have the checksums of ``eco/release_2_1.sha256`` (33fc2c42)
and ``eco/release_3_1.sha256`` (70e40ea6). Each was signed off with
``signoff run CONFIG --record -j 6`` and its whole-workload configuration,
and the own checks ran on the same build.

Results
=======

::

    SIGNOFF PASS adwa_srch-2.1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS adwa_srch_h40: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  chains         9 chains of 851, 851, 851, 851, 851, 851, 851, 852, 342 flops (48 unused spare flops excepted)
    PASS  chains         9 chains of 1010, 1011, 1011, 1011, 1011, 1011, 1011, 1011, 374 flops (48 unused spare flops excepted)
    hold_classes: FAIL, classes over their limits: u_search_ctrl 1 over 0

The next table gives the main figures before and after. The earlier
figures are those of runs 24 and 33.

==================================  ==========  ==========  ==========  ==========
Figure                              2.0         2.1         3.0         3.1
==================================  ==========  ==========  ==========  ==========
Setup slack at SS (ps)              +27.7       +39.1       +35.1       +35.9
Hold slack at FF (ps)               +14.4       +14.5       +11.2       +11.4
Hold slack at SS (ps)               +36.3       +38.0       +34.1       +25.9
Hold buffers                        1,039       876         325         241
Chain 8 (flops)                     344         342         376         374
Synthesized cells                   37,641      37,521      44,861      44,800
Placed cells                        40,229      40,356      46,897      46,902
SLVT share (%)                      10.23       8.73        7.84        8.97
Power, search window (mW)           64.16       64.30       80.80       81.03
Power, whole workload (mW)          45.37       45.40       56.09       56.13
IR drop VDD / VSS (%)               1.10/1.53   1.09/1.53   1.20/1.50   1.21/1.48
Register mean insertion at SS (ps)  224.1       223.2       252.0       250.1
==================================  ==========  ==========  ==========  ==========

Every check of the sign-off command passed on both designs, the hold
goal of +10 ps among them. The own checks of 2.1 passed. Those of 3.1
passed but for the hold-class limits: 241 hold buffers, every class under
its first-pass count and the correlator at 47 against its limit of 244,
except ``u_search_ctrl``, which has one buffer (``hold5375``) on the D pin
of ``strobe_port``, the ``tmr_win_start`` port register, against none. The
tree stage's repair on placement estimates inserted it; in 3.0 that
port's hold was met by a delay cell in the port buffer, which the class
count does not see. It stands in ``signoff/pending``.

The views' clock-to-output arcs agree with the block's own timing under
the parent's derate within 0.55 ps on 2.1 and 0.68 ps on 3.1
(``make r20-view-arcs h40-view-arcs``).

Whole-die DRC
=============

The sign-off drc check still reads 58 of 2.1's 288 windows and 68 of
3.1's 338 a draw, so the row ``whole-die-drc`` stays open. The own
stand-in ran on the GDS of each new layout. With the one draw of each
sign-off run, it failed on 2.1::

    drc_standin: FAIL, LIG.SDT.S.8 has 6 markers (windows 8,10 9,10 9,11) and no sign-off draw of this GDS reported it
    drc_standin: FAIL, V1.S.4 has 18 markers (windows 8,10 8,11 9,10 9,11) and no sign-off draw of this GDS reported it

Both are rules that stock blocks break too, and every draw of the 2.0 GDS
reported them (run 25). A second sign-off draw of each GDS (``signoff run
CONFIG --only drc --seed 2``, 0 violations on both) reported them, and the
stand-in with both draws passed::

    drc_standin: PASS, 197 unread windows ran the deck, and their 155047 markers lie in 16 rules that the 2 draws also reported; the 5 rules reaching past the margin ran over the whole die and gave 0 markers
    drc_standin: PASS, 224 unread windows ran the deck, and their 184990 markers lie in 15 rules that the 2 draws also reported; the 5 rules reaching past the margin ran over the whole die and gave 0 markers

The two draws read 91 of 2.1's windows and 114 of 3.1's. The stand-in for
3.1 took ``--top adwa_srch_h40 --die 259.20 129.60 --grid 26 13``, as in
run 34. It leaves the markers in the clips' 1 um margins unjudged, and it
sees only the wiring and grid above the black-box SRAM macros.

Not run or not checked: the sign-off runs were without the release bars
(run 38 is the release run on a fresh clone), thread counts other than
four, and the causes of the moved port arcs (integration notes, sections
12.9 and 13.11).
