SRAM clock buffers at the banks (T3, R13)
=========================================

The segment's four banks leave the clock net before the tree is built and
join it afterwards at the nearest buffer of the tree's third level, so that
they are clocked ahead of the registers (run record Clock trees and routing of
every level, section SRAM clock).
In R9 that left 325 hold buffers in front of the banks' 552 inputs.
Trial run T3 moves the banks' clock buffer from the tap to the banks.
It was built with ``make route-ce_segment`` and ``make
build/pnr/ce_segment/final.gds`` on four threads, from R9's synthesized
netlist and the flow of commit 6dbf9d0 with the change below.
The placement came out identical to R9's, so every difference below comes
from the clock tree stage on.

Cause
-----

In R9 the banks on one tap shared a ``BUFx12f`` next to the tree buffer, and
its net ran about 100 um to two 25 fF clock pins on opposite sides of the
segment.
The repair after the tree times that wire with the placement estimate, which
gave it almost twice its extracted delay.
The clock path of the upper west bank at FF, after the tree and after
routing::

    placement estimate
      75.6    7.6   13.9  123.0 ^ sram_clock_buffer_1/Y (BUFx12f_ASAP7_75t_L)
            300.2  132.5  255.5 ^ u_bank_scheduler.gen_bank[1].u_bank.u_macro/clk (fakeram_256x128)
    extracted
      65.3    7.2   12.8  116.2 ^ sram_clock_buffer_1/Y (BUFx12f_ASAP7_75t_L)
            158.9   70.1  186.3 ^ u_bank_scheduler.gen_bank[1].u_bank.u_macro/clk (fakeram_256x128)

By the estimate the two upper banks were clocked 34 to 41 ps after the mean
register arrival at FF (every seventh register sampled), while extraction
puts them 16 to 19 ps ahead of it.
The repair therefore buffered their write data, address and enables against
the banks' 50 ps hold.

Counting the hold buffers
-------------------------

The final report of the flow (``6_sram_hold.txt``) walks back from each bank
input, other than the clock, through cells named ``hold*`` and stops at the
first other cell, counting each buffer once.
On R9's routed database it gives 325, the figure of the R9 record.
The walk misses buffers ahead of an inverter or gate, such as ``hold8179`` and
``hold8180`` between ``macro_word[101]`` and the inverter in front of
``wd_in[101]`` of bank 0.
The report now also counts the ``hold*`` cells in the whole fan-in of the
bank inputs up to the registers (``get_fanin -only_cells``).
That count is 1,801 for R9, and it is an upper bound, since a buffer in the
fan-in may also serve another endpoint.
Both counts are given below.

Fix
---

``sram_clock_attach.tcl`` still puts a buffer (now ``sram_clock_tap_N``)
next to the chosen tree buffer.
Its net now runs to one more buffer (``sram_clock_buffer_N``) beside each
bank's clock pin, placed just outside the bank on the pin side.
The legalizer takes it into the first row beyond the halo, 2.1 um from the
pin.
The long wire then carries two buffer inputs of 2.3 fF, and each clock pin is
on a wire of about 2 um.
The level (3) and the cell (``BUFx12f``) are unchanged, so the advance is
still set by the tree level from hold at FF.
The nearest tap is now measured from the clock pin rather than from the
bank's centre, and it is the same tree buffer as in R9 for every bank.
The tree buffers see the same load as before, and the registers' tree is
unchanged: before the repair, setup and hold at SS have the same WNS and TNS
as in R9.

The estimate and extraction of the same path now agree within 15 ps::

    placement estimate
      28.1    9.7   13.8  122.9 ^ sram_clock_tap_1/Y (BUFx12f_ASAP7_75t_L)
      25.5   19.7   47.1  170.0 ^ sram_clock_buffer_2/Y (BUFx12f_ASAP7_75t_L)
             16.0    3.1  173.1 ^ u_bank_scheduler.gen_bank[1].u_bank.u_macro/clk (fakeram_256x128)
    extracted
      20.2   10.1   12.7  116.3 ^ sram_clock_tap_1/Y (BUFx12f_ASAP7_75t_L)
      25.2   19.0   39.6  155.9 ^ sram_clock_buffer_2/Y (BUFx12f_ASAP7_75t_L)
             15.2    2.7  158.6 ^ u_bank_scheduler.gen_bank[1].u_bank.u_macro/clk (fakeram_256x128)

After the tree, hold at FF before the repair went from -57.1 ps (TNS
-14.17 ns) to -28.0 ps (TNS -5.06 ns), and the repair added 4,359 hold
buffers against 6,147, none of them in the fan-in of a bank input.

Results
-------

Setup is at SS and hold at FF unless stated.
"Flow" figures are the flow's own timer on its extraction (``6_final``), and
"sign-off" figures come from ``signoff run signoff/ce_segment.toml --only
slack,electrical``, which passed both groups.
Hold into the banks was read with the flow's timer on the routed database
with each extraction.
Advances come from ``tools/clock_tree_report.sh`` on the sign-off
extraction, as the mean register arrival less each bank's clock arrival.

.. list-table::
   :header-rows: 1

   * - Figure
     - R9
     - T3
   * - Hold buffers in front of the bank inputs
     - 325
     - 0
   * - Hold buffers in the fan-in of the bank inputs
     - 1,801
     - 0
   * - Hold buffers in all (after the tree, at global routing)
     - 7,290 (6,147, 1,143)
     - 5,492 (4,359, 1,133)
   * - Hold into the banks after routing, flow / sign-off extraction
     - +38.2 / +37.0 ps
     - +27.5 / +23.6 ps
   * - Setup WNS, flow / sign-off (TNS 0 in both runs)
     - +18.3 / +21.1 ps
     - +17.0 / +15.6 ps
   * - Hold WNS at FF, flow / sign-off
     - +8.5 / +8.2 ps
     - +9.3 / +9.2 ps
   * - Hold WNS at SS, flow / sign-off
     - +21.5 / +22.8 ps
     - +21.4 / +22.6 ps
   * - Setup into the banks / out of the banks (sign-off extraction)
     - +370.3 / +627.9 ps
     - +461.3 / +640.3 ps
   * - Hold out of the banks into the registers (sign-off extraction)
     - +112.9 ps
     - +113.8 ps
   * - Cells (no fill or taps) / cell area
     - 77,881 / 17,324 um2
     - 75,869 / 17,152 um2
   * - Mean register arrival SS / FF (skew)
     - 318.7 (20.0) / 195.6 (14.2) ps
     - 318.1 (18.6) / 194.9 (13.7) ps
   * - Bank advance at SS, banks 0 to 3
     - 94.3, 68.1, 102.5, 70.7 ps
     - 91.9, 84.9, 95.1, 85.6 ps
   * - Bank advance at FF, banks 0 to 3
     - 51.4, 16.4, 59.0, 18.8 ps
     - 56.1, 43.5, 59.1, 44.1 ps
   * - Router markers / global route overflow
     - 0 / 1 gcell edge, free tracks
     - 0 / 1 gcell edge, free tracks

The upper banks gain about 27 ps of advance at FF and the lower ones keep
theirs.
Hold into the banks is lower than in R9 because no buffer now delays their
inputs, and it is met at FF with the repair's 10 ps margin.
Setup into the banks rose by 91 ps, since their inputs no longer pass
through hold buffers.
The worst setup path at sign-off is now ``scan_in[1]`` into a scan input in
``u_sweep.u_pilot_fill`` (+15.6 ps), an input port path, and no longer
``phasor_step_q[17]`` (+21.1 ps in R9).
The flow's own setup WNS moved by 1.3 ps.

``make route-ce_segment`` took 6 minutes 27 seconds from placement, of which
the tree stage took 2 minutes.
The GDS took 28 seconds, and the two sign-off groups 13 minutes 30 seconds on
four jobs.
The tracker, built again with the changed scripts, gave a final DEF identical
to R9's.

R13
---

The clean build R13 carries the same change on the RTL of commit 86cee2b,
whose smoothing sweep and sequencer were rewritten after the freeze (plan,
section RTL freeze), so its netlist, placement and tree differ from T3's.
Its final report and the clock report on sign-off's extraction give:

.. list-table::
   :header-rows: 1

   * - Figure
     - R13
   * - Hold buffers in front of the bank inputs / in their fan-in
     - 70 / 432
   * - Bank advance at SS, banks 0 to 3 (ps)
     - 32.0, 34.6, 47.4, 36.3
   * - Bank advance at FF, banks 0 to 3 (ps)
     - 14.8, 20.0, 27.9, 21.7
   * - Mean register arrival SS / FF (skew), ps
     - 284.0 (23.6) / 174.3 (20.6)
   * - Setup at SS / hold at FF, whole sign-off
     - +27.8 / +8.1 ps

The tree of this netlist is 35 ps shorter at SS than R9's, and the tap level
(3) now gives the banks less advance, so 70 buffers stand in front of their
inputs, under the aim of 100 a segment. The advance is still set by the tap
level and was not tuned on R13.

Not checked
-----------

* The rest of the segment's sign-off (DRC, LVS, equivalence, gate-level
  simulation, power, IR drop and the clock checks) was not run on this
  layout.
* The partition views were not written again, so the top was neither laid out
  on this segment nor timed flat with it. The registers' mean arrival moved by
  less than 1 ps, and the banks' clock does not reach a port.
* The upper banks are still clocked 12 to 15 ps later than the lower ones at
  FF, because their tap is 40 to 50 um further from their pins. This was left
  as it is, since their inputs need no hold buffer.

In R15, after the segment's outline was fixed at 131.06 x 259.95 um, the
flow's count is 13 hold buffers in front of the 552 bank inputs (607 in their
fan-in), and the segment's sign-off passes hold at FF with +8.2 ps.
