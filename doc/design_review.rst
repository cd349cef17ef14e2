Wismar-CE design review
=======================

The plan was reviewed before any design work by readers who had no part in
writing it and who had only the requirements and the plan.
They worked concrete cases through it and recomputed its budgets, and only
faults shown by a failing case are listed.
R1 to R11 came from that review.
R12 to R15 came from a second reading of the fixed plan, and R16 from writing
the segment numerics.
R17 to R24 came from a review of the later changes (LANES = 1, the wider step
phasor, the partition reset flops, the earlier sweep start, scan_en in the
layout, the sizes and outlines, and the register write timing), by a reader
who had only the requirements and the documents.
R25 was found by the testbench case written for R18.
R26 to R29 are faults at the ports of A0 and B0, each shown by a testbench
case, and are mended in A1 and B1 (Wismar-CE plan, section A1 and B1).
R30 is the limit of the mend of R26, and R34 is a fault of the first mend of
R28 at the ports of A1 and B1, shown by a testbench case and mended in A1 and
B1.
R31 to R33 come from a review of the A1 change by a reader who had only the
requirements, the plan and the interface specification, and who also listed
seven places where a verifier would have had to guess (reads in one reply
register, replies held while lane 0 is stopped, a status beat next to a row,
the cycle at which a status beat takes ``STATUS[0]``, the order of replies
against status beats, how long ``ready`` must be high before a bound holds,
and a packet start while pilots wait). Each is now answered in the interface
specification or the plan.
No fault was found in the wider step phasor or in holding scan_en in the
layout, whose SI hold checks stay timed.
Each fix is in the plan or the interface specification, and no target was
relaxed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - ``matrix_segS_ready`` falls for one cycle while two registers each way
       separate the segment's skid buffer from the pins. Four rows are then
       in flight against two entries and a row is lost. Making room for a
       config reply on lane 0 is the same case.
     - A four-entry output buffer per lane next to the pins, unloaded by the
       pin's ``ready``, with a registered stop to the segment at two free
       entries. Replies merge there from one reply register. A read that
       finds it full is dropped and flagged.
     - Case ``backpressure`` (random and single-cycle drops on every lane,
       reads during passes)
   * - R2
     - high
     - The smoothed words were written back by pass 0, which stalls on
       ``ready``. With ``ready`` low from tone 42 of pass 0 the next
       symbol's pilots read raw words in one segment and smoothed words in
       the others, and an overrun left the segment unsmoothed.
     - A separate sweep, one tone a cycle after the last LTF tone, that never
       waits. Passes read smoothed words, and an overrun ends only passes.
     - Case ``backpressure`` (lane 1 held low from early in pass 0 through the
       first data symbol's pilots)
   * - R3
     - high
     - A synchronous reset never reaches clock-gated flops. At power-up with
       no traffic the valid bits stay unknown, and a reset in mid-pass leaves
       rows that leave ahead of the next packet.
     - Every clock gate's enable includes the reset.
     - Four-state power-up simulation, case ``reset``, and the scan shift run
       followed by reset and traffic
   * - R4
     - high
     - A fixed pattern per pilot ignores the standard's shift of the pilot
       values by one place a symbol. From data symbol 1 a quarter to a half
       of the residuals lie near pi and the loop loses lock.
     - Pattern index ``(m + n) mod 8`` and a polarity offset register.
     - Case ``workload`` (nine data symbols, constant phase and slope offset)
   * - R5
     - high
     - The cyclic shift of stream 1 turns by pi/16 a tone. A plain seven-tap
       sum is then 7.5% low on ``H[r][1]``, and a flat channel shows about
       -17 dB of difference energy.
     - Column 1 taps rotated by the ``PSI_ROTATION`` registers in the window
       and in the difference energy.
     - Case ``flat_shift``, with zero difference energy, seven taps and every
       entry within 1.5 LSB of the channel
   * - R6
     - high
     - LTF pilot tones carry the single-stream mapping, so their word is
       ``[H0 + H1, 0]`` and spoils six neighbours. Four LTF symbols had no P
       entries.
     - A 2x4 P table with 1/N scaling, and pilot words replaced by the mean
       of their neighbours before smoothing.
     - Cases ``ltf_two`` and ``ltf_four``
   * - R7
     - medium
     - Pairs across guard and DC nulls and pilot tones entered the difference
       energy. A flat noise-free channel read about -27 dB, so no lower
       threshold could be met.
     - Only pairs of two used tones count.
     - Case ``flat_shift``
   * - R8
     - medium
     - Pass ``n`` was rotated by the prediction for ``n + 1``. A constant
       1 kHz offset leaves every tone 0.0855 rad off.
     - The pass uses the prediction for ``n`` plus the solved error, and the
       loop filter updates afterwards, off the loop path.
     - Case ``workload``, with every data pass at most 3 dB worse than
       pass 0
   * - R9
     - high
     - With the tracker in the north half only, 74 um of top area separated
       segments 1 and 2 further south, against the 12 um channel limit.
     - The tracker spans the full height of the segment row, and the decoder
       and sequencer move to the south strip.
     - Floorplan check in CI on the placed top
   * - R10
     - medium
     - The SRAM clock advance comes from fewer buffers, so 50 ps at SS is
       about 26 ps at FF, and the SRAM inputs miss hold by 10 to 20 ps.
     - Advance set from FF hold, one or two hold buffers per SRAM input
       allowed for beside the synthesized count, free rows at the pin edges.
       Each bank has a clock buffer of its own beside its pin. In run R13
       the banks are clocked 32 to 47 ps (SS) and 15 to 28 ps (FF) ahead of
       the registers, hold into them is met at FF after routing, and 70 hold
       buffers stand in front of their 552 inputs (325 in R9).
     - Runs R9 and R13 (clock tree, SRAM input hold at FF, hold buffer count)
   * - R11
     - medium
     - Recounted with pipelined multipliers the LTF latency took 18 to 23
       cycles and the pilot loop 59 to 69.
     - Both tables recounted (20 and 59, the pilot loop now 57 with the
       tracker's pipeline), the loop filter taken off the loop, tone 0
       bypassing the banks.
     - ``FIGURE ltf_latency_cycles`` in case ``workload`` and the pilot loop
       simulation script
   * - R12
     - high
     - The next packet's LTF, sent 2,200 cycles after the last data symbol,
       arrives while that symbol's pass still has about 950 rows to send, so
       the last pass of every packet was cut.
     - The next packet's first LTF tone comes at least 3,200 cycles
       (``LANES`` = 2) or 7,400 cycles (``LANES`` = 1) after the last data
       symbol's start. An LTF overrun also discards waiting phasors.
     - Case ``overrun`` (lanes 0 to 2 at exactly this spacing run whole, lane
       3 is cut and its waiting phasors discarded)
   * - R13
     - medium
     - Idle cycles inside the last LTF symbol delay its last tone, so a data
       symbol 2,200 cycles after the LTF's first tone can read pilots before
       the sweep has reached them.
     - The first data symbol starts at least 1,100 cycles after the last LTF
       tone, measured from that tone.
     - Case ``ltf_two`` (287 idle cycles inside the last LTF symbol, data at
       exactly 1,100 cycles)
   * - R14
     - medium
     - After a reset all registers are at reset values, but tones arriving at
       once would be estimated with a default configuration, and a
       ``receive_enable`` write in mid-packet starts with a partial packet.
     - The top drops tones and packet ends until a config write sets
       ``CONTROL.receive_enable``, and the detector writes it only between
       packets.
     - Case ``reset`` (an LTF symbol before the write is dropped)
   * - R15
     - medium
     - The top's IR-drop analysis with an average power per partition
       misplaces the SRAM current, and a partition analysed with supplies on
       its whole boundary hides the drop between the top's straps.
     - The top analysis gives each partition its own measured power, SRAMs
       included, and each partition's analysis takes its supply only where
       the top's straps connect to its grid (``signoff/LEVEL.feeds.toml``);
       the top is fed only where its M7 straps cross the chip's M8 straps.
       Run R13: top 1.26% / 1.32%, segment 0.45% / 0.43%, tracker 0.09% /
       0.08% (VDD / VSS).
     - Static IR-drop run of each level at sign-off, ``make ir-share``
   * - R16
     - medium
     - The step phasor is Q1.14, so the slope per tone is known to 2^-15 rad.
       Over 1,023 tones of a segment the phase error reaches 0.031 rad, about
       -30 dB at the segment's last tone.
     - Fixed. The step is widened to 20 bits, Q1.18, at the tracker's
       ``phasor_step`` outputs, through the top and at the segment's inputs,
       and the segment's recurrence rounds by 18 bits. The phase error after
       1,023 steps is now at most 0.006 rad.
     - Case ``workload``, worst data pass -29.9 dB against -30.0 dB for
       pass 0, and case ``flat_shift``, every entry within 0.98 LSB
   * - R17
     - high
     - At ``LANES`` = 1, 3,276 idle cycles before the last pilot of a data
       symbol other than the last push its phasors to just before the next
       symbol, so the last pass ends after the 7,400-cycle rule lets the next
       packet's LTF in, and about 400 rows are cut.
     - Fixed in the interface specification's Symbol spacing: the third rule
       adds the largest count of idle cycles before the last pilot tone in
       any data symbol of the packet.
     - Case ``limits`` (3,276 idle cycles before the last pilot of data
       symbol 0, the next packet's LTF exactly 10,676 cycles after the last
       data symbol starts, every pass whole)
   * - R18
     - medium
     - A packet with LTF symbols and no data symbol meets every spacing rule
       with the next LTF 4,300 cycles after its last LTF started, and the
       next LTF cuts pass 0 (about 418 rows, or 1,507 with idle cycles in
       the LTF).
     - Fixed in Symbol spacing: at least 4,200 cycles (2,150 at ``LANES`` =
       2) from the last LTF tone of a packet without data symbols to the next
       packet's LTF.
     - Case ``no_data`` (two LTF symbols with 1,000 idle cycles in the last,
       the next packet's LTF exactly 4,200 cycles after its last LTF tone,
       pass 0 sent whole)
   * - R19
     - medium
     - A pilot takes about 9 cycles from the pins to the tracker's queue.
       With the last pilot at tone 1022 and the next symbol two cycles after
       it, the next symbol's start event clears the tracker's pilot count
       before the last pilots arrive, the symbol is never solved and its pass
       is never sent.
     - Fixed in Symbol spacing: at least 16 cycles from the last pilot tone
       of a data symbol to the first tone of the next symbol. The design
       change (the boundary carried in the pilot stream) is left for a later
       revision.
     - Case ``limits`` (the last pilot of data symbol 0 at tone 1008, exactly
       16 cycles before data symbol 1, whose pass is sent whole)
   * - R20
     - medium
     - The difference-energy and tone-energy sums (36 and 32 bits) are added
       in one stage each to keep the 20-cycle LTF latency, against the plan's
       rule that accumulators over 24 bits are split. The D sum is the
       segment's worst placed path (-18.8 ps, run P2) before clock skew and
       its OCV.
     - Kept whole: after routing (run R9) the tone-energy and
       difference-energy registers keep 26.6 ps and 34.3 ps of setup at SS,
       and the LTF latency stays at 20 cycles.
     - Setup at SS after routing on the sum registers (run R9), and
       ``FIGURE ltf_latency_cycles``
   * - R21
     - low
     - The latency table's count for the test configuration is one below the
       measured 20 cycles, and the longest case (``GUARD_HIGH`` = 1023,
       ``GUARD_LOW`` = 0) is not among the testbench cases.
     - Fixed: the table is recounted against the RTL. At ``LANES`` = 1 entry
       0 of a row waits a cycle for entry 1, so the segment's entry and output
       registers take 3 cycles, and the longest case takes 21.
     - Case ``limits`` (``FIGURE full_band_ltf_latency_cycles`` 21) and case
       ``workload`` (20)
   * - R22
     - low
     - A register write reaches a partition register two cycles after the
       access arrives, not one as the interface specification said, and the
       outcome of a write-1-to-clear in the same cycle as a hardware set of
       a sticky flag was not stated.
     - Fixed in the interface specification: two cycles, and the set wins
       (the flag stays set).
     - Case ``flat_shift`` (write followed by a read in the next cycle)
   * - R23
     - low
     - The plan quoted 69,499 cells at ``LANES`` = 2 for run S3, which
       synthesized only ``LANES`` = 1, and R10 still counted the SRAM hold
       buffers in the estimate.
     - Fixed: 69,499 comes from a synthesis of the same RTL at ``LANES`` =
       2 beside S3, and the hold buffers are now left out of the counts.
     - Run table
   * - R24
     - low
     - The integration notes said a beat is taken in the third cycle after
       the synchronized release, which can be read as two cycles later than
       the interface specification.
     - Fixed: the notes count from the first edge that samples ``rst_n``
       high, as the interface specification does.
     - Case ``reset`` (a beat in cycle b+3 is accepted)
   * - R25
     - medium
     - In a packet without data symbols the packet end arrives before pass 0
       starts, and the status beat, which waited only for the passes of data
       symbols, left every lane 13 cycles ahead of pass 0's first row, with
       STATUS 0x00 in place of 0x30 on three lanes (case ``no_data``).
     - Fixed in the segment's output pass: a packet end that comes before
       the packet's pass 0 has started holds the status beat until it starts.
     - Case ``no_data``
   * - R26
     - medium
     - The next data symbol may start 16 cycles after the last pilot tone, and
       its pilots at tones 1 to 13 then reach the residual before the loop
       filter has taken the closed symbol. Their residuals used the previous
       prediction. In case ``early_pilots`` (pilots at tones 1 and 1022,
       3,300 idle cycles before the last pilot of data symbol 0) the pass of
       data symbol 1 differs from the model on every lane, and so do the
       tracker's ``PHASE`` and ``SLOPE``.
     - Fixed in A1 and B1. Pilots that would take the old prediction wait in
       an 11-place line behind the CORDIC until the loop filter has loaded,
       and the pilots behind them follow (plan, Tracker numerics, Waiting
       line).
     - Cases ``early_pilots`` and ``b0_early_pilots``
   * - R27
     - high
     - Each reply held lane 0 stopped for three cycles. With ``ready`` high,
       reads 16 cycles apart (the spacing the interface specification
       allowed) during passes at the minimum symbol spacing lengthen lane 0's
       passes by 3 cycles a reply until the next phasors cut them. In case
       ``reply_polling`` (60 reads 16 cycles apart, then lane 0 stopped for
       4,404 cycles) the pass of data symbol 0 is cut 21 rows before its end
       as an overrun.
     - Fixed in A1 and B1. A reply takes the buffer's write port in a cycle
       without a beat from segment 0, so at ``LANES`` = 1 it delays no beat.
       At ``LANES`` = 2 a reply that has waited behind three beats stops the
       segment for one cycle.
     - Cases ``reply_polling`` and ``b0_reply_polling``
   * - R28
     - medium
     - A cut while the lane was stopped left part of a row in the segment's
       row stages, which moved only while the lane did. In case
       ``cut_stopped_row`` lane 0 sends one extra row ahead of the next
       packet's pass 0, marked tone 0, row 0, with entry 0 from the cut pass
       and entry 1 from the first row of pass 0.
     - Fixed in A1 and B1. A cut removes the cut pass's parts from the row
       stages at once, also while the lane is stopped. Rows of a pass that
       was unpacked in full stay and leave when the lane moves.
     - Cases ``cut_stopped_row`` and ``b0_cut_stopped_row``
   * - R29
     - medium
     - A packet start while the old packet's status beat waited for a stopped
       lane left the beat behind the new packet's rows, and the next packet
       end set the same pending bit. In case ``cut_stopped_status`` lane 2
       sends one status beat for the two packets, after the second packet's
       pass 0, where the first packet's beat belongs ahead of it.
     - Fixed in A1 and B1. The packet start keeps the old beat apart as an
       owed beat with that packet's status, which leaves ahead of the new
       packet's first row.
     - Cases ``cut_stopped_status`` and ``b0_cut_stopped_status``
   * - R30
     - low
     - The waiting line of R26 has no margin. The first pilot of the next
       symbol reaches CORDIC stage 7 exactly 11 cycles before the loop filter
       loads, so one cycle more in the solve or the loop filter would let it
       leave the line with the old prediction.
     - None needed while the pipeline stays as counted. A change to the solve
       or the loop filter must lengthen the line with it.
     - Case ``early_pilots`` and the pilot loop simulation script
   * - R31
     - low
     - A pilot at tone 0 of a data symbol that starts exactly 16 cycles after
       the last pilot tone of the symbol before reaches CORDIC stage 7 twelve
       cycles before the load, one more than the line covers. Its residual
       takes the old ``slope`` and the new ``phase``. The placement rule of
       the plan (Tone classes) excludes a pilot at tone 0, whose results the
       plan had still defined.
     - No change of the RTL: a twelfth place would cost 51 flops for a
       placement that the rule excludes. The plan names the exception.
     - A throw-away stimulus with the pilot at tone 1, the earliest legal one,
       passes on A1; one at tone 0 fails as described
   * - R32
     - medium
     - The interface specification gave one condition for writing a reply
       into lane 0's buffer, a cycle without a beat of segment 0. With
       ``matrix_seg0_ready`` low until the buffer is full, every cycle meets
       it, so a reply would enter a full buffer.
     - None needed in the RTL, which also requires a buffer that is not full
       and stops segment 0 while two beats or more wait. The specification
       now gives the buffer's depth and both conditions.
     - Case ``reply_polling``; the buffer's own assertion in every bench run
   * - R33
     - low
     - The plan's count of the line's flops (563, and 44 replaced) did not
       follow from the widths it gave, and its clock gate closes while a
       pilot waits in the last place, which would repeat that pilot.
     - The count is now taken from the synthesized netlist (608 registers
       against A0's 89), and the plan says that the valid bits of the line
       run on the free-running clock, as they do in the RTL.
     - Cases ``early_pilots`` and ``early_pilots_dense``
   * - R34
     - medium
     - The mend of R28 empties the row stages at every packet start, also
       when they hold the last row of a pass that has already ended. In case
       ``stopped_last_row`` lane 1 stops 6 cycles before the last row of
       packet A's data pass and moves again 40 cycles after packet B's first
       LTF tone. A1 and B1 then send rows up to row 2,046 and A's status beat
       with the overrun flag clear, and row 2,047 (tone 1023, row 1) is lost.
       A stop 7 cycles before the last row does the same. A0 and B0 send the
       whole pass, and a stop 8 cycles or more before the last row cuts the
       pass with the overrun flag set in all four.
     - Fixed in A1 and B1. Each row stage marks whether its part belongs to
       the running pass, a cut removes only those parts, and a packet start
       leaves the rows of a pass that has ended. The owed status beat and the
       next packet's pass 0 wait until they have left.
     - Cases ``stopped_last_row`` and ``b0_stopped_last_row``
