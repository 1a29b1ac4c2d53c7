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
the standard-cell area with taps and without fill, macros excluded. A record
beside this file gives the cause and fix of each run that decided
something.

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
