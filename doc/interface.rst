Wismar-CE interface
===================

Wismar-CE sits between the MIMO detector and the equalizer of a 320 MHz receiver.
It takes one tone a cycle from each of four 80 MHz segments and returns the
smoothed, phase-corrected 2x2 channel matrix of every tone.
Everything runs on ``clk_bb`` (892.8 ps).
This specification describes revision A1, and section B1 stepping gives what
revision B1 adds.

Top ports
---------

Each lane ``S`` (0 to 3) has the ports below.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``tone_segS_valid``
     - in
     - 1
     - A beat is present this cycle
   * - ``tone_segS_kind``
     - in
     - 2
     - 0 LTF tone, 1 data tone, 2 config word (lane 0 only), 3 packet end
   * - ``tone_segS_first``
     - in
     - 1
     - First tone of a symbol (tone index 0)
   * - ``tone_segS_rx0_i``, ``_rx0_q``, ``_rx1_i``, ``_rx1_q``
     - in
     - 4 x 12
     - Received tone on both antennas, signed
   * - ``matrix_segS_valid``
     - out
     - 1
     - A beat is present
   * - ``matrix_segS_ready``
     - in
     - 1
     - The detector takes the beat this cycle
   * - ``matrix_segS_kind``
     - out
     - 2
     - 0 corrected matrix row, 1 config reply (lane 0 only), 2 status
   * - ``matrix_segS_tone``
     - out
     - 10
     - Tone index of the row
   * - ``matrix_segS_row``
     - out
     - 1
     - Receive antenna ``r`` of the row
   * - ``matrix_segS_entry0_i``, ``_entry0_q``, ``_entry1_i``, ``_entry1_q``
     - out
     - 4 x 12
     - ``H[r][0]`` and ``H[r][1]``, signed, saturated

``clk_bb``, ``rst_n`` (active low, asynchronous at the pin), ``scan_en``,
``scan_in[11:0]`` and ``scan_out[11:0]`` complete the top.

Config words and replies
------------------------

A config word is a beat of kind 2 on lane 0.
Its 48 bits are ``{rx1_q, rx1_i, rx0_q, rx0_i}``, so ``rx0_i`` holds bits 11:0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Write data
   * - 43:32
     - Address. Bits 11:8 select the target, bits 7:0 the register
   * - 44
     - 1 write, 0 read
   * - 47:45
     - Zero

Targets are 0 for the top, 1 for all four segments (a write reaches every
segment, a read returns segment 0), 2 to 5 for segments 0 to 3 and 6 for the
tracker.
A read returns one reply beat of kind 1 on ``matrix_seg0``, packed the same way
into ``{entry1_q, entry1_i, entry0_q, entry0_i}``: data in bits 31:0, the
address in bits 43:32 and, in bit 44, a flag set for an unmapped address.
Bits 47:45 are zero, and so are ``tone`` and ``row`` of a reply beat.
A read of an unmapped address returns data 0.
Writes return nothing.

Partition ports
---------------

Both partitions have ``clk_bb``, ``rst_n`` (synchronous, from the top's reset
synchronizer, registered once inside the partition at its pin), ``scan_en``,
``scan_in[1:0]`` and ``scan_out[1:0]``, and the register bus and sequence
events below.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``config_valid``
     - 1
     - A register access to this partition
   * - ``config_write``
     - 1
     - 1 write, 0 read
   * - ``config_address``
     - 8
     - Register address within the partition
   * - ``config_write_data``
     - 32
     - Write data
   * - ``config_read_valid``
     - 1
     - Read data returned, once for each read
   * - ``config_read_data``
     - 32
     - Read data
   * - ``sequence_valid``
     - 1
     - A packet event from the top's sequencer
   * - ``sequence_kind``
     - 2
     - 0 LTF symbol start, 1 data symbol start, 2 packet end
   * - ``sequence_symbol``
     - 8
     - LTF symbol index, or data symbol index ``n`` from 0

The segment (``ce_segment``) also has its lane (``tone_*``), the matrix lane to
the top's output buffer (``matrix_*`` with ``matrix_stop`` from the top in place
of ready), the pilot correlation to the tracker (``pilot_valid``,
``pilot_tone[9:0]``, ``pilot_correlation_i[23:0]``, ``pilot_correlation_q[23:0]``)
and the phasors from the tracker (``phasor_valid``, ``phasor_start_i/q[15:0]``,
``phasor_step_i/q[19:0]``).
The tracker (``ce_tracker``) has the four pilot inputs ``pilot_segS_*`` and the
phasor outputs ``phasor_valid``, ``phasor_segS_start_i/q[15:0]`` and
``phasor_step_i/q[19:0]``, which the top passes to the segments.
The start phasors are signed Q1.14 and the step phasor is signed Q1.18.

Registers
---------

Every register is 32 bits wide, and unused bits read 0.
A config word presented at the pins in cycle ``c`` acts at the edge that ends
cycle ``c + 2`` for a top register and ``c + 3`` for a segment or tracker
register.
A write takes effect at that edge, and a read returns the register as it
stood before it.
Writes to read-only registers and bits have no effect.

Top (target 0)
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``IDENTIFICATION``
     - RO
     - 0x5743_0001
     - Block identifier and revision
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - [0] ``receive_enable``: tones and packet ends are dropped at the input flops while 0 (see Config access for when a write takes effect)
   * - 0x02
     - ``STATUS``
     - RW1C
     - 0
     - [0] lanes disagreed, [1] a read reply was dropped

Segment (targets 1 to 5)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CONTROL``
     - RW
     - 0
     - [0] ``ltf_four``: 0 two LTF symbols a packet, 1 four
   * - 0x01
     - ``STATUS``
     - RW1C / RO
     - 0
     - [0] overrun (sticky, write 1 to clear), [5:4] length code of the last packet (0, 1, 2, 3 for 1, 3, 5, 7 taps)
   * - 0x02 to 0x04
     - ``PSI_ROTATION_1`` to ``_3``
     - RW
     - see the plan
     - ``exp(-j*d*psi)`` for ``d`` = 1 to 3: [15:0] I, [31:16] Q, signed Q1.14
   * - 0x05, 0x06, 0x07
     - ``THRESHOLD_7``, ``_5``, ``_3``
     - RW
     - see the plan
     - [15:0] unsigned fraction of 2^16 against which the difference energy ratio is compared
   * - 0x08, 0x09
     - ``GUARD_LOW``, ``GUARD_HIGH``
     - RW
     - 0, 1023
     - [9:0] first and last used tone; tones outside are null
   * - 0x0A, 0x0B
     - ``DC_LOW``, ``DC_HIGH``
     - RW
     - 1023, 0
     - [9:0] tones from ``DC_LOW`` to ``DC_HIGH`` are null; none when ``DC_LOW`` > ``DC_HIGH``
   * - 0x0C
     - ``PILOT_PATTERN``
     - RW
     - 0
     - [7:0] pilot pattern, bit set for -1
   * - 0x0D
     - ``POLARITY_OFFSET``
     - RW
     - 0
     - [6:0] offset into the polarity sequence
   * - 0x10 to 0x1F
     - ``PILOT_POSITION_0`` to ``_15``
     - RW
     - 0
     - [9:0] tone index of pilot ``m``, ascending
   * - 0x20 to 0x3F
     - ``TRAINING_SIGN_0`` to ``_31``
     - RW
     - 0
     - bit ``b`` of word ``w`` is the LTF sign of tone ``32w + b``, set for -1
   * - 0x40 to 0x43
     - ``POLARITY_0`` to ``_3``
     - RW
     - 0
     - 127 bits of the polarity sequence, bit set for -1

Tracker (target 6)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CONTROL``
     - RW
     - 0
     - reserved
   * - 0x01
     - ``GAIN_PROPORTIONAL``
     - RW
     - see the plan
     - [15:0] loop filter proportional gain
   * - 0x02
     - ``GAIN_INTEGRAL``
     - RW
     - see the plan
     - [15:0] loop filter integral gain
   * - 0x03
     - ``STATUS``
     - RW1C
     - 0
     - reserved in this revision
   * - 0x04
     - ``WEIGHT_SUM``
     - RO
     - 0
     - sum of pilot weights of the last data symbol
   * - 0x05
     - ``PHASE``
     - RO
     - 0
     - predicted common phase for the next symbol
   * - 0x06
     - ``SLOPE``
     - RO
     - 0
     - predicted timing slope for the next symbol
   * - 0x07
     - free
     - RO
     - 0
     - reads 0

Operation
---------

Packets
~~~~~~~

The detector sends each packet on all four lanes in lockstep.
A packet is a run of ``N`` LTF symbols (``N`` from the segment ``CONTROL``
register), then data symbols, then one packet-end beat (kind 3) on every lane.
A symbol is exactly 1,024 beats of one kind, the first with ``first`` set.
The tone index of a beat is its position in the symbol, counted from the beat
with ``first``.
Idle cycles (``valid`` low on every lane) may fall anywhere, also inside a
symbol.
In every cycle the four lanes carry either the same kind and ``first`` or no
beat at all, except that a config word uses lane 0 alone while the other
lanes are idle.
A cycle that breaks this rule sets the top ``STATUS[0]``, and each segment
then still uses the beats of its own lane.

The top's sequencer follows lane 0.
An LTF symbol that follows a data symbol, a packet end or a reset starts a new
packet with LTF index 0, and a data symbol gets the index ``n`` = 0, 1, ... of
the packet, modulo 256.
The section Segment numerics of the Wismar-CE plan gives every value that follows.

* After tone 1023 of LTF symbol ``N-1`` each segment chooses the smoothing
  length and sweeps all tones once, one a cycle, without waiting for ``ready``.
* Pass 0 follows at once with identity phasors. Its first row is presented at
  most 24 cycles after the cycle in which the last LTF tone is presented at
  the pins.
* At each pilot tone of data symbol ``n`` every segment sends a correlation to
  the tracker. After the 64th the tracker sends start and step phasors to all
  segments, at most 74 cycles after the last pilot tone entered the top.
* Each segment then sends pass ``n + 1``, rotated by those phasors. With
  ``ready`` high and no pass running or waiting, its first row is presented
  at most 67 cycles after the last pilot tone.
* After the packet end, each segment sends one status beat as soon as every
  pass of the packet has been sent or cut. With ``ready`` high it is
  presented at most 6 cycles after the later of the packet end and the last
  row of the packet's last pass. Where the first LTF tone of the next packet
  cuts or drops a pass of the packet, it is presented at most 6 cycles after
  that tone. If the lane is stopped then, the beat leaves ahead of the next
  packet's first row when the lane moves again.

Matrix output
~~~~~~~~~~~~~

A beat transfers in a cycle where ``matrix_segS_valid`` and
``matrix_segS_ready`` are both high.
A beat that is presented stays unchanged until it transfers, and ``ready`` may
change in any cycle.

A bound given with ``ready`` high holds when ``ready`` has been high for at
least 8 cycles before the cycle from which the bound is counted, and stays high
until the beat is presented.
After a stop, the beats that waited in the output buffer leave first.
A status beat or the first row of a held pass whose bound is counted from one
of the first 8 cycles with ``ready`` high can therefore come up to 2 cycles
later than the bound.
The first row of pass 0 or of a data pass keeps its bound whenever ``ready`` is
high from the cycle the bound is counted from.
The bounds of replies are given in section Config access.

A pass is 2,048 rows of kind 0, covering tones 0 to 1023 in order with row 0
and then row 1 of each.
Null tones are sent with zero entries.
The segment is built with ``LANES`` = 1.
With ``ready`` high it then sends one row every other cycle, so a pass takes
4,096 cycles and its last row leaves 4,094 cycles after its first (4,095
cycles, both included).
At ``LANES`` = 2 a segment sends one row a cycle (2,048 cycles from the first
row to the last, both included).

The status beat (kind 2) carries the segment ``STATUS`` register in bits 31:0
of the packed entries (so ``entry0_i[5:0]``), with all other bits, ``tone`` and
``row`` zero.
The register is read as the beat leaves the segment.
With ``ready`` high in the 8 cycles before ``P``, the cycle in which the beat is
first presented, that is cycle ``P - 2``.
The beat therefore shows a write of 1 to ``STATUS[0]`` presented in cycle
``P - 6`` or earlier, and not one presented later.

A beat that the next packet's start finds still waiting carries its own
packet's length code instead (Where requests meet).
Its overrun flag is the flag as it stands in cycle ``s + 2``, where ``s`` is the
cycle in which the first LTF tone is presented, and it also takes an overrun
set at the edge that ends that cycle and the start's own cut.
A write of 1 to ``STATUS[0]`` presented in cycle ``s - 2`` or earlier clears the
flag before the beat takes it.
One presented later clears the register but not the beat.

Config access
~~~~~~~~~~~~~

A config word can arrive in any cycle, also back to back and between the tones
of a symbol.
Config words are accepted whatever ``CONTROL.receive_enable`` holds.
A write takes effect at the edge given in section Registers, so the next
config word always sees it.
A write to ``CONTROL.receive_enable`` presented in cycle ``c`` applies to the
tones and packet ends presented in cycle ``c + 3`` and later.
Beats in cycles ``c + 1`` and ``c + 2`` still see the old value, because the
word passes the input flops, the register bus and the ``CONTROL`` register
before it reaches the drop filter.
Replies of reads leave in the order of the reads.
A read presented in cycle ``c`` takes the top's one reply register at the edge
that ends cycle ``c + 1``, and holds it until its reply is written into the
lane 0 output buffer.
The buffer has four entries, the beat presented at the pins and three behind
it, and segment 0's rows and status beats share them with the replies.
A reply is written in a cycle in which segment 0 sends no beat and the buffer
is not full.
The buffer stops segment 0 while it holds two beats or more, which leaves room
for the beats that segment 0 still sends after the stop, so a reply can take
any free entry.

A read presented while an earlier read holds the reply register is dropped.
It gets no reply, the earlier read keeps its own, and the top ``STATUS[1]`` is
set at the edge that ends the cycle after the dropped read is presented.
With ``matrix_seg0_ready`` high, the cycles from a read to its reply at the
pins are:

.. list-table::
   :header-rows: 1

   * - Read
     - Cycles to the reply
   * - Unmapped address
     - 3 to 5
   * - Top register
     - 4 to 6
   * - Segment or tracker register
     - 6 to 8

A reply takes longer when it meets a row, and longest when it meets the last
row of a data pass, because the status beat can follow that row in the next
cycle.
A read presented no earlier than the cycle before the previous reply is
presented finds the reply register free, so reads at least 7 cycles apart are
never dropped.
At ``LANES`` = 1 segment 0 sends a row at most every other cycle, so a reply
delays no row or status beat, and a pass takes 4,096 cycles however often the
detector reads.
At ``LANES`` = 2 a pass sends a row every cycle, so a reply that has waited
behind three beats holds segment 0 for one cycle. Each reply that leaves
during a pass then adds one cycle to it, which adds to the bounds given with
``ready`` high, and the longest delay and the read spacing above become 11 and
10 cycles.

While ``matrix_seg0_ready`` is low, replies fill the free entries of the buffer,
and once it is full the next reply waits in the reply register.
At ``LANES`` = 1 segment 0 holds at most three of the entries, so a stopped
lane 0 holds two to five replies, five when no row or status beat waits.
At ``LANES`` = 2 its rows can fill all four entries, which leaves one reply.
Every later read is dropped until the reply in the register enters the buffer.
When ``ready`` is high again from cycle ``R``, each reply is presented by cycle
``R + 4`` or by its bound after the read (8 cycles, or 11 at ``LANES`` = 2),
whichever is later, as long as ``ready`` stays high.

We measured the reply figures above, and the figures of section Matrix output
for the status beat and for ``ready`` after a stop, in simulation of A1's RTL
at ``LANES`` = 1, and the reply delays and held replies also at ``LANES`` = 2.
The bounds after a stop were measured with ``ready`` rising in each cycle
around the one from which they are counted, with the buffer full of rows or
replies, and were not checked at ``LANES`` = 2.

Symbol spacing
~~~~~~~~~~~~~~

The sweep and the passes have fixed lengths, so the detector must keep the
symbols apart by at least the cycles below, measured between the cycles in
which the named beats are presented at the pins.
The testbench may use exactly these spacings.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - ``LANES`` = 2
     - ``LANES`` = 1
   * - First tone of any symbol
     - First tone of the next symbol
     - 2,200
     - 4,300
   * - Last tone of the last LTF symbol
     - First tone of the next symbol (data or a new packet's LTF)
     - 1,100
     - 1,100
   * - First tone of the last data symbol of a packet
     - First tone of the next packet's LTF
     - 3,200
     - 7,400
   * - Last tone of the last LTF symbol of a packet without data symbols
     - First tone of the next packet's LTF
     - 2,150
     - 4,200
   * - Last pilot tone of a data symbol
     - First tone of the next symbol
     - 16
     - 16

Where two rules bound the same symbol, the later bound holds.
The second rule lets the sweep, which ends about 1,040 cycles after the last
LTF tone, finish before the first pilot read, also when the last LTF symbol
holds idle cycles.
The third rule lets the last data symbol's pass finish: its phasors load at
most 74 cycles after its last pilot (tone 1023 at the latest), and the pass
then needs 2,048 or 4,096 cycles with ``ready`` high.
At ``LANES`` = 1 pass 0 can delay the data passes by up to about 2,000 cycles
through the holding register, which the 7,400 cycles include.
The largest count of idle cycles before the last pilot tone in any one data
symbol of the packet adds to the third rule, because a late closing loop in
an earlier symbol delays every pass after it.
The fourth rule lets pass 0 finish when no data symbol follows.
The fifth rule lets the last pilots of a symbol, which take about nine cycles
from the pins to the tracker's queue, arrive before the next symbol's start
clears the tracker's pilot count.
A symbol that comes sooner is not refused, but the passes that are still
running or waiting are cut as an overrun (below).

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - LTF write and pass read on one bank, in one cycle
     - Cannot happen. An LTF symbol that starts a packet ends any pass first
       (overrun), and later LTF symbols of the packet come before pass 0.
   * - Sweep read or write-back and pass 0 read on one bank
     - The sweep wins and the pass read waits a cycle. Pass 0 takes its first
       tones straight from the sweep, so its rows are the same either way.
   * - Pilot read and pass read on one bank
     - The pilot read wins and the pass read waits a cycle. Values are not
       affected.
   * - LTF write and sweep
     - Cannot happen when the spacing rules hold. The sweep is never stopped,
       so a new packet's LTF symbol that comes too early leaves both that
       packet's words and the old packet's last passes undefined.
   * - Pilot read and sweep
     - Cannot happen when the spacing rules hold. The sweep is never stopped,
       so a pilot read that comes too early reads a mix of raw and smoothed
       words and its correlation is undefined.
   * - Config reply and a row, status beat or owed beat on ``matrix_seg0``
     - The order between them is free. Segment 0's beats keep their order and
       replies keep theirs.
   * - Read while the reply register holds an earlier read
     - The later read is dropped and sets the top ``STATUS[1]`` (Config
       access).
   * - Four correlations reaching the tracker in one cycle
     - The order is free, because the tracker's sums are exact.
   * - Pilots of a data symbol reaching the tracker while the symbol before
       is still being solved
     - They wait until the loop filter has taken the closed symbol, so their
       residuals use the prediction after it (Wismar-CE plan, Tracker
       numerics, Waiting line). Values are not affected.
   * - Phasors arriving while a pass runs
     - They wait in the one-deep holding register and start their pass when
       the running one ends. With ``ready`` high the held pass's first row
       follows the running pass's last row by at most 8 cycles.
   * - Phasors arriving while a pass runs and the holding register is full
     - This is an overrun. The running pass ends at once, the held phasors
       start their pass and the new ones take the holding register.
   * - First LTF tone of a packet while a pass runs or phasors wait
     - This is an overrun. The pass ends at once and the waiting phasors are
       discarded. Phasors of the old packet that arrive later are ignored.
       A packet start that finds a data symbol's pilots or solve in flight
       drops that symbol's pass, and sets the overrun flag only if a pass was
       running or phasors waited.
   * - First LTF tone of a packet while the last rows of a pass wait for a
       stopped lane that stopped 7 cycles or less (5 for pass 0) before the
       pass's last row was due (``LANES`` = 1)
     - The pass has ended, so this is not an overrun. Its rows leave when the
       lane moves again, ahead of the old packet's status beat and the new
       packet's first row. A lane that stopped 8 cycles or more (6 for
       pass 0) before the last row was due leaves the pass running, and the
       start cuts it: the pass loses its tail and the old packet's status
       beat carries the overrun flag. Pass 0's line lies 2 cycles earlier
       because its rows come straight from the entry stage, so fewer of them
       wait in the row stages once its last part is unpacked.
   * - First LTF tone of a packet while the old packet's status beat waits
       for a stopped lane
     - The segment keeps the beat apart as an owed beat, with the old
       packet's length code and overrun flag. It leaves ahead of the new
       packet's first row when the lane moves again, and the new packet's
       end gets a beat of its own. A segment keeps one owed beat. A packet
       start that finds one still owed drops the beat of the packet that
       ended before that start, so a lane stopped from a packet end until
       the second packet start after it loses one beat.
   * - Write of 1 to a sticky status bit in the cycle in which the event
       that sets it occurs
     - The bit stays set, so no event is lost. This holds for the segment's
       overrun flag and the top's ``STATUS`` bits. A write presented in cycle
       ``c`` meets a lane disagreement presented in cycle ``c``
       (``STATUS[0]``), a dropped read presented in cycle ``c + 1``
       (``STATUS[1]``) and an overrun set at the edge that ends cycle
       ``c + 3``. That edge ends cycle ``s + 3`` for a cut by a first LTF tone
       presented in cycle ``s``, and cycle ``p + 57`` for a cut by phasors,
       with ``p`` the cycle in which all four lanes carry the symbol's last
       pilot tones.
   * - Config write in mid-packet
     - The write takes effect as above. A write to a segment register other
       than ``STATUS``, or to ``CONTROL.receive_enable``, changes the packet
       under way, and that packet's rows are then not specified. The next
       packet is correct. The detector therefore writes these registers only
       between packets. The sweep reads them until about 1,040 cycles after
       the packet's last LTF tone, so the detector writes them no sooner than
       1,100 cycles after that tone, also when the packet end comes earlier.
   * - Packet end while passes run
     - No effect on them. The status beat follows the packet's last pass.

An overrun sets the sticky ``STATUS[0]`` of that segment only, because each
lane has its own ``ready``.
A pass that is cut loses a tail of its rows, and no row or part of a row of it
is sent after the next pass has started, also when the lane is stopped at the
cut.
The sweep is never cut.

Reset
-----

``rst_n`` is asynchronous at the pin and passes a two-stage synchronizer and
one stage of reset flops, which release the top and every partition in the
same cycle.
There is one clock domain, so this reset is the reset of the whole block.
Let ``a`` be the first cycle in which ``rst_n`` is low at a rising edge and
``b`` the first cycle after it in which it is high again.

* The block is in reset at the edges that end cycles ``a + 3`` to ``b + 2``.
* No port accepts a transfer while in reset. Beats presented in cycles
  ``a + 3`` to ``b + 2`` are dropped, ``matrix_segS_valid`` is low from cycle
  ``a + 4`` until new traffic produces a beat, and ``ready`` is ignored.
* A beat presented in cycle ``b + 3``, the first cycle after reset, is
  accepted.
* Every register returns to its reset value, so ``CONTROL.receive_enable`` is
  0 and tones and packet ends are dropped until a config write sets it. The
  detector sets it only between packets.
* Every pass, held phasor, waiting status beat, pending reply, correlation in
  flight and output buffer entry is dropped, and the tracker's loop returns to
  zero phase. No row of the old packet leaves in cycle ``a + 4`` or later.
* The banks are not cleared. The first LTF symbol of a packet writes every
  word without reading it, so old contents never reach a result.

A reset in mid-packet therefore needs the configuration to be written again
before the next packet.
Beats presented in cycles ``a`` to ``a + 2`` can still enter the pipeline,
but the reset wipes their effect.

Revisions
---------

The block has two revisions, A1 and B1. B1 is A1 with two changes, edge
smoothing in the segments and the pilot-loss flag in the tracker (section B1
stepping).
``IDENTIFICATION`` reads 0x5743_0001 in both, and ``CONTROL[1]`` of a
segment tells them apart (section B1 stepping).
Release 1.0 held revisions A0 and B0, which keep four faults at the ports
that A1 and B1 mend (Wismar-CE plan, section A1 and B1). They are not
revisions of the block, and this specification does not describe them.

B1 stepping
-----------

B1 has A1's ports, timing, spacing rules and register map, with two
differences: edge smoothing in every segment and the pilot-loss flag in the
tracker (Wismar-CE plan, section B0 stepping, whose changes B1 carries).
Every B1 part has both.

Segments in B1
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Address
     - Register
     - Field
     - Access
     - Reset
     - Meaning in B1
   * - 1 to 5
     - 0x00
     - ``CONTROL``
     - [1] ``symmetric_window``
     - RW
     - 0
     - 0 edge smoothing, 1 the symmetric window of A1

With ``symmetric_window`` at 0, a segment smooths a tone near a null tone
over the chosen length on the side that has room and cuts only the side that
meets the null, and it divides the sum by the number of taps used.
The section B0 stepping of the Wismar-CE plan gives the taps and the
rounding.

* The smoothed word of a tone changes only where the length code is 1 or
  more and a null tone lies within ``h`` tones of it (``h`` = the length
  code). Null tones are those below ``GUARD_LOW``, above ``GUARD_HIGH``, from
  ``DC_LOW`` to ``DC_HIGH``, and the indices below 0 and above 1023, so a
  window never reaches into the next segment.
* Pass 0 therefore differs from A1 only at those tones.
* A pilot within three tones of a null tone, which the pilot placement rule
  allows, gets another smoothed word and so another correlation. Through the
  tracker this moves the phasors of every segment, and the data passes can
  then differ at every tone.
* The difference energy, the length code in ``STATUS[5:4]``, the latencies
  and the spacing rules are A1's.
* With ``symmetric_window`` at 1 the segment's outputs are A1's for the same
  inputs and registers.
* ``CONTROL`` is written only between packets, like the other segment
  registers (Where requests meet).
* A 1 written to ``CONTROL[1]`` reads back as 1 on B1 and as 0 on A1, which
  tells the revisions apart.

Tracker in B1
~~~~~~~~~~~~~

The pilot-loss flag is described in the Wismar-CE plan, section B0 stepping,
Pilot-loss flag.
Two tracker addresses change, and everything else in this specification holds
for both revisions.

.. list-table::
   :header-rows: 1

   * - Address
     - A1
     - B1
   * - 0x03
     - ``STATUS``, reads 0, a write has no effect
     - ``STATUS``, RW1C, reset 0. [0] ``pilot_loss``, set when a symbol's
       weight sum (the value ``WEIGHT_SUM`` takes) is below 64 times
       ``LOSS_THRESHOLD``, cleared by a write of 1. Bits 31:1 read 0.
   * - 0x07
     - Free, reads 0, a write has no effect
     - ``LOSS_THRESHOLD``, RW, reset 0. [11:0] threshold. Bits 31:12 read 0
       and ignore writes.

Both addresses are mapped in both revisions, so their replies have the
unmapped flag clear.
The top's config decoder already sends addresses 0x00 to 0x07 of target 6 to
the tracker, so nothing changes at the top.

Let ``p`` be the cycle in which the last pilot tones of a data symbol are
presented, with ``PILOT_POSITION_15`` equal on every segment so that the four
lanes carry them in the same cycle.

* The symbol's weight sum is compared at the edge that ends cycle ``p + 28``.
  ``WEIGHT_SUM`` takes the sum and the flag is set at that edge.
* A write to the tracker presented in cycle ``p + 25`` acts at that edge
  (section Registers), so it meets the compare, and so does a read presented
  in that cycle.

Both delays were measured on the RTL of release 1.0 at ``WEIGHT_SUM`` and
at the gain registers, and A1 and B1 keep them.

.. list-table::
   :header-rows: 1

   * - Requests at one edge
     - Outcome
   * - Flag set and a write of 1 to ``STATUS[0]``
     - The set wins and the flag stays set, as for the other sticky bits.
   * - Compare and a write to ``LOSS_THRESHOLD``
     - The compare uses the old threshold. The new one applies from the
       next symbol.
   * - Flag set and a read of ``STATUS``
     - The read returns the flag from before the edge, so a later read is
       needed to see the set.

A reset of the block clears the flag and sets ``LOSS_THRESHOLD`` to 0, like
every other register.
A read presented in cycle ``b + 3``, the first after the reset (section
Reset), returns 0 for either, and a symbol cut by the reset never sets the
flag.
With the threshold at 0 no symbol sets the flag, so B1 behaves as A1 at every
port until another threshold is written.
