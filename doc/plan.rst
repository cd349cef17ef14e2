Wismar-CE plan
==============

Wismar-CE estimates the 2x2 MIMO channel of a 320 MHz Wi-Fi 7 receiver, smooths
it across tones and corrects it every data symbol for the common phase and
timing slope measured on the pilots.
It runs on one clock, ``clk_bb``, at 1.12 GHz (892.8 ps) in ASAP7.
Four segment estimators (``ce_segment``), one per 80 MHz segment of 1,024
tones, share one pilot tracker (``ce_tracker``) under a thin top
(``wismar_ce``).
The ports, registers and the behaviour seen at them are in the Wismar-CE
interface specification.

Function
--------

Each segment receives one tone a cycle from both receive antennas, 12-bit
I/Q, from the MIMO detector.
Configuration words ride on lane 0 of the same bus and their replies return
on lane 0 of the matrix bus.

* The segment forms least-squares estimates from the LTF symbols (two or
  four), unmaps the two streams with the P table and accumulates them per tone
  in four 256x128 banks.
* While the last LTF symbol arrives it measures the difference energy between
  neighbouring tones and picks a smoothing length of 1, 3, 5 or 7 tones for
  the packet.
* A sweep then fills the pilot tones, smooths every tone and writes it back.
* At every pilot of a data symbol the segment correlates the received pilot
  with the smoothed channel and sends the result to the tracker.
* The tracker fits the common phase and the timing slope over all 64 pilots
  and returns start and step phasors, and every segment sends the smoothed
  matrices of all its tones rotated by them.

The top holds the pin flops, the output buffers, the config decoder, the
packet sequencer and the reset synchronizer.
A read reply waits in one reply register and is written into lane 0's output
buffer in a cycle in which segment 0 sends no beat.
At ``LANES`` = 1 rows come at most every other cycle, so a reply never holds
segment 0. At ``LANES`` = 2 a reply that has waited behind three beats holds
it for one cycle.

Sequence of a packet
~~~~~~~~~~~~~~~~~~~~

1. The LTF symbols accumulate in the banks. The last one also feeds the
   difference energy, and the length is chosen 10 cycles after its last
   tone.
2. The sweep reads and rewrites one tone a cycle and ends about 1,040 cycles
   after the last LTF tone. Pass 0 follows it at the output rate with
   identity phasors, its first tones taken straight from the sweep.
3. Every data symbol streams in, its 16 pilots a segment are correlated
   against smoothed words, and the tracker closes the loop. The new phasors
   load into all segments, and the pass of that symbol sends all 2,048 rows.
4. A loop that closes while the previous pass is stalled by ``ready`` waits
   in a one-deep holding register. A second one, or the next packet's LTF,
   cuts the running pass and sets the overrun flag. The cut removes the cut
   pass's parts from the segment's row stages at once, also while the lane is
   stopped, so that no part of a cut row joins the next pass. Rows of a pass
   that has been unpacked in full stay in the stages and leave when the lane
   moves, also across a packet start, and the next packet's pass 0 waits for
   them.
5. After the packet end each segment sends a status beat. A packet start that
   finds the old packet's beat still waiting for a stopped lane keeps it
   apart as an owed beat, with that packet's length code and overrun flag,
   and the unpack waits until it has left, so it goes out ahead of the new
   packet's first row. One owed beat is kept.

The interface specification gives the spacing rules, the overrun and reset
behaviour and the outcome wherever requests meet.

Segment numerics
----------------

These rules define every result of the segment bit for bit.
The reference model (model/) follows them literally and the RTL must match it.

Notation
~~~~~~~~

All values are two's complement integers.
``rnd(x, s)`` is ``(x + 2^(s-1)) >>> s``, which rounds half up, and
``rnd(x, 0) = x``.
``sat(x, w)`` clamps ``x`` to ``[-2^(w-1), 2^(w-1) - 1]``.
``wrap(x, w)`` keeps the low ``w`` bits of ``x`` as a signed value.
Complex values are pairs ``(i, q)``.
For a complex ``R = (a, b)`` and ``x = (x_i, x_q)``,
``R*x = (a*x_i - b*x_q, a*x_q + b*x_i)`` and ``conj(R) = (a, -b)``, computed
exactly before any rounding.
A rounding or saturation applies to the I and Q parts alike.

``H[k][r][s]`` is the bank entry of tone ``k``, receive antenna ``r`` and
stream ``s``.
A tone index outside 0 to 1023 stands for a null tone whose word is zero.

Tone classes
~~~~~~~~~~~~

Every tone ``k`` of a segment is in exactly one class.

* Null: ``k < GUARD_LOW``, or ``k > GUARD_HIGH``, or
  ``DC_LOW <= k <= DC_HIGH``.
* Pilot: not null, and ``k`` equals any of ``PILOT_POSITION_0`` to ``_15``.
* Used: all other tones.

The configuration must place every pilot at least two tones from a null tone
and at least four tones from the next pilot, with ``PILOT_POSITION_0`` to
``_15`` ascending.
Other placements give the results these rules compute, which are not useful
estimates, with one exception in A1 and B1: a pilot at tone 0 of a data
symbol that starts 16 cycles after the last pilot tone of the symbol before,
the least that the spacing rules allow (Tracker numerics, Waiting line).

Bank word
~~~~~~~~~

The 128-bit word of tone ``k`` (bank ``k mod 4``, address ``k div 4``) holds
``{H[1][1], H[1][0], H[0][1], H[0][0]}``, so ``H[0][0]`` is in bits 31:0.
Each entry is ``{Q[15:0], I[15:0]}`` with I in the low half.
An entry is 16 bits signed with two fractional bits, so it holds four times
the estimate in input LSBs.

Least-squares step and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input of antenna ``r`` is ``y[r] = (rx<r>_i, rx<r>_q)``, 12 bits signed.
A packet has ``N`` LTF symbols, 2 when ``CONTROL.ltf_four`` is 0 and 4 when it
is 1, numbered ``l = 0 .. N-1`` by ``sequence_symbol``.
``g[k]`` is -1 where bit ``k mod 32`` of ``TRAINING_SIGN_<k div 32>`` is set
and +1 otherwise.
The P table holds the first two rows of the 4x4 P matrix of the EHT-LTF.

.. list-table::
   :header-rows: 1

   * - Stream ``s``
     - ``l`` = 0
     - 1
     - 2
     - 3
   * - 0
     - +1
     - -1
     - +1
     - +1
   * - 1
     - +1
     - +1
     - -1
     - +1

For every tone ``k`` of LTF symbol ``l``, every ``r`` and every ``s``:

* ``term = g[k] * P[s][l] * y[r] * 2^(2 - log2 N)``, that is ``y[r]`` shifted
  left by 1 for ``N = 2`` and by 0 for ``N = 4``. The shift is the 1/N
  scaling, applied to every term before the add, so it is exact and the
  entries never exceed 8,192 in magnitude.
* ``H[k][r][s] = term`` for ``l = 0`` (the old word is not read), and
  ``H[k][r][s] + term`` for ``l > 0``.
* A null tone is written as zero in every LTF symbol.

No rounding or saturation occurs in this step.
Pilot tones are accumulated like used tones.
Because every LTF symbol sends the first row of P on them, their entries end
as ``H[r][0] + H[r][1]`` in column 0 and close to zero in column 1.
LTF symbols with ``l >= N`` in one packet are dropped.

Difference energy and length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While LTF symbol ``N-1`` is accumulated, two sums are formed from the final
words ``W[k]`` (the values written in that symbol).
``R1 = PSI_ROTATION_1`` (Q1.14, ``exp(-j*psi)``).

* For every used tone ``k``: ``e[k]`` is the sum of ``i^2 + q^2`` over the
  four entries of ``W[k]``, and ``E += e[k] >>> 8``.
* For every ``k`` where both ``k`` and ``k-1`` are used:

  - ``delta[r][0] = W[k][r][0] - W[k-1][r][0]``
  - ``delta[r][1] = W[k][r][1] - rnd(conj(R1) * W[k-1][r][1], 14)``
  - ``d[k]`` is the sum of ``i^2 + q^2`` over the four ``delta``, and
    ``D += d[k] >>> 8``.

``D`` and ``E`` start at zero in every packet.
``D`` is 36 bits unsigned and ``E`` 32 bits unsigned, which cannot overflow
(``delta`` is at most 17 bits signed, ``d[k]`` 34 bits unsigned and ``e[k]``
30 bits unsigned).
A pair that touches a null or pilot tone adds nothing, and neither does a
lone used tone to ``D``.

The length code is chosen by exact integer comparisons, first match wins.

.. list-table::
   :header-rows: 1

   * - Condition
     - Code
     - Taps ``L``
   * - ``65536 * D < THRESHOLD_7 * E``
     - 3
     - 7
   * - ``65536 * D < THRESHOLD_5 * E``
     - 2
     - 5
   * - ``65536 * D < THRESHOLD_3 * E``
     - 1
     - 3
   * - otherwise (also ``E = 0``)
     - 0
     - 1

The code goes to ``STATUS[5:4]`` and sets the half width ``h`` (0 to 3) of the
window for the packet.

Smoothing sweep
~~~~~~~~~~~~~~~

The sweep works on the words ``W[k]`` left by the last LTF symbol, in two
steps per tone.
Its inputs are always these raw words, never a result it has already written
back.

**Pilot fill.**
``A[k] = W[k]`` for used and null tones.
For a pilot tone, from the raw neighbours ``u = W[k-1]`` and ``v = W[k+1]``:

* column 0: ``A[k][r][0] = rnd(u[r][0] + v[r][0], 1)``
* column 1: ``A[k][r][1] = sat(rnd(conj(R1) * u[r][1] + R1 * v[r][1], 15), 16)``

With ``R1 = (a, b)`` the column 1 sum is
``(a*(u_i + v_i) - b*(v_q - u_q), a*(u_q + v_q) + b*(v_i - u_i))``, so the
pre-added form needs one complex multiply.

**Tap masks.**
For a non-null centre tone ``k``, ``left`` is the number of consecutive
non-null tones among ``k-1``, ``k-2``, ``k-3`` counted from ``k-1`` and
stopping at the first null, and ``right`` the same for ``k+1`` to ``k+3``.
Pilot tones count as non-null.
The base design uses ``e = min(h, left, right)`` on both sides: the left mask
bit ``ml[d]`` and the right mask bit ``mr[d]`` are 1 for ``d <= e``
(``d`` = 1 to 3).
The number of taps is ``n = 1 + ml[1] + ml[2] + ml[3] + mr[1] + mr[2] + mr[3]``,
so the base only gives 1, 3, 5 or 7.
The edge smoothing of B0 forms ``ml`` from ``min(h, left)`` and ``mr`` from
``min(h, right)`` instead, which gives 2, 4 and 6 as well (section B0
stepping).

**Window.**
``R_d = PSI_ROTATION_d`` for ``d`` = 1 to 3 (``exp(-j*d*psi)``).
The gated taps are ``u_d = ml[d] * A[k-d]`` and ``v_d = mr[d] * A[k+d]``.
Per receive antenna ``r``:

* column 0: ``S = A[k][r][0] + sum over d of (u_d[r][0] + v_d[r][0])``
* column 1: ``S = rnd(16384 * A[k][r][1] + sum over d of (conj(R_d) * u_d[r][1] + R_d * v_d[r][1]), 14)``

So the right tap at ``k+d`` is rotated by ``R_d`` and the left tap at ``k-d``
by ``conj(R_d)``, which removes the cyclic-shift ramp of stream 1 relative to
the centre.
Each pair again needs only one complex multiply after the pre-add.
``S`` is held in 21 bits signed, which cannot overflow for any register value.

**Normalization.**
``out[k][r][s] = sat(rnd(S * C[n], 15), 16)`` with ``C`` from this table
(16 bits unsigned, ``C[n] = round(32768 / n)``).

.. list-table::
   :header-rows: 1

   * - ``n``
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``C[n]``
     - 32768
     - 16384
     - 10923
     - 8192
     - 6554
     - 5461
     - 4681

The table is a constant, indexed by ``n`` (3 bits, entry 0 unused and zero).
The base reaches only 1, 3, 5 and 7, and the other entries are there for the
edge-smoothing change.
For a null tone ``out`` is zero.
The sweep writes ``out[k]`` back to the word of tone ``k``, and every later read
in the packet (passes and pilot correlation) sees these smoothed words.

Rotation passes
~~~~~~~~~~~~~~~

A pass sends every tone ``t`` = 0 to 1023 in order, and for each tone row 0 and
then row 1.
A row of antenna ``r`` carries ``H[t][r][0]`` as entry 0 and ``H[t][r][1]`` as
entry 1, so a pass has 2,048 rows.
Null tones are sent like the others, with zero entries.

The phasor is 20 bits signed per part, Q1.18.
The port values are ``start`` (16 bits signed, Q1.14, identity
``(16384, 0)``) and ``step`` (20 bits signed, Q1.18, identity
``(262144, 0)``).

* ``p(0) = start * 16``
* ``p(t+1) = wrap(rnd(p(t) * step, 18), 20)``
* every entry of tone ``t``: ``o = sat(rnd(H * p(t), 20), 12)``

The shift of 20 removes the 18 fractional bits of the phasor and the two of the
entry.
The step has as many fractional bits as the phasor because its error adds up
over 1,023 steps.
The recurrence cannot wrap while ``|start|`` and ``|step|`` are at most
1.0006, since ``|p(t)|`` then stays below 1.9.
It advances once a tone. At ``LANES = 2`` a tone lasts two cycles and the
loop through the multiplier has two. At ``LANES = 1`` a tone lasts four cycles
and the loop has three, because the final add of the product takes its own
register.
Each rotated entry is registered after its rounding and saturation, so the
rows of a data pass leave one cycle after the last partial sums.

Pass 0, which follows the sweep, uses ``start = (16384, 0)`` and
``step = (262144, 0)`` regardless of the phasor ports, so
``o = sat(rnd(H, 2), 12)``.
The pass of data symbol ``n`` (pass ``n + 1``) uses the start and step loaded
from the tracker after that symbol's pilots.
Its rows are the channel as that symbol was received: where the pilots show
the phase ``theta(k)`` against the smoothed ``H``, the row carries
``H * exp(+j*theta(k))``.
So the start phasor of segment ``S`` is ``exp(+j*(phase + slope*k0(S)))``
and the step is ``exp(+j*slope)``, with ``k0(S)`` the global index of the
segment's tone 0.

Pilot correlation
~~~~~~~~~~~~~~~~~

At the tone of ``PILOT_POSITION_m`` (``m`` = 0 to 15) of data symbol ``n``
(``sequence_symbol``), with ``H`` the smoothed, unrotated word of that tone:

* ``polarity`` is -1 where bit ``j = (n + POLARITY_OFFSET) mod 127`` of
  ``{POLARITY_3, .., POLARITY_0}`` is set (bit ``j mod 32`` of
  ``POLARITY_<j div 32>``), and +1 otherwise.
* ``pattern`` is -1 where bit ``(m + n) mod 8`` of ``PILOT_PATTERN`` is set, and
  +1 otherwise.
* ``x[r] = H[r][0] + H[r][1]`` (17 bits signed)
* ``c = polarity * pattern * sum over r of conj(x[r]) * y[r]`` (exact, at most
  30 bits signed)
* ``pilot_correlation = sat(rnd(c, 4), 24)`` for I and Q

One ``pilot_valid`` beat goes out for each ``m``, in the order of the pilot
tones' arrival, with ``pilot_tone = PILOT_POSITION_m``.
All 16 are sent, also for a position that lies on a null tone (then ``c = 0``).
Here ``n`` is the 8-bit ``sequence_symbol``, taken modulo 256.

Reset values
~~~~~~~~~~~~

``psi`` is pi/16 a tone, the ramp of a -400 ns cyclic shift at 78.125 kHz tone
spacing.
The thresholds are starting values near -21, -15 and -9 dB of ``D/E``.

.. list-table::
   :header-rows: 1

   * - Register
     - Reset
     - Value
   * - ``PSI_ROTATION_1``
     - 0xF384_3EC5
     - (16069, -3196), ``exp(-j*pi/16)``
   * - ``PSI_ROTATION_2``
     - 0xE782_3B21
     - (15137, -6270), ``exp(-j*pi/8)``
   * - ``PSI_ROTATION_3``
     - 0xDC72_3537
     - (13623, -9102), ``exp(-j*3*pi/16)``
   * - ``THRESHOLD_7``
     - 0x0000_0200
     - 512 / 65536
   * - ``THRESHOLD_5``
     - 0x0000_0800
     - 2048 / 65536
   * - ``THRESHOLD_3``
     - 0x0000_2000
     - 8192 / 65536

Multipliers and widths
~~~~~~~~~~~~~~~~~~~~~~

Every multiplier above is pipelined over two or three stages.
The three threshold products (16 by 32 bits) run while the sweep's first
read is in flight, and every other multiplier is at most 21 by 16 or 20 by 20
bits.

.. list-table::
   :header-rows: 1

   * - Step
     - Multipliers (real)
     - Operand widths
   * - Difference energy, column 1 rotation
     - 8
     - 16 x 16
   * - Difference and tone energy, squares
     - 16
     - 17 x 17 and 16 x 16
   * - Pilot fill, column 1 (row 0 and row 1 in consecutive shifts)
     - 4
     - 16 x 17
   * - Window, column 1 pairs
     - 24
     - 16 x 17
   * - Normalization
     - 8
     - 21 x 16
   * - Rotation lanes, per lane
     - 4
     - 16 x 20
   * - Phasor recurrence
     - 4
     - 20 x 20
   * - Pilot correlation
     - 8
     - 17 x 12

The difference energy and the sweep never run at the same time, so their
multipliers may be shared.

Tracker numerics
----------------

These rules define every result of the tracker bit for bit, with the notation
of the segment numerics.
The reference model (model/tracker.py) follows them literally and the RTL must
match it.
The one exception is a pilot at tone 0, which the placement rule of Tone
classes excludes (Waiting line).
All sums are exact, so the order in which pilots are handled changes no result.

Formats
~~~~~~~

A turn is one full circle (2*pi).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Unit
   * - Pilot angle ``z``
     - 20, wraps
     - 2^-20 turn
   * - Residual ``r``
     - 16 signed
     - 2^-16 turn
   * - Weight ``w``
     - 16 unsigned
     - CORDIC magnitude / 512
   * - Global tone ``k``
     - 12 signed
     - tone
   * - Phase, phase error, phase rate
     - 24, wrap
     - 2^-24 turn
   * - Slope, slope error, slope rate
     - 24 signed, saturate
     - 2^-27 turn a tone
   * - Gains
     - 16 unsigned
     - 2^-15
   * - Phasor angle ``u``
     - 27, wraps
     - 2^-27 turn
   * - Start phasors
     - 16 signed
     - Q1.14, identity ``(16384, 0)``
   * - Step phasor
     - 20 signed
     - Q1.18, identity ``(262144, 0)``

The slope range is +-1/16 turn a tone, which is a timing offset of +-800 ns at
78.125 kHz tone spacing.

Pilot queue
~~~~~~~~~~~

The pilot of segment ``S`` with ``pilot_tone`` ``t`` has the global tone index
``k = 1024*S + t - 2048``, so ``k[11:10]`` is ``S`` with bit 1 inverted.
Each segment has one input slot.
Every cycle the lowest pending slot goes to the vectoring CORDIC, so four
pilots that arrive together leave in four cycles.
A segment must send its pilots at least four cycles apart, so pilot positions
must be at least four tones apart, otherwise a pending pilot is overwritten.

The 64th pilot since the last data symbol or packet start closes the symbol
and starts the solve.
A ``sequence_valid`` beat of kind 1 (data symbol start) clears the pilot count,
so a symbol that lost pilots leaves no trace in the next, and its sums restart
with the next pilot.
A beat of kind 0 with symbol 0 (the first LTF symbol, packet start) also
clears phase, slope and both rates, and drops every pilot and solve in flight.
Other beats, packet end included, change nothing, so the last symbol's pilots
are never cut off.
Phasor outputs are not touched, because pass 0 uses identity phasors of its
own.

The solve of a symbol is not always done when the next symbol's first pilots
arrive.
The next data symbol may start 16 cycles after the last pilot tone (Wismar-CE
interface, Symbol spacing), and its first pilots can then leave the vectoring
CORDIC up to 11 cycles before the loop filter has taken the closed symbol.
They wait in the waiting line (below), so that their residuals use the new
prediction.

Vectoring CORDIC
~~~~~~~~~~~~~~~~

For the correlation ``(c_i, c_q)``:

* Fold: ``(x, y, z) = (-c_i, -c_q, 2^19)`` when ``c_i < 0``, else
  ``(c_i, c_q, 0)``.
* Iterations ``i = 0 .. 14``: when ``y >= 0``,
  ``(x, y, z) = (x + (y >>> i), y - (x >>> i), z + A[i])``, else
  ``(x - (y >>> i), y + (x >>> i), z - A[i])``, with ``z`` kept to 20 bits.
* ``A[i] = round(atan(2^-i) / (2*pi) * 2^20)``: 131072, 77376, 40884, 20753,
  10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10.
* Weight ``w = x >>> 9``.

``x`` stays below 19,535,985, so it needs 26 bits signed.
After iteration 0 ``|y|`` is at most 2^23, and after iteration ``i >= 1`` at
most ``x_max * 2^-i + i``, so the RTL keeps ``y`` in ``26 - i`` bits.
The weight is not compensated for the CORDIC gain (1.6468), because a common
factor on every weight cancels in the fit.
It is below 38,157, and a pilot with ``|c|`` below about 311 gets weight 0.
The angle is within 3.8 LSB (2^-16 turn) of the true angle for ``|c|`` of 2^14
or more.
We evaluated every ``c`` with ``|c|`` from 2^14 to 2^16, where the largest
error is 3.76 LSB (at ``c = (12682, 11888)``), and above 2^16 a bound on the
truncation errors keeps it below 2.7 LSB.

Residual
~~~~~~~~

With ``phase`` and ``slope`` the prediction for the current symbol:

* ``p = ((phase << 3) + slope*k) mod 2^27``
* ``p20 = ((p + 64) >>> 7) mod 2^20``
* ``r = wrap(((z - p20) mod 2^20 + 8) >>> 4, 16)``

``r`` wraps at half a turn.
The RTL forms ``r`` in one sum, as bits 26:11 of
``((z << 7) - (phase << 3) - slope*k + 1087) mod 2^27``.
The constant is 1024 + 127 - 64.
The 1024 is the 8 of ``r`` at this scale, and the 127 turns the floor of
``p20`` into the floor of the whole sum.
The 64 that ``p20`` adds before its floor is subtracted, because ``p20``
itself is subtracted.
The two forms agree on two million random ``z``, ``phase``, ``slope`` and
``k``.

The prediction is zero at a packet start, so the fit of the first data symbol
holds only while its received phase (common phase plus slope times ``k``) lies
within half a turn of zero at every pilot, and the fit of a later symbol only
while that phase lies within half a turn of the prediction.

Weighted sums
~~~~~~~~~~~~~

Over the 64 pilots of a symbol:

.. list-table::
   :header-rows: 1

   * - Sum
     - Terms
     - Width
   * - ``S0``
     - ``w``
     - 22 unsigned
   * - ``S1``
     - ``w*k``
     - 34 signed
   * - ``S2``
     - ``(w*k)*k``
     - 44 unsigned
   * - ``S3``
     - ``w*r``
     - 38 signed
   * - ``S4``
     - ``(w*r)*k``
     - 49 signed

``S0`` is kept in ``WEIGHT_SUM`` when the symbol closes.

Solve
~~~~~

The fit is ``r = phase_error + slope_error*k`` in the weighted least-squares
sense.
The sums are first scaled by the bit length ``e`` of ``S0`` (0 to 22, 0 when
``S0 = 0``), which takes ``k`` as a fraction of 2048 and the weights as a
fraction of their sum:

* ``a0 = (S0 << 16) >>> e`` (16 unsigned)
* ``a1 = (S1 << 5) >>> e`` (17 signed)
* ``a2 = S2 >>> (e + 6)`` (16 unsigned)
* ``b0 = (S3 << 2) >>> e`` (18 signed)
* ``b1 = S4 >>> (e + 9)`` (18 signed)

Then, exactly:

* ``D = a0*a2 - a1*a1`` (34 signed, below 2^32)
* ``Np = (a2*b0 - a1*b1) >>> 10`` and ``Ns = (a0*b1 - a1*b0) >>> 10``
  (26 signed)

When ``D < 2^22`` the fit is skipped and both errors are 0.
This happens when the weights sit on too narrow a band, for example one
pilot, or none above weight 0.

Otherwise the reciprocal of ``D`` takes one normalizing shift, a seed table and
one Newton step:

* ``L = 31 - msb(D)`` (0 to 9), ``d = (D << L) >>> 15`` (17 bits, top bit set)
* ``y0 = SEED[d[15:10]]`` with ``SEED[j] = round(2^16 / (129 + 2*j))``, 508 down
  to 257, the reciprocal of the middle of the interval in Q1.8
* ``t = (d*y0) >>> 8``, ``c = (2^18 - 1) - t``, ``y1 = (y0*c) >>> 8`` (Q1.17)

``c`` is ``2 - t`` less one LSB, so the Newton step needs only inverters.
The seed is good to about 2^-7 near ``d = 1/2`` and ``y1`` to about 2^-13.5
of relative error, so a solved error is off by less than 0.01% of itself.

* ``phase_error = sat(rnd(Np*y1, 17 - L), 24)``
* ``slope_error = sat(rnd(Ns*y1, 25 - L), 24)``

Phasors
~~~~~~~

The pass of the symbol uses the prediction plus the errors:

* ``P = wrap(phase + phase_error, 24)``, ``Q = sat(slope + slope_error, 24)``
* start of segment ``S``: angle ``u = ((P << 3) + (S - 2)*(Q << 10)) mod 2^27``
* step: angle ``u = Q mod 2^27``

The angles are in 2^-27 turn, so ``Q << 10`` is the slope over 1024 tones and
the step takes the slope without rounding.
Both angles are positive, because the rows of a pass must carry
``H*exp(+j*theta)``.
The pilot correlation shows the drift ``theta`` of the received symbol with
the same sign, the residual is the pilot angle less the prediction, and the
loop filter adds the errors to the prediction, so all signs agree.

Each angle goes through the rotation CORDIC.
A table of 64 start vectors replaces its first five iterations, and one
small-angle product replaces the last eight:

* ``v = (u + 2^20) mod 2^27``, entry ``n = v[26:21]`` (the angle rounded to
  1/64 turn) and remaining angle ``z = v[20:0] - 2^20``.
* ``(x, y) = T[n]`` with ``T[n] = (round(G*cos(2*pi*n/64)),
  round(G*sin(2*pi*n/64)))`` in 23 bits signed, ``G = 2^21 / K`` and
  ``K = 1.000651`` the gain of iterations 5 to 11 (``T[0] = (2095788, 0)``).
* Iterations ``i = 5 .. 11``: when ``z >= 0``,
  ``(x, y, z) = (x - rnd(y, i), y + rnd(x, i), z - B[i])``, else
  ``(x + rnd(y, i), y - rnd(x, i), z + B[i])``.
* Directions ``i = 12 .. 19``: ``d[i] = +1`` when ``z >= 0``, else -1, and
  ``z = z - d[i]*B[i]``.
* ``m = sum of d[i] * 2^(19 - i)`` (odd, -255 to 255), then
  ``x' = x - rnd(y*m, 19)`` and ``y' = y + rnd(x*m, 19)``.
* ``B[i] = round(atan(2^-i) / (2*pi) * 2^27)``: 667327, 333745, 166883,
  83443, 41721, 20861, 10430, 5215, 2608, 1304, 652, 326, 163, 81, 41.
* Start phasor ``(rnd(x', 7), rnd(y', 7))`` in Q1.14, step phasor
  ``(rnd(x', 3), rnd(y', 3))`` in Q1.18.

``|z|`` starts within 2^20 (1/128 turn) and after step ``i`` stays within
``B[i] + 1``, so the RTL keeps it in ``26 - i`` bits.
``x`` and ``y`` carry 21 fractional bits and stay within 23 bits signed.
After iteration 11 the remaining angle is below 5e-4 rad, so the product by
``1 + j*m*2^-19`` differs from a true rotation by ``m*2^-19`` rad by less
than 0.3 LSB of ``x`` and ``y`` before its rounding.
Rounding each shift, instead of truncating it, removes the drift of the
truncated CORDIC near angle 0, so angle 0 gives exactly ``(16384, 0)`` and
``(262144, 0)``.
Over 400,000 random sets of ``P`` and ``Q`` a start phasor was within
0.74 LSB of ``16384*exp(j*2*pi*u/2^27)`` and the step within 1.42 LSB of
``2^18*exp(j*2*pi*u/2^27)``.
A step error of 1.42 LSB turns the phase by at most 0.006 rad over the 1,023
steps of a segment, against 0.031 rad with a Q1.14 step.
The phasor ports hold the identities from reset until the first solve.

Loop filter
~~~~~~~~~~~

After the totals ``P`` and ``Q`` are taken, with ``g(G, x) = rnd(G*x, 15)``:

* ``phase_rate = wrap(phase_rate + g(GAIN_INTEGRAL, phase_error), 24)``
* ``slope_rate = sat(slope_rate + g(GAIN_INTEGRAL, slope_error), 24)``
* ``phase = wrap(phase + g(GAIN_PROPORTIONAL, phase_error) + phase_rate, 24)``
* ``slope = sat(slope + g(GAIN_PROPORTIONAL, slope_error) + slope_rate, 24)``

The new rates are used.
A skipped fit runs the filter with zero errors, so the rates still advance the
prediction.
For a constant rate the error obeys
``z^2 - (2 - Kp - Ki)*z + (1 - Kp) = 0``.
The reset gains ``Kp = 0.75`` and ``Ki = 0.125`` put its roots at 0.82 and
0.31.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Reset
     - Contents
   * - ``GAIN_PROPORTIONAL``
     - 0x0000_6000
     - 0.75
   * - ``GAIN_INTEGRAL``
     - 0x0000_1000
     - 0.125
   * - ``WEIGHT_SUM``
     - 0
     - [21:0] ``S0`` of the last closed symbol
   * - ``PHASE``
     - 0
     - [23:0] ``phase``
   * - ``SLOPE``
     - 0
     - [23:0] ``slope``

The access is registered at the port, and the read data and
``config_read_valid`` follow one cycle later, two cycles after
``config_valid``.
A write takes effect in the cycle after the access register.
``CONTROL``, ``STATUS`` and address 0x07 read 0.
``WEIGHT_SUM`` keeps its value across packets and is cleared only by reset.

Pipeline
~~~~~~~~

Every multiplier is split into two half products in one stage and their sum in
the next.
The small-angle product of the rotation CORDIC is the exception.
Its multiplier ``m`` has eight signed digits, so ``x*2^19 - y*m`` is one
carry-save sum of nine shifted terms, about as deep as the two iterations of
the other stages, and it takes one stage.
The product ``slope*k`` of the residual is the other exception.
Its two half products are summed in the residual stage together with the
angle and the phase, so ``slope`` is taken one cycle before the residual and
``phase`` in the residual's own cycle.
Accumulators wider than 24 bits add their low 24 bits in one stage and the
high part with the registered carry in the next.
The solve handles one symbol at a time, so two multipliers of 26 by 20 bits
serve its ten products one step after another and then the four products of
the loop filter.
The two tables are written into the RTL by model/tracker_tables.py, which
first checks them against their formulas.

The count runs from the cycle in which the last pilot of a symbol sits in its
input slot to the cycle in which ``phasor_valid`` is asserted, with the four
segments' last pilots arriving together.
From the tracker's pins it is one cycle more.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Queue, three pilots ahead
     - 3
   * - Vectoring CORDIC (fold, then two iterations a stage)
     - 9
   * - Residual and weight
     - 1
   * - ``w*k``, ``w*r``, then ``*k``
     - 4
   * - Accumulate, low then high
     - 2
   * - Scale sums
     - 1
   * - Products of ``D``, then ``D``
     - 3
   * - Normalize ``D``, seed
     - 2
   * - Newton step, two products
     - 4
   * - Errors, product then round and saturate
     - 3
   * - Totals
     - 1
   * - Five angles and table entries, one a cycle
     - 5
   * - Table and iteration 5, then two iterations a stage
     - 4
   * - Directions of iterations 12 to 19
     - 1
   * - Small-angle product
     - 1
   * - Round into the phasor ports
     - 1
   * - Total
     - 45

The loop filter updates the prediction three cycles after the errors, while
the phasors are still being formed from the old prediction.

Waiting line
~~~~~~~~~~~~

Cycles here count from the cycle in which the closing pilot of a symbol leaves
the queue.
That pilot is in CORDIC stage 7 in cycle 8, the sums are complete in cycle 16,
and the loop filter loads the new phase and slope at the end of cycle 32.
The placement rule of Tone classes keeps every pilot two tones from a null
tone, and tone -1 counts as one (Notation), so the earliest pilot is at tone 1.
The next symbol's tone 1 reaches the pins 17 cycles after the last pilot tone
at the earliest, and the closing pilot waited three cycles behind the other
three last pilots, the longest wait in the queue.
The next symbol's first pilot then leaves the queue in cycle 14 and is in
stage 7 in cycle 22, 11 cycles before the new ``slope`` is loaded.

* A pilot waits when it is in stage 7 while a closing pilot has passed stage 7
  and the loop filter has not yet loaded. It also waits when the pilot ahead
  of it waits, or when any place of the line but the last holds a pilot.
* A waiting pilot goes from the CORDIC into a line of 11 places and enters the
  residual stage from the last place, 11 cycles later than it would have. Its
  tone reaches the slope half products from two places before the end, and
  they take ``slope`` one place before the end.
* Pilots behind a waiting one follow it until the line is empty, so the first
  and last pilots of a symbol keep their places in the sums.

A pilot waits only if the last pilot of the symbol before is at tone 998 or
later and the waiting pilot is at tone 11 or earlier, because the next symbol
starts at least 16 cycles after the last pilot tone and after tone 1023.
The pilot positions are the same in every symbol of a packet, so the closing
pilot of a symbol with waiting pilots is again at tone 998 or later, at least
984 cycles behind the first of them, and the line is empty long before it
arrives.
The closing pilot therefore never waits under the spacing rules, and the pilot
loop keeps the count of Budgets, Latency.
The line has no margin, so a cycle more in the solve or the loop filter needs
a longer line.
A packet start clears the wait flags and the valid bits of the line, as it
drops every other pilot and solve in flight, so no pilot of the new packet
waits for a load that will not come.

A pilot at tone 0 breaks the placement rule, and the line does not cover it.
When the next symbol starts exactly 16 cycles after the last pilot tone, the
first tone-0 pilot to leave the queue can do so in cycle 13 and reach stage 7
in cycle 21. Its residual then takes the old ``slope`` and the new ``phase``,
so the fit of its symbol and every prediction after it differ from these
rules.
On a null tone (``GUARD_LOW`` above 0) its weight is 0 and no sum changes.
A twelfth place would cover tone 0 with 51 more flops at the widths below,
and we keep 11 places because the rule excludes that placement.

The line holds the angle, the weight and the first and last flags (38 bits)
in every place, and the tone in the first 9 places.
Each place holds the complement of the place before, because the flops have
an inverted output only, so the line needs no inverters.
The valid bits of the places run on the free-running clock.
One clock gate serves the data of every place, enabled while a pilot enters
the line or any place but the last holds one.
A pilot in the last place enters the residual stage in that cycle, so the
gate may close under it, and its valid bit clears at the next edge.

The registers of the residual path in the synthesized netlist are:

.. list-table::
   :header-rows: 1

   * - Registers
     - A0
     - A1
   * - Line data, 11 places of 38 bits
     - 0
     - 418
   * - Line tone, 9 places of 12 bits
     - 0
     - 108
   * - Valid bits of the line
     - 0
     - 11
   * - Wait flags (closed symbol pending, pilot waiting)
     - 0
     - 2
   * - Tone at the slope half products and at the residual stage
     - 0
     - 24
   * - Slope half products (A0 also holds their sum)
     - 69
     - 45
   * - Predicted phase
     - 20
     - 0
   * - Total
     - 89
     - 608

The low half product has 27 bits, and synthesis removes its three lowest,
which reach no bit of the residual.
A1's tracker thus has 519 flops more than A0's.

Multipliers
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Multipliers
     - Operand widths
   * - Predicted phase (half products, summed in the residual stage)
     - 1
     - 24 x 12
   * - Weighted terms
     - 4
     - 17 x 12, 17 x 16, 28 x 12, 32 x 12
   * - Solve and loop filter, shared
     - 2
     - 26 x 20
   * - Rotation CORDIC, small-angle product
     - 2
     - 23 x 9

Budgets
-------

Latency
~~~~~~~

The last LTF tone in to the first corrected row out may take 24 cycles.
The table counts the longest case, in which GUARD_HIGH is 1023 and the last
tone of the symbol is also the last tone that adds to the sums.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Top input flop, segment input flop
     - 2
   * - Sequencer, sign, P table and accumulate of the last tone (its read fetched ahead)
     - 4
   * - Squares of the last tone through the shared multipliers
     - 2
   * - Sweep start and first bank read, while three threshold products and compares choose the length
     - 4
   * - Smoothing window
     - 5
   * - Segment entry and output registers (pass 0 needs no rotation), entry 0 of the row waiting for entry 1
     - 3
   * - Top output buffer
     - 1
   * - Total
     - 21

The margin is 3 cycles.
At ``LANES`` = 1 one rotation lane unpacks one entry of a row a cycle, and
entry 0 waits a cycle for entry 1 before the row enters the output register.
At ``LANES`` = 2 both entries unpack together, the step takes 2 cycles and the
total is 20, which is counted from the RTL and not simulated.
Each sum takes a tone's terms and the running sum shifted left by eight bits
in one carry-save tree, so neither needs a split accumulator stage.
The tone energy is final two stages ahead of the difference energy, so the
threshold products start while the difference sum is still being formed, and
the compares meet the final difference in the cycle the products return.
The sweep issues its first read in the cycle the threshold products start, so
the length is chosen in the cycle tone 0 reaches the window masks.
Tone 0 therefore needs no candidates, also after the edge-smoothing change,
which makes its window depend on the length.
With GUARD_HIGH at 1018, as in the test configuration, the sums are due
before the last accumulation ends, and the sweep starts one cycle earlier
(20 cycles).
The testbench requires exactly 21 cycles in case ``limits``, whose segments
use the whole band, and measures 20 in case ``workload``.

The pilot loop, from the last pilot of a symbol at the pins to new phasors
active in all segments, may take 74 cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Top and segment input flops
     - 2
   * - Correlation (the pilot's word read ahead), output flop
     - 5
   * - Segment to tracker, one top stage at most, tracker input slot
     - 2
   * - Four correlations taken one at a time
     - 3
   * - Vectoring CORDIC
     - 9
   * - Residual, weight and weighted sums (two multipliers in a row for wkr)
     - 7
   * - Solve with reciprocal
     - 13
   * - Five phasors through the rotation CORDIC
     - 13
   * - Tracker to segments, one top stage at most, load
     - 3
   * - Total
     - 57

The margin is 17 cycles, and the loop filter runs afterwards, off this path.
The five tracker rows (45 cycles) are the stages of its pipeline in the
tracker numerics, with three pilots ahead in the queue.
In the tracker's RTL simulation the last pilot takes 43 to 46 cycles from the
tracker's pins to ``phasor_valid``, the input slot included.

Sizes and margins
~~~~~~~~~~~~~~~~~

* Tones. A segment holds 1,024 tones of 128 bits, so four banks of 256 words.
  Tone ``k`` lives in bank ``k mod 4`` at address ``k div 4``, so consecutive
  tones never hit one bank.
* Bank load. LTF accumulation and the sweep each use a bank for one read and
  one write in four cycles. A pass at ``LANES`` = 2 reads each bank once in
  eight cycles, and pilot reads add 16 a symbol. The worst case, sweep plus
  pass 0, occupies five cycles in eight, so a waiting output read is always
  served in the next cycle. The write of a read-modify-write (LTF or sweep)
  and the read that runs ahead of it must never need one bank in the same
  cycle, also across idle cycles, for example by keeping them a number of
  tones apart that is not a multiple of four.
* Output rate. A pass takes 2,048 cycles (1.83 us) at ``LANES`` = 2 and
  4,096 (3.66 us) at ``LANES`` = 1. A symbol of 13.6 us with its guard
  interval is 15,232 cycles, so either fits with a large margin. The
  testbench compresses the spacing to the minimum that the interface
  specification allows for the built ``LANES`` (4,300 cycles at ``LANES`` = 1,
  2,200 at ``LANES`` = 2).
* Input rate. ``clk_bb`` is 3.5 times the 320 MHz sample rate, so the 4,096
  tones of a symbol arrive over four lanes in 1,024 of the 15,232 cycles.
* Pins. A lane has 52 tone pins and 63 matrix pins, so the south edge holds
  460. ``clk_bb``, ``rst_n``, ``scan_en`` and 24 scan pins (27 in all) sit on
  the west edge.
* Timing. 892.8 ps less 27 ps setup uncertainty and 5% OCV leaves about
  820 ps of logic and wire a cycle at SS. Every multiplier is pipelined over
  two or three stages. The segment's are at most 21 by 16 or 20 by 20 bits
  and the tracker's largest are 26 by 20, 32 by 12, 28 by 12 and 24 by 12
  bits. The one exception is the small-angle product of the tracker's
  rotation CORDIC (23 by 9 bits), a single carry-save sum that takes one
  stage, as the tracker numerics explain. Every accumulator over 24 bits is
  split, except the difference-energy and tone-energy sums, which are added
  in one stage each to keep the LTF latency. After routing (run R9) their
  registers keep 26.6 ps (tone energy) and 34.3 ps (difference energy) of
  setup at SS, so they stay whole (R20 of the design review).
  No path needs a multicycle exception. The phasor recurrence is a
  two-cycle loop at ``LANES`` = 2 and a three-cycle loop at ``LANES`` = 1.
* Partition ports. Every partition port is registered within a few cells of
  its pin. The partition owns 30% of the period on each side (268 ps), so the
  top keeps 70% between its own flop and a partition, and 40% (357 ps)
  between two partitions.
* Cells. The first estimate was 25,000 cells a segment, 19,000 for the
  tracker and 10,000 for the top. Synthesis gives 66,569 cells a segment at
  ``LANES`` = 1 (run S3; 69,499 at ``LANES`` = 2 in a synthesis of the same
  RTL beside it), 21,681 for the tracker and 4,049 for the top's own logic. The segment's estimate left out the
  about 40 multipliers that its numerics need (about 35,000 cells), and the
  top needs fewer registers than estimated. ``LANES`` = 1 comes nearest the
  segment estimate and is the built value. The planned sizes are therefore
  about 67,000 cells a segment, 22,000 for the tracker and 4,000 for the top,
  about 294,000 in all with four segments, against the first 129,000. Each
  segment's 552 SRAM inputs got 70 hold buffers after the clock tree in
  run R13 (325 in R9), which these counts do not include.
* Vt. At most 32% SLVT cells. Synthesis maps to LVT first, flops and clock
  buffers included, and uses SLVT only on critical paths.
* SRAMs. The macros have a typical view only, so their timing carries a 10%
  derate (clock to output 218 ps becomes 240 ps, setup and hold 50 ps become
  55 ps), and every figure through them is an estimate.

Floorplan
---------

The die is a 2:1 rectangle, long side south. The first plan gave about
484 x 242 um from the first cell estimates. The outlines below are set from
synthesis (run S3), and the figures are those of the layouts since run R14.

* Segment. A fakeram_256x128 macro is 16.72 x 84 um (1,404 um2), so four take
  5,618 um2. The first synthesis gave 66,569 cells of about 10,000 um2 at
  ``LANES`` = 1. At 46% utilization of standard cells and macros, and an aspect
  ratio of two, the die came to 131.06 x 259.95 um (34,068 um2, run R9) with a
  1.08 um margin to the core. That outline is now fixed in the flow, because
  the top's row, channels and feed points are set on it. The RTL change after
  the freeze fills 46.13% of its core.
* Tracker. It takes the segment's height, so that the row has one height, and
  its width from 58% utilization: 22.25 x 259.95 um. A1 keeps this outline
  at about 61% (section A1 and B1).
* Row. The four segments stand from west to east, each above its own 115 bus
  pins, with the tracker between segment 1 and segment 2 over the full
  height. The die is twice as wide as it is high, and its height is the row's
  plus the two strips, so it measures 588.06 x 294.03 um (172,907 um2). The
  channels are then 6.70 to 7.18 um (at most 12 um).
* Strips. A south strip of about 22 um holds the top's input flops and output
  buffers right above the pins, and the config decoder, sequencer and reset
  synchronizer beside lane 0. A north strip of about 12 um carries the wires
  between the segments and the tracker, because the top cannot route across a
  segment below M7, and M7 runs vertically.
* Inside a segment the banks stand in two columns of two (168 um of the
  260 um height, against the north edge), banks 0 and 1 at the west edge mirrored so their pins face
  east, banks 2 and 3 at the east edge facing west. The accumulator, window
  and correlator fill the central column between the pin edges. Input
  registers, rotation lanes and output stage sit south of the macros next to
  the bus pins on the south edge. Pilot and phasor pins are on the north edge.
* The tracker has its pilot and phasor pins on its north edge and its config,
  clock, reset and scan pins on its south edge.

Clock and scan
--------------

* ``clk_bb`` enters on the west edge. The top's trunk of ``BUFx16f`` runs
  east along the south strip to the tracker's pin in the middle of the die
  and forks there, to a node midway between the two western segments' pins,
  to one midway between the eastern two, and to the tracker, so that every
  partition's tap is eight stages from the port. Each tap's net carries the
  partition's clock pin and the top's sinks nearest to it (the north strip on
  the tracker's tap), and the tree below it balances those registers against
  the partition's insertion from its timing view with the partitions' own
  LVT buffers, so the two share the path down to the tap. Every partition's
  clock pin is at the middle of its south edge.
* The input stages' clock gates hang on a chain of nine ``BUFx4`` from the
  net ahead of their tap, which clocks the tone bus registers 11 to 26 ps
  ahead of the top's other registers at SS (within the 44.6 ps that port
  registers may stand from the mean). Hold at the tone bus pins is timed
  from a reference register at the mean arrival with the full derates on
  both clock paths, so every ps of lead is a ps of hold there. In run R13 the
  top holds 1,136 hold cells, against 5,177 in R12.
* Inside a segment the SRAM clock pins leave the clock net before the tree
  is built. Afterwards the banks are clocked from the nearest buffer of the
  tree's third level, through a tap buffer next to it and a ``BUFx12f`` of
  their own beside each bank's clock pin. In run R13 this clocks them 32 to
  47 ps ahead of the mean register arrival at SS and 15 to 28 ps at FF. The
  advance takes setup time from the address and write paths, which start at
  registers, and gives it to the registered read path. Hold into the banks
  is met at FF after routing with 70 hold buffers in front of their 552
  inputs (325 in R9, where the placement estimate saw the long wire to two
  bank pins as slow).
* Clock gates sit behind ``ce_clock_gate`` with the test enable on
  ``scan_en``. The accumulator, window, rotation lanes, correlator and
  tracker stages are gated when idle, and register banks by their write
  enables. Every gate's enable includes the reset.
* Scan flops replace plain flops after the floorplan, and the chains are
  stitched by location after global placement: two in each partition
  instance and two in the top (``scan_in[11:0]``). SRAMs are outside the
  chains. Shift mode runs at 100 MHz with ``scan_en`` held at 1 by case
  analysis, and the functional mode holds it at 0.

Power grid
----------

* Segment: M1 and M2 rails, M5 straps over the banks to reach their M4 pins,
  and M6 straps that carry the block's supply pins.
* Tracker: rails and M5 straps that carry its pins.
* Top: its own rails, M5 and M6 straps, M6 straps over the tracker and M7
  straps over the whole die down onto the segments' M6. The top's analysis
  is fed only where our M7 straps cross the chip's M8 straps, at the pitch
  and offset that the integration notes assume.
* Static IR drop is limited to 3% per rail in total, shared as 1.5% of the
  supply for each level, because a partition's drop adds to the top's. Each
  SRAM counts 3.5 mW, so 14 mW a segment.
* The top's analysis gives every partition its own measured power, its SRAMs
  included, rather than an average over the die. Each partition's own
  analysis takes its supply only at the top's vias onto its supply pins, so
  the drop between the top's straps is seen. These are the M7 straps on the
  segment's M6 pins, 12 columns at 10.8 um, and the M6 straps on the
  tracker's M5 pins, 47 rows at 5.4 um.
* The four segments sit at different offsets under the M7 straps. Every one
  gets 12 columns, and the segment is analysed with ``u_segment1``'s, whose
  first column lies farthest from the west end of the pins.

Verification
------------

The reference model in model/ is bit-exact to the segment numerics above and
to the tracker numerics, and runs on the same cycle-by-cycle stimulus as the
testbench.
``python3 model/make_cases.py`` writes the cases in tests/cases/, whose README
gives the file format, in under a minute, and checks two accuracy bounds
against the channel each case was generated from:

* In ``flat_shift`` every entry of every pass is within 1.5 LSB of the
  channel.
* In ``workload`` the error of every data pass is at most 3 dB above that of
  pass 0.

A case fails, printing ``MISS`` and exiting with 1, when a bound is missed.

Every case uses the project's own test configuration below, written through
target 1 unless a segment is named.

.. list-table::
   :header-rows: 1

   * - Register
     - Value
   * - ``GUARD_LOW``, ``GUARD_HIGH``
     - 12 and 1018 on segment 0, 5 and 1018 on segments 1 and 2, 5 and 1011
       on segment 3
   * - ``DC_LOW``, ``DC_HIGH``
     - 509, 515
   * - ``PILOT_POSITION_0`` to ``_15``
     - ``62 + 60*m``, so 62 to 962
   * - ``PILOT_PATTERN``
     - 0x39
   * - ``POLARITY_0`` to ``_3``
     - 127 bits of the sequence ``x^7 + x^6 + 1`` from the seed 0x55
   * - ``POLARITY_OFFSET``
     - 3
   * - ``TRAINING_SIGN_0`` to ``_31``
     - one random bit a tone from a fixed seed (7101)

The workload prints ``FIGURE symbol_cycles`` and ``FIGURE ltf_latency_cycles``.
The pilot loop latency is not visible at the ports and is measured by the
project's own simulation script.

RTL freeze
----------

The RTL is frozen at commit f7836b5, the RTL of the routed run R9 and of the
testbench cases for the review items.
From here on an RTL change needs a reason from a report, a review item or a
failing test, and its commit gives that reason.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Files
     - Reason
     - Change
   * - ``ce_segment_sequencer.sv``, ``ce_smoothing_sweep.sv``
     - The equivalence report of the segment listed an x constant in its
       reference, so the check ran with the reference's unknowns as
       don't-care.
     - Six ``if`` / ``else if`` chains in clocked blocks, whose conditions
       exclude each other, left their unused final branch as an open value
       in the reference. Each chain is now two plain ``if`` statements in
       reverse order, so the later write wins and the old priority stays.
       The segment's equivalence check then runs with unknowns free and
       passes.

B0 stepping
-----------

B0 is A0 with two changes made after netlist freeze, both as ECOs on A0's
routed databases: edge smoothing in every segment and the pilot-loss flag in
the tracker.
B0 always has both, and there is no stepping with only one of them.
A0's RTL, testbench and scripts stay as they are.
B0's RTL and testbench changes are patches in eco/b0/rtl/ and eco/b0/tb/, with
paths from the repository root.
``make b0-sources`` copies rtl/ and tb/ into build/b0/ and applies the RTL
patches and then the testbench patches there with ``patch -p1``, each folder's
in name order, so B0's sources are build/b0/rtl/ and build/b0/tb/.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``eco/b0/rtl/edge_smoothing.patch``
     - one-sided tap masks in ``ce_smoothing_window``, the registered side
       flags in ``ce_smoothing_sweep``, the ``symmetric_window`` bit in
       ``ce_segment_registers``, and its wiring through ``ce_segment`` and
       ``ce_smoothing_sweep``
   * - ``eco/b0/rtl/pilot_loss.patch``
     - ``LOSS_THRESHOLD`` and ``STATUS[0]`` in ``ce_tracker_registers``
   * - ``eco/b0/tb/edge_smoothing.patch``
     - the mask of the segment ``CONTROL`` register, and the workload and
       full-band figures for ``b0_workload`` and ``b0_full_band``
   * - ``eco/b0/tb/wismar_ce_tb.patch``
     - the tracker register map, in which address 0x07 holds 12 bits

Edge smoothing
~~~~~~~~~~~~~~

Edge smoothing changes only the tap masks of the sweep.
The pilot fill, the window sums, the normalization and every other step of
the segment numerics stay as A0 has them, bit for bit.

Near a null tone A0 cuts both sides of the window to the shorter one.
B0 keeps the chosen half width ``h`` on a side that has room for it and cuts
only the side that meets the null:

* ``a = min(h, left)`` and ``b = min(h, right)``, with ``left`` and ``right``
  counted as in A0
* ``ml[d]`` is 1 for ``d <= a`` and ``mr[d]`` is 1 for ``d <= b``
  (``d`` = 1 to 3)
* ``n = 1 + a + b``

The window then takes the tones ``k-a`` to ``k+b``.
Where no null lies within ``h`` tones of ``k`` on either side, ``a = b = h``
and the window is the one A0 takes.
While ``CONTROL.symmetric_window`` of the segment is 1, the segment uses A0's
masks and every result it gives is A0's.

**Edges.**
The null tones come from the segment's own ``GUARD_LOW``, ``GUARD_HIGH``,
``DC_LOW`` and ``DC_HIGH``, so every segment has its own edges.
Tone indices below 0 and above 1023 count as null, so a window never reaches
into the next segment.
Pilot tones are not null, and a window takes their filled words like any
other.
The tones whose window has a short side are these:

.. list-table::
   :header-rows: 1

   * - Edge
     - Tones, nearest the null first
     - Short side
   * - Lower band edge
     - ``GUARD_LOW``, ``GUARD_LOW + 1``, ``GUARD_LOW + 2``
     - left
   * - Below the DC null
     - ``DC_LOW - 1``, ``DC_LOW - 2``, ``DC_LOW - 3``
     - right
   * - Above the DC null
     - ``DC_HIGH + 1``, ``DC_HIGH + 2``, ``DC_HIGH + 3``
     - left
   * - Upper band edge
     - ``GUARD_HIGH``, ``GUARD_HIGH - 1``, ``GUARD_HIGH - 2``
     - right

Their room on the short side is 0, 1 and 2 in that order.
With ``GUARD_LOW`` at 0 the lower band edge is tone 0, and with
``GUARD_HIGH`` at 1023 the upper one is tone 1023.
There is no DC null while ``DC_LOW`` > ``DC_HIGH``.

The table gives the taps taken, as offsets from the centre tone, with the
null on the left and at least ``h`` non-null tones on the right.
With the null on the right the offsets change sign.
The number of taps ``n`` is in parentheses.

.. list-table::
   :header-rows: 1

   * - Room on the short side
     - ``L`` = 1 (``h`` = 0)
     - ``L`` = 3 (``h`` = 1)
     - ``L`` = 5 (``h`` = 2)
     - ``L`` = 7 (``h`` = 3)
   * - 0
     - 0 (1)
     - 0 to +1 (2)
     - 0 to +2 (3)
     - 0 to +3 (4)
   * - 1
     - 0 (1)
     - -1 to +1 (3)
     - -1 to +2 (4)
     - -1 to +3 (5)
   * - 2
     - 0 (1)
     - -1 to +1 (3)
     - -2 to +2 (5)
     - -2 to +3 (6)
   * - 3
     - 0 (1)
     - -1 to +1 (3)
     - -2 to +2 (5)
     - -3 to +3 (7)

A0 takes ``-e`` to ``+e`` in the same places, with ``e`` the smaller of the
room and ``h``, so 1, 3 and 5 taps at room 0, 1 and 2.
In a run of fewer than seven non-null tones both sides can be short, and
``n`` then takes any value from 1 to 7.
For example, at ``h`` = 3 every tone of a run of four non-null tones takes
the whole run (``n`` = 4).

**Normalization.**
The sum is normalized as in A0, ``out = sat(rnd(S * C[n], 15), 16)``, with
``C`` from the table of the smoothing sweep (Segment numerics), which B0 also
indexes at 2, 4 and 6, and with ``rnd`` (half up) and ``sat`` as in the
notation.
The gain ``n * C[n] / 32768`` is exactly 1 for 1, 2 and 4 taps and within
2^-14 of 1 for the others.
``S`` still sums at most seven taps, so it stays within 21 bits.

**Length and timing.**
The difference energy, the tone energy, the thresholds and the length code in
``STATUS[5:4]`` are A0's, because they are formed from the raw words before
the sweep.
The masks are formed in the same cycle as in A0 and the change adds no
register stage, so the sweep, pass 0 and the LTF latency keep their timing.
Whether a null lies within two or three tones on either side is registered
beside the null flags, from their next value (``left_blocked_far`` and
``right_blocked_far`` in ``ce_smoothing_sweep``, four flops with the same
reset and clock gate as the flags), so that the new masks start at registers.
Within one tone the neighbour's own null flag serves.
Formed from the flags through two more gates, the masks missed setup at SS
by 75 ps on A0's routed segment (run record B0 layout ECOs).
Tone 0's window now depends on the length, which is chosen in the cycle that
tone reaches the masks (Budgets, Latency).

**Register bit.**
B0 adds ``symmetric_window``, bit 1 of the segment ``CONTROL`` register,
reset 0.
The bit is unused in A0 (it reads 0 and writes to it have no effect), so the
register map keeps its addresses.
We keep a way back to A0's window for two reasons:

* The change still awaits the link-level results, and the bit lets firmware
  choose the window per segment without another stepping.
* The mean position of a one-sided window's taps lies off the centre tone.
  On a channel whose gain or phase slopes across the band this adds a bias
  that the symmetric window does not have, while on a flat channel the
  longer average lowers the noise at the edge tones. In case
  ``b0_edges_sloped`` (a 100 ns delay, 2 LSB of noise) the model's pass 0
  has an error of -29.9 dB at the tones within three of a null with edge
  smoothing, against -51.5 dB with A0's window on the same stimulus.

The bit is a flop of its own on the free-running clock, written with the
``CONTROL`` register, and it joins a scan chain.
On the ``CONTROL`` register's clock gate it was clocked 80 ps late for the
operand paths of the window that it masks.

Pilot-loss flag
~~~~~~~~~~~~~~~

The pilot-loss flag is a sticky bit that tells the MAC firmware that the
pilots of a symbol carried too little signal for the fit to be trusted.
A0 has neither the flag nor its threshold, and every other rule of the tracker
numerics holds for both steppings.

When a symbol closes, its weight sum ``S0`` (the value that ``WEIGHT_SUM``
takes) is compared with the register ``LOSS_THRESHOLD``.

* The flag ``STATUS[0]`` (``pilot_loss``) is set when
  ``S0 < 64 * LOSS_THRESHOLD``, compared unsigned. In bits, ``S0[21:18]`` is
  zero and ``S0[17:6]`` is below ``LOSS_THRESHOLD[11:0]``. ``S0[5:0]`` take no
  part.
* ``S0`` is the sum of the 64 weights, each the CORDIC magnitude of a pilot
  correlation divided by 512, so it is a magnitude and never negative.
* The compare is strict. A sum of exactly ``64 * LOSS_THRESHOLD`` does not set
  the flag. A threshold of 0 never sets it, also for a sum of 0, and a
  threshold of 0xFFF sets it for every sum below 262,080.
* Only a symbol that closes is compared. A symbol whose pilot count is cleared
  before its 64th pilot is never compared.
* Only a write of 1 and a reset clear the flag. Packet starts, packet ends and
  later symbols above the threshold leave it set.

We compare bits 17:6 because the threshold must reach well below the usual
signal level. In the test configuration a symbol sums to 48,000 to 74,000
(cases ``workload``, ``flat_shift`` and ``b0_threshold``). Bits 17:6 give
thresholds from 64 to 262,080 in steps of 64, which is about 30 dB below that
level to 6 dB above it. The top twelve bits (21:10) would step by 1,024, so a
threshold 20 dB below the test level (about 600) could not be set. A sum of
2^18 or more is never below the threshold.

Timing and priority
^^^^^^^^^^^^^^^^^^^

* The compare takes the running weight sum (``sum_weight``) at the edge at
  which ``WEIGHT_SUM`` loads, and the flag is set at that same edge.
  The threshold is taken as it stands before that edge.
* A write of 1 to ``STATUS[0]`` clears the flag at the edge at which every
  tracker register write takes effect, the cycle after the access register.
  A write of 0 to bit 0 changes nothing. ``STATUS[31:1]`` read 0 and ignore
  writes.
* When a set and a clear meet at one edge, the set wins and the flag stays
  set, as for the segments' overrun flag and the top's ``STATUS`` bits.
* A threshold write that takes effect at the edge of a compare applies from
  the next symbol.
* A read returns the flag and the threshold as they stand before the edge at
  which the read data is registered, so a read that meets a set returns the
  old flag.
* A reset of the block clears the flag and ``LOSS_THRESHOLD``. Pilots and sums
  in flight are dropped as in A0, so a symbol cut by the reset never sets the
  flag. The threshold returns to 0, so the flag stays clear until the
  threshold is written again.

.. list-table::
   :header-rows: 1

   * - Register
     - Reset
     - Contents
   * - ``STATUS``
     - 0
     - [0] ``pilot_loss``, write 1 to clear
   * - ``LOSS_THRESHOLD``
     - 0
     - [11:0] threshold in units of 64 of ``S0``

Implementation
^^^^^^^^^^^^^^

The change lies in ``ce_tracker_registers`` alone.
That block already receives ``symbol_done`` and ``sum_weight``, the register
bus brings it 16 bits of write data, and the top's decoder routes tracker
addresses 0x00 to 0x07, so neither ``ce_tracker`` nor the top changes.
With ``set`` and ``clear`` the terms of the edge:

* ``set = symbol_done & (sum_weight[21:18] == 0) & (sum_weight[17:6] < loss_threshold)``
* ``clear = write_strobe & (access_address == 0x03) & access_data[0]``
* ``pilot_loss`` becomes ``set | (pilot_loss & ~clear)``, and 0 in reset.
* ``loss_threshold`` takes ``access_data[11:0]`` on a write to 0x07, and 0 in
  reset.
* The read multiplexer returns ``{31'd0, pilot_loss}`` at 0x03 and
  ``{20'd0, loss_threshold}`` at 0x07.

This is about 60 gates (the 12-bit compare, the zero test of bits 21:18, the
flag terms, the decode of 0x07 and two more read inputs) and 13 flops.
The clock tree is frozen, so the 13 flops are clocked by ``clk_bb`` with a
multiplexer that holds their value, and no clock gate is added. They join
existing clock leaves and scan chains.

Model and cases
~~~~~~~~~~~~~~~

The reference model takes the stepping as a setting: ``Segment(revision)``,
``Tracker(revision)`` and ``Block(lanes, revision)``, with ``'A0'`` the
default. ``Block`` passes its revision to its segments and its tracker.
Every A0 case regenerates byte for byte with the model at A0.

* At B0 the block model applies the tracker's register accesses and the flag
  at the RTL's edges, which the interface specification gives at the pins, so
  that a clear, a threshold write or a read can meet a set in one cycle.
* ``python3 model/make_cases_b0.py`` writes every B0 case, the folders
  ``b0_*`` in tests/cases/, with the model at B0, so both changes are active
  in every case.
  It checks what each case is for: the forced lengths and the counts of taps
  reached, that the segments with ``symmetric_window`` set give exactly A0's
  rows in ``b0_symmetric`` (the model at A0 runs the same stimulus), and that
  each tracker ``STATUS`` read gives the value the case is built for. The
  bounds of the verification section apply to ``b0_edges_flat`` (1.5 LSB)
  and ``b0_workload`` (3 dB).
* The B0 design files (designs/ce_segment-b0.json, designs/ce_tracker-b0.json
  and designs/wismar_ce-b0.json) run the B0 cases on B0's sources.
* A0's cases run on A0 alone and B0's cases on B0 alone. A length of 3 or more
  gives other rows at the edge tones in B0, and the tracker ``STATUS`` and
  ``LOSS_THRESHOLD`` reads differ between the steppings.
* The largest weight sum in the cases is 526,343, so the zero test of the
  pilot-loss compare is exercised on ``S0[19:18]`` but not on
  ``S0[21:20]``.

A1 and B1
---------

A1 is A0 with the mends of four faults at the block's ports, and B1 is B0
with the same mends. A1 and B1 are the block's two revisions.
A0 and B0, release 1.0, keep the faults and are not revisions of the block.
Their RTL, testbench and scripts are unchanged, since A0's and B0's routed
segments are the bases of A1's and B1's.
The interface specification describes A1 and B1.
A1 and B1 have A0's and B0's pins, register maps and spacing rules.

The mends are patches in eco/a1/rtl/, applied in name order to a copy of
rtl/ with ``patch -p1 --fuzz=0``.
B1's RTL is A1's with B0's patches on top, which apply unchanged.
``make a1-sources`` builds both in build/a1, A1's sources in build/a1/rtl/ and
build/a1/tb/ and B1's in build/a1/build/b0/.
A1's segment is A0's routed segment with the mend of the output pass as a
layout ECO, and B1's segment is B0's routed segment with the same mend, so
that B1's segment is two ECOs on A0's layout: B0's edge smoothing and the
mend, each within the limit of 400 cells a partition.
``scripts/eco_patch.py --prove`` works the patch out from the synthesis that
the layout was built from to the changed RTL's synthesis with A0's operators.
Every value that the patch reads from the layout, and every endpoint that it
leaves alone, is proved equal over the registers' outputs and the ports in
every state (with Z3), so that sign-off's equivalence check, which compares
next states in every state, finds nothing that random patterns missed.
A1's tracker and top are synthesized and laid out anew, and B1's tracker and
top are B0's ECOs on A1's.
Laid out anew, A1's segment left B0's patch 413 cells and 67.8 ps of setup
short (release 1.1, run R26), because its repair had rebuilt the mask gates
that B0's patch reuses on A0's layout.

.. list-table::
   :header-rows: 1

   * - Patch
     - Fault
     - Change
   * - ``eco/a1/rtl/residual_prediction.patch``
     - Early pilots of the next symbol formed their residual with the previous
       prediction (design review, R26).
     - The waiting line and the residual in one sum in ``ce_pilot_fit``, with
       the CORDIC's stage 6 and 7 outputs that they need (Tracker numerics,
       Residual, Pipeline and Waiting line).
   * - ``eco/a1/rtl/reply_slot.patch``
     - Each reply held lane 0 for three cycles (R27).
     - ``ce_reply_merge`` writes a reply in a cycle without a beat from
       segment 0 (Function).
   * - ``eco/a1/rtl/pass_cut.patch``
     - A cut while the lane was stopped sent a mixed row (R28) and lost the
       old packet's status beat (R29).
     - ``ce_output_pass`` removes the cut pass's parts from its row stages on
       a cut, keeps the rows of a finished pass across a packet start, and
       keeps the old packet's beat apart at a packet start (Sequence of a
       packet).
   * - ``eco/a1/flow/tracker_outline.patch``
     - None
     - The tracker's flow takes A0's outline instead of one from
       utilization.

A1 keeps A0's partition outlines, so the top's floorplan, channels and feed
points stay A0's.
The waiting line makes the tracker larger. Synthesis gives 22,229 cells
(3,623 registers) and 3,151.7 um2 for A1's tracker, against 21,681 cells
(3,104 registers) and 2,995.0 um2 for A0's, 5.2% more area.
In A0's core of 20.09 x 257.58 um the cells then fill about 61%, where A0's
filled 58%.
This misses the specification's starting utilization of 58% for the tracker,
and the miss stands so that the tracker keeps its die-area limit and the
top's floorplan stays A0's.

The cases ``early_pilots``, ``reply_polling``, ``cut_stopped_row`` and
``cut_stopped_status`` show the four faults, and their ``b0_`` versions show
them on B0.
A0 and B0 fail them.
The case ``stopped_last_row`` and its ``b0_`` version show a fault of the
first mend of R28 (R34), and A0 and B0 pass them.
The reference model, the testbench and every other case are A0's and B0's,
and A1 and B1 must pass them as A0 and B0 do.
