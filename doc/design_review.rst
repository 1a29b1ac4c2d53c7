..
   ----------------------------------------------------------------------
   design_review.rst
   Review findings with fixes and covering runs
   ----------------------------------------------------------------------

=======================
Adwa-SRCH design review
=======================

1 Architecture review
=====================

The architecture of Adwa-SRCH was reviewed against its requirements before
design work started. Each finding was shown with a concrete failing case and
led to a fix in the specification. High findings break the function or the
floorplan. Medium findings break a goal, a rare case or a margin. The status
column gives the result of the covering check on the built design. The
testbench runs passed on the RTL at commit fe844d7, and the layout checks
name the implementation run that passed them. The findings are listed in the
next table.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 31 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - B = 2, hypothesis 0, word 0 of ``u_profile_ram0``. In the first burst
       offset 1 writes the word with its own slot alone and loses slot 0 of
       offset 0, because the macro has no write mask. The second burst then
       adds to wrong values in 7 of 8 offsets.
     - high
     - Every write-back merges the word as read and replaces only slot
       j mod 8. In the first burst only that slot's old value counts as zero.
     - r1_profile
     - pass
   * - R2
     - The sums of offset j reach the candidate list 263 to 294 cycles after
       period j starts, while the offset counter and CORDIC result move to
       j + 1 about 276 cycles in. Hypotheses 13 to 31 would take the next
       offset and angle. A strobe accepted in the tail of a burst (B = 2,
       W = 1) would flip the burst flags under sums in flight.
     - high
     - A tag (offset, angle, first, last, final) is latched with the snapshot
       and travels with the hypotheses. The list is cleared by the first sum
       tagged last.
     - r2_tail, workload
     - pass
   * - R3
     - B = 2, W = 256 gives a mean of 384 cycles between offset results
       because of the 255-period fill, so a correct design would miss a
       throughput goal taken as a mean.
     - medium
     - The figure ``offset_cycles`` is the largest gap between consecutive
       offsets of one burst, at a constant latency L.
     - workload
     - pass
   * - R4
     - With shift 31 or a silent antenna every energy is 0. A new zero never
       beats a cleared zero entry, so eight cleared entries are streamed, and
       a real sum for hypothesis 0 matches all eight of them.
     - medium
     - Each entry has a valid bit. An invalid entry never matches a hypothesis
       and loses every compare.
     - r4, list_sat
     - pass
   * - R5
     - Req for an ARM rises at 0 ns and ``rst_n`` is low from 2 to 14 ns. The
       core leaves reset with req still high, arms and acknowledges, while the
       ring side reports the ARM as failed. A 3 ns core reset between two
       ``ring_clk`` edges is not seen by the ring side at all.
     - medium
     - The ring-side copy of the core reset is cleared asynchronously by
       ``rst_n``. The ring side then drops req and discards the command with
       DISCARD. After its reset the core executes a request only after seeing
       req low.
     - r5_core_reset
     - pass
   * - R6
     - A free-running status refresh holds the single channel about 85 % of
       the time. Most command frames are answered busy, and a 256-word
       reference load needs about 1,700 frames.
     - medium
     - A one-entry command register is filled by any frame that finds it
       empty. A refresh starts only when no command waits.
     - r6_refload
     - pass, bound of two
   * - R7
     - B = 8 and the timer stops after three bursts. The only exit is a new
       ARM, which restarts the NCO and the delay line under a running window
       with a new W.
     - medium
     - ARM is refused with ARM_REFUSED while a search is in progress or
       results wait. ABORT returns to IDLE from every state and drops the
       offsets in flight.
     - r7_arm_abort
     - pass
   * - R8
     - The window banks and the reference memory are each 42 um tall. Stacked
       they need 126 um in a 117 um core.
     - high
     - The window banks sit back to back (R0 and MY) in one 42 um tier with
       the reference memory above, 84 um in all.
     - floorplan check script
     - pass from run 02
   * - R9
     - Four 16.72 um profile macros with four 15 um channels need 127 um in an
       89 um region. Without channels the 267 pins and their hold buffers get
       5.5 um each.
     - high
     - Two pairs (MY, channel, R0) with pins facing each other across two
       18 um channels that hold the read, add and write-back logic, 103 um in
       all, taken from the array region.
     - routed layout
     - pass, run 04
   * - R10
     - A 13.3 um gap between the delay line and the sources column leaves
       9.3 um rows, which receive no tap cells, so cells there break the
       30 um tap rule.
     - medium
     - Every macro gap is zero or at least 18 um.
     - floorplan check script, ``signoff run --early`` (taps)
     - pass from run 02
   * - R11
     - 20 mW of SRAM under 89 x 84 um is 2.7 W/mm2. With one source point per
       bump at a 50 um pitch the drop there is about 4.5 %, above the 3 %
       limit.
     - medium
     - The specification states a bump pitch of 50 um and a pad width of
       16 um. The analysis feeds each rail along its M9 straps under each pad,
       and the M9 pitch over the profile row is tightened.
     - ``signoff run`` (power, ir)
     - pass from run 05

R6 is settled with a bound that depends on the driver, not the one BUSY
answer per word that the finding first asked for. A refresh raised on the
edge that accepts a word and that word's own handshake keep the command
register full for up to 9 ``ring_clk`` edges, or up to 16 right after a
core reset, when the first handshake waits 64 ``clk`` cycles. A driver that
resends at once meets up to 3 BUSY answers per word in a load and up to 5
right after a core reset. The case that the finding names is fixed: the
256-word load of the testbench took 638 COMMAND frames (256 accepted, 382
answered BUSY) in place of about 1,700, and ``r6_refload`` fails if a word
is answered BUSY more than twice with the testbench's driver. The Adwa-SRCH
specification, section 2.4, derives the bound for each design and driver.

R9 is covered by the routed layout of run 04, which has no routing overflow
and no router violations. R11 first failed in run 05 with 3.75 % on VSS at a
window bank, not over the profile row: the SRAMs reach the grid only through
M5, which takes no wider strap. Halving the M5 pitch brought both rails
within 3 % with the feed points of the Adwa-SRCH specification, section 8.2,
and the M9 pitch was left as it was.

Two low findings are kept as notes. Hold buffering at the 784 SRAM inputs
could add 1,600 to 3,900 cells beyond the buffer estimate, and the routed
layout of run 04 holds 42,136 placed cells in all, below the 50,000 that
the area estimate allowed. The kit's fakeram simulation model ORs a write
into the stored word, so the project simulates the macros with its own
models.

2 Control review
================

The command channel and the abort rules were reviewed again after the fixes of
R5 to R7. The four cases found are listed in the next table. Each was accepted
into the specification, and the RTL implements every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 31 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R12
     - ABORT arrives while entry 0 is offered on ``res_valid`` with
       ``res_ready`` low. Clearing the result port drops ``res_valid``
       without a transfer, which breaks the valid/ready rule, and the sink
       holds a stream that never ends with ``res_last``.
     - medium
     - A stream whose first entry was offered runs on to ``res_last``
       without setting ``done_irq``, and ARM is refused until it ends.
     - r7_arm_abort (ABORT during a stream)
     - fixed
   * - R13
     - The ring-side copy of the core reset falls asynchronously to
       ``ring_clk`` when ``rst_n`` falls. Read directly, it can reach the
       command register, req and DISCARD on different edges, so req drops
       while the command stays, or DISCARD is set while the command register
       stays full.
     - high
     - The copy passes two plain ``ring_clk`` flops after its reset
       synchronizer before any ring logic reads it.
     - r5_core_reset (ring-side copy)
     - fixed
   * - R14
     - A short core reset clears the req synchronizer to 0 while the ring side
       still holds req high for an old command. The core takes the reset value
       as req seen low, then sees req high and executes a command that the
       ring side reports as discarded.
     - high
     - The req synchronizer has no reset, and the ack synchronizer likewise.
       After a core reset the core executes a request only after it has seen
       the synchronized req low.
     - r5_core_reset (short core reset)
     - fixed
   * - R15
     - A REF_WRITE is accepted while a refresh is in flight and waits behind
       it. Firmware then writes REF_DATA_LO for the next word, and the waiting
       command would write the new data when its req rises.
     - medium
     - The command register takes a copy of the complete payload (code,
       CFG_NCO, CFG_SEARCH, REF_ADDR and REF_DATA) at acceptance, apart from
       the staging registers.
     - the control unit's own tests, r6_refload
     - fixed

3 Findings from testing
=======================

One hazard of the command channel was found while the RTL was tested, and
the RTL closes it. It is listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 31 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R16
     - A core reset of a few ns ends before the ring side sees it. The core
       leaves reset and sees req low, and the ring side, not yet aware of
       the reset, raises req for the waiting command. The core executes it,
       and then the ring side sees its copy of the reset, drops req and
       reports the same command with DISCARD.
     - high
     - After a core reset the core executes its first request only once the
       synchronized req has stayed high for 64 ``clk`` cycles (65 ns),
       longer than the ring side takes to see the reset and drop req. The
       rule of R14 is kept as well.
     - r5_core_reset
     - fixed

4 Changes after freeze
======================

Three findings led to RTL changes after the freeze. R17, on the 1.0
behaviour, is the RTL patch of release 1.1, applied as an ECO on the 1.0
layout (``eco/saturated_flag_rtl.patch``). R18, on the 1.1 behaviour, is
the RTL patch of release 1.2, applied as an ECO on the 1.1 layout
(``eco/release_1_2/energy_flag_rtl.patch``). R19, on the power of 1.2, is
the RTL patch of release 2.0, which is a new layout in the outline and pins
of 1.2 (``release_2_0/sram_clock_gate_rtl.patch``). They are listed in the
next table.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 31 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R17
     - Firmware sets the energy shift of CFG_SEARCH. With a shift too small
       for the input (case ``sat``, shift 0), energies and profile sums are
       held at 65535, the list streams hypotheses 0 to 7 of offset 0 in
       place of the strongest pairs, and no STATUS bit tells firmware.
     - medium
     - STATUS bit 15 becomes SATURATED, a sticky core flag set by every
       energy clamped in stage 4 of the energy unit and by every profile
       sum that carries. It is cleared by FLAG_CLEAR and a core reset, and
       an event in the cycle of a FLAG_CLEAR leaves it set.
     - list_sat (cases ``sat``, ``sat_energy`` and ``sat_profile``)
     - fixed
   * - R18
     - SATURATED says that something clamped, not which remedy applies.
       Energies that clamp need the energy shift raised, often by several
       steps. In the reference model the input of case ``sat_energy``
       clamps every energy at shifts 14 and 15 and none at 16. Sums that
       carry while no energy clamps need at most log2 B more steps (one
       for two bursts) or fewer bursts, and the input of case
       ``sat_profile`` carries every sum of its second burst at shift 16
       and none at 17. Firmware that reads SATURATED alone cannot tell the
       two cases apart.
     - medium
     - STATUS bit 7 becomes ENERGY_SATURATED, a sticky core flag set by
       every energy clamped in stage 4 of the energy unit, the same event
       that sets SATURATED. It is cleared like SATURATED, and an event in
       the cycle of a FLAG_CLEAR leaves it set. The ID reads 0xAD5A0002.
     - list_sat (cases ``sat``, ``sat_energy`` and ``sat_profile``),
       ring_regs (ID)
     - fixed
   * - R19
     - Run 19's power table gives 62.2 mW for the eight SRAM macros over
       the whole workload and over the search window alike. 22.2 mW of it
       is their Liberty power, charged on every ``clk`` edge whether or not
       a macro is read or written, while the correlator array evaluates in
       5.2 % of the workload. The rest is the 5 mW per macro that the
       IR-drop limit assumes.
     - medium
     - Each SRAM wrapper clocks its macro through its own clock gate,
       enabled by the wrapper's ``ce`` and held open by ``scan_en`` in
       shift. The macro's chip enable stays ``ce & ~scan_en``. The gates
       hang on the register tree with a lead that gives the SRAM inputs
       their hold (Adwa-SRCH specification, sections 7.2 and 8.3).
     - power goals over the whole workload (``power_mw`` <= 48,
       ``macro_power_mw`` <= 44) of ``signoff/adwa_srch_2_0_workload.toml``,
       met in run 24 with 45.37 mW and 41.39 mW, the locked testbench on
       the 2.0 RTL
     - fixed, run 24

The patched testbench drives each kind of saturation alone. Case
``sat_energy`` saturates every energy of a single burst, and case
``sat_profile`` keeps every energy below 65535 and carries every sum in its
second burst. In each, FLAG_CLEAR commands are swept across the 32 events of
an offset, and the status that each FLAG_CLEAR returns must show the event of
its own cycle. ``list_sat`` passes on the patched RTL and fails on the 1.0
RTL, which reads bit 15 as 0.

The testbench patch of release 1.2 expects bit 7 with bit 15 in cases
``sat`` and ``sat_energy`` and bit 7 at 0 in ``sat_profile`` and in every
run without a clamped energy. Its FLAG_CLEAR sweep in ``sat_energy`` holds
ENERGY_SATURATED to the events of its own cycle as SATURATED is held, and
the sweep in ``sat_profile`` holds it at 0. A core reset then clears both
flags. On the 1.1 RTL ``list_sat`` fails at the first burst of ``sat``
that follows a clamped energy, which reads bit 7 as 0, and ``ring_regs``
and ``resets`` fail on the ID.

R19 is closed by run 24, the sign-off of the 2.0 layout. Over the whole
workload at TT the block draws 45.37 mW and the macros 41.39 mW, against
66.20 mW and 62.19 mW for 1.2 measured in the same way beside run 24. The
Liberty power of the macros falls from 22.19 mW to 1.39 mW, as the
counting simulation of the workload run had estimated (Adwa-SRCH release
2.0 plan, section 2.3). The 12 runs of the testbench pass on the 2.0 RTL
and, in run 24, on the synthesized and the final netlist.

5 Release 2.0 plan review
=========================

The Adwa-SRCH release 2.0 plan was reviewed before layout work started, by
working its cases through against the 2.0 RTL, the flow scripts of 2.0
and the kit's Liberty views. Each finding is shown with a concrete failing
case and led to a fix in the plan, and in the specification where that was
wrong or inexact as well. Timing figures without a run are Liberty
estimates. The status column says whether the fix is complete in the plan
or was measured on the final 2.0 layout, whose sign-off is run 24. The
findings are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 31 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R20
     - The wrapper's gate is an ICGx1, which drives the 0.025 pF clock pin
       of a macro with 183.6 ps from CLK to GCLK at SS and a slew of 357
       to 399 ps, over the macros' 0.227 ns limit on transition. At FF the
       delay is 78.5 to 86.3 ps. No lead can then be reached. A gate hung near a
       leaf puts the macro clock past 350 ps, and the enable setup comes
       to about -50 ps.
     - high
     - The clock-tree stage replaces each SRAM gate's ICGx1 by an LVT
       ICGx4 (``ICGx4_ASAP7_75t_L``) before the tree is built, and the lead
       budget is derived again for that cell. The RTL keeps the ICGx1 in
       the wrapper, and the lane, snapshot and list gates are unchanged.
       In the first 2.0 layout (run 22) the placement estimate of the
       macro clock pin slew at SS is about 62 ps, against about 287 ps with
       the ICGx1.
     - the 2.0 clock report, ``scripts/clock_report.tcl`` run by
       ``make r20-own-checks`` (gate CLK arrival, GCLK slew and macro pin
       arrival for each macro), the sign-off slack and electrical checks
       of ``signoff/adwa_srch_2_0.toml`` (slew and capacitance at SS and
       FF). In run 24 every SRAM gate is an ICGx4_ASAP7_75t_L, the
       largest slew at a ``clk`` sink, the macro clock pins included, is
       63.7 ps at SS, and the electrical checks pass. The clock report
       gives the arrival of each macro clock pin, but not the CLK arrival
       or GCLK slew of its gate.
     - fixed, run 24
   * - R21
     - The bounds of the lead leave no window. A lead of at least 75 ps at
       FF is 150 ps or more at SS at an SS/FF delay ratio of about 2.0,
       which leaves no room under the bound of 150 ps at SS. The true
       upper bound is the hold of
       the read paths at SS. The macro's 218 ps clock-to-output, typical
       only, is 196.2 ps early with the 10 % derate at every corner, and
       the capture flops ask for -0.3 to 14.7 ps of hold at SS, so read
       hold slack falls under +10 ps once the lead at SS passes about 161
       to 176 ps. The lower bound leaves out the driving flop's
       clock-to-output, 36 to 41 ps at FF.
     - medium
     - The lead is budgeted for each input pin. The lower bound is the
       hold at FF with the driving flop's minimum clock-to-output (about
       40 ps at FF). The upper bound is the read hold at SS against the
       latest read capture (``old_sample``, ``sum_i`` and ``sum_q``,
       ``feed_sample``, ``feed_ref``, ``read_word``) and the SRAM input and
       enable setup at SS. The 10 % derate applies to the macros'
       clock-to-output, not to their checks. In run 22, on placement
       estimates after the tree, the gates hang 25.3 to 53.7 ps ahead of
       the mean register arrival at SS, and the tree's hold repair left no
       hold buffer on an SRAM input.
     - the 2.0 clock report of ``make r20-own-checks`` (lead at FF against
       the earliest driver, at SS against the latest driver and capture),
       ``make r20-paths``, the sign-off slack and electrical checks of
       ``signoff/adwa_srch_2_0.toml`` (hold at SS and FF). In run 24 the
       macro clock pins lead the register mean by 51.4 to 81.2 ps at SS,
       sign-off hold slack is +36.3 ps at SS and +14.4 ps at FF, and the
       SRAM inputs keep +44.8 ps of hold at FF. The lead alone does not
       give the inputs their hold, however. 401 hold buffers remain on the
       inputs of the four front macros, and none on the profile macros.
       The clock report gives no lead against each input's own registers.
     - hold met in run 24, 401 buffers left on the SRAM inputs
   * - R22
     - The plan puts the enable setup slack at about 100 ps at SS, which is
       too optimistic. The ENA setup at SS is 55.6 to 66.3 ps for an ICGx1
       and 85.3 to 117.6 ps for an ICGx8DC, against the macros' 50 ps.
       Worked from the 281.9 ps of SRAM input setup slack of 1.2, the
       enable loses the lead, the gate's delay and that excess, which
       leaves about 34 ps with an ICGx8DC at a lead of 150 ps. The enable
       of REF, ``ref_wr_en``, runs from the command state of
       ``srch_cmd_core`` through ``in_burst`` of the search control and
       ``read_active`` of ``srch_window`` across the block.
     - medium
     - The enable setup is budgeted for each gate with the ICGx4, which
       leaves about 64 ps at SS at a lead of 150 ps (estimate). The enables are kept
       shallow, and every path to a ``u_clock_gate/u_icg/ENA`` pin is timed
       as a class of its own in the worst-path tables.
     - ``make r20-paths`` (the SRAM-gate enable class at SS), the sign-off
       slack and electrical checks of ``signoff/adwa_srch_2_0.toml``. In
       run 24 the eight gate enables keep +300.7 ps of setup slack at SS
       and +128.4 ps of hold slack at FF.
     - fixed, run 24
   * - R23
     - An executed REF_WRITE clocks REF for one cycle in STREAM, TAIL and
       ARMED as well as in IDLE, because ``ref_wr_en`` asks only that no
       burst runs and that ``read_active`` is low. The specification
       says that no macro is clocked during the result stream and gives
       REF no cycle in ARMED. The phase table of the plan gives REF none in
       the stream and has no row for TAIL, and its row for ARMED leaves out
       the 255 bank reads, the 256 REF reads and the profile update of the
       last offset, which fall in ARMED or TAIL.
     - low
     - Both tables give one REF cycle per executed REF_WRITE in IDLE,
       ARMED, TAIL and STREAM, and show the work of the last offset of a
       burst in ARMED and TAIL.
     - the locked bench on the 2.0 RTL
     - fixed in the plan
   * - R24
     - The plan puts the macros of a parent that searches continuously at
       the search-window share, 28 % of 1.2's cycles and up to 7.0 mW of
       Liberty power. The search window leaves out the window fill, and
       bursts back to back clock the macros in 1.9 % of the cycles at
       W = 16 and in 14.3 % at W = 256.
     - low
     - The plan quotes the bound for bursts of W = 256 back to back,
       14.3 % and about 4.1 mW, and 1.9 % for W = 16.
     - the sign-off power of ``signoff/adwa_srch_2_0_workload.toml``
     - fixed in the plan
   * - R25
     - Two statements of the plan are inexact. Logic does read a macro
       output outside the cycle after a read, because ``read_word`` of
       ``srch_profile`` loads it in every cycle and ``held_word`` copies
       it, which is harmless since only the words loaded in the cycle
       after a read are used. Not every enable is formed from registers of
       its own unit, because ``delay_ce`` takes ``sample_accepted`` from
       ``srch_input`` and ``ref_ce`` takes the state of the search control
       and of ``srch_cmd_core``.
     - low
     - Both statements are reworded.
     - the locked bench on the 2.0 RTL
     - fixed in the plan
   * - R26
     - The hold table of the plan is empty while its target of 2,740 is
       fixed. The power of the eight gates is not given, nor is the scan
       coverage lost at their ENA and GCLK pins and at the ``ce`` logic,
       which drive only black-box macros. The plan does not say how
       activity reaches each ``u_macro/clk`` in the power run, where a
       clock pin without activity could be given the full clock activity.
     - low
     - The table holds the counts of the final 1.2 layout by endpoint
       class (run 22). The plan states the gates' power as not yet
       measured, to come from the 2.0 sign-off power run, and states the
       coverage lost. The sign-off power check simulates the workload on
       the final netlist with the activity of clock pins counted, and the
       2.0 power run will show each macro's clock activity against its
       counted share (REF 5.30 % over the workload).
     - ``scripts/hold_classes.py``, the sign-off power of
       ``signoff/adwa_srch_2_0_workload.toml``. In run 24 the power check
       annotates 100 % of 161,913 pins, clock pins included, and the
       table holds the final 2.0 counts beside those of 1.2, 1,039
       against 5,480.
     - fixed, run 24

R20 to R22 and R26 were measured on the final 2.0 layout in run 24, which
ended SIGNOFF PASS with 29 checks passed, and ``make own-checks-r20``
passed on the same build. R21 is met for hold, but not in the way the plan
intended, because 401 hold buffers remain on the SRAM inputs where the plan
expected none. The REF cycles of a REF_WRITE executed in ARMED, TAIL or
STREAM (R23) have been counted by no recorded run. R24 is arithmetic on the
formulas of the plan, and the workload power run covers W = 16 alone.

The other cases of the plan held. The first access after a long gated
stretch is an ordinary edge, because the gate's latch is refreshed in every
low phase of ``clk`` and the macro keeps its contents and its last read
word. An ABORT or an ARM changes the enables only at the edge that ends
its cycle, and a read or write due in that cycle still takes its edge, as
in 1.2. A core reset forms no enable, so no gate changes before the next
edge and every enable is 0 until the reset ends. A REF_WRITE during a
search is refused in a burst or a feed period and opens no gate, and an
executed one cannot meet a read. The window banks and the profile macros
never take a read and a write in the same cycle, so no access needs a
second edge. In scan shift every SRAM gate is held open and every macro
idle, and in capture a macro is clocked only when its ``ce`` is 1, which
captures the same state as 1.2. A scan hop whose capture clock is not
later than its launch clock meets hold through the flop's clock-to-output,
and ordering the chains by leaf after the tree cut the hops between leaves
of run 22 from 2,693 to 259. The clocked-cycle counts of the plan follow
from its formulas, and its power arithmetic from the kit's Liberty
figures. The register tree keeps the root, buffers and skew bound of 1.2,
so its insertion delay and skew budgets stand. The ID stays 0xAD5A0002, because
the register map is that of 1.2.

6 Derivative plan review
========================

The Adwa-SRCH 40-hypothesis derivative plan was reviewed against the
requirements before the derivative's RTL and layout were started, by
working concrete cases through it with the figures of release 2.0 and the
kit's LEF views. Each finding is shown with its failing case and led to a
fix in the plan. The covering checks are the derivative's planned bench
runs and the reports of its first full layout pass. The bench runs are the
twelve runs of 2.0 at 40 hypotheses, with a hypothesis above 31 that wins
and merges on a repeat, the full 80-bit reference load including a load
while a search runs, and the ID and hypothesis count. The status column
gives the result of the covering check in runs 30 and 31, the first full
pass and its sign-off. The findings are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 31 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R27
     - The plan aimed each macro 100 ps ahead of its earliest driving
       register and planned no hold cell on an SRAM input. Release 2.0
       hung its gates the same way, aimed 100 ps ahead of the register
       mean, and its macros arrived at 142.8 to 172.6 ps, 19 to 49 ps later
       than aimed (run 24). REF, REFX, DLY and PRF4 lie 192 to 217 um from
       the derivative's root, against 175 to 181 um for 2.0's farthest, so
       they would lead their earliest drivers by only about 40 to 60 ps,
       below the 70 ps at SS that a register wired straight to an input
       needs.
     - medium
     - After the tree the flow measures each macro's own driving
       registers and hangs its gate on the tree level that gives the
       largest lead not above its aim, 100 ps ahead of those registers'
       mean. The clock report gives per macro its arrival, its drivers'
       mean and earliest arrival and its lead, and the skew among the
       register clock pins. Hold cells on the front macros' inputs are
       budgeted at about 500 (2.0's 401 and REFX's share) and counted per
       class, and the plan's case no longer promises none.
     - the first full pass's clock report with per-macro leads,
       ``scripts/hold_classes.py`` (hold classes)
     - pass
   * - R28
     - Section 1 of the plan kept 2.0's clock budgets, which hold the mean
       register arrival within 20 ps of 1.2's 217.4 ps, while section 6.2
       estimated the mean at about 235 to 245 ps. A limit copied from 2.0
       fails by 2.6 ps at 240 ps and by 7.6 ps at 245 ps, so the sign-off
       target was undefined.
     - medium
     - The derivative is not a drop-in. Its clock limit is the latest
       arrival of at most 350 ps at SS, the skew among the register clock
       pins is reported, and no window is held on the mean, which the
       integration notes give the parent. Section 1 no longer claims 2.0's
       clock budgets.
     - the first full pass's clock report (mean, latest arrival, register
       skew)
     - pass
   * - R29
     - After a BUSY answer the plan had firmware send COMMAND again. A
       driver that sends a frame every ``ring_clk`` cycle learns of the
       BUSY of word 17 only after REF_DATA_LO of word 18 is out, so the
       resent COMMAND writes bits 31:0 of word 18 and bits 79:32 of word 17
       at address 17. The plan also let firmware skip a data register that
       seemed to hold its value, so 1,024 frames for 256 words was no
       lower bound.
     - medium
     - A word answered BUSY is resent from its first data frame
       (REF_DATA_LO, REF_DATA_HI, REF_DATA_EXT, then COMMAND), as the
       interface requires of 2.0. Firmware writes all three data registers
       for every word, so a load of 256 words takes at least 1,024 frames.
       The register bank is 2.0's with a third data register, and the RTL
       does not change.
     - r6_refload (the full 80-bit load with a retry after the next
       word's data frames, and a load while a search runs)
     - pass
   * - R30
     - The list's repeat compare grows from 5 to 6 bits inside the
       one-cycle loop, and the profile read select from 4:1 to 5:1 over
       buses of about 103 um instead of 69 um. The plan gave neither path
       a timing row and did not address the 25 % SLVT cap, although the
       loop's worst path at SS and FF must be reported. 2.0's loop has
       +157.2 ps of setup at SS (run 24), and the cost of the change went
       unplanned.
     - medium
     - The plan gives 2.0's slack and the derivative's estimate for the
       loop, the insertion from the profile, the profile read and
       write-back and the SLVT share, and its cases list them. No RTL
       change is planned, and a path found long at placement is fixed in
       the RTL.
     - the loop-path report of the first full pass at SS and FF, the
       worst paths by class, the SLVT share (``scripts/vt_share.py``),
       list_sat (a hypothesis above 31 winning and merging on a repeat)
     - pass
   * - R31
     - In the ring-reset case of the plan, a reset after REF_DATA_LO and
       REF_DATA_HI of word 17 left words 1 to 16 with their loaded values.
       In a load back to back the COMMAND of word 16 can still wait three
       ring cycles after its acceptance, behind a handshake of about five
       ``ring_clk`` cycles, and the reset then loses it without a flag. A
       bench that expects word 16's loaded value fails on a legal outcome.
     - low
     - The case states that word 16 holds its loaded or its old value and
       that the order is free. Where the bench checks the reference memory
       it waits for CMD_PENDING = 0 before the reset.
     - resets, ring_regs
     - pass
   * - R32
     - The plan gave about 8,130 register clock pins on ``clk``, 2.0's
       6,813 with every added register. 32 of the added registers are on
       ``ring_clk``, 16 for REF_DATA_EXT and 16 for the ring side's
       payload, so the 8,480 registers give 8,098 on ``clk`` and 382 on
       ``ring_clk``.
     - low
     - The plan gives 8,098 and 382. The tree estimate does not change.
     - the first full pass's clock report (sink counts)
     - pass

The covering checks gave these results. R27: the gates hang on an SRAM
clock root of their own beside the tree's root (the plan's section 6.3),
the macros lead their earliest drivers by 64.0 to 90.3 ps at SS and the
SRAM inputs carry 125 hold cells (DLY 50, REF 54, REFX 15, WIN0 6),
against 401 in 2.0. R28: the register mean is 253.2 ps, the latest
arrival 297.5 ps against the specification's 350 ps, and the skew among
the register clock pins 33.4 ps. R29 and R31: r6_refload, resets and
ring_regs pass at 40 hypotheses in the sign-off bench. R30: the list loop
has +152.4 ps of setup and +92.1 ps of hold at SS and +36.8 ps of hold at
FF, the profile class +132.4 ps of setup at SS, list_sat passes and the
SLVT share is 7.71 %. R32: the clock report counts 8,091 register clock
pins on ``clk`` and 382 on ``ring_clk``, seven fewer on ``clk`` than the
plan, since synthesis gave 8,473 registers where the plan estimated 8,480.

The other cases worked through the plan held. The feed registers reach
the farthest of the five group copies over about 114 um (``feed_sample``,
fan-out 5) and 91 um (``feed_ref``), within the plan's 150 and 130 um and
with more than 580 ps of the 832 ps left. The lane results need no bus,
since they shift along a chain of 40 x 72 bits, and ``load_snapshot``
reaches its 2,880 selects in about five buffer levels. A lane group grows
to about 15.9 x 125 um, a reach of 71 um against 65 um, so 2.0's worst
setup slack of +27.7 ps shrinks, but no failure can be shown.

In the profile schedule, hypothesis h is read in cycle 265 + h and written
in 268 + h in macro h mod 5. Worked for h = 0, 4, 5, 31, 32, 35 and 39, no
macro is read and written in one cycle, and the layouts that the plan
rejects fail as it states. The clamp of hypothesis 39 falls in cycle 306,
its carry and the last insertion in 307, ``list_final`` in 308 and
``res_valid`` in 309, so L = 308, the back end takes 49 cycles and the
offset gap stays at 256 cycles. Sum (37, 100) lies in PRF2 at address 236,
slot 4. The 6-bit compare keeps hypothesis 32 apart from 0, and on a tie
31 stays ahead of 32. An ABORT in cycle 303 of the final offset still
writes hypothesis 35 back to PRF0 and drops 36 to 39.

The reference word splits into REF_DATA_LO, REF_DATA_HI and bits 15:0 of
REF_DATA_EXT, the payload is 128 bits, and REF and REFX share address,
enables and gate, so a core reset leaves a word written whole or not at
all. The outline rule gives 29 steps, a core of 250.56 x 125.28 um at
52.1 % and a die of 259.20 x 129.60 um, and with 4 % less cell area the
28-step floorplan still fits. The macro gaps, the 48 nm grid of the macro
origins, the pin orientations and the pin ranges on each edge hold. The
grid has 208 VDD and 150 VSS feed points, and the drop scaled by block
power is at most 1.38 % on VDD and 1.91 % on VSS. The counts hold: 13 free
SE pins, about 47,645 placed cells against 100,000, chains of 1,011 or
1,012 flops and about 1,230 hold cells. Addresses 0x0A and 0x0B were
unused in 2.0, and ID bits 15:8 read 0x28. Every gate enable comes from
registers, the farthest (about 134 um to the PRF4 gate) has about 554 ps
of budget for a path of about 260 ps, and the profile read keeps about
692 ps of budget for its 103 um and 5:1 select.
