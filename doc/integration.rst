Integration notes
=================

Wismar-CE is delivered as one hard macro, ``wismar_ce``, built from four
copies of the segment partition ``ce_segment`` and one ``ce_tracker``.
The chip top sees only ``wismar_ce``.
These notes give what the chip top must provide and what it receives.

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

Ports and budgets
-----------------

* The 460 bus pins sit on the south edge in the order ``tone_seg0``,
  ``matrix_seg0``, ``tone_seg1``, ``matrix_seg1`` and so on from west to east,
  each lane under its own segment. ``clk_bb``, ``rst_n``, ``scan_en``,
  ``scan_in[11:0]`` and ``scan_out[11:0]`` sit on the west edge.
* Input budget on ``tone_*``: 330 ps after the clock at the macro's registers.
  Output budget on ``matrix_*``: 400 ps, and the same input budget on
  ``matrix_segS_ready``. Port delays count from the mean clock arrival at the
  registers: the top's own at the top's sign-off, and all of the macro's,
  partitions included, in flat timing. The macro's own registers trail the
  mean of all of them by up to 19 ps (SS) and 10 ps (FF), and the layout
  meets hold and setup with either (run R12).
* Drivers and loads assumed at every port: ``BUFx4_ASAP7_75t_L`` and 10 fF.
* In shift mode every port has 3.0 ns on each side.

Scan
----

* Twelve chains: two in each segment instance (``scan_in[2S+1:2S]``), two in
  the tracker (``scan_in[9:8]``) and two of the top's own (``scan_in[11:10]``).
  The SRAMs are outside the chains.
* ``scan_en`` is held at 0 in functional mode and at 1 in shift. The clock
  gates take it as their test enable.

Power
-----

* Supplies are ``VDD`` and ``VSS`` on the macro's M7 straps, which run
  north-south. We assume the chip's M8 straps cross them east-west, VDD and
  VSS alternating, each net at a pitch of no more than 50 um, and that each
  crossing is a supply point. Sign-off feeds the macro only at these
  crossings, with the VDD straps 25 um above the macro's south edge and
  every 50 um from there, and each VSS strap 25 um above a VDD strap. The
  static drop inside the macro is held to 1.5% of the supply at each level
  (top and partition), so the two add to at most 3%.
* Each of the 16 SRAMs counts 3.5 mW.

Hand-off views
--------------

For each revision (A0 without the late changes, B0 with them) the chip top
receives the GDS, the LEF abstract, Liberty views at the slow, typical and
fast corners, the netlist, the SPEF of each corner and the constraints of
both modes. The flow in this repository runs through placement so far, so
none of these views is built yet. The partitions' LEF abstracts and Liberty
views from placement feed only the top's own placement.
Figures that rest on the SRAMs' typical-only view are estimates, because the
SRAMs carry a 10% derate in place of corner views.
