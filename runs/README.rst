..
   ----------------------------------------------------------------------
   README.rst
   Table of the searcher's implementation runs
   ----------------------------------------------------------------------

====
Runs
====

Each row is one run of the flow on a committed state of the design. Slack
is at the slow corner (SS, 0.63 V, 100 C) in the func mode, in ps. Area is
the standard-cell area without fill and macros. Run 02 counts the taps in
it, and the later runs take it from the sign-off report, which leaves the
taps out. A record beside this file gives the cause and fix of each run
that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 01
     - f221b6e
     - synthesis
     - +10 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 37,561
     - 5,275
     - `01 First synthesis <01_first_synthesis.rst>`_
   * - 02
     - 7abe2ef
     - placement (ideal clocks)
     - +64.4
     - 0
     - not run
     - not run
     - not run
     - 38,841
     - 6,047
     - `02 First placement <02_first_placement.rst>`_
   * - 03
     - fe844d7
     - routed (run 04 layout), candidate-list loop
     - +184.0 (loop)
     - 0
     - +41.7 (loop, FF)
     - 0
     - 0
     - 42,136
     - 6,242
     - `03 Candidate-list loop <03_candidate_list_loop.rst>`_
   * - 04
     - f65e415
     - routed, sign-off without the function group
     - +19.5
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 42,136
     - 6,242
     - `04 First route and sign-off run <04_first_route_signoff.rst>`_
   * - 05
     - 8017669
     - routed, whole sign-off, SIGNOFF PASS
     - +31.9
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 41,775
     - 6,217
     - `05 First passing sign-off <05_first_signoff_pass.rst>`_
   * - 06
     - 166f4eb
     - clean checkout to GDS, whole sign-off, SIGNOFF PASS
     - +14.9
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 42,548
     - 6,284
     - `06 Sign-off on a clean checkout <06_signoff_clean.rst>`_
   * - 07
     - 3f1ab73
     - two layouts of one commit, runs 05 and 06 rebuilt
     - +41.2 (flow)
     - 0
     - +15.3 (flow, FF)
     - 0
     - not run
     - 44,763
     - not run
     - `07 Repeatable layout <07_repeatable_layout.rst>`_
   * - 08
     - 0d47d36
     - clean checkout to GDS, whole sign-off, SIGNOFF FAIL (IR drop)
     - +38.0
     - 0
     - +14.3 (FF)
     - 0
     - 0
     - 44,355
     - 6,459
     - `08 Die, hold margin and IR <08_die_and_hold.rst>`_
   * - 09
     - c63100b
     - clean checkout to GDS, whole sign-off, SIGNOFF PASS
     - +27.8
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 44,164
     - 6,417
     - `09 Closure <09_closure.rst>`_
   * - 10
     - c63100b
     - run 09 layout, candidate-list loop
     - +142.1 (loop)
     - 0
     - +41.1 (loop, FF)
     - 0
     - 0
     - 44,164
     - 6,417
     - `10 Candidate-list loop on the release layout <10_loop_path_release.rst>`_
   * - 11
     - b9f9b9a
     - release 1.0: clean checkout to GDS, sign-off with the release bars, SIGNOFF PASS
     - +27.8
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 44,164
     - 6,417
     - `11 Release 1.0 <11_release_1_0.rst>`_
   * - 12
     - cd3b454
     - release 1.1 ECO on the 1.0 database, to GDS, sign-off, SIGNOFF PASS
     - +27.8
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 44,569
     - 6,470
     - `12 Release 1.1 ECO on 1.0 layout <12_release_1_1_eco.rst>`_
   * - 13
     - b69a795
     - RTL of 1.0, mutants 11 and 27 proved equal to the RTL from reset
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `13 Mutants 11 and 27 of 1.0 <13_mutants_11_27.rst>`_
   * - 14
     - 0df8710
     - run 09 layout, shift constraints read back in OpenSTA
     - +557.7 (shift)
     - 0
     - +13.7 (shift, FF)
     - 0
     - 0
     - 44,164
     - 6,417
     - `14 Shift constraints for the parent <14_shift_constraints.rst>`_
   * - 15
     - cd3b454
     - run 12 GDS, sign-off DRC on four more window draws, 141 of 288 windows
     - not run
     - not run
     - not run
     - 0
     - 0
     - 44,569
     - 6,470
     - `15 DRC on more windows <15_drc_windows.rst>`_
   * - 16
     - 2d4de12
     - release 1.1: clean checkout, 1.0 and the ECO to GDS, sign-off with the release bars, SIGNOFF PASS
     - +27.8
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 44,569
     - 6,470
     - `16 Release 1.1 <16_release_1_1.rst>`_
   * - 17
     - c80dad3
     - release 1.2 ECO: 1.0 and 1.1 rebuilt, 20 spare cells taken by metal only, sign-off of the ECO, SIGNOFF PASS
     - +27.8
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 44,569
     - 6,470
     - `17 Release 1.2 metal-only ECO on 1.1 <17_release_1_2_eco.rst>`_
   * - 18
     - c80dad3
     - 1.1 and 1.2 views, shipped SPEF re-timed against sign-off's extraction
     - +27.8
     - 0
     - +13.5 (FF)
     - not run
     - not run
     - 44,569
     - 6,470
     - `18 Hand-off SPEF and sign-off <18_spef_against_signoff.rst>`_
   * - 19
     - 3d902be
     - 1.1 layout, power and IR drop over the search window
     - not run
     - not run
     - not run
     - not run
     - not run
     - 44,569
     - 6,470
     - `19 IR drop while searching <19_ir_drop_while_searching.rst>`_
   * - 20
     - e0b3215
     - 1.2 GDS rebuilt (final DEF equal to run 21's), sign-off DRC on 29 window draws, 243 of 288 windows read
     - not run
     - not run
     - not run
     - 0
     - 0
     - 44,569
     - 6,470
     - `20 DRC of the whole die <20_drc_whole_die.rst>`_
   * - 21
     - 04a2fd1
     - release 1.2: clean checkout, 1.0, 1.1 and the 1.2 ECO to GDS, sign-off with the release bars, SIGNOFF PASS
     - +27.8
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 44,569
     - 6,470
     - `21 Release 1.2 <21_release_1_2.rst>`_
   * - 22
     - ff1c1f5, 5353a3f
     - release 2.0 layout attempts, router's figures; 1.2 hold buffers by class
     - +21.1 (router)
     - 0
     - +14.7 (FF, router)
     - 0
     - 0
     - 40,229
     - 6,102
     - `22 Hold classes and the 2.0 layout <22_release_2_0_layout.rst>`_
   * - 23
     - ff1c1f5
     - first sign-off of 2.0, SIGNOFF FAIL: frozen pins, no record
     - +31.0
     - 0
     - +14.4 (FF)
     - 0
     - 0
     - 40,617
     - 6,116
     - `23 First sign-off of 2.0 <23_release_2_0_first_signoff.rst>`_
   * - 24
     - 5353a3f
     - sign-off of the 2.0 layout with the 1.2 pins, SIGNOFF PASS, recorded
     - +27.7
     - 0
     - +14.4 (FF)
     - 0
     - 0
     - 40,229
     - 6,102
     - `24 Sign-off of 2.0 <24_release_2_0_signoff.rst>`_
   * - 25
     - 5353a3f
     - DRC of the 2.0 GDS: six sign-off draws and the own stand-in on the 129 windows they left
     - not run
     - not run
     - not run
     - not run
     - 0 (draws)
     - 40,229
     - 6,102
     - `25 DRC of the whole 2.0 die <25_drc_whole_die_2_0.rst>`_
   * - 26
     - a12beb5
     - release 2.0: clean checkout, 1.0, 1.1 and 1.2 rebuilt to their checksums, 2.0 to GDS, sign-off with the release bars, SIGNOFF PASS
     - +27.7
     - 0
     - +14.4 (FF)
     - 0
     - 0
     - 40,229
     - 6,102
     - `26 Release 2.0 <26_release_2_0.rst>`_
   * - 27
     - 81abf77
     - DRC of the 2.0 GDS decided: a seventh draw, the stand-in on the 121 windows that no draw read, and the long-reach rules once over the whole die
     - not run
     - not run
     - not run
     - not run
     - 0 (draws)
     - 40,229
     - 6,102
     - `27 Whole-die DRC of 2.0 decided <27_drc_whole_die_2_0_decided.rst>`_
   * - 28
     - 4ddf431
     - clock report of 2.0 with register-only skew and each macro's lead on its drivers; the Liberty arcs of the scan ports traced to the chain order
     - not run
     - not run
     - not run
     - not run
     - not run
     - 40,229
     - 6,102
     - `28 Clock report and Liberty arcs of 2.0 <28_clock_and_liberty_2_0.rst>`_
   * - 29
     - 0ca6297
     - first synthesis, floorplan, placement and clock tree of the derivative adwa_srch_h40: 44,871 cells, 259.20 x 129.60 um, placed setup +57.0 ps
     - +57.0 (placed)
     - 0
     - not run
     - not run
     - not run
     - 45,822
     - not run
     - `29 First synthesis and placement of the derivative <29_h40_synthesis_and_placement.rst>`_
   * - 30
     - 0ca6297
     - first full pass of the derivative: routing, ECO, views, own checks and sign-off in both modes, SIGNOFF FAIL on the slew of the scan-enable tree
     - +35.4
     - 0
     - +14.7 (FF)
     - 0
     - 0
     - 47,708
     - 7,229
     - `30 First full pass of the derivative <30_h40_first_full_pass.rst>`_
   * - 31
     - 6499a9c
     - derivative from the ECO on, with slew repaired on the extracted layout: SIGNOFF PASS, 28 checks
     - +35.4
     - 0
     - +14.7 (FF)
     - 0
     - 0
     - 47,709
     - 7,229
     - `31 Sign-off of the derivative, first pass <31_h40_signoff.rst>`_
   * - 32
     - 0969dd9
     - whole-die DRC of the derivative: a second sign-off draw and the stand-in on the 229 windows that the two draws left, PASS
     - not run
     - not run
     - not run
     - not run
     - 0 (draws)
     - 47,709
     - 7,229
     - `32 Whole-die DRC of the derivative <32_drc_whole_die_h40.rst>`_
   * - 33
     - 033e7b3
     - derivative from routing on, with hold repaired once in the ECO stage on extracted wires: hold buffers 1,137 to 325, SIGNOFF PASS, 29 checks
     - +35.1
     - 0
     - +11.2 (FF)
     - 0
     - 0 (draw)
     - 46,897
     - 7,182
     - `33 Hold of the derivative repaired once <33_h40_hold_once.rst>`_
   * - 34
     - 033e7b3
     - whole-die DRC of the derivative's release GDS: a second sign-off draw and the stand-in on the windows that the two draws left
     - not run
     - not run
     - not run
     - not run
     - 0 (draws)
     - 46,897
     - 7,182
     - `34 Whole-die DRC of the derivative's release GDS <34_drc_whole_die_h40_release.rst>`_
   * - 35
     - 04a2fd1
     - 1.2 rebuilt to its checksum, its Liberty views written as shipped (from the router's SPEF) and after the hand-off SPEF, and compared
     - not run
     - not run
     - not run
     - not run
     - not run
     - 44,569
     - 6,470
     - `35 Timing views of 1.2 built both ways <35_views_1_2_both_ways.rst>`_
   * - 36
     - 02dab05
     - release run of 3.0 on a fresh clone: 1.0 to 2.0 held to their checksums, the derivative's final DEF to that of 3.0, SIGNOFF PASS with the release bars on 2.0 and on the derivative
     - +35.1
     - 0
     - +11.2 (FF)
     - 0
     - 0 (draw)
     - 46,897
     - 7,182
     - `36 Release run of 3.0 <36_release_3_0.rst>`_
   * - 37
     - b8f6dfe
     - layouts of 2.1 and 3.1 from synthesis with the STATUS and synchronizer repair, own checks, SIGNOFF PASS on both; the derivative misses its hold-class budget in one class by one buffer
     - +39.1 / +35.9
     - 0
     - +14.5 / +11.4 (FF)
     - 0
     - 0 (draw)
     - 40,356 / 46,902
     - 6,120 / 7,183
     - `37 Layouts and sign-off of releases 2.1 and 3.1 <37_release_2_1_3_1.rst>`_
   * - 38
     - 05b675b
     - release run of 2.1 and 3.1 on a fresh clone: 1.0 to 1.2 and both new final DEFs held to their checksums, SIGNOFF PASS with the release bars on both; ends on the listed hold-class miss of 3.1
     - +39.1 / +35.9
     - 0
     - +14.5 / +11.4 (FF)
     - 0
     - 0 (draw)
     - 40,356 / 46,902
     - 6,120 / 7,183
     - `38 Release run of 2.1 and 3.1 <38_release_2_1_3_1.rst>`_
