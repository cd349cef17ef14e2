Integration notes
=================

Wismar-CE is delivered as one hard macro, ``wismar_ce``, built from four
copies of the segment partition ``ce_segment`` and one ``ce_tracker``.
The chip top sees only ``wismar_ce``.
These notes give what the chip top must provide and what it receives.
The macro measures 588.06 x 294.03 um, with its long side to the south.

Clock and reset
---------------

* ``clk_bb`` runs at 1.12 GHz (892.8 ps) in functional mode and at 100 MHz in
  scan shift. There are no other clocks.
* ``rst_n`` is asynchronous at the pin and is synchronized inside the macro by
  two flops. Counting from the first edge that samples ``rst_n`` high
  (cycle b), a beat presented in cycle b+3 is taken, as the interface
  specification's Reset section states.
* After reset every tone is dropped until the detector writes
  ``CONTROL.receive_enable`` (top register 0x01). The detector writes it only
  between packets.

The figures of these notes are A1's, from the hand-off that ``make handoff-a1``
built on the build of release 1.1, R26 (``scripts/handoff_table.py``), whose
segment was laid out anew. A1's and B1's segments are now layout ECOs on A0's
and B0's routed segments, and no hand-off of that layout has been built yet
(section Revisions).
The load of ``clk_bb`` and the macro's insertion delay come from its timing
views (functional mode, extracted parasitics, 5% derates).
The earliest and latest arrival are the views' clock tree paths at a 20 ps
transition on ``clk_bb``.
The mean arrival is that of the top's own registers, from which the port
budgets count.

.. list-table::
   :header-rows: 1

   * - Corner
     - Pin capacitance (fF)
     - Earliest arrival (ps)
     - Latest arrival (ps)
     - Mean arrival (ps)
   * - SS
     - 3.27
     - 453
     - 586
     - 538.5
   * - TT
     - 3.45
     - 350
     - 445
     - 410.8
   * - FF
     - 3.73
     - 291
     - 373
     - 338.5

The chip top should clock the registers that talk to the macro's ports at the
mean arrival, so that each port keeps the budget below.

Pins
----

Every signal pin sits on the south or the west edge, and the north and east
edges are free.
The 460 bus pins are M5 pins at a pitch of 1.104 um on the south edge, each
lane under its own segment, in the order ``tone_seg0``, ``matrix_seg0``,
``tone_seg1``, ``matrix_seg1`` and so on from west to east.
The positions are pin centres in um from the macro's south-west corner.

.. list-table:: South edge (M5, x positions)
   :header-rows: 1

   * - Pins
     - Group
     - Count
     - From
     - To
   * - 1 to 52
     - ``tone_seg0_*``
     - 52
     - 9.516
     - 65.820
   * - 53 to 115
     - ``matrix_seg0_*``
     - 63
     - 66.924
     - 135.372
   * - 116 to 167
     - ``tone_seg1_*``
     - 52
     - 147.324
     - 203.628
   * - 168 to 230
     - ``matrix_seg1_*``
     - 63
     - 204.732
     - 273.180
   * - 231 to 282
     - ``tone_seg2_*``
     - 52
     - 314.508
     - 370.812
   * - 283 to 345
     - ``matrix_seg2_*``
     - 63
     - 371.916
     - 440.364
   * - 346 to 397
     - ``tone_seg3_*``
     - 52
     - 452.748
     - 509.052
   * - 398 to 460
     - ``matrix_seg3_*``
     - 63
     - 510.156
     - 578.604

Within each lane the pins follow each other at the full pitch, every bus with
bit 0 to the west:

.. list-table:: Order within lane S
   :header-rows: 1

   * - Place in the lane
     - Pins
   * - 1 to 4
     - ``tone_segS_valid``, ``tone_segS_kind[0:1]``, ``tone_segS_first``
   * - 5 to 52
     - ``tone_segS_rx0_i[0:11]``, ``_rx0_q``, ``_rx1_i``, ``_rx1_q``
   * - 53 to 67
     - ``matrix_segS_valid``, ``_ready``, ``_kind[0:1]``, ``_tone[0:9]``, ``_row``
   * - 68 to 115
     - ``matrix_segS_entry0_i[0:11]``, ``_entry0_q``, ``_entry1_i``, ``_entry1_q``

.. list-table:: West edge (M4, y positions)
   :header-rows: 1

   * - Pins
     - Group
     - Count
     - From
     - To
   * - 1
     - ``clk_bb``
     - 1
     - 2.988
     - 2.988
   * - 2
     - ``rst_n``
     - 1
     - 3.468
     - 3.468
   * - 3
     - ``scan_en``
     - 1
     - 3.948
     - 3.948
   * - 4 to 15
     - ``scan_in[0:11]``
     - 12
     - 4.428
     - 9.708
   * - 16 to 27
     - ``scan_out[0:11]``
     - 12
     - 10.188
     - 15.468

The west pins are at a pitch of 0.48 um.
The full list, one pin a row with its edge, order, layer and position, is
written by ``make handoff`` to ``wismar_ce/wismar_ce_pins.csv`` in the
hand-off folder, from the top's final DEF (``scripts/pin_map.py``).

Ports and budgets
-----------------

* Input budget on ``tone_*``: 330 ps after the clock at the macro's registers.
  Output budget on ``matrix_*``: 400 ps, and the same input budget on
  ``matrix_segS_ready``. Port delays count from the mean clock arrival at the
  registers: the top's own at the top's sign-off, and all of the macro's,
  partitions included, in flat timing. In R26 the top's own registers arrive
  at a mean of 543.7 ps (SS) and 344.3 ps (FF), and the partitions' registers,
  timed flat, at 539.6 to 545.2 ps in the segments and 559.3 ps in the
  tracker (SS). The mean of all of them is about 1 ps after the top's own at
  both corners, and the layout meets hold and setup with either
  (``make clock-report-wismar_ce`` and flat timing of R26).
* Drivers and loads assumed at every port: ``BUFx4_ASAP7_75t_L`` and 10 fF.
* In shift mode every port has 3.0 ns on each side.

The committed constraints find the mean arrival in the timer session itself,
and time every port budget from the register whose clock arrives nearest to
it, with that register's early arrival for hold and its late arrival for
setup.
The hand-off constraints give these arrivals as numbers for each corner
instead, so that they read in any SDC timer.
Each port delay there counts from the clock edge at ``clk_bb``: an input's
delay is its budget plus the arrival, and an output's is its budget less the
arrival.
The macro's figures, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival
     - Early / late arrival
     - ``tone_*`` input max / min
     - ``matrix_segS_ready`` input max / min
     - ``matrix_*`` output max / min
   * - SS
     - 538.5
     - 499.7 / 577.1
     - 907.1 / 499.7
     - 977.1 / 499.7
     - -177.1 / -499.7
   * - TT
     - 410.8
     - 382.2 / 439.5
     - 769.5 / 382.2
     - 839.5 / 382.2
     - -39.5 / -382.2
   * - FF
     - 338.5
     - 314.5 / 361.9
     - 691.9 / 314.5
     - 761.9 / 314.5
     - 38.1 / -314.5

The chip top uses the file of the corner that it times, with that corner's
Liberty and parasitics and the clock propagated.
Note that the numbers hold only for this layout, because the arrivals move
with every clock tree.
Timed with the mean alone, the input paths would gain about 39 ps at SS and
the output paths lose as much, against the macro's sign-off.
In shift mode, a timer that reads the kit's sequential libraries as they are
leaves the registers behind the clock gates unclocked, because the gate's
falling arc carries a ``when`` condition that is false with ``scan_en`` at 1.
Sign-off and the hand-off sessions read copies without that condition, and the
chip top must do the same to time shift mode.

Scan
----

* Twelve chains: two in each segment instance (``scan_in[2S+1:2S]``), two in
  the tracker (``scan_in[9:8]``) and two of the top's own (``scan_in[11:10]``).
  The SRAMs are outside the chains.
* ``scan_en`` is held at 0 in functional mode and at 1 in shift. The clock
  gates take it as their test enable.

A1's chains in the final netlists of R26, traced by ``scripts/scan_chains.py``:

.. list-table::
   :header-rows: 1

   * - Chain (``scan_in``, ``scan_out`` bit)
     - Lies in
     - Flops
     - Inverted
   * - 0, 2, 4, 6
     - ``u_segment0`` to ``u_segment3``, the first chain of each
     - 5,418
     - no
   * - 1, 3, 5, 7
     - ``u_segment0`` to ``u_segment3``, the second chain of each
     - 5,419
     - yes
   * - 8
     - ``u_tracker``
     - 1,811
     - yes
   * - 9
     - ``u_tracker``
     - 1,812
     - no
   * - 10, 11
     - the top's own registers
     - 884 each
     - no

An inverted chain shifts out the complement of the bits shifted in, because
the kit's scan flop has only an inverted output.
The chains hold 48,739 flops in all.
At 100 MHz the longest chain loads in 5,419 cycles (54.2 us), and the next
load shifts the previous contents out.

Power
-----

* Supplies are ``VDD`` and ``VSS`` on the macro's M7 straps, which run
  north-south. The straps are 0.544 um wide, with a VDD and a VSS strap
  0.192 um apart every 10.8 um. We assume the chip's M8 straps cross them
  east-west, VDD and VSS alternating, each net at a pitch of no more than
  50 um, and that each crossing is a supply point. Sign-off feeds the macro
  only at these crossings, with the VDD straps 25 um above the macro's south
  edge and every 50 um from there, and each VSS strap 25 um above a VDD
  strap. The static drop inside the macro is held to 1.5% of the supply at
  each level (top and partition), so the two add to at most 3%.
* The IR analysis counts each of the 16 SRAMs at about 6.66 mW: the power of
  the SRAM model's Liberty at the workload's activity (about 3.16 mW) plus
  the 3.5 mW a bank of the specification.

The specification's limit of 3% per rail is taken up entirely by the two
levels of the macro, so none of it is left for the chip's own grid.
The drop from the chip's supply down to the M8 crossings must be budgeted by
the chip top on top of the macro's.
In R26 the worst drop inside A1 was 1.71% on VDD and 1.75% on VSS (the top
with a segment, ``make ir-share``), against 1.72 and 1.76% in the release
build R20 of A0 and B0, so the macro uses less than its share.

Revisions
---------

The block's revisions are A1 and B1, and B1 is A1 with edge smoothing in the
segments and the pilot-loss flag in the tracker (interface specification,
section B1 stepping). They have the outlines, pins, port budgets and register
maps of release 1.0's A0 and B0, which keep four faults at the ports that A1
and B1 mend and are not revisions of the block. A1's segments hold 10,837
scan flops and its tracker 3,623, so A1's chains are those of the table in
section Scan. A1's segment is A0's routed segment with a layout ECO, and B1's
is B0's with the same ECO; A1's tracker and top are laid out anew, and B1's
are B0's ECOs on them.

No clean build has yet signed off both revisions at every level: in R27, A1's
segment and tracker passed sign-off and A1's top failed one check (a port that
met a gate beside its buffer), which a later commit mends, and B1's top was not
built. The hand-offs of this layout (``make handoff-a1``, ``make handoff-b1``)
are not built yet. R26's B1, whose segment was B0's patch on A1's new segment,
had the chains below:

.. list-table::
   :header-rows: 1

   * - Chain (``scan_in``, ``scan_out`` bit)
     - Flops, A1
     - Flops, B1
     - Inverted, A1 / B1
   * - 0, 2, 4, 6
     - 5,418
     - 5,418
     - no / no
   * - 1, 3, 5, 7
     - 5,419
     - 5,423
     - yes / yes
   * - 8
     - 1,811
     - 1,816
     - yes / no
   * - 9
     - 1,812
     - 1,820
     - no / no
   * - 10, 11
     - 884
     - 884
     - no / no

B1 has A1's pins, port budgets and register map, and differs in three
register fields, which the interface specification's section B1 stepping
gives in full:

.. list-table::
   :header-rows: 1

   * - Target
     - Address
     - Field
     - Access, reset
     - A1
     - B1
   * - Segment (targets 1 to 5)
     - 0x00 ``CONTROL``
     - [1] ``symmetric_window``
     - RW, 0
     - Reads 0, and a write has no effect
     - 0 selects edge smoothing, 1 the symmetric window of A1
   * - Tracker (target 6)
     - 0x03 ``STATUS``
     - [0] ``pilot_loss``
     - RW1C, 0
     - Reads 0, and a write has no effect
     - Set when a symbol's weight sum is below 64 times ``LOSS_THRESHOLD``,
       cleared by a write of 1
   * - Tracker (target 6)
     - 0x07 ``LOSS_THRESHOLD``
     - [11:0] threshold
     - RW, 0
     - Free, reads 0, and a write has no effect
     - Pilot-loss threshold. Bits 31:12 read 0.

Firmware that serves both revisions should note the following:

* The revision can be read from any segment. A 1 written to ``CONTROL[1]``
  between packets reads back as 1 on B1 and as 0 on A1. The identification
  register of the top is the same in both.
* After reset a B1 segment smooths with edge smoothing, since
  ``symmetric_window`` resets to 0. Writing 1 gives A1's outputs for the same
  inputs and registers.
* After reset ``LOSS_THRESHOLD`` is 0, and no symbol sets the flag, so the
  tracker behaves as A1's until a threshold is written.
* Addresses 0x03 and 0x07 of the tracker are mapped in both revisions, so
  their replies have the unmapped flag clear. The top's config decoder is the
  same in both, and so is every latency.

B1's ECOs add flops to the scan chains, and the kit's scan flop has only an
inverted output, so an odd change in a chain's length also turns its polarity:
test patterns for A1 do not load a B1 part. B1's chains on the present layout
come with its hand-off.

Hand-off views
--------------

For each revision (A1, and B1 with the late changes) the chip top receives
the GDS, the LEF abstract, Liberty views at the slow, typical and fast
corners, the netlist, the SPEF of each corner and the constraints of both
modes, for the macro and for each partition.
``make handoff-a1`` and ``make handoff-b1`` build A1's and B1's hand-offs in
their own tree and copy them to ``build/handoff/A1`` and ``build/handoff/B1``.
``make handoff REVISION=A0`` or ``REVISION=B0`` builds release 1.0's.
Any input can be named on the command line (``HANDOFF_ODB_LEVEL``,
``HANDOFF_DEF_LEVEL``, ``HANDOFF_NETLIST_LEVEL``, ``HANDOFF_GDS_LEVEL`` and
``HANDOFF_VIEWS_PARTITION``).

Each level has a folder of its own, ``LEVEL/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Layout. The macro's holds the partitions' layouts.
   * - ``LEVEL.lef``
     - Abstract
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing view at SS, TT and FF, each written in a session of its own
   * - ``LEVEL.v``
     - Final netlist, without the physical-only cells (fill, tap, decap)
   * - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics of the final layout
   * - ``LEVEL.func_CORNER.sdc``, ``LEVEL.shift_CORNER.sdc``
     - Constraints of each mode at each corner, with port delays as numbers
   * - ``wismar_ce_pins.csv``
     - The macro's signal pins (``wismar_ce/`` only)

``files.txt`` lists every file with its size, and ``sdc_check.txt`` gives the
result of reading each constraint file in a plain OpenSTA session on the final
netlist.
Each corner's view was written in a session with only that corner's
libraries, because with several corners loaded every view takes the slow
corner's clock-to-output, which hides hold misses at the chip top.
The chip top reads each view at its own corner.

The kit's extraction rules hold one model, so the three SPEF files of a level
carry the same parasitics.

Figures that rest on the SRAMs' typical-only view are estimates, because the
SRAMs carry a 10% derate in place of corner views (in the constraints).
This covers every figure of the segment and the macro that involves the SRAMs'
timing, in the views too.
The SRAMs are abstracts without layout in this kit, so their cells in the GDS
are empty.
The macro's timing views and constraints read the partitions through their
own timing views, so they are estimates against flat timing of all the
netlists with their parasitics.
