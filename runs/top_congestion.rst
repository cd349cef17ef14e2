Congestion of the top's first global routes
===========================================

In run R13, on the flow of this commit, the top's first global routes
overflowed by 63,042 tracks on 13,755 gcell edges, 7,304 of them short of
tracks.
The router's own rerouting took this to 293 tracks on 273 edges before its
extra iterations, and these took it to 87, 23, 7, 3 and then 0.
The closing congestion report of the flow shows no overflow on any layer from
M2 to M7, so the final routes have none.
R9's top had started from 88,038 tracks on 14,475 edges (run record Clock
trees and routing of every level, section Top).
The figures below come from R13's global routing log and from the reports of
the scratch sessions described next.

Map
---

The router prints only the total of its very first routes and writes no map
of them.
We therefore mapped the overflow that is left when the router stops before
its extra iterations.
Global routing was repeated in a scratch session on R13's database after the
clock tree, with its SDC, both corners' libraries and the flow's routing
settings (M2 to M7, 25% adjustment on every layer), with no extra iteration,
congestion allowed and a congestion report per gcell.
It gave the same first-route figure and the same 293 tracks as the flow's
run, and a second session with the flow's 30 iterations wrote a report after
each iteration that still had overflow.
The picture is drawn from the first report with::

    python3 scripts/congestion_map.py REPORT runs/wismar_ce_congestion.png \
        --title "R13 top, global routes before the extra iterations"

.. image:: wismar_ce_congestion.png

The report gives each gcell's overflow summed over the layers of one
direction.
Every overflowing gcell was horizontal, and the router's layer table splits
the 293 tracks as 36 on M2, 216 on M4 and 41 on M6.
The split by region and layer together was not measured.

.. list-table:: Tracks over capacity by region, R13 (channels split at their middle)
   :header-rows: 1

   * - Region
     - Before the extra iterations
     - After 1
     - After 2
     - After 3
     - After 4
     - After 5
   * - South strip, under ``u_segment0``
     - 35
     - 9
     - 5
     - 1
     - 1
     - 0
   * - South strip, under ``u_segment1``
     - 92
     - 34
     - 5
     - 1
     - 0
     - 0
   * - South strip, under ``u_tracker``
     - 5
     - 3
     - 0
     - 0
     - 0
     - 0
   * - South strip, under ``u_segment2``
     - 20
     - 2
     - 0
     - 0
     - 0
     - 0
   * - South strip, under ``u_segment3``
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
   * - North strip, over ``u_segment0``
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
   * - North strip, over ``u_segment1``
     - 50
     - 8
     - 2
     - 0
     - 0
     - 0
   * - North strip, over ``u_tracker``
     - 32
     - 14
     - 7
     - 4
     - 2
     - 0
   * - North strip, over ``u_segment2``
     - 51
     - 15
     - 4
     - 1
     - 0
     - 0
   * - North strip, over ``u_segment3``
     - 4
     - 2
     - 0
     - 0
     - 0
     - 0
   * - Over the partitions and channels
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Total
     - 293
     - 87
     - 23
     - 7
     - 3
     - 0

.. list-table:: Tracks over capacity by layer, R13
   :header-rows: 1

   * - Layer
     - Before the extra iterations
     - Final
   * - M2 (horizontal)
     - 36
     - 0
   * - M4 (horizontal)
     - 216
     - 0
   * - M6 (horizontal)
     - 41
     - 0
   * - M3, M5, M7 (vertical)
     - 0
     - 0

Cause
-----

The segments block M1 to M6 and the tracker M1 to M5, and M7 runs
vertically, so every east-west wire of the top runs in the 22 um south strip,
the 12 um north strip or on M6 over the tracker (Wismar-CE plan, section
Floorplan).
This is why all of the overflow is on horizontal layers and none lies over a
partition or in the channels between them.

* South strip. The bus pins, about 460, stand on the south edge in the detector's
  order, each segment's tone input and matrix output side by side under it,
  so the input flops and output buffers of all four lanes fill the strip
  right above the pins.
  The config decoder and packet sequencer sit in the same strip beside lane 0
  (Wismar-CE design review, item R9), and their write data, address, read data and
  sequence signals run east along it to every segment and the tracker.
  The overflow is heaviest under ``u_segment0`` and ``u_segment1``, which
  these wires cross on their way east, and falls off east of the tracker.
  It peaks under ``u_segment1`` at x 178 to 185 um, just below the
  segment's south edge and beside lane 1's input stage.
  Of the 694 nets through the overflowing gcells of the south strip, 446
  belong to the config decoder and packet sequencer or reach the partitions'
  config and sequence pins.
  The rest are bus nets of the input stages and output buffers, a few
  other top nets, and nets that join only buffers.
* North strip. The pilot loop crosses the top twice: every segment's pilot
  correlations run to the tracker, and the tracker's start and step phasors
  run back to every segment.
  Both directions converge on the tracker's 22 um north edge, and the worst
  gcells lie at its east corner (x 303 um, y 283 to 289 um), which faces
  ``u_segment2`` and ``u_segment3``.
  Of the 846 nets through the overflowing gcells of the north strip, 668
  reach the top's pilot or phasor stages or the partitions' pilot and phasor
  pins, and the rest join only buffers.

The extra iterations cleared both strips without putting any overflow over
the partitions or in the channels, and the last to go was in the north strip
over the tracker.

Not checked
-----------

* The map of the very first routes, which the router does not write.
* The split of the overflow by region and layer together.
* Where the rerouted wires went, and the layer of the overflow after each
  extra iteration.
