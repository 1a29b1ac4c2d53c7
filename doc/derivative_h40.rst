..
   ----------------------------------------------------------------------
   derivative_h40.rst
   Plan of the 40-hypothesis derivative, adwa_srch_h40
   ----------------------------------------------------------------------

=========================================
Adwa-SRCH 40-hypothesis derivative plan
=========================================

1 Design and reason
===================

``adwa_srch_h40`` is release 2.0 of Adwa-SRCH with 40 frequency hypotheses
per pass instead of 32. Hypothesis h stands for a shift of the reference
by h - 20 subcarriers of 15 kHz, so h = 0 to 39 covers -300 kHz to
+285 kHz where 2.0 covers -240 kHz to +225 kHz. One timing offset is still
evaluated for every hypothesis and both antennas in each sample period of
256 cycles, at 983.04 MHz, and every result stays bit-exact against the
model run at 40 hypotheses.

The level, its configuration and its top module are named
``adwa_srch_h40``. The top module lives in ``adwa_srch_h40.sv``, which
replaces ``adwa_srch.sv`` in the derivative's copy of the sources. The
ports keep the names, widths and edges of 2.0, and ``res_hyp`` carries 0
to 39 on its six bits. The derivative is a new block with its own die and
pin places, not a drop-in for 2.0.

The Adwa-SRCH specification, section 1.2, accepts 24 to 40 hypotheses and
states that beyond 32 the reference word and the profile must be widened,
to an 80-bit word and a fifth profile macro at 40. The derivative makes
those changes and the widths and counts that follow from them.
Firmware must also be able to load the 16 extra reference bits over the
32-bit registers of the ring and to tell the derivative from a 32-hypothesis
release, because ``res_hyp`` then means h - 20 instead of h - 16. This is
why a staging register, REF_DATA_EXT, and a constant register, HYPOTHESES,
are added and the ID changes. No pipeline stage is added (section 6.1), so
the pipeline keeps the cycles of 2.0 and each step that runs over the
hypotheses simply takes eight cycles more.

``make h40-src`` builds ``build/h40/src`` from the 2.0 sources in
``build/r20/src`` by applying ``h40/rtl.patch`` and ``h40/bench.patch``.
``h40/design.json`` lists the derivative's files and bench runs, the model
generates its cases into ``tests/cases_h40``, the layout scripts that the
derivative changes stand in ``flow_h40``, with the rest taken from
``flow_2_0`` by its make rules, and the sign-off configurations in
``signoff/adwa_srch_h40*.toml``. The specification's limits for the
derivative allow at most 100,000 cells, hold static IR drop within 3 % on
each rail and the offset gap of the bench workload within 256 cycles, and
keep the port budgets of 2.0. The clock limit is the specification's
latest arrival of 350 ps at SS. No window is held on the mean insertion
delay, because the derivative is not a drop-in, and the port budgets count
from its own mean (section 6.2).

No part of the derivative has been synthesized, laid out or simulated
yet. Every figure of ``adwa_srch_h40`` in this plan is an estimate and
gives its basis, and every figure of 2.0 names its run.

2 Function
==========

2.1 Changes by unit
-------------------

The next table gives what changes in each unit and what each change
follows from. Module and instance names are those of the 2.0 sources.

.. list-table::
   :header-rows: 1
   :widths: 18 27 30 25

   * - Unit
     - Release 2.0
     - ``adwa_srch_h40``
     - Follows from
   * - ``srch_pkg``
     - ``HYPOTHESES`` = 32, ``LANES`` = 64, ``GROUPS`` = 4,
       ``HYP_BITS`` = 5, ID 0xAD5A0002, command payload of 112 bits
     - ``HYPOTHESES`` = 40, ``LANES`` = 80, ``GROUPS`` = 5 (``GROUP_SIZE``
       stays 8), ``HYP_BITS`` = 6, ID 0xAD5A2803, payload of 128 bits with
       an 80-bit reference word, addresses of REF_DATA_EXT and HYPOTHESES
     - the hypothesis count, and the registers of section 2.2
   * - Correlator (``srch_correlator``)
     - 64 lanes in 4 groups of 8 hypotheses, each group with its own copy
       of the broadcast registers (32 sample bits, 16 sign bits, first
       flag), a snapshot chain of 32 x 72 bits that stops shifting at
       hypothesis 31
     - 80 lanes in 5 groups, 5 broadcast copies (245 flops), a chain of
       40 x 72 bits that stops at hypothesis 39, 40 shift edges of the
       snapshot gate per offset
     - the package parameters alone, the module text is unchanged
   * - Energy unit (``srch_energy``)
     - one hypothesis per cycle, 32 per sample period, 5-bit hypothesis
       through four stages
     - 40 per sample period, 6-bit hypothesis, and beside it the profile
       macro number h mod 5 and row h div 5 (3 bits each), decoded once at
       the first stage and carried as registers
     - the fifth profile macro, whose gate enable stays a compare of
       registered bits (section 3.5)
   * - Profile (``srch_profile``)
     - four ``fakeram_256x128``, hypothesis h in macro h mod 4, row
       h div 4, 4:1 read select
     - five macros, h in macro h mod 5, row h div 5, 5:1 read select, one
       write bus to all five
     - 40 x 256 x 16 bits, which fill five macros (section 3.3)
   * - Candidate list (``srch_cand_list``)
     - eight entries with a 5-bit hypothesis field, zero-extended at the
       port
     - eight entries with a 6-bit field and a 6-bit repeat compare, rules
       unchanged
     - ``HYP_BITS``
   * - Back end (``srch_back``) and result port
     - last hypothesis 31 ends the list, ``res_hyp`` from 5 bits
     - last hypothesis 39, ``res_hyp`` taken whole from the list
     - the hypothesis count
   * - Reference store (``srch_ref_store``, ``srch_front``)
     - ``u_ref_ram`` (``fakeram_256x64``), 64-bit feed register
     - ``u_ref_ram`` for bits 63:0 and a new ``u_ref_ext_ram``
       (``fakeram7_256x32``, wrapper ``ram_256x32``) for bits 79:64, both
       on the one enable ``ref_ce``, 80-bit feed register
     - the 80-bit reference word
   * - Search control (``srch_search_ctrl``)
     - 64-bit ``ref_wr_data``, TAIL ends on the list's last insertion
     - 80-bit ``ref_wr_data``, TAIL ends as before, now on hypothesis 39
     - the word width
   * - Command channel (``srch_cmd_core``)
     - 112-bit payload held for the core
     - 128-bit payload, same scheme
     - the word width
   * - Register bank (``srch_reg_bank``)
     - registers 0x00 to 0x09, ID 0xAD5A0002
     - REF_DATA_EXT at 0x0A, HYPOTHESES at 0x0B, ID 0xAD5A2803, 80 bits
       copied into the payload
     - section 2.2
   * - Top (``adwa_srch_h40``)
     - ``adwa_srch``
     - new module name, wider reference buses inside, same ports
     - the level's name

The sample input, derotator, CP autocorrelator, CORDIC, window, lane
(``srch_lane``), ring node and ring side of the channel do not change,
and neither do the wrappers ``ram_256x32``, ``ram_256x64``,
``ram_256x128``, ``clock_gate``, ``reset_sync`` and ``sync_2ff``. The
energy arithmetic and its 16-bit saturation, the candidate list's rules,
the commands and the conditions for executing them, every STATUS bit, the
stream rules, the resets and the SRAM clock gates are those of 2.0. Each
file keeps one module.

2.2 Register map
----------------

The register map is that of the Adwa-SRCH interface, section 5.1, with
the new and changed registers of the next table, where REF_DATA_LO and
REF_DATA_HI stand beside REF_DATA_EXT for reference. Addresses 0x0C to 0x3F are unknown
registers and are answered ERROR. Bits outside the listed fields read 0
and ignore writes, as in 2.0, and a write to a read-only register is
answered ERROR.

============ ============= ====== ============ ==================================================
REG          Name          Access Reset        Fields
============ ============= ====== ============ ==================================================
0x00         ID            R      0xAD5A2803   [31:16] 0xAD5A, [15:8] hypotheses per pass (0x28),
                                               [7:0] revision of the register map (0x03)
0x05         REF_DATA_LO   RW     0            [31:0] reference word bits 31:0
0x06         REF_DATA_HI   RW     0            [31:0] reference word bits 63:32
0x0A         REF_DATA_EXT  RW     0            [15:0] reference word bits 79:64
0x0B         HYPOTHESES    R      0x00000028   [7:0] hypotheses per pass, 40
0x0C to 0x3F                                   unknown registers
============ ============= ====== ============ ==================================================

Bits 15:8 of ID read 0x00 in every ``adwa_srch`` release, which has 32
hypotheses, and 0x28 in the derivative. The revision 0x03 is 2.0's
revision 0x02 with REF_DATA_EXT and HYPOTHESES added. REF_DATA_EXT is a
staging register like REF_DATA_LO and REF_DATA_HI and is copied into the
command payload when a command is accepted (section 4).

3 Memories
==========

3.1 Macros
----------

The derivative holds ten SRAM macros, two more than 2.0: a second
reference macro for bits 79:64 and a fifth profile macro. Each has its
own clock gate, as in 2.0. The sizes below are those of the kit's LEF
views. The next table lists every macro, its content and its traffic.

.. list-table::
   :header-rows: 1
   :widths: 24 8 16 10 22 20

   * - Instance
     - Label
     - Macro
     - Size (um)
     - Content
     - Accesses per sample period
   * - ``u_front.u_delay_ram``
     - DLY
     - ``fakeram_256x64``
     - 16.72 x 42
     - d[n] and p16[n], address n mod 256
     - 3 (as 2.0)
   * - ``u_front.u_window_ram0``, ``u_front.u_window_ram1``
     - WIN0, WIN1
     - ``fakeram7_256x32``
     - 8.36 x 42
     - d[n] of both antennas, address n mod 256
     - 255 reads when active, 2 writes when idle (as 2.0)
   * - ``u_front.u_ref_ram``
     - REF
     - ``fakeram_256x64``
     - 16.72 x 42
     - reference word k, bits 63:0 (hypotheses 0 to 31)
     - 256 reads during a burst, ring writes outside
   * - ``u_front.u_ref_ext_ram``
     - REFX
     - ``fakeram7_256x32``
     - 8.36 x 42
     - reference word k, bits 79:64 in bits 15:0 (hypotheses 32 to 39),
       bits 31:16 written 0 and never used
     - as REF, in the same cycles
   * - ``u_back.u_profile.u_profile_ram0`` to ``u_profile_ram4``
     - PRF0 to PRF4
     - ``fakeram_256x128``
     - 16.72 x 84
     - profile of hypotheses h mod 5 = r, eight per macro
     - 8 reads and 8 writes each

The macros take 9,480.2 um2 in all, against 7,724.6 um2 in 2.0.

3.2 Reference word
------------------

Reference word k holds sI of hypothesis h in bit 2h and sQ in bit 2h + 1,
with 1 for -1, as in the Adwa-SRCH specification, section 3.5. Lane group
g takes the 16 bits of hypotheses 8g to 8g + 7. The next table gives
where each group's bits are stored and loaded.

=========== ============ ===== ================= =======================
Word bits   Hypotheses   Group Macro and bits    Loaded from
=========== ============ ===== ================= =======================
15:0        0 to 7       0     REF, 15:0         REF_DATA_LO [15:0]
31:16       8 to 15      1     REF, 31:16        REF_DATA_LO [31:16]
47:32       16 to 23     2     REF, 47:32        REF_DATA_HI [15:0]
63:48       24 to 31     3     REF, 63:48        REF_DATA_HI [31:16]
79:64       32 to 39     4     REFX, 15:0        REF_DATA_EXT [15:0]
=========== ============ ===== ================= =======================

REF and REFX share address, chip enable, write enable and the gate enable
``ref_ce``, so a REF_WRITE writes both in one cycle and a feed period
reads both in cycles 3 to 258. A word is therefore never half written.
The feed register of ``srch_ref_store`` takes 80 bits, and the group
slices of ``srch_correlator`` follow from ``feed_ref[16g + 15 : 16g]``.

3.3 Profile layout
------------------

Sum (h, j) lies in profile macro h mod 5, at address
(h div 5) x 32 + (j div 8), in slot j mod 8, which is bits
16 x slot + 15 to 16 x slot. Each 128-bit word thus holds eight offsets of
one hypothesis, as in 2.0, and each macro holds eight hypotheses in eight
rows of 32 words. Five macros of 256 x 128 bits hold 163,840 bits, which
is exactly 40 x 256 x 16, so every word is used. Sum (37, 100), for
example, lies in PRF2 at address 7 x 32 + 12 = 236, slot 4, bits 79:64.
The next table gives the hypotheses of each macro.

====== ============================== ======================
Macro  Hypotheses                     Rows (h div 5)
====== ============================== ======================
PRF0   0, 5, 10, 15, 20, 25, 30, 35   0 to 7
PRF1   1, 6, 11, 16, 21, 26, 31, 36   0 to 7
PRF2   2, 7, 12, 17, 22, 27, 32, 37   0 to 7
PRF3   3, 8, 13, 18, 23, 28, 33, 38   0 to 7
PRF4   4, 9, 14, 19, 24, 29, 34, 39   0 to 7
====== ============================== ======================

The interleave by h mod 5 is a consequence of the single port. Hypothesis
h is read in cycle 265 + h and written back in cycle 268 + h (section
3.4), so a macro that held two hypotheses three apart in the energy order
would be read for one and written for the other in the same cycle. Two
other layouts were considered and rejected for that reason. Keeping 2.0's
h mod 4 on PRF0 to PRF3 and putting hypotheses 32 to 39 in PRF4 makes
PRF4 read hypothesis h + 3 and write h in cycle 268 + h for h = 32 to 36.
One macro per lane group (h div 8) does the same for every group. With
h mod 5 each macro sees one hypothesis every five cycles, so a write in
cycle 268 + h and the next read in cycle 270 + h never meet, and the five
macros carry the same load.

3.4 Profile schedule and candidate list
---------------------------------------

Each hypothesis takes four cycles from read to write-back, within the five
cycles between two hypotheses of one macro. Cycles are counted as in the
Adwa-SRCH specification, section 4.3, and r = h mod 5. The next table
gives the steps of hypothesis h of offset j.

============ ==========================================================================
Cycle        Step
============ ==========================================================================
263 + h      hypothesis h at the head of the snapshot chain, r and h div 5 decoded into
             the first stage of the energy unit
265 + h      PRF r read at (h div 5) x 32 + j div 8, by ``ahead_valid`` and
             ``ahead_ram`` = r
266 + h      read word at the macro output, loaded into ``read_word``
267 + h      energy of h, old sum from slot j mod 8 (0 in the first burst), saturating
             add, word copied into ``held_word``
268 + h      sum registered, word written back to PRF r with slot j mod 8 replaced, and
             the same sum inserted into the candidate list when tagged last
269 + h      PRF r idle
270 + h      PRF r read for hypothesis h + 5
============ ==========================================================================

PRF4, for example, is read in cycles 269, 274 up to 304 and written in
cycles 272, 277 up to 307. The write bus ``write_word`` is shared by the
five macros, and only the macro with ``ram_we[r]`` takes it. No word is
touched twice within a period, so there is no read-after-write hazard.

The list takes one sum per cycle in step with the write-back, 40 per
offset of the last burst, in order of offset and within an offset of hypothesis 0 to 39, so
hypotheses 32 to 39 of an offset arrive in cycles 300 to 307, after
hypotheses 0 to 31. The rules of the Adwa-SRCH specification, section
3.8, are unchanged. A repeated hypothesis is matched on all six bits, so
hypothesis 32 never merges with hypothesis 0, nor 39 with 7, although
each pair shares its low five bits. A repeat of hypothesis 32 to 39
replaces its entry only with a strictly larger energy and is otherwise
dropped. Between equal energies the entry listed first stays ahead, which
is the earlier offset, and within one offset the lower hypothesis. A sum
of hypotheses 32 to 39 that only equals the eighth entry of a full list is
therefore dropped. The list is still full at the end, because 40
hypotheses enter.

3.5 Clock gates
---------------

Every macro is clocked through the ``u_clock_gate`` of its wrapper, which
the layout flow makes an LVT ICGx4 as in 2.0. The next table gives the
enable of each gate, each formed from registers.

=========== ======================================= ============== ==================================================
Macro       Instance                                Gate enable    Formed as
=========== ======================================= ============== ==================================================
DLY         ``u_front.u_delay_ram``                 ``delay_ce``   as 2.0, in ``srch_cp_autocorr``
WIN0, WIN1  ``u_front.u_window_ram0``,              ``bank0_ce``,  as 2.0, in ``srch_window``
            ``u_front.u_window_ram1``               ``bank1_ce``
REF, REFX   ``u_front.u_ref_ram``,                  ``ref_ce``     ``read_active | ref_wr_en`` in ``srch_ref_store``,
            ``u_front.u_ref_ext_ram``                              one signal to both gates
PRF0..PRF4  ``u_back.u_profile.u_profile_ram0``     ``ram_ce[r]``  ``ram_we[r] | (ahead_valid & ahead_ram == r)``,
            to ``u_profile_ram4``                                  with ``ram_we[r] = sum_valid & sum_ram == r``
=========== ======================================= ============== ==================================================

``ahead_ram`` and ``sum_ram`` are registers that hold h mod 5, so each
profile enable is a compare of registered bits, no deeper than 2.0's
compare of ``ahead_hyp[1:0]``.

The clocked cycles of DLY and the window banks are those of the
Adwa-SRCH release 2.0 plan, section 2.2. REFX is clocked in the
cycles of REF. PRF r is read in cycles 265 + r + 5i and written in
cycles 268 + r + 5i for i = 0 to 7, so the update of offset j falls in
cycles 9 to 51 of the period of offset j + 1, against 9 to 43 in 2.0.
The next table gives the clocked cycles per burst of W offsets.

=========== ======================================================================
Macro       Clocked cycles per burst
=========== ======================================================================
DLY         3 (W + 255)
WIN0, WIN1  as 2.0, 255 + 255 ceil(W/2) + 2 floor(W/2) on the bank read first
REF, REFX   256 W each, and 1 each per executed REF_WRITE
PRF0..PRF4  16 W each (8 W reads and 8 W writes)
=========== ======================================================================

The snapshot gate is enabled for the load and 40 shift edges per offset,
in cycles 262 to 302. The lane gate and the list gate keep their enables.
In shift every gate is held open and every macro idle, and the shift view
must leave 13 SE pins free, ten SRAM gates and the lane, snapshot and
list gates.

4 Reference load over the ring
==============================

4.1 Word load
-------------

A reference word is staged in REF_DATA_LO, REF_DATA_HI and REF_DATA_EXT
and written by a REF_WRITE command at the address in REF_ADDR. Firmware
writes all three data registers for every word, in the order REF_DATA_LO,
REF_DATA_HI, REF_DATA_EXT, and then COMMAND. A COMMAND write that is
answered OK copies the code, CFG_NCO, CFG_SEARCH, REF_ADDR and all 80 bits
of REF_DATA into the command register, and the core writes that copy.
A data write after the acceptance changes only later commands. REF_ADDR
steps by 1 on every REF_WRITE answered OK, as in 2.0.

A word thus takes four frames instead of three, and a load of 256 words
takes at least 1,024 frames and one write of REF_ADDR. A COMMAND answered
BUSY copies nothing and leaves REF_ADDR where it was. Frames may follow
every ``ring_clk`` cycle, so a driver that streams the load learns of the
BUSY only after it has sent data frames of the next word, and the staging
registers then hold parts of that word. Firmware therefore resends a
refused word from its first data frame, all three data registers and then
COMMAND, as the Adwa-SRCH interface, section 6, requires of 2.0. Sending
COMMAND alone again would write bits of two words at one address. Skipping
a data register that seems to hold the wanted value is not allowed for the
same reason.

The command register stays full as long as in 2.0, up to 9 ``ring_clk``
edges after the edge that accepts a word, or 16 right after a core reset
(Adwa-SRCH specification, section 2.4). The fourth frame spaces the COMMAND
frames one edge further apart, so a word is answered BUSY at most twice in
a load and up to 4 times right after a core reset, even with the fastest
driver. The bench run of the load fails if a word is answered BUSY more
than twice.

A driver written for 32 hypotheses that never writes REF_DATA_EXT loads
its reset value or the last value written into bits 79:64 of every word.
The block cannot detect this, so firmware must read ID bits 15:8 or
HYPOTHESES before it loads a reference.

4.2 Load against a search
-------------------------

The conditions of the Adwa-SRCH specification, section 4.2, hold
unchanged, because REF and REFX are read in the same cycles 3 to 258 of
each offset as the single macro of 2.0. The next table gives the
outcomes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - REF_WRITE in a burst or in a feed period
     - Refused with REF_REFUSED. Both macros keep their words and neither
       gate opens. REF_ADDR has already stepped, so firmware writes
       REF_ADDR again and repeats the word from its first data frame.
   * - REF_WRITE in IDLE, in ARMED once the last feed period has ended, in
       TAIL after the last feed period, or in STREAM
     - Executed. REF and REFX are written at the copied address in one
       cycle, and the next burst uses the new word.
   * - REF_WRITE right after an ABORT
     - Executed, because the ABORT ends the reads of the feed period in
       flight.
   * - Data write while a REF_WRITE waits in the command register
     - Changes the staging register only. The waiting command writes the
       80 bits copied at its acceptance.

4.3 Resets during a load
------------------------

The macros have no reset, so neither reset changes a stored word. The
next table gives the state after each reset between or within words.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - What the staging registers and the reference macros hold afterwards
   * - Ring reset between two words
     - REF_DATA_LO, REF_DATA_HI, REF_DATA_EXT and REF_ADDR read 0, and the
       command register is empty. REF and REFX hold every word whose
       REF_WRITE was executed before the reset. A REF_WRITE whose request
       the core had already seen is executed in full, and one that it had
       not seen is lost without a flag. Firmware writes REF_ADDR and all
       three data registers before the next word.
   * - Ring reset between the data frames of one word
     - The frames written before the reset are lost. If firmware goes on
       with the remaining frames and COMMAND, the word written is the new
       frames with 0 in the others, at address 0 unless REF_ADDR is
       written again.
   * - Core reset during a REF_WRITE handshake
     - The staging registers keep their values. The word is written in
       both macros or in neither, and that order is free. A waiting
       command is discarded with DISCARD, and REF_ADDR has already
       stepped for it.

5 Throughput and latency
========================

5.1 Throughput
--------------

Samples arrive at most every 256 cycles, and one offset is evaluated per
sample. The next table gives the cycles that each unit spends on one
offset, counted as in the Adwa-SRCH specification, section 4.3.

======================== ======================= ================== ==================
Unit                     Work per offset         2.0                ``adwa_srch_h40``
======================== ======================= ================== ==================
Window and reference     256 words               cycles 3 to 258    as 2.0
Lanes                    256 terms per lane      cycles 5 to 260    as 2.0
Snapshot chain           load and shift          33 cycles          41 cycles
Energy unit              one hypothesis a cycle  32 cycles          40 cycles
Each profile macro       reads and write-backs   16 cycles          16 cycles
Candidate list           one insertion a cycle   32 cycles          40 cycles
======================== ======================= ================== ==================

The last sum of an offset is written in cycle 307, and the first
hypothesis of the next offset reaches the profile in cycle 265 + 256 =
521, so no unit holds a backlog. The offset gap of the bench workload
stays at 256 cycles against the limit of 256, and the latency L below is
the same for every search. The correlator's lane clock runs in cycles 5
to 261 as in 2.0, so the search window of the workload keeps
256 W + 1 cycles.

5.2 Latency
-----------

The next table gives the cycles of the Adwa-SRCH specification, sections
4.3 and 4.4, that change. The front end, the feed and the snapshot load
keep their cycles.

=========================================== ================ =================
Step                                        2.0              ``adwa_srch_h40``
=========================================== ================ =================
Hypothesis h at the head of the chain       263 + h, h to 31 263 + h, h to 39
Last hypothesis at the head                 294              302
Last profile read                           296              304
Last energy and clamp event (267 + h)       298              306
Last write-back, insertion, carry (268 + h) 299              307
List complete (``list_final``)              300              308
``res_valid`` is 1 after the final offset   301              309
Latency L in edges after the ``rx_valid``   300              308
Back end, last feed cycle to ``res_valid``  41 cycles        49 cycles
=========================================== ================ =================

SATURATED and ENERGY_SATURATED take their events from the same two points
as in 2.0, now for h = 0 to 39. TAIL ends when hypothesis 39 of the offset
tagged final has entered the list. The first ``res_valid`` of a search
rises on the 308th ``clk`` edge after the edge that samples the
``rx_valid`` of the sample starting offset W - 1 of the last burst.

6 Timing
========

6.1 Broadcast and gather
------------------------

The clock budget of the Adwa-SRCH specification, section 7.1, leaves
832 ps for logic and wire on a register-to-register path. 2.0 already
cuts the broadcast where it matters. The feed registers of
``srch_window`` and ``srch_ref_store`` drive one register copy per lane
group, and each copy drives only the 16 lanes of its group. The group
stays at eight hypotheses, so the fan-out and reach from a group's
broadcast registers to its lanes are those of 2.0, whose worst setup path
(run 24, +27.7 ps) runs there. Five groups add one load to every
feed register and lengthen the hop from the feed registers to the
farthest group. The next table gives the budget of each stage.

.. list-table::
   :header-rows: 1
   :widths: 26 16 20 38

   * - Path
     - Fan-out
     - Longest wire (estimate)
     - Budget
   * - ``feed_sample``, ``feed_first``, ``feed_valid`` to the five group
       copies
     - 5 registers a bit (4 in 2.0)
     - about 150 um, from the window pins to the far corner of the lane
       region (about 95 um in 2.0)
     - Register to register, wire and buffers only. About 200 ps at SS
       (estimate), against 832 ps. 2.0's shorter hop is not the worst
       path of the correlator class in run 24.
   * - ``feed_ref`` slices to the group copies
     - 1 register a bit
     - about 130 um to the farthest group
     - As above.
   * - REFX read data to ``feed_ref[79:64]``
     - 1
     - about 50 um, from the west pins of REFX around REF
     - Macro read, one cycle, with the macro's early clock (section 6.3).
   * - Group broadcast registers to the lanes
     - 8 lanes a sample bit, about 76 loads a sign bit (from ``srch_lane``)
     - as 2.0, within a group of about 2,000 um2
     - Unchanged. One cycle with the 18-bit lane add, +27.7 ps in run 24.
   * - Snapshot load and chain
     - ``load_snapshot`` to 2,880 selects (2,304 in 2.0)
     - neighbour to neighbour, up to about 15 um at a group boundary
     - One hop a cycle. The load select is a buffered tree from one
       register.
   * - Chain head to the energy unit
     - 72 bits, 1 load each
     - local, the energy unit sits at the head
     - As 2.0 (energy class +44.9 ps in run 24).

The 80 lane results are not gathered over a bus. They shift along the
snapshot chain, one hypothesis a cycle, and only the head's 72 bits reach
the energy unit. No broadcast or gather stage is added, so the feed
cycles 5 to 260 and every latency figure of section 5.2 stand. A stage
would move every cycle from 5 on by one and would have to be justified by
a failing path of the first layout.

6.2 Clock tree
--------------

The tree is built as in 2.0 from the centre of the south edge, with LVT
BUFx16f and BUFx12f buffers, a 40 ps skew bound among the register clock
pins, the lag buffer of the lane gate and the SRAM gates hung afterwards.
The next table sets the derivative's estimate beside run 24.

==================================== ============= ================================ ==========================
Figure at SS                         2.0 (run 24)  ``adwa_srch_h40`` (estimate)     Basis
==================================== ============= ================================ ==========================
Register clock pins of ``clk``       6,813         8,098                            section 7.1, 8,480 less
                                                                                    382 on ``ring_clk``
Register clock pins of ``ring_clk``  350           382                              32 added (REF_DATA_EXT
                                                                                    and payload)
SRAM clock pins                      8             10                               section 3.1
Sinks behind the lane gate           2,500         3,125                            80 x 36 + 5 x 49
Sinks behind the snapshot gate       2,304         2,880                            40 x 72
Farthest sink from the root          about 225 um  about 253 um                     root at 129.6, 0 um
Mean register arrival                224.1 ps      about 235 to 245 ps              longer wires, same levels
Latest arrival                       262.0 ps      about 280 ps, 330 ps if the      one BUFx16f level is
                                                   gated branches need one more     35 to 50 ps in run 24
                                                   level
Skew among register clock pins       not reported  reported                         clock report
==================================== ============= ================================ ==========================

The next table gives the derivative's clock limits beside those of 2.0.

============================ ================================ ================================
Limit at SS                  2.0                              ``adwa_srch_h40``
============================ ================================ ================================
Latest arrival               at most 350 ps                   at most 350 ps
Mean register arrival        within 20 ps of 1.2's 217.4 ps   none, reported for the parent
Skew among register pins     40 ps bound of the tree builder  as 2.0, reported by the clock
                                                              report
============================ ================================ ================================

The mean is not held to 1.2's 217.4 ps, because the derivative is not a
drop-in and its parent balances to its own views. The port budgets count
from the mean, so the derivative's integration notes must give it. The
clock OCV of the budget in section 6.1 is taken at 350 ps and so still
covers the tree.

6.3 SRAM clock lead
-------------------

In 2.0 every SRAM gate was aimed at the mean arrival of all registers less
100 ps. The flow chose, among the buffers of the finished tree below the
root, the one whose arrival plus an offset for the feed came nearest the
aim, so the lead could move only in whole tree levels of 35 to 50 ps. Each
gate was then hung through a BUFx6f placed beside that tree buffer and
fed from the same net, so the wire from there to the gate at the macro is
the BUFx6f's own. In the clock-tree log of the build that run 24 signed
off, all eight gates hang on copies of the same first-level buffer
(``clkbuf_1_0__f_clk``), the earliest level on offer. The BUFx6f outputs
arrived at 98.4 to 109.2 ps, and the feed wire and the ICGx4 brought the
macro pins to 158.6 to 203.1 ps on placement estimates, against an aim of
141.1 ps. On the routed layout they arrived at 142.8 to 172.6 ps at SS
(run 24), 19 to 49 ps later than 100 ps ahead of the register mean, and
the front macros latest. The shortfall therefore lies in the feed wire and
gate, about 50 to 90 ps behind the BUFx6f, which the first pass's offset
of 40 ps understated, and no earlier level was available to make it up.
The split between wire and gate on the routed layout was not reported, and
no separate early branch from the root was tried. The four front macros
led the mean by only 51.4 to 60.1 ps and carry 401 hold cells (the
Adwa-SRCH release 2.0 plan, section 4.1), 183 of them on the write data of
REF, which comes straight from the payload registers of ``srch_cmd_core``.

In the derivative the gates are hung in the same way, and the macros lie
farther from the root at x = 129.6 um: REFX at 217.2 um, PRF4 at 194.3 um,
DLY at 194.0 um and REF at 192.3 um of Manhattan wire, against 175 to
181 um for the farthest macros of 2.0. After the tree the flow finds the
registers that drive each macro's inputs from the fan-in of its input
pins, and the registers that capture its reads from the fan-out of its
outputs, and measures their arrivals. Each macro is aimed 100 ps ahead of
the mean arrival of its own driving registers, and its gate hangs on the
tree level that gives the largest lead not above that aim. Where even the
earliest level arrives after the aim, as it did for every macro of 2.0,
the gate hangs there and the lead is what that level gives. REF and REFX
share their drivers, so one aim serves both gates.

The first tree of the derivative showed that the tree's own levels again
come too late for the far macros, and that the rule above left PRF0 only
36 ps ahead of its drivers where the next level passed its aim by 3 ps.
The gates are therefore given a clock root of their own, a BUFx16f
(``sram_clock_root``) beside the tree's root buffer on the net of the clock
port, which offers every gate one more, early tap. Each macro tries the
three taps predicted best for it and takes the one nearest its aim, where
a picosecond of lead beyond the aim counts twice a picosecond short of it,
and the 150 ps bound stays a hard limit. The extra load on the port's net
delays every register by about 7 ps. The leads in the next table were
estimated before this change, for the tree's own levels.

The bounds are those of the 2.0 plan, section 3.1. At FF the lead, the
driving register's minimum clock to output (about 40 ps) and the path
must cover 75 ps, which a register wired straight to an input meets with
about 35 ps of lead at FF, or about 70 ps at SS. At SS the lead must stay
within 150 ps of the latest register that captures a read, so where the
aim would put that register more than 150 ps behind the macro, the aim
moves later to 150 ps ahead of it. The next table gives the plan for each
macro.

.. list-table::
   :header-rows: 1
   :widths: 10 26 12 14 14 12 12

   * - Macro
     - Registers driving the inputs
     - Registers capturing reads
     - 2.0, lead on the mean at SS and hold cells (run 24)
     - Wire from the root
     - Lead on the earliest driver at SS (estimate)
     - Hold cells budgeted
   * - DLY
     - ``srch_input`` (``sample_accepted``), ``srch_cp_autocorr``
       (address, write data, read and write strobes)
     - ``old_sample``, ``sum_i``, ``sum_q``
     - 51.4 ps, 123
     - 194.0 um (175 um in 2.0)
     - about 40 to 60 ps
     - 125
   * - WIN0, WIN1
     - ``srch_window`` (read address and index, write strobes),
       ``srch_derotator`` (``rot_sample``)
     - ``feed_sample``
     - 52.7 and 60.1 ps, 50 and 28
     - WIN0 133.9 um (121 um in 2.0)
     - about 45 to 60 ps
     - 80
   * - REF, REFX
     - ``srch_window`` (``read_index``, ``read_active``),
       ``srch_cmd_core`` payload (address, 80 data bits),
       ``srch_search_ctrl`` (``ref_wr_en``)
     - ``feed_ref``
     - REF 54.9 ps, 194
     - REF 192.3 um (175 um in 2.0), REFX 217.2 um
     - about 40 to 60 ps
     - REF 195, REFX 60
   * - PRF0..PRF4
     - ``srch_energy`` (``ahead_valid``, ``ahead_ram``, ``ahead_row``),
       ``srch_profile`` (``sum_valid``, ``sum_ram``, ``sum_row``,
       ``sum``, ``held_word``), ``srch_correlator`` (``period_offset``)
     - ``read_word``
     - 64.8 to 81.2 ps, 0
     - PRF3 176.3 um, PRF4 194.3 um
     - about 50 to 80 ps, PRF4 about 40 to 60 ps
     - 40 in all

The expected leads follow from 2.0's arrivals of 160 to 173 ps for macros
175 to 181 um from the root, with the earliest driver up to about 20 ps
ahead of the mean. They fall below the 70 ps at SS that a register wired
straight to an input needs, so the front macros are again expected to
need hold cells. REFX's 60 is its 16 write
data bits at REF's rate of 183 cells for 64 bits, with its address and
strobes. The profile macros needed none in 2.0, and the 40 are kept for
PRF4, the farthest of them. The SRAM inputs are thus budgeted at about 500 hold cells
against 2.0's 401, and all classes together at about 1,300, run 24's 1,039
scaled by the register count (1,230) with REFX's share added, within the
2,740 of 2.0. ``scripts/hold_classes.py`` counts them per class and per
macro and pin kind.

The clock report gives, for every macro, its clock pin arrival, the mean
and earliest arrival of its driving registers, its lead on both, the
latest arrival of its capturing registers and the spread of drivers and
captures, and the skew among the register clock pins alone. Even at the
full aim the lead on the earliest driver reaches 70 ps only while that
driver is within 30 ps of the drivers' mean, so the spread shows where
hold cells will fall.

The deepest enable is still REF's ``ref_wr_en``, now with one more gate
load, and every path to a ``u_clock_gate/u_icg/ENA`` pin keeps its own
class in the worst-path tables.

6.4 Candidate-list loop and profile path
----------------------------------------

The candidate list must take a new sum every cycle, and the profile must
read, add and write back within its four cycles, both under the cap of
25 % SLVT cells. The list's repeat compare widens from 5 to 6 bits in all
eight entries inside the one-cycle loop. The profile read select widens
from 4:1 to 5:1, and the read and write buses span about 103 um from the
pins of PRF0 to those of PRF4, against 69 um in 2.0. The next table gives
2.0's slack of each path and the derivative's estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 22 18 30

   * - Path
     - 2.0 (run 24)
     - ``adwa_srch_h40`` (estimate)
     - Basis
   * - Candidate-list loop (compare, merge, shift), setup at SS and FF
     - +157.2 ps, +523.1 ps
     - about +130 ps, +510 ps
     - the 6-bit match is at most one gate level deeper, 20 to 25 ps at SS
   * - Candidate-list loop, hold at SS and FF
     - +105.2 ps, +42.3 ps
     - as 2.0
     - the change lengthens paths only
   * - Profile sum to the list (insertion), setup at SS
     - +135.8 ps, the worst path of the list's class
     - about +110 ps
     - the same compare
   * - Profile read (macro output, 5:1 select, ``read_word``) and add,
       setup at SS
     - +142.4 ps, the worst path of the profile class (``period_offset``
       to ``sum_saturated``)
     - about +100 ps
     - 34 um more wire and one more select level, about 40 ps
   * - Profile, hold at FF
     - +22.9 ps (``read_word`` to ``held_word``)
     - as 2.0
     - local paths unchanged
   * - Profile write-back into the macros, setup at SS
     - +250.7 ps, the worst path of the SRAM input class (a window bank)
     - about +85 ps at the greatest lead
     - 281.9 ps without lead (run 09), less up to 180 ps of lead against a
       late driver and about 15 ps for the longer bus
   * - SLVT share of the cells
     - 10.23 %
     - about 10 to 11 %
     - the correlator grows with the same mix, cap 25 %

No RTL change is planned for either path. The first full pass measures
them: the list loop at SS and FF with the loop-path report on the
derivative's views, giving the slack and the Vt of every cell on the worst
path, the profile read and write-back in the worst paths by class, and
the SLVT share of the placed design against 25 %. A path found long at
placement is fixed in the RTL.

6.5 Hold repair
---------------

Hold is repaired after the clock tree on placement estimates, at 15 ps,
and once more in the post-route ECO on the extracted wires. The route
stage does not repair hold, because global-route estimates put hold
cells on paths that the extracted wires clear. The ECO stage extracts
with the kit's via resistances, as the hand-off SPEF is extracted, and
aims at 12 ps of hold slack beyond the 10 ps clock uncertainty of the
constraints. Of the 12 ps, 10 ps are kept for a parent's flat timing and
2 ps cover the wires that the ECO route changes. Ends that meet the
margin get no further cells. With this repair the correlator holds at
most 2.0's rate of hold cells per lane, 195 x 80/64 or 244.

7 Size and floorplan
====================

7.1 Cells
---------

The estimate scales the units of the 2.0 netlist of run 24 (37,641 cells,
7,163 registers, 5,286 um2 before the scan swap) by what changes in each.
The correlator array grows with the lanes, and every other unit by the
registers and gates of section 2.1. The next table gives the split.

================================ ========= ========= ================ ================ ===================================
Unit                             Cells 2.0 Regs 2.0  Cells (estimate) Regs (estimate)  Basis
================================ ========= ========= ================ ================ ===================================
Correlator array                 25,825    4,841     32,280           6,050            x 40/32, lanes, chain, copies
Energy unit                      2,322     348       2,360            376              6-bit hypothesis, RAM and row,
                                                                                       four stages
Profile                          1,111     281       1,250            288              5:1 read select of 128 bits,
                                                                                       fifth enable and address
Candidate list                   1,506     370       1,540            378              one hypothesis bit per entry
Reference store and REFX wrapper 128       64        176              80               80-bit feed register
Register bank                    748       288       820              320              REF_DATA_EXT, payload, 0x0B
Command channel, core side       461       187       481              203              16 payload bits
Other units                      5,540     784       5,540            784              unchanged
Total                            37,641    7,163     about 44,450     about 8,480
================================ ========= ========= ================ ================ ===================================

The limit is 100,000 cells. 2.0 added 2,588 cells from synthesis to
placement (tree, hold cells, taps and 384 spares), and scaled by the die
area that gives about 47,600 placed cells (estimate). The flops that go on
chains grow from 7,153 to about 8,470, so the eight ``clk`` chains take
1,011 or 1,012 flops each and the ``ring_clk`` chain about 376 (estimate),
with the chain ports of 2.0.

7.2 Outline
-----------

The outline is derived by the rule of the Adwa-SRCH specification,
section 6.2. The core is 2:1, sized for 53 % utilization of cells and
macros with every flop counted at the area of its scan twin (0.0729 um2
more per flop), and its height is rounded to the nearest step of 4.32 um.
The margins are 4.32 um east and west and 2.16 um north and south. The
next table gives the derivation from the estimate of section 7.1 beside the
same derivation for the 2.0 netlist. The 2.0 outline itself was frozen from
the first synthesis of release 1.0.

====================================== ======================== ========================
Figure                                 2.0 netlist of run 24    ``adwa_srch_h40``
====================================== ======================== ========================
Cell area, scan twins counted          5,808 um2                about 6,860 um2
Macro area                             7,725 um2 (8 macros)     9,480 um2 (10 macros)
Total                                  13,533 um2               about 16,340 um2
Core at 53 %                           25,534 um2               about 30,830 um2
Core height before rounding            113.0 um (26.2 steps)    124.2 um (28.7 steps)
Core                                   224.64 x 112.32 um       250.56 x 125.28 um
Core area                              25,232 um2               31,390 um2
Utilization at the floorplan           53.6 %                   52.1 % (estimate)
Die                                    233.28 x 116.64 um       259.20 x 129.60 um
Die area                               27,209.8 um2             33,592.3 um2
Macro share of the core                30.6 %                   30.2 %
====================================== ======================== ========================

The height lies 0.24 of a step above the rounding point between 28 and
29 steps. If the first synthesis gives 4 % less cell area than estimated,
the rule derives 28 steps, a core of 241.92 x 120.96 um and about 55 %
utilization. The outline is therefore derived from the first synthesis of
the derivative and frozen with it, like 2.0's at RTL freeze, and the
figures above hold until then.

7.3 Macros
----------

The floorplan follows the data flow from west to east as in 2.0, with
every gap between macros or to the core edge zero or at least 18 um. The
macro pins lie on the west edge in R0, and MY turns them east. The next
table gives the lower-left corner of each macro in die coordinates for
the outline of section 7.2.

============ ============ ================ ===========================================================
Macro        Orientation  Corner (um)      Placement
============ ============ ================ ===========================================================
DLY          MY           4.320, 43.776    flush west at mid-height, pins east
WIN0         R0           39.312, 2.160    flush south, pins west towards the input channel
WIN1         MY           47.672, 2.160    back to back with WIN0, pins east
REFX         R0           39.312, 85.440   flush north, pins west towards the input channel
REF          MY           47.672, 85.440   flush north, back to back with REFX, pins east
PRF0         R0           135.280, 2.160   flush south, pins west towards the energy unit
PRF1         MY           152.000, 2.160   back to back with PRF0, pins east
PRF2         R0           186.720, 2.160   across an 18 um channel from PRF1, pins west
PRF3         MY           203.440, 2.160   back to back with PRF2, pins east
PRF4         R0           238.160, 2.160   flush east, across an 18 um channel from PRF3, pins west
============ ============ ================ ===========================================================

The input channel between DLY and the sources column keeps 2.0's
18.27 um, because the input registers, derotator, CP autocorrelator and
CORDIC do not grow. 2.0's rule of 36/234 of the core width would widen it
to 22.16 um and is not carried over. The sources column is the window tier
in the south and the reference tier in the north, 41.28 um apart. REFX
stands back to back with REF like the two window banks, and its 16 read
bits run south around REF to the feed register, as those of WIN0 run
around WIN1. The five profile macros stand flush south from x = 135.28 um
to the east core edge. PRF0 faces the energy unit at the head of the
snapshot chain, and the pairs PRF1 and PRF2, PRF3 and PRF4 face each
other across a channel, which holds their read, sum and write-back logic.
The shared write bus spans about 103 um from the pins of PRF0 to those of
PRF4, against 69 um in 2.0.

The lane region runs from the sources column (x = 56.03 um below the
reference tier, 64.39 um beside it) to PRF0 at 135.28 um over the full
core height, about 10,270 um2. The correlator's about 4,970 um2 (scan
twins counted) fill 48 % of it, against about 48 % for 2.0's 3,970 um2 in
8,340 um2. The snapshot chain runs east through the groups, group 4 in
the west by the reference tier and group 0 in the east, so the chain's
head and the energy unit stand beside PRF0's pins. The candidate list and
the result port stand in the strip above the profile macros (y = 86.16 to
127.44 um) by the result pins, and the ring node, register bank and
command channel stand north by the ring pins.

7.4 Pins and layers
-------------------

Every signal pin keeps its layer, shape and order along its edge from
2.0. West and east pins are on M4, north and south pins on M5, and each
group moves with the part of the floorplan that it serves, as the next
table shows. The table gives pin-centre ranges in die coordinates.

=========================== ===== ====================== ====================== ================================
Ports                       Edge  2.0                    ``adwa_srch_h40``      Move
=========================== ===== ====================== ====================== ================================
``rx_*``, ``tmr_win_start`` west  y = 80.60 to 99.42 um  y = 87.08 to 105.90 um +6.48 um, half the added height,
                                                                                above DLY
``res_*``, ``done_irq``     east  y = 87.52 to 106.33 um unchanged              none, the profile macros keep
                                                                                their height
``ring_*``                  north x = 58.33 to 96.35 um  x = 71.29 to 109.31 um +12.96 um, half the added
                                                                                width, within the middle half
``clk``                     south x = 116.65 um          x = 129.61 um          +12.96 um, to the centre
``rst_n``, ``scan_*``       south x = 59.10 to 112.86 um x = 72.06 to 125.82 um +12.96 um
=========================== ===== ====================== ====================== ================================

The west pins stay off DLY's stretch (y = 43.78 to 85.78 um), the east
pins above the profile macros (top at 86.16 um), ``rst_n`` within 4 um of
``clk`` (3.79 um), and the scan pins between the sources column and the
centre. Signals are routed on M1 to M7, and M8 and M9 carry only the
power mesh.

8 Power grid and IR drop
========================

8.1 Grid and feed points
------------------------

The grid of ``flow_2_0/pdn.tcl`` is kept: rails on M1 and M2, straps on
M5 (2.7 um pitch), M6 and M7, and the M8 and M9 mesh at 5.4 um, with the
macros joined through their M4 bars to the M5 straps. REFX is as narrow
as a window bank and takes the same M5 straps. The feed of the Adwa-SRCH
specification, section 8.2, is kept as well: pads 16 um wide at a 50 um
pitch, VDD centred at (25 + 50 i, 25 + 50 j) um and VSS at
(50 + 50 i, 50 + 50 j) um of the die, each feeding every M9 strap of its
net under it at five points 4 um apart. ``scripts/power_sources.py``
derives the points from the grid of the derivative, and the counts below
follow from the strap positions of 2.0, which keep their offset from the
west core edge. The next table gives them.

=============================== ========================= =========================================
Figure                          2.0                       ``adwa_srch_h40`` (estimate)
=============================== ========================= =========================================
Die                             233.28 x 116.64 um        259.20 x 129.60 um
VDD pads over the block         10 (5 x 2)                15 (5 x 3), the row at y = 125 um
                                                          overhangs the north edge by 3.4 um
VSS pads over the block         8 (4 x 2)                 10 (5 x 2)
VDD straps under a pad row      3, 3, 4, 3, 2             3, 3, 4, 3, 3
VSS straps under a pad row      3, 3, 4, 3                3, 3, 4, 3, 2
VDD feed points                 150                       208 (the row at y = 125 um gives 3
                                                          points a strap, the others 5)
VSS feed points                 130                       150
=============================== ========================= =========================================

8.2 Power and drop
------------------

The IR check assumes 5 mW in every macro, 50 mW for the ten, and the
logic at the power of the workload run. The next table estimates the
power at TT over the search window, where the drop is judged, and over
the whole workload, if the derivative's bench keeps 2.0's workload.

======================= ============ ============================ ===============================
Figure at TT            2.0 (run 24) ``adwa_srch_h40`` (estimate) Basis
======================= ============ ============================ ===============================
Macros, 5 mW each       40 mW        50 mW                        the IR-drop limit's assumption
Macros' Liberty power,  7.04 mW      about 10.1 mW                REFX like REF (2.81 mW),
search window                                                     PRF4 like PRF0 (0.29 mW)
Logic, search window    17.12 mW     about 20 mW                  x 1.18, the cell count
Block, search window    64.16 mW     about 80 mW                  sum of the rows above
Block, whole workload   45.37 mW     about 56.5 mW                macros 51.8 mW, logic about
                                                                  4.7 mW
Profile macros, density 2.3 W/mm2    2.5 W/mm2                    25 mW within 119.6 x 84 um
Worst static drop       1.10 % VDD,  about 1.4 % VDD and 1.5      2.0's drop, scaled at most by
                        1.53 % VSS,  to 1.9 % VSS, at WIN0        the ratio of block power (1.25)
                        at WIN0
======================= ============ ============================ ===============================

WIN0 keeps its place in the south-west corner and its distance to the
VSS pad at (50, 50) um, where 2.0's worst drop lies, and the lanes beside
it keep their density. Each VSS pad carries about 8.0 mW in both blocks
(64.16 mW over 8 pads, about 80 mW over 10), so the drop near WIN0 should
stay near 2.0's 1.53 %. Scaling the whole drop by the block power gives
1.9 %, taken here as the upper estimate, against the limit of 3 %. The
new column of VSS pads at x = 250 um stands over PRF4 and the strip
above it, so the profile macros gain two VSS pads against 2.0. The
estimate is to be replaced by the sign-off IR check over the search
window of the derivative's workload. The derivative's limits set no power
goal, and the figures above are given for the parent.

9 Cases for review
==================

The next table gives the cases that the plan must answer and what it says
should happen in each. The bench runs are those of the 2.0 testbench
under ``h40/bench.patch`` with the cases generated at 40 hypotheses, and
none has been run yet.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Case
     - Expected behaviour
     - Checked by (planned)
   * - Hypothesis 37 the strongest at offset 100 of the last burst
     - Its sums accumulate in PRF2, row 7, address 236, slot 4. It leaves
       first with ``res_hyp`` = 37 (binary 100101).
     - workload, generated cases
   * - Sum of hypothesis 32 larger than a listed entry of hypothesis 0
     - No merge. The sum is inserted at its sorted place and the entry of
       hypothesis 0 stays, because the repeat compare takes all six bits.
       A 5-bit compare would have removed it.
     - list_sat
   * - Hypothesis 35 at offsets 2 and 6 with a larger sum at 6, then
       again at offset 9 with an equal sum
     - The entry of offset 2 is replaced by that of offset 6, and the sum
       of offset 9 is dropped. Hypothesis 35 appears once.
     - the model's repeat case of a hypothesis above 31
   * - Equal energies of hypotheses 31 and 32 at one offset
     - 31 stays ahead, because it enters first.
     - the model's tie case
   * - Consecutive hypotheses 38 and 39 of one offset
     - PRF3 and PRF4 are read in cycles 303 and 304 and written in 306
       and 307. No macro is read and written in one cycle.
     - r1_profile, workload
   * - Longest search, B = 8 and W = 256, samples every 256 cycles
     - Offset gap 256 cycles, L = 308 for every search, the last sum of
       each offset in cycle 307, no OVERRUN (section 5.1).
     - workload (W = 16, B = 3), which measures the gap and L
   * - Energy of hypothesis 39 clamped at the final offset
     - SATURATED and ENERGY_SATURATED set on the edge ending cycle 306.
       A carry of its sum sets SATURATED in cycle 307.
     - list_sat
   * - ABORT executed in cycle 303 of the final offset, in TAIL
     - The sum of hypothesis 35, due in that cycle, is written back to
       PRF0 but not inserted, hypotheses 36 to 39 are dropped, and no
       stream follows.
     - r7_arm_abort
   * - REF_DATA_EXT written after COMMAND has been answered OK
     - The executed word takes the old value of REF_DATA_EXT, and the new
       value goes into the next word.
     - r6_refload
   * - REF_WRITE during a burst
     - Refused with REF_REFUSED, REF and REFX unchanged, neither gate
       opens, and REF_ADDR has stepped.
     - flags_backpressure, r7_arm_abort
   * - Ring reset after REF_DATA_LO and REF_DATA_HI of word 17, then
       REF_DATA_EXT and COMMAND without a new REF_ADDR
     - The word written is REF_DATA_EXT in bits 79:64 and 0 below, at
       address 0, so word 0 is overwritten. Words 1 to 15 keep their
       contents. In a load back to back the COMMAND of word 16 may still
       wait at the reset and is then lost without a flag, so word 16
       holds its loaded or its old value, and that order is free. Where
       the bench checks the reference memory it waits for CMD_PENDING = 0
       before the reset, and word 16 then holds its loaded value.
     - resets, ring_regs
   * - Core reset during the handshake of a REF_WRITE
     - The word is in both macros or in neither. DISCARD may be set, and
       REF_ADDR has stepped.
     - r5_core_reset
   * - Register reads and writes at 0x0A to 0x3F
     - REF_DATA_EXT reads back bits 15:0 and 0 above, HYPOTHESES reads 40,
       a write to 0x0B answers ERROR, and 0x0C to 0x3F answer ERROR. ID
       reads 0xAD5A2803.
     - ring_regs
   * - Load of 256 words back to back
     - Every word is sent as REF_DATA_LO, REF_DATA_HI, REF_DATA_EXT and
       COMMAND, at least 1,024 frames and one REF_ADDR write. At most two
       BUSY answers per word with the testbench's driver. A word answered BUSY after data frames of
       the next word were sent is resent from REF_DATA_LO and written
       whole at its own address.
     - r6_refload, with at least one such retry
   * - Load of the whole 80-bit reference while a search runs
     - Words refused in a burst leave REF and REFX unchanged, and a load
       between bursts writes bits 79:64 with the rest of each word, so the
       next burst's list follows the new reference.
     - r6_refload (load while a search runs)
   * - Clock lead of each of the ten macros
     - Each macro's lead is measured against its own driving registers
       and is at most 100 ps on their mean, and the macro leads its latest
       capturing register by at most 150 ps. The clock report gives per
       macro the arrival, the drivers' mean and earliest arrival and the
       lead, and the skew among the register clock pins. The front macros
       are expected to carry hold cells, counted per macro, about 500 on
       the SRAM inputs (estimate), and all hold cells stay within 2,740.
     - ``scripts/clock_report.tcl``, ``scripts/hold_classes.py``, sign-off
       slack and clocks
   * - Clock insertion delay
     - Latest arrival within 350 ps at SS. The mean register arrival is
       reported, about 235 to 245 ps (estimate), and held to no window.
     - ``scripts/clock_report.tcl``
   * - Candidate-list loop at SS and FF
     - Setup and hold slack of at least 0 at both corners, about +130 ps
       setup at SS (estimate), with the slack and Vt of every cell on the
       worst path reported.
     - ``make loop-path`` on the derivative's views
   * - Profile read, add and write-back
     - Positive setup slack at SS and hold slack at FF on the read through
       the 5:1 select and on the write-back over the 103 um bus.
     - worst paths by class
   * - SLVT share of the placed design
     - At most 25 % of the cells, about 10 to 11 % (estimate).
     - ``scripts/vt_share.py``
   * - Static IR drop over the search window
     - Within 3 % on each rail, about 1.9 % or less on VSS, with 208 VDD
       and 150 VSS feed points.
     - sign-off ir
   * - Outline from the first synthesis
     - A 2:1 core at the 4.32 um step nearest to 53 %, 250.56 x 125.28 um
       for the estimate, with ten macros placed as in section 7.3.
     - ``scripts/check_floorplan.py``
