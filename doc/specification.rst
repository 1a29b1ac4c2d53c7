..
   ----------------------------------------------------------------------
   specification.rst
   Specification of the sync searcher block
   ----------------------------------------------------------------------

=======================
Adwa-SRCH specification
=======================

1 Design
========

Adwa-SRCH is the sync searcher of a 5G non-terrestrial handset modem. It takes
two receive antennas of 12-bit I/Q samples at 3.84 Msps, derotates them by a
programmed frequency, and in every sample period correlates one timing offset
against all frequency hypotheses on both antennas. Energies are accumulated
over up to eight SSB bursts in a profile. The eight strongest pairs of
hypothesis and offset leave on a valid/ready stream together with the
fractional-offset angle from a cyclic-prefix (CP) autocorrelator, and a done
interrupt follows the last entry. Firmware controls the block over a register
ring on its own clock.

The block is one flat level, ``adwa_srch``, in ASAP7. The core clock runs at
256 times the sample rate, so a sample period contains 256 core cycles. Every
throughput argument in this specification counts cycles of that period. The
port list, the ring frames and the register map are given in the Adwa-SRCH
interface.

1.1 Data flow
-------------

Samples pass through the units below in order, and the floorplan places them
in the same order from the west edge to the east edge.

==== ================== =========================================================
Step Unit               Work per sample period
==== ================== =========================================================
1    Sample input       registers one sample of both antennas
2    Derotator          advances the NCO, rotates and rounds to 8-bit I/Q
3    CP autocorrelator  forms the lag-256 product and the moving sum over the CP
4    CORDIC             turns the moving sum into an angle and a magnitude
5    Sample window      writes the idle bank, reads 256 samples from the other
6    Reference store    reads one 64-bit reference word per cycle
7    Correlator array   accumulates 256 sign-only products in each of 64 lanes
8    Energy unit        takes one hypothesis per cycle from the lane snapshots
9    Profile            accumulates one 16-bit sum per hypothesis and offset
10   Candidate list     inserts one sum per cycle into a sorted list of eight
11   Result port        streams the list after the last burst
==== ================== =========================================================

1.2 Sizing parameter
--------------------

The number of hypotheses per pass is set by the parameter ``HYPOTHESES``. The
accepted range is 24 to 40, and the design is planned and built at 32. Lanes
number 2 x ``HYPOTHESES``. Hypothesis h stands for a shift of the reference by
h - ``HYPOTHESES``/2 subcarriers of 15 kHz, which at 32 gives -16 to +15
subcarriers. The sample rate does not depend on the parameter.

The memories of section 5 hold 24 to 32 hypotheses. From 33 to 40 the
reference word needs 2 x ``HYPOTHESES`` bits and the profile needs more than
256 words per macro, so both memories must be widened before the parameter is
raised. At 40, for instance, the reference word is 80 bits wide and the
profile needs a fifth macro. The memories that the requirements name
therefore fix the parameter at 32, and the block's size follows from it
(section 6.1); no logic is added to reach a size.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, which are asynchronous to each other in both modes.

============ ================================= ==============================
Clock        Frequency                         Use
============ ================================= ==============================
``clk``      983.04 MHz in func, 100 MHz in    datapath and search control
             shift
``ring_clk`` 100 MHz in both modes             ring node, register bank
============ ================================= ==============================

Lanes, lane snapshots and the candidate list have their own clock gates. The
lane gate is enabled while the feed or the broadcast registers hold a valid
word, the snapshot gate for the load and the 32 shift edges of each offset,
and the list gate for a reset, an ABORT that clears the list, and every
accepted insertion.
From release 2.0 on each SRAM macro has a gate of its own as well, enabled
in the cycles in which the macro is read or written (section 8.3).

2.2 Resets
----------

Each domain has its own reset input, ``rst_n`` for ``clk`` and ``ring_rst_n``
for ``ring_clk``, both active low. A reset is asserted asynchronously and
released through a two-flop reset synchronizer in its own domain, and the logic
behind it uses a synchronous active-high reset from the synchronizer output.
Registers that hold only data have no reset. ASAP7 has no scan flop with an
asynchronous clear, which is why the synchronizer flops are the only
registers with one.

A reset of the core domain alone stops any search and clears ``res_valid`` and
``done_irq``. While it is asserted ``rx_valid`` and ``tmr_win_start`` are
ignored, the acknowledge of the command channel is dropped, and the
configuration captured by the last ARM returns to zero. The reference memory
and the profile keep their contents. The ring side sees the core reset through
its own copy of it and discards a waiting command with the sticky DISCARD flag.

A reset of the ring domain alone returns the register bank to its reset
values, empties the command register and drops the request of the command
channel. Until the ring domain leaves reset ``ring_out_valid`` is 0 and
arriving frames are lost. The core is not affected, and a search in progress
finishes with the configuration captured at its ARM.

The outcome of each reset against traffic in flight is specified in the
Adwa-SRCH interface, section 8.

2.3 Modes
---------

The block has two modes, ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1
and both clocks run at 100 MHz. Clock gates pass the clock while ``scan_en`` is
1, and every SRAM wrapper holds its chip enable low, so shift patterns never
write a macro.

2.4 Clock-domain crossings
--------------------------

Every request from the ring to the core uses one four-phase req/ack channel.
The ring side raises req with a payload held in ``ring_clk`` registers that
have no reset and do not change from before req rises until ack falls. The
core samples the payload once, while its synchronized req is high, and
executes the command. One cycle later it loads its status register on the
edge that raises ack. A status refresh carries no payload, and the core does
not sample one for it. The ring side captures that status into its shadow
when its synchronized ack is high, and then drops req. The core drops ack
when it sees req low.

The crossings are listed in the next table.

====================== ============== =======================================================
Signal                 Into           Scheme
====================== ============== =======================================================
req                    ``clk``        two-flop synchronizer without reset
command payload        ``clk``        held, qualified by the synchronized req
ack                    ``ring_clk``   two-flop synchronizer without reset
status                 ``ring_clk``   held, qualified by the synchronized ack
``rst_n``              ``clk``        reset synchronizer
``ring_rst_n``         ``ring_clk``   reset synchronizer
``rst_n`` (core copy)  ``ring_clk``   reset synchronizer cleared by ``rst_n``, then two
                                      plain flops
====================== ============== =======================================================

The copy of the core reset in the ring domain is asserted asynchronously, so
even a core reset pulse between two ``ring_clk`` edges is seen. Its assertion
edge is asynchronous to ``ring_clk``, which is why two plain flops follow the
synchronizer before any ring logic reads it. The req synchronizer has no
reset, and after its own reset the core executes a request only after it has
seen the synchronized req low. A request raised before a core reset is
therefore never executed after it.

The ring side sees a core reset up to three ``ring_clk`` cycles late and can
raise req in that time for a command that it then withdraws and reports with
DISCARD. After a short core reset the core could see req low, then high, and
execute that command as well. The core therefore executes its first request
after a reset only once the synchronized req has stayed high for 64 ``clk``
cycles (65 ns), which is longer than the ring side takes to see the reset and
drop req. Later requests execute without the wait.

The channel carries one command or one status refresh at a time, and a
refresh starts only when no command waits. A handshake takes 6 ``ring_clk``
cycles from the edge that raises req to the edge on which the channel is
idle again, and the command register empties on the third edge after req
rises. The channel looks at the command register as it stood before an
edge, so the edge that accepts a command can also raise a refresh. The
command register then stays full for the 6 cycles of that refresh and the 3
of the command's own handshake, and a COMMAND frame on any of the 9 edges
after the accepting edge is answered BUSY. The first request after a core
reset is a refresh, and the core executes it only after the 64-cycle wait
above, which makes that handshake 12 or 13 cycles long. A command accepted
on the edge that raises it keeps the register full for up to 16 edges.

The number of BUSY answers of a word therefore depends on how soon the
driver resends it. Let f be the edge, counted from the edge that accepts a
word, of the next word's first COMMAND frame, and P the edges between two
COMMAND frames of a refused word. That word is answered BUSY at most
floor((W - f) / P) + 1 times, where W is 9, or 16 after a core reset. A
driver that sends every frame of a word on consecutive edges, learns each
answer on the edge after its frame and resends a refused word at once from
REF_DATA_LO has f = 3 and P = 3. The testbench's driver keeps the next
word's frames queued and resends one edge later, with P = 4. The derivative
of section 11 sends four frames a word, which adds 1 to f and to P. The
next table gives the bounds for these drivers. Answers while CORE_IN_RESET
is 1 are not counted.

=========== ========= ===== ===== ============ ===========================
Design      Driver    f     P     In a load    Right after a core reset
=========== ========= ===== ===== ============ ===========================
2.0         fastest   3     3     3            5
2.0         testbench 3     4     2            4
derivative  fastest   4     4     2            4
derivative  testbench 4     5     2            3
=========== ========= ===== ===== ============ ===========================

A 256-word load in ``r6_refload`` takes 638 COMMAND frames with the
testbench's driver (256 accepted and 382 answered BUSY). The design review's
estimate for the plan without the command register was about 1,700 frames.
The run loads two 256-word images and fails if a data frame is refused, if a
word is answered BUSY more than twice, if REF_ADDR does not end where the
load started, or if the search on the loaded reference differs from the
model.

Every crossing path of the table, and the path from each reset input, is
constrained to one ``clk`` period (1,017 ps) without clock latency and has no
hold check. This keeps each held word ahead of its synchronized qualifier.

3 Signal processing
===================

3.1 Sample input and overrun
----------------------------

``rx_valid`` and the four sample buses are registered at the port before any
logic. Samples are taken in the states ARMED and BURST of section 4.1, from
the cycle after an accepted ARM until the sample that ends the last burst.
In every other state they are ignored without a flag, and so is a sample
whose registered ``rx_valid`` falls in the cycle of an ARM or an ABORT. The
sample index n counts accepted samples from 0 after each ARM. The first
sample after an ARM is always accepted. A later ``rx_valid`` less than 256
cycles after that of the previous accepted sample, counted from rising edge
to rising edge, is dropped and sets the sticky OVERRUN flag. A dropped sample
does not restart the count.

3.2 NCO and derotator
---------------------

The NCO increment ``inc`` is the signed 24-bit field of CFG_NCO. The phase of
sample n and the table address are::

   phase[n] = (n * inc) mod 2^24          (phase[0] = 0 after every ARM)
   p        = phase[n][23:16]
   q        = p[7:6]                      (quadrant)
   k        = p[5:0]                      (table index)

The quarter-wave sine table holds 65 unsigned entries, rounded half away from
zero::

   T[k] = floor(2047 * sin(2 * pi * k / 256) + 1/2),   k = 0 .. 64

(T[0] = 0, T[32] = 1447, T[64] = 2047.) With s0 = T[k] and c0 = T[64 - k], the
quadrant selects the cosine c and sine s as the following table shows.

== ======= =======
q  c       s
== ======= =======
0  c0      s0
1  -s0     c0
2  -c0     -s0
3  s0      -c0
== ======= =======

Both antennas use the same c and s. A sample x = a + jb (a and b signed 12 bits)
is rotated by exp(-j phi), with phi = 2 pi phase[n] / 2^24, and rounded half up
with saturation. The products are
exact in signed 25 bits, and >>> is an arithmetic shift::

   yi = a*c + b*s
   yq = b*c - a*s
   di = sat8((yi + 2^14) >>> 15)
   dq = sat8((yq + 2^14) >>> 15)          (sat8 clamps to -128 .. 127)

The derotated sample of antenna a is d_a[n] = di + j dq.

3.3 CP autocorrelator
---------------------

The lag-256 product is summed over both antennas, with d_a[m] = 0 for m < 0
(entries of the delay line not written since the ARM read as zero)::

   pi[n] = sum_a ( di_a[n]*di_a[n-256] + dq_a[n]*dq_a[n-256] )
   pq[n] = sum_a ( dq_a[n]*di_a[n-256] - di_a[n]*dq_a[n-256] )

Both components are exact in signed 18 bits. They are rounded half up to 16
bits, p16 = (p18 + 2) >>> 2, and stored beside the sample in the delay line.
The moving sum runs over the CP length of 18 samples::

   S[n] = S[n-1] + p16[n] - p16[n-18]     (p16[m] = 0 for m < 0, S[-1] = 0)

S adds and subtracts the same stored values, so it is exact in signed 20 bits
and never drifts. The delay line, the moving sum and the sample index restart
at every ARM.

The delay-line word at address n mod 256 is laid out as the next table shows.

======= ===============
Bits    Content
======= ===============
7:0     di, antenna 0
15:8    dq, antenna 0
23:16   di, antenna 1
31:24   dq, antenna 1
47:32   p16, I
63:48   p16, Q
======= ===============

3.4 CORDIC
----------

A vectoring CORDIC runs once per accepted sample on S[n]. x and y are signed 23
bits, and z is 16 bits modulo 2^16 (full circle = 2^16)::

   if S_I < 0:  x = -S_I, y = -S_Q, z = 0x8000
   else:        x =  S_I, y =  S_Q, z = 0
   for i = 0 .. 15 (right-hand sides use the old x and y):
      if y >= 0:  x = x + (y >>> i), y = y - (x >>> i), z = z + A[i]
      else:       x = x - (y >>> i), y = y + (x >>> i), z = z - A[i]

   A[i] = floor(atan(2^-i) * 65536 / (2 * pi) + 1/2)

The angle is z, and the magnitude is x as an unsigned 22-bit value. The
magnitude contains the CORDIC gain of about 1.647. The angle constants are
listed below.

===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
A[0]  A[1]  A[2]  A[3]  A[4]  A[5]  A[6]  A[7]  A[8]  A[9]  A[10] A[11] A[12] A[13] A[14] A[15]
===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
8192  4836  2555  1297  651   326   163   81    41    20    10    5     3     1     1     0
===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

The angle and magnitude of offset j are those of sample n = t0 + j + 255, the
newest sample of that offset's window.

3.5 Bursts, window and correlation
----------------------------------

Each accepted ``tmr_win_start`` starts one burst of W offsets, j = 0 to W - 1.
The strobe passes two registers, as many as ``rx_valid`` passes before a
sample is accepted. The burst's t0 is therefore the first accepted sample
whose ``rx_valid`` comes in the cycle of the strobe or later. For a chosen
t0 the strobe must reach the port after the cycle of the ``rx_valid`` of
sample t0 - 1 and no later than the cycle of the ``rx_valid`` of sample t0.
Samples t0 to t0 + 254 only fill the window. Sample t0 + 255 + j starts the
period of offset j, and the burst ends with the sample that starts offset
W - 1. A burst therefore takes W + 255 sample
periods, and the next burst can start at sample t0 + W + 255.

The window of offset j holds w_a[k] = d_a[t0 + j + k] for k = 0 to 255 and both
antennas. Reference word k (address k of the reference memory) holds two sign
bits for each hypothesis h, sI in bit 2h and sQ in bit 2h + 1, where 1 stands
for -1 and 0 for +1. Lane (h, a) accumulates, with x = w_a[k] = a + jb::

   I = I + a*sI + b*sQ
   Q = Q + b*sI - a*sQ                    (k = 0 loads instead of adding)

Each term is at most 256 in magnitude and there are 256 terms, so I and Q are
exact in signed 18 bits. At the end of the period both accumulators are copied
to a snapshot. The same edge latches the offset's tag, which travels with the
hypotheses through the energy unit, the profile and the candidate list. The
tag fields are given in the next table.

======== ===========================================
Field    Value
======== ===========================================
offset   j
angle    CORDIC angle of offset j
first    burst index = 0
last     burst index = B - 1
final    last, and j = W - 1
======== ===========================================

3.6 Energy
----------

The energy of hypothesis h at offset j is formed from the four snapshot values
and the shift field of CFG_SEARCH (0 to 31)::

   E = min(65535, (I0^2 + Q0^2 + I1^2 + Q1^2) >> shift)

The sum is an unsigned 35-bit value, and the shift is logical, which truncates
toward zero. Stage 4 of the energy unit shifts and clamps, and every energy
that it clamps is an event of both SATURATED and ENERGY_SATURATED (section
4.4).

3.7 Profile
-----------

The profile holds one 16-bit sum per hypothesis and offset. Sum (h, j) lies in
profile memory h mod 4, at address (h div 4) * 32 + (j div 8), in slot j mod 8,
which is bits 16 * slot + 15 to 16 * slot. The new sum is
min(65535, old + E), where old is taken as 0 when the tag marks the first
burst. The macro has no write mask, so every write-back replaces only the slot
of offset j and writes the other seven slots back as they were read.

The accumulate forms old + E in 17 bits, and every sum whose carry is set is
a SATURATED event. It does not set ENERGY_SATURATED. A sum of the first burst
never carries. A sum held at 65535 by an earlier burst carries again with
every non-zero energy.

3.8 Candidate list
------------------

The list has eight entries, each with a valid bit, energy (16 bits), hypothesis
(6 bits), offset (8 bits) and angle (16 bits). It is kept sorted with entry 0
the strongest. Only profile sums tagged as the last burst enter it, in order of
offset and, within an offset, of hypothesis from 0 upwards. The first such sum
clears the list and is then inserted into the empty list in the same
cycle. A new sum N with energy e and hypothesis h is handled by these rules:

1. If a valid entry holds hypothesis h and e is strictly larger than its
   energy, that entry is removed and N is inserted at its sorted place among
   the remaining entries. If e is equal or smaller, N is dropped.
2. Otherwise N is inserted before the first valid entry whose energy is
   strictly smaller than e, or into the first invalid entry if there is none.
   Entries behind it move down one place and the eighth drops out. If all
   eight entries are valid and none is smaller than e, N is dropped.
3. Between equal energies the entry that was listed first stays ahead.
4. An invalid entry never matches a hypothesis and loses every compare, so a
   sum of zero still enters a list that is not full.

The entries leave in list order, entry 0 first, with ``res_last`` on entry 7.
All eight are valid at the end because at least 24 hypotheses enter.

3.9 Symbol-timing estimate
--------------------------

For each burst the block keeps the offset with the largest CORDIC magnitude,
with its angle and magnitude. The estimate is set to offset 0, angle 0 and
magnitude 0 when an ARM or a strobe is accepted, and ABORT leaves it as it
is. An update due in the cycle of an ABORT still takes place, and none
follows it, so a CORDIC result that ends in the ABORT's own cycle enters the
estimate and later ones do not. A core reset also sets the estimate to
offset 0, angle 0 and magnitude 0, which TIMING and TIMING_MAG show from the
first handshake after the reset. An offset replaces it only when its magnitude is strictly larger, so the
earliest offset wins a tie and a silent burst reports offset 0, angle 0 and
magnitude 0. A CORDIC result still in flight when a strobe is accepted
belongs to the previous burst and does not enter the new estimate. The
TIMING and TIMING_MAG registers show the estimate of the current burst, or
of the last burst when none is running.

4 Search control
================

4.1 States
----------

The search control of the core has the states listed below. The STATUS bits
are defined in the Adwa-SRCH interface, section 5.

============ ===================================================== ======================
State        Meaning                                               STATUS bits set
============ ===================================================== ======================
IDLE         no search                                             none
ARMED        search in progress, bursts remain, no burst running   ARMED
BURST        fill and evaluation of one burst                      ARMED, IN_BURST
TAIL         all bursts issued, last sums still in the pipeline    ARMED
STREAM       result port sends the eight entries                   ARMED, STREAMING
============ ===================================================== ======================

An accepted ARM moves IDLE to ARMED and captures the NCO increment, W, B and
the energy shift from the command. It clears ``done_irq`` and restarts the NCO,
the sample index, the delay line, the moving sum, the timing estimate and the
burst counter. A strobe accepted in ARMED moves to BURST. The sample that
starts offset W - 1 ends the burst and moves to ARMED if bursts remain, or
to TAIL after the B-th burst. TAIL ends when the last hypothesis of the offset
tagged final has entered the candidate list. STREAM ends with the eighth
transfer. STREAM returns to IDLE on the edge that sets ``done_irq``, so
STATUS shows STREAMING in the cycle after the eighth transfer, and an ARM
executed in that cycle is refused with ARM_REFUSED. After an aborted
stream, an ARM in the cycle after ``res_last`` is transferred is executed.

A strobe is accepted in ARMED alone. In every other state it is ignored and
sets the sticky STROBE_IGNORED flag two cycles after it reaches the port. A
strobe in the cycle after the ``rx_valid`` of the sample that starts offset
W - 1, or later, finds ARMED when bursts remain and is accepted while the
last offsets of that burst are still in the pipeline, because the tags keep
the two bursts apart.
A strobe in the cycle of that ``rx_valid`` still falls in the burst and is
ignored. An ABORT executed in the cycle that would accept a strobe wins, and
the strobe counts as ignored.

4.2 Commands
------------

The commands reach the core over the command channel of the ring. The next
table gives the condition under which the core executes each command and the
flag it sets otherwise. The command codes are listed in the Adwa-SRCH
interface, section 6.

============ ================================================ ================
Command      Executed when                                    Refused with
============ ================================================ ================
ARM          state IDLE and no result stream in progress      ARM_REFUSED
ABORT        always                                           none
IRQ_CLEAR    always                                           none
REF_WRITE    no burst runs and no feed period reads the       REF_REFUSED
             reference memory
FLAG_CLEAR   always                                           none
REFRESH      always (status only, issued by the ring side)    none
============ ================================================ ================

ABORT returns the state to IDLE from every state and drops the work in the
pipeline. A feed period that started at or before the ABORT is never
snapshotted, and no sum enters the candidate list from the ABORT cycle on. A
profile write-back already scheduled in the ABORT cycle still takes place,
which is harmless because the first burst of the next search rewrites every
slot that it reads. ABORT also clears the candidate list and the result
port, unless ``res_valid`` is already 1. Such a stream runs on to
``res_last``, and ARM is refused until it ends. An aborted search never sets
``done_irq``, and ABORT changes neither ``done_irq`` nor the flags.

A refused REF_WRITE leaves the reference memory unchanged. The reference
memory is read in cycles 3 to 258 of section 4.3 for every offset, so it is
busy up to 258 cycles after the ``rx_valid`` of the sample that ends a burst.
An ABORT ends the reference reads of the feed period in flight at once, so a
REF_WRITE that follows an ABORT is executed.

A new flag event and a FLAG_CLEAR in the same cycle leave the flag set.
``done_irq`` is set only by the eighth transfer of a search in STREAM, on
the next edge, and a set and an IRQ_CLEAR in one cycle leave it set. An ARM
executed in the cycle of the eighth transfer is refused because the stream
is still in progress.

4.3 Latency
-----------

Every step of the pipeline takes a fixed number of cycles. The next table
counts them from the cycle in which the ``rx_valid`` of a sample that starts
an offset is 1 (cycle 0). Hypotheses leave the snapshot chain one per cycle,
h = 0 to 31.

=========== =================================================================
Cycle       Step
=========== =================================================================
2           sample accepted, delay-line word of n - 256 read
3 to 258    reference memory read
5           first feed cycle (k = 0)
21, 22      delay-line word of n - 18 read, word of n written
41          end of the CORDIC, timing estimate updated
260         last feed cycle (k = 255)
262         accumulators copied to the snapshots with the tag
263 + h     hypothesis h at the head of the snapshot chain
265 + h     profile word of hypothesis h read
267 + h     energy of hypothesis h, saturating profile sum
268 + h     profile word written back, sum inserted into the candidate list
301         ``res_valid`` is 1, after the offset tagged final
=========== =================================================================

The front end therefore takes 5 cycles from ``rx_valid`` to the first feed
cycle, and the back end 41 cycles from the last feed cycle to ``res_valid``.
For the sample that starts offset W - 1 of the last burst, ``res_valid``
rises on the 300th ``clk`` edge after the edge that samples its
``rx_valid``. This latency, L = 300 cycles, does not depend on the data, W, B
or the configuration.

4.4 Saturation flags
--------------------

The energy shift of CFG_SEARCH is set by firmware. A shift too small for the
input holds energies and profile sums at 65535, and the candidate list can
then no longer order the strongest pairs. Release 1.1 therefore adds the
sticky SATURATED flag, STATUS bit 15, as an ECO on the 1.0 layout.

SATURATED does not tell which of the two remedies applies. An energy that
clamps needs the shift raised until the largest energy fits in 16 bits,
often by several steps. Sums that carry while no energy clamps need the
shift raised by at most log2 B steps (one step for two bursts), or fewer
bursts. Release 1.2 therefore adds the sticky ENERGY_SATURATED flag, STATUS
bit 7, as an ECO on the 1.1 layout, and its ID register reads 0xAD5A0002.
Bit 15 is reserved and reads 0 in release 1.0, and bit 7 in releases 1.0 and
1.1. Ports, register addresses and stream timing are the same in all three
releases.

The flags take their events from the two points in the next table, and the
cycles are those of section 4.3.

================================= ================================ ========= =============================
Event                             Taken at                         Cycle     Flags set
================================= ================================ ========= =============================
energy of hypothesis h clamped    energy unit, stage 4             267 + h   SATURATED, ENERGY_SATURATED
sum of hypothesis h carried       profile, register after the add  268 + h   SATURATED
================================= ================================ ========= =============================

An event in cycle c sets its flags on the edge that ends cycle c. Both flags
are cleared like the other core flags, by FLAG_CLEAR and by a core reset,
and an event in the cycle of a FLAG_CLEAR leaves its flags set (section
4.2). ABORT leaves them as they are, and no event follows the ABORT cycle.
The flags reach STATUS through the shadow of the status word, and the ring
side clears the shadow's copies during a core reset as it does for bits 11
to 14.

Read after a search, the two flags select the remedy as the next table
gives it.

========= ================ ======================================= =====================================
SATURATED ENERGY_SATURATED Meaning                                 Remedy
========= ================ ======================================= =====================================
0         0                nothing clamped                         none
1         1                an energy clamped, sums may have        raise the energy shift until no
                           carried too                             energy clamps, often several steps
1         0                sums carried, no energy clamped         raise the shift by at most log2 B
                                                                   steps, or search fewer bursts
========= ================ ======================================= =====================================

5 Memories
==========

All memories are single-port ASAP7 fakeram macros behind one wrapper per size.
Read data is valid in the cycle after a cycle with the chip enable set, and no
macro is read and written in the same cycle. The next table lists every
instance and its traffic per sample period.

================== =================== =========== ================================ ====================================
Instance           Macro               Size (um)   Content                          Accesses per sample period
================== =================== =========== ================================ ====================================
``u_delay_ram``    ``fakeram_256x64``  16.72 x 42  d[n] and p16[n], address n mod   3 (read d[n-256], read p16[n-18],
                                                   256                              write)
``u_window_ram0``  ``fakeram7_256x32`` 8.36 x 42   d[n] of both antennas, address   256 reads when active, 2 writes
                                                   n mod 256                        when idle
``u_window_ram1``  ``fakeram7_256x32`` 8.36 x 42   as ``u_window_ram0``             as ``u_window_ram0``
``u_ref_ram``      ``fakeram_256x64``  16.72 x 42  reference word k for all         256 reads during a burst, ring
                                                   hypotheses                       writes outside bursts
``u_profile_ram0`` ``fakeram_256x128`` 16.72 x 84  profile, hypotheses h mod 4 = 0  8 reads, 8 writes
``u_profile_ram1`` ``fakeram_256x128`` 16.72 x 84  profile, hypotheses h mod 4 = 1  8 reads, 8 writes
``u_profile_ram2`` ``fakeram_256x128`` 16.72 x 84  profile, hypotheses h mod 4 = 2  8 reads, 8 writes
``u_profile_ram3`` ``fakeram_256x128`` 16.72 x 84  profile, hypotheses h mod 4 = 3  8 reads, 8 writes
================== =================== =========== ================================ ====================================

The window banks swap roles at every evaluated sample. During period j the
active bank supplies the 255 older samples of the window and the newest sample
d[t0 + j + 255] comes from a holding register. The idle bank is written with
the newest sample of the previous period and of this one, so each bank holds
all but the newest sample of its window when it becomes active. During the
fill both banks are written.

Hypotheses leave the energy unit in order 0 to 31, so each profile memory sees
one hypothesis every four cycles. For each hypothesis the word is read two
cycles before its energy arrives, the saturating sum is formed in the arrival
cycle and passed to the candidate list, and the word is written back in the
next cycle. Read, sum and write-back thus take four cycles, within the five
that the requirements allow. Each profile memory is read 8 times and written
8 times per offset, never both in one cycle, and the four memories share one
write bus. No profile word is touched twice within a period, so there is no
read-after-write hazard.

The fakeram timing views are typical only. Timing figures on paths to and from
the macros are estimates, and those paths carry a 10 % derate.

6 Size and floorplan
====================

6.1 Area
--------

The planned size of the block is about 42,500 placed cells, including the
clock tree, hold buffers and taps, with eight SRAM macros. It follows from
the sizing parameter of 32 hypotheses, which the memories fix (section 1.2).
The specification's limit on the cell count is 85,000, twice the planned
size, as a ceiling against a netlist that grows by accident, not as a target.

The first synthesis (run 01) gave 37,561 cells, of which 7,155 are registers
and 25,825 belong to the correlator array. The outline counts every flop at
the size of its scan twin, because the flops are swapped to scan cells after
the floorplan. On that count the cells take 5,797 um2 and the eight macros
7,725 um2, 13,521 um2 in all. The released layout (run 09) holds 44,164
placed cells. The flow inserted 5,480 hold buffers among them.

6.2 Outline
-----------

The outline is rectangular with a 2:1 aspect ratio, wide in x, and sized for
53 % utilization, counting cells and macros. That target gives a core of
25,512 um2, or 225.9 x 112.9 um. The core height is then rounded to a whole
number of 16-row steps of 4.32 um. That step is a multiple of both the
0.27 um row and the 48 nm pitch of the M4 tracks that meet the SRAM pins, so
a macro flush with the north edge has its pins on the M4 grid, as one flush
with the south edge does.

The die is the outline that the parent reserves for the block, and the
abstract view gives it as the block's size. It is 2:1 like the core: its
margins are 4.32 um east and west and 2.16 um north and south, which leave
room for the pin wires around the outer macros. The specification's goal
on the die area is at most 27,210 um2. The resulting figures are listed in
the next table.

=================================== ==================
Figure                              Value
=================================== ==================
Core                                224.64 x 112.32 um
Core area                           25,232 um2
Die                                 233.28 x 116.64 um
Die area                            27,210 um2 (27,209.8)
Aspect ratio, core and die          2:1
Utilization at the floorplan        53.6 %
=================================== ==================

The RTL was frozen at commit cf782a1, and the outline above was frozen with
it. The floorplan keeps these figures for every later netlist, and the
floorplan check holds the placed core and die to them. A later RTL change needs a
reason from a report, a review or a failing test.

6.3 Macros
----------

The floorplan follows the data flow from west to east. Every gap between a
macro and another macro or the core edge is either zero or at least 18 um,
so each row segment beside a macro is 14 um or longer and receives tap
cells. The macro pins lie on the west edge of the R0 view, so MY turns them
east. The next table gives the lower-left corner of each placed macro in die
coordinates.

================== ============ ================ ================================================
Instance           Orientation  Corner (um)      Placement
================== ============ ================ ================================================
``u_delay_ram``    MY           4.320, 37.296    flush west at mid-height, pins east
``u_window_ram0``  R0           39.312, 2.160    flush south, pins west towards the input channel
``u_window_ram1``  MY           47.672, 2.160    back to back with ``u_window_ram0``
``u_ref_ram``      MY           39.312, 72.480   flush north above the window banks
``u_profile_ram0`` MY           126.080, 2.160   flush south, pins east
``u_profile_ram1`` R0           160.800, 2.160   pins west, across an 18 um channel
``u_profile_ram2`` MY           177.520, 2.160   abutting ``u_profile_ram1``, pins east
``u_profile_ram3`` R0           212.240, 2.160   flush east, pins west, across an 18 um channel
================== ============ ================ ================================================

The window banks start at 36/234 of the core width, but never less than
18 um east of the delay line. The second bound governs at this outline and
leaves an input channel of 18.27 um, which holds the input registers, the
derotator, the CP autocorrelator and the CORDIC. The window bank in R0 faces
that channel, and the 32 read bits of both banks run to the broadcast
registers east of them. The reference memory stands flush
north, 28.32 um above the window tier. In the first trial route the two
tiers touched, and the pins of the upper window bank and of the reference
memory broke the M4 spacing rule.

The 70 um wide region between the sources column and the profile memories
holds the correlator array, with its four lane groups, broadcast registers
at the group centres and the snapshot chain running east, followed by the
energy unit and the tag pipeline. The four profile memories stand flush
south and form two pairs whose pins face each other across an 18 um
channel. Each channel holds the read, sum
and write-back logic of its pair, and the candidate list and the result port
lie in the strip above the profile memories. Each SRAM input needs about
50 ps of hold at every corner, and the channels leave room for the hold
buffers of releases 1.0 to 1.2. Release 2.0 gives that hold by the clock
lead of section 7.2 instead. That is enough for the profile memories, but
the final 2.0 layout (run 24) still holds 401 hold cells on the inputs of
the delay line, the reference memory and the window banks.

Rows are cut 1.62 um beside and 1.08 um above and below every macro, so an
18 um channel keeps rows of 14.76 um. Tap cells stand every 20 um in a
checkerboard, and every row segment ends in one.

6.4 Pins
--------

Pins on the west and east edges use M4, and pins on the north and south
edges M5. They stay off every stretch of edge that a flush macro covers. The
next table gives the place of each group.

================================== ======= ===============================================
Ports                              Edge    Place
================================== ======= ===============================================
``rx_*``, ``tmr_win_start``        west    outside the stretch of the delay line
``res_*``, ``done_irq``            east    above the profile memories
``ring_*``                         north   middle half of the edge
``clk``                            south   centre, 0.120 um wide on M5
``rst_n``                          south   within 4 um of ``clk``
``scan_*``                         south   between the sources column and the centre
================================== ======= ===============================================

M5 takes only widths of 0.024 um and 0.120 um, and the narrow width breaks
the minimum-area rule, so the clock pin is drawn 0.120 um wide.

7 Timing
========

7.1 Clock budget
----------------

The core clock period is 1,017 ps at the SS corner (0.63 V, 100 C) with 5 %
OCV. The next table derives the logic budget of
a register-to-register path whose launch and capture clocks share only the
root of the tree. The flop figures are those of a DFFHQNx1 (RVT, SS) at a 40 ps
slew and a light load.

====================================================== ========
Item                                                   ps
====================================================== ========
Period                                                 1,017
Setup uncertainty                                      -30
Clock OCV (5 % late launch, 5 % early capture, 350 ps) -35
Clock to output                                        -100
Setup                                                  -20
Remaining for logic and wire                           832
Logic and wire before the 5 % data derate              792
====================================================== ========

At 20 to 25 ps per simple gate this is 30 to 40 gate levels. Hold uses 10 ps
of uncertainty and is met at SS and FF.

On top of that uncertainty, sign-off hold slack is at least +10 ps at SS and
FF in both modes. The 10 ps is an allowance for a parent's flat timing,
which can read hold inside the block worse than the block's own timing
does. No run of this project has measured that step, so the figure is a
chosen allowance and not a measured one. The layout flow's hold repair aims at
15 ps after the clock tree and at global route and at 12 ps in the routed
ECO; the extra 2 to 5 ps cover the step from estimated to extracted wires.

The paths at risk are cut where they leave their unit, as the next table shows.

================================== ==================================================================
Path                               Pipelining
================================== ==================================================================
Window and reference RAM outputs   register at the RAM pins, then one copy of sample, reference slice
to 64 lanes                        and first flag per group of eight hypotheses, then the lane adder
Lane add into 18 bits              one cycle, carry-save then an 18-bit adder
Snapshot gather                    neighbour-to-neighbour shift chain, one hypothesis per cycle
Energy squares and sum             four stages: 9 x 9 partial products, carry-save sum of I^2 + Q^2
                                   per antenna, sum of the antennas, shift and saturation
Profile read, add and write-back   read two cycles ahead, add and saturate in one, write in the next
Candidate-list loop                one cycle with eight 16-bit compares, repeat match and shift
                                   select, the new sum taken from a register
Derotator multiply                 one 12 x 12 multiplier used in eight steps per sample
CP autocorrelator product          one 8 x 8 multiplier used in eight steps per sample
================================== ==================================================================

SLVT cells are allowed on at most 25 % of the cells. Synthesis maps to LVT
and RVT first and uses SLVT only where a path needs it, and 7.53 % of the
cells of the released layout (run 09) are SLVT. That layout meets setup at
SS with a slack of +27.8 ps and hold at FF with a slack of +13.5 ps. The
worst path of the candidate-list loop is reported at SS and FF with its
slack and the threshold voltage of every cell on it.

The block is one flat level, so timing across a hierarchy of separately
hardened partitions does not apply.

7.2 Clock tree
--------------

The insertion delay of ``clk`` is at most 350 ps at SS, and the front end and
the L1 controller balance their own trees to it. The root is at the centre of
the south edge, so the farthest sink is about 225 um of Manhattan wire away.
The tree is built from LVT buffers, a BUFx16f at the root and BUFx12f and
BUFx16f below it, with a skew bound of 40 ps. Clock nets keep double spacing
on M4 to M7. They are not widened, because ASAP7 allows only odd multiples
of the minimum width on those layers.

The tree builder would clock the SRAM macros from a separate tree well ahead
of the registers, so they are kept off the tree while it is built. In
release 2.0 every macro is clocked through its own clock gate (section 8.3).
The gates' clock pins are taken off before the tree is built, each gate is
placed next to its macro's clock pin, and each is then hung on a copy of a
tree buffer of the register tree chosen so that the macro's clock pin
arrives ahead of the registers that drive its inputs. This lead gives the
macro inputs their 50 ps of hold without hold buffers. The RTL's ICGx1
cannot drive the 0.025 pF macro clock pin within the macros' 0.227 ns
limit on transition, so the layout flow replaces each SRAM gate by an LVT
ICGx4 (``ICGx4_ASAP7_75t_L``) before the tree is built.

The lead is budgeted for each macro input pin. At FF, counted with derates
from the macro clock pin to the clock pin of the driving register, the
lead, the register's minimum clock-to-output and the delay of the path
must together cover the macro hold, the 10 ps hold uncertainty and the
15 ps hold repair margin of the layout flow, 75 ps in all. At SS the lead
is at most 150 ps. That bound keeps the hold slack of the read paths at
+10 ps or more against the latest register that captures a read, because
the macros' clock-to-output delay is 196.2 ps early at every corner. It
also leaves at least 131.9 ps of the 281.9 ps setup slack that the SRAM
inputs had in run 09, and positive setup slack at every gate enable. The
10 % derate of section 5 applies to the macros' clock-to-output delay, not
to their setup and hold checks. Releases 1.0 to 1.2 have no
SRAM gates and connect each macro clock pin to a copy of the nearest leaf
buffer of the register tree, so their macros arrive with the registers.
``ring_clk`` has no insertion target beyond its port budgets.

In release 2.0 the mean insertion delay of ``clk`` at the registers must
stay within 20 ps of release 1.2's 217.4 ps, because the parent's trees and
the port budgets of section 7.3 count from it. The skew bound of 40 ps
applies to the register clock pins, and the macro clock pins are held to
their lead instead.

The clock reports of run 09 (releases 1.0 to 1.2) and run 24 (release 2.0)
give the figures below at SS, with derates, from the extracted layout.

======= ============ ====== ========== ========= ========= ========= ========= =========
Release Clock        Sinks  Early (ps) Late (ps) Mean (ps) Skew (ps) SRAM (ps) Slew (ps)
======= ============ ====== ========== ========= ========= ========= ========= =========
1.0-1.2 ``clk``      6,807  191.4      246.1     217.4     17.7      11.1      44.5
1.0-1.2 ``ring_clk`` 348    61.6       80.8      71.1      4.9                 35.8
2.0     ``clk``      6,813  132.5      262.0     224.1     96.5      81.2      63.7
2.0     ``ring_clk`` 350    65.8       83.3      74.5      2.9                 36.4
======= ============ ====== ========== ========= ========= ========= ========= =========

Early and late are the first and last arrival at any sink. The SRAM column
gives the largest distance of a macro clock pin from the mean arrival at the
registers. In the report of run 24 the skew is the spread of the midpoints
of early and late over every sink, the macro clock pins included, the slew
is the largest at any sink, and the sinks column counts the registers, which
``clk`` reaches besides the eight macros.

In release 2.0 the macro clock pins lead the register mean by 51.4 to
81.2 ps at SS, the profile memories by 64.8 to 81.2 ps and the four front
macros by 51.4 to 60.1 ps. Because the skew column spans the macros, it
shows their lead, and the report gives no skew among the register clock
pins alone. The mean is 6.7 ps later than in 1.2 and within the 20 ps
allowed, and the latest arrival is within 350 ps. In run 24 the SRAM
inputs keep +250.7 ps and the gate enables +300.7 ps of setup slack at SS,
and sign-off hold slack is +36.3 ps at SS and +14.4 ps at FF.

7.3 Port budgets
----------------

External delays are counted from the mean clock arrival at the block's
registers. The next table gives each budget and what remains inside the block
at SS, after the 30 ps setup uncertainty, 18 ps of clock OCV, the flop figures
of section 7.1 and the 5 % data derate.

============================ ============ ======== ========= ===============================
Ports                        Clock        Input    Output    Left inside the block
============================ ============ ======== ========= ===============================
``rx_*``, ``tmr_win_start``  ``clk``      460 ps             465 ps from pin to port flop
``res_ready``                ``clk``      510 ps             418 ps from pin to flops
``res_*``, ``done_irq``      ``clk``               510 ps    342 ps from flop to pin
``ring_in_*``                ``ring_clk`` 4 ns               5.6 ns from pin to flops
``ring_out_*``               ``ring_clk``          4 ns      5.6 ns from flop to pin
``scan_in[7:0]``             ``clk``      460 ps             465 ps from pin to first flop
``scan_out[7:0]``            ``clk``               510 ps    342 ps from last flop to pin
``scan_in[8]``               ``ring_clk`` 4 ns               5.6 ns
``scan_out[8]``              ``ring_clk``          4 ns      5.6 ns
every port in ``shift``      own clock    4 ns     4 ns      5.6 ns
============================ ============ ======== ========= ===============================

In ``func`` the chain ends carry no data but are live wires, so they take
the budgets of the neighbouring interfaces on the clock of their chain.

The minimum external delay is 0 on every port, so a port flop relies on its
input buffer and wire for hold. Samples and the strobe are registered at the
port before any logic, every output comes straight from a register, and
``res_ready`` feeds only a few gates. The ring node forms its answer from
``ring_in_data`` within the same ``ring_clk`` cycle.

8 Power
=======

8.1 Power grid
--------------

Signal routing uses M1 to M7, and M8 and M9 carry only the power mesh. The
grid is made of the straps in the next table. The supply pins of the block
are its M9 straps, which run vertically.

========== =========== =========== ==============================
Layer      Width (um)  Pitch (um)  Use
========== =========== =========== ==============================
M1, M2     0.018       0.54        rails along the cell rows
M5         0.120       2.7         strap, crosses every macro
M6         0.288       5.4         strap
M7         0.544       10.8        strap
M8         1.6         5.4         mesh
M9         1.6         5.4         mesh and supply pins
========== =========== =========== ==============================

The supplies of every SRAM macro are horizontal M4 bars, and the M5 straps
that cross the macro connect to them through M4 to M5 vias. The clock gates
of section 2.1 keep the lanes idle outside the evaluation periods of a
burst.

8.2 Feed and IR drop
--------------------

The static IR drop must stay within 3 % of the supply on each rail, about
21 mV at the nominal 0.7 V. The block is flat and is fed directly from the
parent's bumps, so the whole 3 % applies from the bump to the cell, and drops
in the package and bumps lie outside it. This specification assumes the
following feed:

* bump pads 16 um wide, with VDD pads centred at (25 + 50 i, 25 + 50 j) um
  and VSS pads at (50 + 50 i, 50 + 50 j) um of the die, which places 10 VDD
  pads and 8 VSS pads over the block,
* each rail fed along every M9 strap of its own net that runs under one of
  its pads, at five points 4 um apart over the pad, because M9 is thin and a
  single point feed dominates the drop,
* 5 mW for every SRAM macro, 40 mW in all, and the logic at the power of the
  workload run.

This gives 150 feed points on VDD and 130 on VSS. The four profile macros
draw 20 mW within about 103 x 84 um, or 2.3 W/mm2, which is about 3.3 A/mm2
per rail at 0.7 V. The worst drop is nevertheless found at the window banks
in the south-west corner, which lies 28 um or more from the nearest VSS pad.
The window banks reach the grid only through M5, so the M5 pitch is half
that of M6. With M8 and M9 at a 10.8 um pitch and the 2:1 die, VSS dropped
3.03 % at the window bank (run 08). M8 and M9 carry no signals, so their
pitch was halved to 5.4 um, and the worst drop became 1.27 % on VDD and
1.74 % on VSS (run 09). Over the search window the 2.0 layout drops
1.10 % (7.73 mV) on VDD and 1.53 % (10.7 mV) on VSS, both at
``u_front.u_window_ram0`` (run 24).

8.3 SRAM clocks
---------------

In releases 1.0 to 1.2 every SRAM macro is clocked on every ``clk`` edge,
and its Liberty power, 22.2 mW of the 62.2 mW of the macros in run 19, is
charged on those edges whether or not the macro is read or written. From
release 2.0 on each SRAM wrapper clocks its macro through its own clock gate
(instance ``u_clock_gate``, an ICGx1 with SE on ``scan_en`` in the RTL,
which the layout flow replaces by an LVT ICGx4, section 7.2). The gate is
enabled by the wrapper's ``ce``, which is 1 in a cycle with a read or a
write, so the macro receives an edge at the end of those cycles alone. The
macro's own chip enable remains ``ce & ~scan_en``.

The next table gives the enable of each gate and the cycles in which the
macro is clocked in each phase of a search. Cycles are counted as in section
4.3, from the cycle in which the ``rx_valid`` of a sample is 1 (cycle 0).
r is the number of the profile macro, and i runs from 0 to 7. An executed
REF_WRITE clocks ``u_ref_ram`` for one cycle in IDLE, ARMED, TAIL and
STREAM. No other macro is clocked in IDLE or STREAM. After a burst that
leaves bursts to run, ARMED also takes the cycles of the TAIL column.

.. list-table::
   :header-rows: 1
   :widths: 14 20 13 13 14 13 13

   * - Macro
     - Gate enable
     - ARMED
     - Window fill, per sample
     - Search, offset j
     - Profile update of offset j
     - TAIL
   * - ``u_delay_ram``
     - ``delay_ce`` (sample accepted, CP read, line write)
     - 2, 21, 22 per sample
     - 2, 21, 22
     - 2, 21, 22
     - none
     - 21, 22 of the last offset
   * - ``u_window_ram0``, ``u_window_ram1``
     - ``bank0_ce``, ``bank1_ce`` (bank write, or read of the active bank)
     - none
     - 12 on both banks (write)
     - 3 to 257 on the active bank (read), 3 and 12 on the idle bank
       (write)
     - none
     - those of the last offset
   * - ``u_ref_ram``
     - ``ref_ce`` (feed read, or executed REF_WRITE)
     - 1 per executed REF_WRITE
     - none
     - 3 to 258 (read)
     - none
     - 3 to 258 of the last offset (read), 1 per executed REF_WRITE
   * - ``u_profile_ram0`` to ``u_profile_ram3``
     - ``ram_ce[r]`` (read ahead of hypothesis h = r + 4i, or its
       write-back)
     - none
     - none
     - none
     - 265 + r + 4i (read), 268 + r + 4i (write)
     - updates of the last two offsets

The update of offset j thus runs in the period of offset j + 1. A burst
ends in cycle 2 of the period of its last offset, so the rest of that
period and the updates of the last two offsets run after the burst, in
ARMED or TAIL.
A burst of W offsets clocks ``u_delay_ram`` in 3 (W + 255) cycles,
``u_ref_ram`` in 256 W, each profile macro in 16 W, and each window bank in
about 128.5 W + 255. An
ABORT or a core reset closes every gate from the next cycle on. A read or
write in the ABORT cycle itself, such as a profile write-back already due,
still takes its edge.

In ``shift`` every gate is held open through SE and every macro stays idle
through its chip enable. In capture a macro is clocked only when its ``ce``
is 1.

A counting simulation of the workload run on the 2.0 RTL found the eight
macros clocked in 31,978 of 8 x 236,793 macro cycles, 1.69 % of those of
release 1.2, and in 28.1 % over the search window (Adwa-SRCH release 2.0
plan, section 2.3). It puts the Liberty power of the macros over the
workload at about 1.4 mW (estimate), of which 1.03 mW is their leakage.

The next table gives the power measured at TT in run 24 beside that of
release 1.2. The macro figures include the 5 mW per macro of section 8.2.

===================================== ============ ============ ============
Figure                                Release 1.2  Release 2.0  Goal of 2.0
===================================== ============ ============ ============
Block, whole workload                 66.20 mW     45.37 mW     48 mW
Macros, whole workload                62.19 mW     41.39 mW     44 mW
Macros' Liberty power, whole workload 22.19 mW     1.39 mW
Block, search window                  79.54 mW     64.16 mW
Macros, search window                 62.24 mW     47.04 mW
===================================== ============ ============ ============

The goals are those of the Adwa-SRCH release 2.0 plan, section 6. The 1.2
whole-workload figures come from the 1.2 configuration run beside run 24,
and its search-window figures from run 17.

9 Test
======

The design has full scan. Synthesis maps the flops to ``DFFHQNx*`` cells,
which are swapped to ``SDFHx*`` cells after the floorplan, and the chains are
stitched by location after the first global placement. The flops of every
synchronizer (``sync_2ff`` and ``reset_sync``) stay off the chains. The
chains are listed in the next table.

======= ============ ============ ================================
Chains  Clock        Flops        Ports
======= ============ ============ ================================
0 to 7  ``clk``      851 or 852   ``scan_in[7:0]``, ``scan_out[7:0]``
8       ``ring_clk`` 342          ``scan_in[8]``, ``scan_out[8]``
======= ============ ============ ================================

No chain crosses a domain, so no lockup latch is needed. The ``SDFHx*``
cells have only an inverted output, so the shifted value inverts at every
flop of a chain, and timing repair can add inverters between flops. The
inverting stages of each chain of the released layout are listed in the
Adwa-SRCH integration notes. Clock gates are ICGx1 cells with SE tied to ``scan_en``,
except the SRAM gates of release 2.0, which the layout flow makes LVT ICGx4
cells (section 7.2), and ``scan_en`` is driven through its own buffer tree.
The RTL ties ``scan_out`` to 0, and the stitched netlist drives it.

10 Verification
===============

10.1 Testbench runs
-------------------

A bit-exact reference model writes the test vectors, and a self-checking
testbench drives the block through its ports only. The simulations use the
project's own macro models, because the kit's fakeram model ORs a write into
the stored word. The next table lists the runs and what each one checks.

===================== ===========================================================================
Run                   Checks
===================== ===========================================================================
workload              multi-burst search at the full sample rate, reference load over the ring,
                      bit-exact results and timing estimate, throughput figure, search window
r1_profile            profile accumulation with B = 2, W = 11 and B = 8, W = 3
r2_tail               strobe in the tail of the previous burst
r4                    all energies zero, fewer than eight distinct non-zero sums, shift 31
r5_core_reset         core reset shorter than one ``ring_clk`` period and one spanning a
                      handshake, a command in the first cycle after each, DISCARD, STATUS
                      read in every ``ring_clk`` cycle across 35 core resets of 0.1 to 40 ns
                      (bits 3 to 15 read 0 while CORE_IN_RESET is 1, a status load in the
                      first cycle of the reset included)
r6_refload            256 reference words back to back, at most two BUSY answers per word with the testbench's driver
r7_arm_abort          ARM during a search, ABORT in each state, a new search right after an
                      ABORT, ABORT during a stream whose first entry was offered, a
                      REF_WRITE right after an ABORT during the evaluation
ring_regs             every register, reset values, errors, other nodes' frames, REF_ADDR
                      increment
resets                each reset alone in mid-traffic, an access in the first cycle after each
flags_backpressure    OVERRUN, STROBE_IGNORED, REF_REFUSED, random ``res_ready`` stalls across
                      the next strobe
list_sat              candidate-list ties and repeats, energy and profile saturation, SATURATED
                      and ENERGY_SATURATED for each kind alone and for both, against FLAG_CLEAR
                      and across a core reset
cordic                CORDIC quadrants and the timing estimate
===================== ===========================================================================

The testbench also asserts the valid/ready rules of the result port and that
no output is unknown after reset. A scan shift simulation passes a pattern
through all nine chains, and a four-state simulation checks that no control
output is unknown after reset.

10.2 Throughput figure
----------------------

The requirement is one offset for every hypothesis and both antennas in every
sample period. The testbench cannot observe the offsets inside the block, so
the workload run records the ``rx_valid`` cycle of every sample that starts an
offset (t0 + 255 + j). It checks that no OVERRUN flag is raised, that the
results are bit-exact, and that the latency L of section 4.3 is the same for
every search of the run, since a backlog would make L grow with W. Each
offset's result then lies L cycles after its sample. The figure
``offset_cycles`` is the largest gap in cycles between the start samples of
consecutive offsets of one burst, and it must be 256 or less. The fill periods
and the gaps between bursts are not counted, because the window must fill
before offset 0. The workload drives ``rx_valid`` every 256 cycles, and its
run measures ``offset_cycles`` = 256 at the constant L = 300.

10.3 Search window
------------------

The workload run also gives the window in which the power check takes the
IR drop while the block searches. The correlator's lane clock runs in
cycles 5 to 261 of section 4.3 for every offset, from its first feed cycle
to the cycle that adds its last sample, so the periods of consecutive
offsets join when the samples that start them are 256 cycles apart. The
testbench derives these cycles from the samples that it drives and finds the
longest stretch of consecutive cycles in which the lane clock runs. A cycle
is timed by the ``clk`` edge that ends it. The run prints the figures below.

=================== ==============================================================
Figure              Value in the workload run (W = 16, B = 3)
=================== ==============================================================
``search_from_ns``  93362.126, the first edge of the stretch (burst 0, offset 0)
``search_to_ns``    97527.758, its last edge (burst 0, offset 15)
``search_cycles``   4097, which is 256 W + 1
=================== ==============================================================

The three bursts give stretches of equal length, and the first is taken.
The testbench reaches no signal inside the block, so the figures rest on
the cycles of section 4.3. A scratch simulation of the same run that
counted the edges of the lane clock itself found the same stretch, and
12291 lane clock edges in the whole run, three times 4097.

10.4 Layout checks
------------------

The floorplan check script holds the placed design to the floorplan and scan
targets: utilization, macro positions, orientations and gaps, pin sides,
routing layers and the nine chains. The early sign-off run checks the
constraints and the tap rule on the placed design, and the power and IR checks
run on the routed design with the feed of section 8.2.

11 Derivative adwa_srch_h40
===========================

``adwa_srch_h40`` is release 2.0 built with ``HYPOTHESES`` = 40, with the
wider memories that section 1.2 asks for beyond 32 and two added
registers (Adwa-SRCH interface, section 9). It is a new block with its own
die and pin places, not a drop-in for 2.0. This section gives only what
differs from the 32-hypothesis design. The memories and the schedule are
derived in the Adwa-SRCH 40-hypothesis derivative plan, section 3, the
timing in section 6, and the outline, floorplan and power grid in
sections 7 and 8. No part of the derivative has been built, so its
figures are planned.

11.1 Hypotheses and lanes
-------------------------

Hypothesis h = 0 to 39 stands for a shift of the reference by h - 20
subcarriers, -300 kHz to +285 kHz. The correlator holds 80 lanes in five
groups of eight hypotheses, each group with its own copy of the broadcast
registers, and the snapshot chain holds 40 x 72 bits. Hypotheses leave
the chain one per cycle, h = 0 to 39. The candidate list matches a repeat
on all six bits of the hypothesis, so hypothesis 32 never merges with 0,
and ``res_hyp`` carries 0 to 39.

11.2 Memories
-------------

The derivative holds ten SRAM macros, each behind its own clock gate as in
release 2.0: the delay line and the two window banks of section 5,
unchanged, two reference macros and five profile macros. The next table
lists the seven whose content differs from section 5.

===================== =================== =========== ================================ ==================================
Instance              Macro               Size (um)   Content                          Accesses per sample period
===================== =================== =========== ================================ ==================================
``u_ref_ram``         ``fakeram_256x64``  16.72 x 42  reference word k, bits 63:0      256 reads during a burst, ring
                                                      (hypotheses 0 to 31)             writes outside bursts
``u_ref_ext_ram``     ``fakeram7_256x32`` 8.36 x 42   reference word k, bits 79:64 in  as ``u_ref_ram``, in the same
                                                      bits 15:0 (hypotheses 32 to      cycles
                                                      39), bits 31:16 written 0
``u_profile_ram0`` to ``fakeram_256x128`` 16.72 x 84  profile, hypotheses h mod 5 = 0  8 reads, 8 writes each
``u_profile_ram4``                                    to 4
===================== =================== =========== ================================ ==================================

The reference word has 80 bits, sI of hypothesis h in bit 2h and sQ in
bit 2h + 1, and lane group g takes bits 16g + 15 to 16g. REF_DATA_LO and
REF_DATA_HI load bits 63:0 and REF_DATA_EXT bits 79:64 (Adwa-SRCH
interface, section 9). The two
reference macros share address, enables and clock gate, so a REF_WRITE
writes both in one cycle and a word is never half written. Sum (h, j)
lies in profile macro h mod 5, at address (h div 5) * 32 + (j div 8), in
slot j mod 8. Each macro thus holds eight hypotheses in eight rows of 32
words, and the five macros are filled exactly.

11.3 Profile schedule
---------------------

Hypothesis h of an offset is read, added and written back in the cycles of
the next table, counted as in section 4.3, with r = h mod 5.

=========== ==================================================================
Cycle       Step
=========== ==================================================================
265 + h     profile word of hypothesis h read from macro r
266 + h     read word at the macro output
267 + h     energy of hypothesis h, saturating profile sum
268 + h     word written back to macro r, sum inserted into the candidate list
270 + h     macro r read for hypothesis h + 5
=========== ==================================================================

Each macro sees one hypothesis every five cycles, so the write-back in
cycle 268 + h always meets the read of hypothesis h + 3 in another macro,
and read, sum and write-back take four of the five cycles allowed. The
update of an offset ends in cycle 307, and the next offset's first read
comes in cycle 521.

11.4 Latency and flags
----------------------

The front end keeps its cycles, and the steps of the next table change.

=========================================== ================ =================
Step                                        32 hypotheses    ``adwa_srch_h40``
=========================================== ================ =================
Last hypothesis at the head of the chain    294              302
Last energy and clamp event (267 + h)       298              306
Last write-back, insertion, carry (268 + h) 299              307
``res_valid`` is 1 after the final offset   301              309
Latency L                                   300              308
Back end, last feed cycle to ``res_valid``  41 cycles        49 cycles
=========================================== ================ =================

SATURATED and ENERGY_SATURATED take their events at the points of section
4.4 for h = 0 to 39, so an energy clamp can fall in cycles 267 to 306 and a
carry in cycles 268 to 307. The snapshot gate is open in cycles 262 to 302,
for the load and 40 shifts. The offset gap stays at 256 cycles.

11.5 Clock limits
-----------------

The latest ``clk`` arrival is at most 350 ps at SS, and the skew among
the register clock pins is reported. The mean insertion delay is not held
to release 1.2's 217.4 ps, because the derivative is not a drop-in, and
the integration notes give the parent the derivative's own mean, from
which the port budgets of section 7.3 count. Each SRAM gate is aimed
100 ps ahead of the mean arrival of the registers that drive its macro's
inputs and hung no earlier than that aim, with the bounds of section 7.2.
The Adwa-SRCH 40-hypothesis derivative plan, section 6, gives the
estimates.
