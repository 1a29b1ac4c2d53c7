..
   ----------------------------------------------------------------------
   interface.rst
   Ports, registers and request ordering
   ----------------------------------------------------------------------

===================
Adwa-SRCH interface
===================

1 Ports
=======

Adwa-SRCH takes samples and a window strobe on the west edge, sends its
results and interrupt on the east edge, and is controlled over a register
ring on the north edge. Every output comes straight from a register. The
ports of ``adwa_srch`` are listed in the next table. Sample buses are signed
two's complement.

=================== === ===== ============ ===== =====================================================
Port                Dir Width Clock        Edge  Function
=================== === ===== ============ ===== =====================================================
``clk``             in  1                  south core clock
``rst_n``           in  1     async        south core reset, active low
``rx_valid``        in  1     ``clk``      west  sample valid, one-cycle pulse
``rx_ant0_i``       in  12    ``clk``      west  antenna 0, I
``rx_ant0_q``       in  12    ``clk``      west  antenna 0, Q
``rx_ant1_i``       in  12    ``clk``      west  antenna 1, I
``rx_ant1_q``       in  12    ``clk``      west  antenna 1, Q
``tmr_win_start``   in  1     ``clk``      west  search-window start strobe, one-cycle pulse
``res_valid``       out 1     ``clk``      east  result entry valid
``res_ready``       in  1     ``clk``      east  result entry accepted by the sink
``res_last``        out 1     ``clk``      east  eighth entry of the stream
``res_energy``      out 16    ``clk``      east  accumulated energy, unsigned
``res_hyp``         out 6     ``clk``      east  hypothesis, 0 to 31
``res_offset``      out 8     ``clk``      east  window offset j
``res_angle``       out 16    ``clk``      east  CP angle of the offset, full circle = 2^16
``done_irq``        out 1     ``clk``      east  search done, level
``ring_clk``        in  1                  north ring clock, 100 MHz
``ring_rst_n``      in  1     async        north ring reset, active low
``ring_in_valid``   in  1     ``ring_clk`` north frame valid from the previous node
``ring_in_data``    in  48    ``ring_clk`` north frame from the previous node
``ring_out_valid``  out 1     ``ring_clk`` north frame valid to the next node
``ring_out_data``   out 48    ``ring_clk`` north frame to the next node
``scan_en``         in  1                  south scan shift enable, 0 in func
``scan_in``         in  9                  south chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
``scan_out``        out 9                  south chain outputs, tied to 0 in the RTL
=================== === ===== ============ ===== =====================================================

The control outputs take the values below while their domain is in reset.
The data outputs ``res_energy``, ``res_hyp``, ``res_offset``, ``res_angle``
and ``ring_out_data`` have no reset and are meaningful only while their valid
is 1.

==================== ============== =====
Output               Reset          Value
==================== ============== =====
``res_valid``        ``rst_n``      0
``res_last``         ``rst_n``      0
``done_irq``         ``rst_n``      0
``ring_out_valid``   ``ring_rst_n`` 0
==================== ============== =====

``res_last``, like the data outputs, is meaningful only while ``res_valid``
is 1. After a stream it stays 1 until the next stream loads an entry.

2 Samples and strobe
====================

A sample is presented with a one-cycle ``rx_valid`` pulse, at most one every
256 cycles. The block takes samples from the cycle after an accepted ARM
until the sample that ends the last burst of the search, and ignores them
otherwise without a flag. A sample in the cycle of an ARM or an ABORT is
ignored as well. The first sample after an ARM is always accepted. An
``rx_valid`` less than 256 cycles after that of the previous accepted sample
is dropped and sets OVERRUN. A dropped sample does not restart the count.

``tmr_win_start`` starts one burst when the search is armed and no burst is
running. Elsewhere it is ignored and sets STROBE_IGNORED. Sample t0 of the
burst is the first accepted sample whose ``rx_valid`` comes in the cycle of
the strobe or later. The strobe for a chosen t0 must therefore reach the port
after the cycle of the ``rx_valid`` of sample t0 - 1 and no later than the
cycle of the ``rx_valid`` of sample t0.

Because an ARM crosses from ``ring_clk``, the sample that becomes n = 0 is
not defined by the ring frame alone. Samples of a search must start after
STATUS has shown ARMED = 1 or CMD_PENDING = 0 following the ARM.

3 Result stream and interrupt
=============================

After the last burst the result port sends the eight candidate entries in list
order, strongest first, with ``res_last`` on the eighth. The stream follows
these rules:

* An entry is transferred on a ``clk`` edge at which ``res_valid`` and
  ``res_ready`` are both 1.
* Once ``res_valid`` is 1 it stays 1, and ``res_last``, ``res_energy``,
  ``res_hyp``, ``res_offset`` and ``res_angle`` stay constant, until the
  entry is transferred. A core reset is the one exception.
* ``res_valid`` does not wait for ``res_ready``, and ``res_ready`` may be 1 at
  any time. No output depends on ``res_ready`` within the same cycle.
* ``res_valid`` stays 1 from the first entry until the entry with
  ``res_last`` is transferred, so the block leaves no idle cycles between
  entries. The sink may hold ``res_ready`` at 0 for any number of cycles.
* A stream always contains eight entries, unless it is cleared by an ABORT
  before its first entry is offered or cut by a core reset.

An ABORT executed while ``res_valid`` is still 0 cancels the stream, and
``res_valid`` does not rise. An ABORT executed once ``res_valid`` is 1 lets
the stream run on to ``res_last`` with unchanged entries.

The first ``res_valid`` of a search rises on the 300th ``clk`` edge after
the edge that samples the ``rx_valid`` of the sample that starts offset
W - 1 of the last burst. ``done_irq`` rises on the edge after the edge that
transfers the eighth entry of a search that was not aborted. It stays set
until an accepted ARM, an IRQ_CLEAR or a core reset clears it.

4 Control ring
==============

4.1 Frame
---------

A ring frame has 48 bits, laid out as the next table shows.

======= ====== ===================================================================
Bits    Field  Content
======= ====== ===================================================================
47      WRITE  1 for a write, 0 for a read
46:40   NODE   node address, this block answers 0x15
39:34   REG    register address
33:32   RESP   sent as 00, filled in by the addressed node
31:0    DATA   write data, or the register value filled in by the node for a read
======= ====== ===================================================================

4.2 Node
--------

On every ``ring_clk`` edge ``ring_out_valid`` takes ``ring_in_valid`` and
``ring_out_data`` takes the frame on ``ring_in_data``, one cycle of latency.
``ring_out_data`` follows ``ring_in_data`` also while ``ring_in_valid`` is
0.
A frame is modified only when ``ring_in_valid`` is 1 and NODE is 0x15. The
node then fills RESP, and for a successful read also DATA. Other frames pass
unchanged, including their RESP field. Frames may arrive in every cycle, and
the node answers each one in the cycle it passes. The responses are listed
below.

==== ======== ========================================================================
RESP Name     Meaning
==== ======== ========================================================================
01   OK       read or write done, or command accepted into the command register
10   BUSY     command not accepted, with no effect
11   ERROR    unknown register, write to a read-only register, read of COMMAND, or
              COMMAND write with an invalid code
==== ======== ========================================================================

ERROR takes precedence over BUSY. DATA passes unchanged on writes and on
every BUSY or ERROR answer.

5 Registers
===========

5.1 Register map
----------------

The registers live in the ``ring_clk`` domain. Addresses 0x0A to 0x3F are
unknown registers. Bits outside the listed fields, including the reserved
bits of STATUS, read as 0, and writes to them are ignored. The map is given
in the next table.

===== ============= ====== ============ ===============================================
REG   Name          Access Reset        Fields
===== ============= ====== ============ ===============================================
0x00  ID            R      0xAD5A0002   constant, [7:0] revision
0x01  COMMAND       W                   [2:0] command code
0x02  CFG_NCO       RW     0            [23:0] NCO increment, signed
0x03  CFG_SEARCH    RW     0            [7:0] W - 1, [10:8] B - 1, [15:11] energy shift
0x04  REF_ADDR      RW     0            [7:0] reference word address
0x05  REF_DATA_LO   RW     0            [31:0] reference word bits 31:0
0x06  REF_DATA_HI   RW     0            [31:0] reference word bits 63:32
0x07  STATUS        R      0            see section 5.2
0x08  TIMING        R      0            [7:0] offset, [31:16] angle
0x09  TIMING_MAG    R      0            [21:0] magnitude
===== ============= ====== ============ ===============================================

CFG_NCO, CFG_SEARCH, REF_ADDR, REF_DATA_LO and REF_DATA_HI are staging
registers. A command takes the copy made when it is accepted, so a write to
them affects only later commands. REF_ADDR steps by 1 whenever a REF_WRITE
command is answered OK, whether or not the core later executes it, and wraps
from 255 to 0. TIMING and TIMING_MAG hold the symbol-timing estimate of the
Adwa-SRCH specification, section 3.9.

The low byte of ID names the revision of the register map, bits 31:16
read 0xAD5A, and bits 15:8 read 0x00 in every 32-hypothesis release. The
value of each release and of the planned 40-hypothesis derivative is given
in the next table, where 1.1 reads the same revision as 1.0.

================= ===========
Release           ID
================= ===========
1.0               0xAD5A0001
1.1               0xAD5A0001
1.2               0xAD5A0002
2.0               0xAD5A0002
``adwa_srch_h40`` 0xAD5A2803
================= ===========

Release 2.0 keeps 0xAD5A0002 because its register map is that of 1.2. It
changes only how the block is clocked and laid out, and its ports, frames,
registers, commands, flags and stream timing are those of 1.2. Firmware
therefore cannot tell 2.0 from 1.2, since nothing that it sees differs.

5.2 STATUS
----------

STATUS combines live bits of the ring side with a shadow of the core status.
Bits 0 to 2 are read live from the ring side. The shadow is replaced on a
single ``ring_clk`` edge when the acknowledge of each handshake of the
command channel is seen, so a read never mixes two handshakes. The bits are
listed in the next table.

======= ================ ========= ===========================================================
Bit     Name             Source    Meaning
======= ================ ========= ===========================================================
0       CORE_IN_RESET    ring      the ring side sees the core in reset
1       CMD_PENDING      ring      the command register holds a command
2       DISCARD          ring      sticky, a waiting command was discarded by a core reset
3       ARMED            shadow    the search control is not in IDLE
4       IN_BURST         shadow    a burst is running
5       STREAMING        shadow    the state is STREAM, or a stream runs on after an ABORT
6       DONE_IRQ         shadow    ``done_irq``
7       ENERGY_SATURATED shadow    sticky, an energy saturated at 65535
10:8    BURSTS_DONE      shadow    bursts completed since the last ARM, modulo 8
11      OVERRUN          shadow    sticky, a sample was dropped
12      STROBE_IGNORED   shadow    sticky, a strobe was ignored
13      ARM_REFUSED      shadow    sticky, an ARM was refused
14      REF_REFUSED      shadow    sticky, a REF_WRITE was refused
15      SATURATED        shadow    sticky, an energy or a profile sum saturated at 65535
======= ================ ========= ===========================================================

SATURATED is new in release 1.1. In release 1.0 bit 15 is reserved and reads
0. The flag is set by every energy that the energy unit clamps and by every
profile sum that carries past 65535, as the Adwa-SRCH specification, section
4.4, describes. While it is set, entries that read 65535 in the result
stream are not ordered by strength, and the search can be repeated with a
larger energy shift.

ENERGY_SATURATED is new in release 1.2. In releases 1.0 and 1.1 bit 7 is
reserved and reads 0. The flag is set by every energy that the energy unit
clamps, which sets SATURATED in the same cycle, and a profile sum that
carries leaves it as it is. With SATURATED set, ENERGY_SATURATED = 1 asks
for a shift raised until no energy clamps, and ENERGY_SATURATED = 0 for a
shift raised by at most log2 B steps or fewer bursts (Adwa-SRCH
specification, section 4.4).

The core flags (bits 7 and 11 to 15) are cleared by FLAG_CLEAR and by a
core reset. A flag event in the cycle of a FLAG_CLEAR leaves the flag set.
DISCARD is cleared when a FLAG_CLEAR command is accepted into the command
register, and by a ring reset. A burst counts as completed when the sample
that starts its offset W - 1 is accepted. ARM clears BURSTS_DONE, and ABORT
leaves it. After an ABORT of a stream whose first entry was offered, STATUS
shows ARMED = 0, STREAMING = 1 and DONE_IRQ = 0 until the stream ends. While
CORE_IN_RESET is 1, bits 3 to 15 read 0, and TIMING and TIMING_MAG keep their
last values until the first handshake after the core reset. CMD_PENDING
falls, and DISCARD rises for a discarded command, one ``ring_clk`` cycle
after CORE_IN_RESET rises.

While no command waits, the ring side runs a status refresh about every 6
``ring_clk`` cycles, so the shadow lags the core by at most about two
handshakes. CMD_PENDING falls on the edge that loads the shadow of the
command's own handshake, so the shadow then already shows the state after
that command was executed.

6 Commands
==========

A write to COMMAND is answered by the ring side alone. The codes are listed
in the next table. The conditions under which the core executes each command,
and its effect, are given in the Adwa-SRCH specification, section 4.2.

===== ============ ==================================================================
Code  Name         Effect in the core
===== ============ ==================================================================
0     REFRESH      status only, issued by the ring side, ERROR when written
1     ARM          starts a search with the copied CFG_NCO and CFG_SEARCH
2     ABORT        ends the search and clears the result port
3     IRQ_CLEAR    clears ``done_irq``
4     REF_WRITE    writes the copied REF_DATA at the copied REF_ADDR
5     FLAG_CLEAR   clears the core flags (and DISCARD on the ring side)
6, 7               ERROR
===== ============ ==================================================================

Bits 31:3 of a COMMAND write are ignored. A write with a valid code is
answered OK when the command register is empty and the core is not in reset.
The complete payload (code, CFG_NCO, CFG_SEARCH, REF_ADDR and both halves of
REF_DATA) is then copied into the command register. Otherwise the write is
answered BUSY and has no effect. The answer shows only acceptance. Whether
the core executes or refuses the command shows in the STATUS flags once
CMD_PENDING is 0.

The ring side raises the channel request for a waiting command whenever the
channel is idle, and for a status refresh only when no command waits, so a
command waits behind at most one refresh. The command register empties when
the acknowledge of its own handshake is seen, on the edge that also loads the
shadow.

A reference load sends three frames per word (REF_DATA_LO, REF_DATA_HI and
COMMAND). When the words follow back to back, the COMMAND frame of a word
can find the command register still full, because a refresh raised on the
edge that accepted the previous word and that word's own handshake hold it
for up to 9 ``ring_clk`` edges, or up to 16 right after a core reset. How
often a word is answered BUSY depends on how soon the driver resends it. A
driver that learns each answer on the edge after its frame and resends at
once meets up to 3 BUSY answers per word in a load and up to 5 right after
a core reset. The Adwa-SRCH specification, section 2.4, derives these
bounds. A load of 256 words in the testbench received 382 BUSY answers.
Once the frames of the next word have been sent, the staging registers hold
that word, so a refused word is sent again from its REF_DATA_LO frame.

7 Channel handshake
===================

The command channel between the ring side and the core is a four-phase req/ack
handshake, described in the Adwa-SRCH specification, section 2.4. Its steps
are listed below for reference when reading waveforms.

==== ====== ==========================================================================
Step Side   Action
==== ====== ==========================================================================
1    ring   With the channel idle (req low, synchronized ack low), raises req with the
            payload of the waiting command, or of a refresh when none waits.
2    core   Seeing synchronized req high after it has seen it low since its reset,
            samples the payload once and executes. One cycle later it loads the
            status register and raises ack. The first request after a core reset
            must stay high for 64 ``clk`` cycles before it is sampled.
3    ring   Seeing synchronized ack high, captures the status into the shadow,
            empties the command register and drops req.
4    core   Seeing synchronized req low, drops ack.
5    ring   Seeing synchronized ack low, treats the channel as idle.
==== ====== ==========================================================================

8 Concurrent requests and resets
================================

Where two requests meet on one address or resource, the outcome is given
below, or their order is stated to be free. Commands cross from
``ring_clk``, so no frame can aim a command at a given ``clk`` cycle. The
same-cycle outcomes below fix the logic, and a testbench accepts either order
wherever the order is free.

8.1 Commands against the search
-------------------------------

The outcomes for commands and strobes that meet a search are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Command during a running search
     - The COMMAND write is answered OK or BUSY by the ring side as in section
       6. The core then executes or refuses it by the rules of the Adwa-SRCH
       specification, section 4.2. Writes to the staging registers during a
       search change only later commands, and the search keeps the
       configuration captured at its ARM.
   * - REF_WRITE during a burst
     - Refused with REF_REFUSED, and the reference memory is unchanged. The
       burst counts from the accepted strobe to the end of the feed period of
       offset W - 1. REF_ADDR has already advanced, so firmware rewrites
       REF_ADDR before it repeats the word.
   * - REF_WRITE between bursts
     - Executed in ARMED once the last feed period of the previous burst has
       ended, and the next burst uses the new word. Executed also in IDLE,
       TAIL after the last feed period, and STREAM.
   * - REF_WRITE in the cycle that accepts a strobe
     - Executed, and the burst that the strobe starts uses the new word.
   * - Strobe during a burst
     - Ignored with STROBE_IGNORED.
   * - Strobe in the tail of a burst
     - Accepted when bursts remain and the strobe comes in the cycle after the
       ``rx_valid`` of the sample that starts offset W - 1 or later, even
       though the last offsets are still in the pipeline. A strobe in the
       cycle of that ``rx_valid`` is ignored with STROBE_IGNORED.
   * - Strobe and ABORT in the same cycle
     - The ABORT wins, and the strobe is ignored with STROBE_IGNORED.
   * - Strobe in the cycle of an ARM
     - The strobe is judged two cycles after it reaches the port. Judged in
       the cycle that executes an ARM, it finds IDLE and is ignored with
       STROBE_IGNORED.
   * - Strobe in IDLE, TAIL or STREAM
     - Ignored with STROBE_IGNORED.
   * - ARM during a search
     - Refused with ARM_REFUSED in ARMED, BURST, TAIL and STREAM. The search
       continues unchanged, and ``done_irq`` is not cleared.
   * - ARM in the cycle after the eighth transfer
     - STREAM returns to IDLE on the edge that sets ``done_irq``, so STATUS
       shows STREAMING in that cycle, and the ARM is refused with
       ARM_REFUSED. After an aborted stream, an ARM in the cycle after
       ``res_last`` is transferred is executed, as the next rows give.
   * - ARM after an ABORT while a stream continues
     - Refused with ARM_REFUSED until ``res_last`` is transferred. An ARM
       executed in the cycle of that transfer is also refused.
   * - ARM right after an ABORT with no stream
     - Executed, and the new search starts as after any other ARM.
   * - ABORT in IDLE
     - No effect. A stream that continues after an earlier ABORT runs on.
   * - ABORT in ARMED
     - Returns to IDLE, drops the offsets of the previous burst that are still
       in the pipeline and stops accepting samples. No stream follows.
   * - ABORT in BURST
     - Returns to IDLE and drops every offset in the pipeline. No stream
       follows.
   * - ABORT in TAIL
     - Returns to IDLE, drops the sums in flight and clears the candidate
       list. No stream follows.
   * - ABORT in STREAM before the first entry is offered
     - Returns to IDLE and clears the result port. ``res_valid`` does not
       rise, also for an ABORT in the cycle just before it would.
   * - ABORT in STREAM after the first entry is offered
     - Returns to IDLE. The stream continues to ``res_last`` with unchanged
       entries, ``done_irq`` is not set at its end, and ARM is refused until
       then.
   * - Result back-pressure across the next strobe
     - While the sink holds ``res_ready`` at 0 the search stays in STREAM and
       the entries hold still. Strobes are ignored with STROBE_IGNORED, and
       samples are ignored without a flag. The next search needs a new ARM
       after the eighth transfer.
   * - IRQ_CLEAR against the eighth transfer
     - An IRQ_CLEAR executed in the cycle of the eighth transfer or in the
       next cycle leaves ``done_irq`` set. Otherwise the later of the two
       wins, and the order is free.
   * - FLAG_CLEAR against a new flag event
     - In the same cycle the flag ends set. Otherwise the later of the two
       wins, and the order is free.

8.2 Ring accesses
-----------------

The outcomes for ring accesses that meet the command channel are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Two commands in a row
     - The second COMMAND write is answered BUSY while CMD_PENDING is 1, and
       has no effect. A write after CMD_PENDING has returned to 0 is
       accepted. Commands are executed in the order of acceptance.
   * - Command while a refresh is in flight
     - Accepted if the command register is empty. The request for it rises
       once the refresh handshake has ended.
   * - STATUS read while a refresh is in flight
     - Returns the shadow of the last completed handshake. The new shadow
       appears on one edge.
   * - Staging-register write while a command waits
     - Changes the staging register only. The waiting command keeps the
       payload copied at its acceptance.
   * - REF_ADDR write and a REF_WRITE acceptance
     - Frames are handled one per cycle, so they never meet in one cycle. A
       REF_WRITE copies the address before its increment.

8.3 Resets
----------

Each domain leaves reset on the second edge of its own clock after its reset
input rises. The outcomes of a reset of one domain alone are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Core reset during a search
     - The search stops, ``res_valid`` and ``done_irq`` fall, and
       ``rx_valid`` and ``tmr_win_start`` are ignored without flags. After the
       reset the core is in IDLE with zero configuration, flags and
       BURSTS_DONE, and the reference memory keeps its contents.
   * - Core reset during a result transfer
     - ``res_valid`` falls without a transfer and ``res_last`` is not sent. The
       sink discards a partial stream.
   * - Core reset during a command handshake
     - The ring side sees the reset through its copy even for a pulse between
       two ``ring_clk`` edges. It drops req, discards a waiting command with
       DISCARD = 1 and answers COMMAND writes BUSY while CORE_IN_RESET is 1.
       A discarded command never takes effect after the reset. It may or may
       not have executed before the reset, and that order is free. Its
       effects are undone by the reset, except a REF_WRITE, whose word may or
       may not be written. When the acknowledge and the ring-side copy of the
       reset arrive on the same ``ring_clk`` edge, the acknowledge wins, the
       command counts as executed and DISCARD stays 0.
   * - First access after a core reset
     - CORE_IN_RESET stays 1 for up to 5 ``ring_clk`` cycles after ``rst_n``
       rises, and COMMAND writes are answered BUSY until it falls. The first
       COMMAND write after that is accepted, and the core executes it once it
       has seen req low and then high for 64 ``clk`` cycles. The ring side
       sees a short core reset a few ``ring_clk`` edges late, so a command
       answered OK during or just after such a reset, before CORE_IN_RESET
       has risen, can still be discarded with DISCARD. A strobe in the first ``clk`` cycle after the core leaves
       reset sets STROBE_IGNORED.
   * - Ring reset during a search
     - The register bank, the shadow and DISCARD return to their reset
       values, the command register empties and ``ring_out_valid`` is 0. The
       search finishes with the configuration captured at its ARM, and
       ``done_irq`` is set at its end as usual.
   * - Ring reset during a command handshake
     - The payload has no reset and stays stable, so a command whose request
       the core has already seen executes completely, and one it has not seen
       is lost. That order is free, and neither case is reported. A command
       never executes twice, because the ring side raises no new request
       until it sees ack low.
   * - First access after a ring reset
     - Frames arriving while ``ring_rst_n`` is low, and in the two
       ``ring_clk`` cycles after it rises, are lost with ``ring_out_valid``
       at 0. A frame in the next cycle is answered from the reset values, and
       STATUS shows the core state after the first refresh.

9 Derivative adwa_srch_h40
==========================

The 40-hypothesis derivative, ``adwa_srch_h40``, is planned with the
ports, frames, commands, flags and stream rules of release 2.0. Its
differences, given in this section, are two added registers, the ID, the
range of ``res_hyp``, a fourth frame per reference word and a latency L
of 308 cycles. The first ``res_valid`` of a search therefore rises on the
308th ``clk`` edge after the edge that samples the ``rx_valid`` of the
sample that starts offset W - 1 of the last burst. The derivative is not a
drop-in for 2.0, and its die and pin places are its own.

9.1 Register map
----------------

The registers of section 5.1 are kept, with the changes of the next table.

============ ============= ====== ============ ================================================
REG          Name          Access Reset        Fields
============ ============= ====== ============ ================================================
0x00         ID            R      0xAD5A2803   [31:16] 0xAD5A, [15:8] hypotheses per pass,
                                               [7:0] revision
0x0A         REF_DATA_EXT  RW     0            [15:0] reference word bits 79:64
0x0B         HYPOTHESES    R      0x00000028   [7:0] hypotheses per pass, 40
0x0C to 0x3F                                   unknown registers
============ ============= ====== ============ ================================================

REF_DATA_EXT is a staging register like REF_DATA_LO and REF_DATA_HI, and
the payload copied when a command is accepted holds all 80 bits of
REF_DATA. Bits 31:16 of REF_DATA_EXT read 0 and ignore writes. A write to
HYPOTHESES is a write to a read-only register and is answered ERROR.

Firmware tells the derivative from a 32-hypothesis release by ID bits
15:8, which give its hypotheses per pass (0x28) and read 0x00 in every
32-hypothesis release, or by reading HYPOTHESES. The low byte reads the
register-map revision 0x03, which is 2.0's 0x02 with REF_DATA_EXT and
HYPOTHESES added. Firmware must check one of them before it loads a
reference, because a driver that never writes REF_DATA_EXT loads the same
bits 79:64 into every word. ``res_hyp`` carries 0 to 39 on its six bits,
and hypothesis h stands for a shift of h - 20 subcarriers instead of
h - 16.

9.2 Reference load
------------------

A word is sent in four frames, REF_DATA_LO, REF_DATA_HI, REF_DATA_EXT and
COMMAND, and firmware writes all three data registers for every word. A
load of 256 words thus takes at least 1,024 frames and one write of
REF_ADDR. With four frames a word, a word is answered BUSY at most twice
in a load and up to 4 times right after a core reset, even with the fastest
driver (Adwa-SRCH specification, section 2.4). A word answered BUSY is sent
again from its REF_DATA_LO frame, with all three
data registers and then COMMAND, because by the time the answer is seen
the staging registers may already hold frames of the next word. REF_ADDR
steps only on an answer OK, so the resent word lands at its own address.
