Mutant survivors
================

The sign-off runs R9 and R12 (run record Sign-off of every level) passed the
mutant check at every level, but left 16 survivors: seven of the segment's,
seven of the tracker's and two of the top's.
We took each one in turn on the RTL of commit f7836b5
and either added a test that catches it or worked out why no test at the
block's pins can.
The rerun was ``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants
-j 4`` on each level, one level at a time.

Method
------

For every survivor we first looked for any effect at all.
A private build of each level's mutant bench (not kept in the repository)
drove an unmutated copy of the same flattened netlist from the same inputs
and compared every output of the level in every cycle after the first reset,
over all twelve runs.
The memory model leaves the read port unknown in cycles without an access,
which the simulator fills with different values in the two copies, so that
build gave both copies the same idle read data.
Where a difference showed, we traced it in the RTL.

Only three survivors changed a port of their level in the runs of that time:

* Segment 92 started pass 0 one cycle early in case ``limits`` (the
  segment's first row in cycle 5,424 instead of 5,425), with every row
  unchanged.
* Tracker 21 changed ``phasor_seg2_start_i`` and ``_q`` after each reset, in
  runs ``reset`` and ``limits`` with ``no_data``, while ``phasor_valid`` was
  low.
* Top 95 failed the run ``limits`` with ``no_data``, which the top's bench did
  not hold (2,049 errors, the first a status beat ahead of pass 0).

Tests added
-----------

* Case ``window_rounding``, from the reference model like every case. A flat
  channel whose LTF tones the generator nudges one tone at a time, by the
  same amount in both symbols, so that the column 1 sum of every seven-tap
  window of ordinary tones ends less than 16 below a rounding step in its I
  part, on both rows (5,081 windows). Every level now runs it
  after ``ltf_four``. It has no data symbol, so it also holds a status beat
  behind pass 0.
* The tracker and the top now run ``no_data`` after ``limits``, as the
  segment already did.
* Run ``ltf_two`` drops ``ready`` on every lane 24 times during pass 0, for
  three to six cycles and a few cycles apart, so that a beat waits in each
  entry of every output buffer ring while newer beats arrive.
* Run ``limits`` now fails unless the full-band latency is exactly the 21
  cycles that the plan counts (section Latency), where before it only had to
  be at most 24.

The generator rewrote no other case, and ``ltf_two``, ``no_data`` and
``reset`` regenerated to identical files.

Results
-------

The segment's run, and the lines of its ``mutants.csv`` for the two that are
now caught (change column cut short)::

    PASS  bench        15 of 15 items passed, 129 s
    PASS  mutants      2 of 2 items passed, 933 s
    4,all,caught,"test=ltf_four,then=window_rounding","rtl/ce_smoothing_window.sv:170: bit 4 of ...
    92,control,caught,"test=limits,then=no_data","rtl/ce_smoothing_sweep.sv:89: the value after ...

The top's::

    PASS  bench        15 of 15 items passed, 110 s
    PASS  mutants      2 of 2 items passed, 660 s
    6,all,caught,test=ltf_two,"rtl/ce_output_buffer.sv:103: '~rst_n' inverted, ...
    95,control,caught,"test=ltf_four,then=window_rounding","rtl/ce_output_pass.sv:263: ...

The draw stayed the same on the segment and the top.
On the tracker one mutant of the draw over all modules changed (number 30,
caught before and after).
Bench time is the sum of the simulator's CPU seconds over the twelve runs, as
the bench check reports it.
The mutant check then took 933 s on the segment, 570 s on the tracker and
660 s on the top, on four jobs.

.. list-table::
   :header-rows: 1

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
     - Bench, before
     - Bench, after
   * - ce_segment
     - 27 of 30
     - 28 of 30
     - 16 of 20
     - 17 of 20
     - 36.1 s
     - 38.3 s
   * - ce_tracker
     - 27 of 30
     - 27 of 30
     - 16 of 20
     - 16 of 20
     - 34.1 s
     - 38.4 s
   * - wismar_ce
     - 29 of 30
     - 30 of 30
     - 19 of 20
     - 20 of 20
     - 32.5 s
     - 36.5 s

Survivors caught
----------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Mutated line
     - Caught by
   * - Segment 4 (all)
     - ``ce_smoothing_window.sv:170``, ``total_i`` of row 1: bit 4 of a
       partial sum stuck at 1, which adds 16 where that bit is 0
     - ``ltf_four`` then ``window_rounding``. Before, no run brought a column 1
       sum within 16 of a rounding step often enough to show.
   * - Segment 92 (control)
     - ``ce_smoothing_sweep.sv:89``, the next value of ``due_seen`` stuck at 1,
       so the sweep starts without waiting for the sums
     - ``limits``, latency 20 instead of 21. With GUARD_HIGH at 1023 the sums
       are due one cycle after the last accumulation, so the sweep starts
       before the length is chosen. In A0 tone 0 always has one tap, so
       every row stays right and only the cycle of pass 0 shows it.
   * - Top 6 (all)
     - ``ce_output_buffer.sv:103``, ``~rst_n`` inverted in ``ring_load`` of
       entry 2 of lane 2, which then loads in every cycle
     - ``ltf_two``. Entry 2 takes the bus in every cycle, and the segment
       holds its last beat there, so a beat is lost only when it waits in
       entry 2 while a newer one arrives. The ready drops bring that about.
   * - Top 95 (control)
     - ``ce_output_pass.sv:263``, ``sweep_start`` inverted in
       ``packet_start | sweep_start`` for ``status_after_pass0``
     - ``ltf_four`` then ``window_rounding``, and ``limits`` then ``no_data``.
       A packet without data symbols sends its status beat ahead of pass 0.

Survivors that change no output of their level
----------------------------------------------

Sign-off's prover left these undecided within its time.
The reasons below hold for any input at the level's own ports.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Mutated line
     - Why no output changes
   * - Segment 24 (all)
     - ``ce_smoothing_window.sv:275``, ``shifted < -39'sd32768``: bit 35 of
       ``value + 39'sd16384`` stuck at 1
     - ``value`` is a 21-bit window sum times a table coefficient of at most
       32,768, so it is never below -2^35, and bit 35 of the rounded sum is
       already 1 wherever it is negative. For a sum that is not negative the
       forced bit keeps the compare false.
   * - Segment 96 (control)
     - ``ce_smoothing_sweep.sv:199``, ``!rst_n`` stuck at 0 for ``fill_null``
     - ``fill_null`` then takes no reset. Outside reset the chain shifts only
       for final words of an LTF symbol or for a running sweep, and both come
       after a packet start, which still sets ``fill_null``.
   * - Segment 104 (control)
     - ``ce_tone_input.sv:35``, ``lane_valid`` stuck at 1 in ``lane_counted``
     - The tone count can then differ only between a reset and the next beat
       with ``first``: it steps on in idle cycles while ``lane_kind`` still
       holds its reset value. No packet is open there, so neither the LTF
       stream nor the pilot match reads the count, and the beat with
       ``first`` sets it to 0 in both.
   * - Tracker 107 (control)
     - ``ce_fit_solver.sv:152``, ``sum_enable`` stuck at 1
     - The product register of each shared multiplier then loads in every
       cycle. Every multiply step is followed by a sum step one cycle later,
       and the half products change only at multiply steps, so the product
       register holds the same value as before in every cycle that a step
       reads it. A flush can stop a solve between the two, but the next
       solve sums again before its first read.
   * - Tracker 110 (control)
     - ``ce_vectoring_cordic.sv:70``, enable of the stage 7 clock gate stuck
       at 1
     - Stage 7 and the product stage of the slope multiplier, which shares
       that clock, then load in every cycle. Stage 8 and ``predicted`` load
       only in the cycle after stage 6 was valid, when both take the same
       values as before.

Survivors that no test at the pins can catch
--------------------------------------------

These change an output of their level in some state, but no value at the
block's pins that the interface specification defines for an input that the
reference model can describe.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Mutated line
     - Why the pins do not show it
   * - Segment 0 (all)
     - ``ce_bank_scheduler.sv:130``, the reset of ``bank_enable`` removed
     - The banks then make one more read, at the edge that ends the second
       cycle of a reset (``bank_write`` is still reset). Its data can reach
       only the macro output registers during the reset, where the unmutated
       design takes the macro's undefined idle output. Values derived from
       them reach outputs only in cycles whose valid is low, such as the
       pilot correlation before the next ``pilot_valid``.
   * - Segment 107 (control)
     - ``ce_bank_scheduler.sv:177``, ``!rst_n`` stuck at 0 in the enable of
       bank 2's output register gate
     - The register keeps the last read through a reset instead of loading
       the macro's undefined idle output, with the same reach as segment 0.
   * - Tracker 21 (all)
     - ``ce_rotation_cordic.sv:362``, ``!rst_n`` stuck at 0 in the enable of
       segment 2's start phasor gate
     - The register keeps its old value through a reset, and the tracker's
       port shows it until the next solve. The segments load phasors only
       with ``phasor_valid``, which follows the writes of all four start
       phasors of the same solve.
   * - Tracker 24 (all)
     - ``ce_fit_solver.sv:59``, ``!rst_n`` inverted in the scaled sums' gate
     - The scaled sums then load in every cycle, and the solve reads them in
       the three cycles after its start. They differ only if the next
       symbol's first pilot reaches the sums within about seven cycles of the
       last pilot of the symbol being solved. The fifth spacing rule keeps
       them at least 13 cycles apart, and a closer symbol clears the pilot
       count while the last pilots are still on their way, which the model
       does not describe.
   * - Tracker 28 (all) and 104 (control)
     - ``ce_pilot_queue.sv:89``, the reset of ``count`` removed, in two forms
     - Every packet start and data symbol start clears the count, and pilots
       come only within a data symbol. The old count could be used only if
       pilots reached the tracker before any such event after a reset, which
       needs lane 0 to carry no packet while the others do. The model
       follows lane 0 for every segment, so it has no expected rows for that.
   * - Tracker 101 (control)
     - ``ce_pilot_queue.sv:33``, enable of slot 3's clock gate stuck at 1
     - Slot 3 then reloads its input in every cycle. The top's pilot stage
       holds the correlation between ``pilot_valid`` beats, so the reload
       takes the same value, except in reset, when no slot is pending.

A bench of the tracker alone could catch tracker 21, 24, 28, 101 and 104 on
the tracker's ports, and a bench of the segment alone could catch segment 0
and 107 on its pilot correlation outputs.
Sign-off takes such a bench as ``[[extra_bench]]``, but not at a release, so
we have not written one.

Not run
-------

* Coverage and the netlist simulations were not run through sign-off. The
  three changed runs passed on the top's final netlist in a private build
  of sign-off's netlist bench, from all ones and from one random start
  (``limits`` with ``no_data`` gave 21 cycles there too). The partitions'
  netlists were not simulated with the new runs.
* The lock check had nothing to compare from the working copy.
* The reasons for the survivors above rest on reading the RTL and on the
  comparison runs, not on a proof.
