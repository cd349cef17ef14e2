"""Bit-exact model of the pilot tracker (ce_tracker).

Interface used by the block model::

    tracker = Tracker()                              # A0, or Tracker('B0')
    tracker.reset()                                  # rst_n asserted
    tracker.sequence_event(kind, symbol)             # sequence_valid beat
    result = tracker.add_pilot(segment, tone, corr_i, corr_q)
    tracker.write_register(address, data)
    data = tracker.read_register(address)
    tracker.register_edge(weight_sum, writes)        # B0: one edge of the registers

add_pilot returns None until the 64th pilot since the last data symbol or
packet start event. On that pilot it returns the phasors that ce_tracker
drives with phasor_valid::

    dict(start=[(i, q)] * 4,   # segments 0 to 3, signed Q1.14
         step=(i, q),          # signed Q1.18
         phase_error=int,      # 2**-24 turn
         slope_error=int,      # 2**-27 turn per tone
         fit_valid=bool,
         weight_sum=int)

after which the prediction for the next symbol is already updated.
In B0 the pilot-loss flag is not set by add_pilot. The caller passes the
closing symbol's weight sum to register_edge at the edge where WEIGHT_SUM
loads, together with any register write that takes effect at that edge.
A sequence event of kind 0 with symbol 0 starts a packet and clears the loop.
The sums are exact integers, so the order in which pilots are added does not
change any result.
"""

# CONSTANTS
VECTOR_ITERATIONS = 15
PILOTS_PER_SYMBOL = 64

# atan(2**-i) in 2**-20 turn, rounded
VECTOR_ATAN = (
    131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
    652, 326, 163, 81, 41, 20, 10,
)

# atan(2**-i) in 2**-27 turn, rounded
ROTATE_ATAN = (
    16777216, 9904169, 5233091, 2656399, 1333354, 667327, 333745, 166883,
    83443, 41721, 20861, 10430, 5215, 2608, 1304, 652,
    326, 163, 81, 41,
)

# Start vectors of the rotation, round(G * exp(j * 2 * pi * i / 64)) with
# G = 2**21 / K and K the gain of iterations 5 to 11
ROTATE_FIRST = 5
ROTATE_LAST = 11
DIGIT_LAST = 19
ROTATE_TABLE = (
    (2095788, 0), (2085696, 205423), (2055518, 408868), (2005544, 608375),
    (1936255, 802023), (1848320, 987947), (1742584, 1164357), (1620066, 1329554),
    (1481946, 1481946), (1329554, 1620066), (1164357, 1742584), (987947, 1848320),
    (802023, 1936255), (608375, 2005544), (408868, 2055518), (205423, 2085696),
    (0, 2095788), (-205423, 2085696), (-408868, 2055518), (-608375, 2005544),
    (-802023, 1936255), (-987947, 1848320), (-1164357, 1742584), (-1329554, 1620066),
    (-1481946, 1481946), (-1620066, 1329554), (-1742584, 1164357), (-1848320, 987947),
    (-1936255, 802023), (-2005544, 608375), (-2055518, 408868), (-2085696, 205423),
    (-2095788, 0), (-2085696, -205423), (-2055518, -408868), (-2005544, -608375),
    (-1936255, -802023), (-1848320, -987947), (-1742584, -1164357), (-1620066, -1329554),
    (-1481946, -1481946), (-1329554, -1620066), (-1164357, -1742584), (-987947, -1848320),
    (-802023, -1936255), (-608375, -2005544), (-408868, -2055518), (-205423, -2085696),
    (0, -2095788), (205423, -2085696), (408868, -2055518), (608375, -2005544),
    (802023, -1936255), (987947, -1848320), (1164357, -1742584), (1329554, -1620066),
    (1481946, -1481946), (1620066, -1329554), (1742584, -1164357), (1848320, -987947),
    (1936255, -802023), (2005544, -608375), (2055518, -408868), (2085696, -205423),
)

# round(2**16 / (129 + 2 * i)), reciprocal seed in Q1.8
RECIPROCAL_SEED = (
    508, 500, 493, 485, 478, 471, 465, 458,
    452, 446, 440, 434, 428, 423, 417, 412,
    407, 402, 397, 392, 388, 383, 379, 374,
    370, 366, 362, 358, 354, 350, 347, 343,
    340, 336, 333, 329, 326, 323, 320, 317,
    314, 311, 308, 305, 302, 299, 297, 294,
    291, 289, 286, 284, 281, 279, 277, 274,
    272, 270, 267, 265, 263, 261, 259, 257,
)

DETERMINANT_MINIMUM = 1 << 22
GAIN_PROPORTIONAL_RESET = 0x6000
GAIN_INTEGRAL_RESET = 0x1000
REVISIONS = ('A0', 'B0')
LOSS_SHIFT = 6                # LOSS_THRESHOLD counts the weight sum in units of 64
LOSS_THRESHOLD_MASK = 0xFFF
PILOT_LOSS = 0x1              # STATUS bit

# REGISTER ADDRESSES
CONTROL = 0x00
GAIN_PROPORTIONAL = 0x01
GAIN_INTEGRAL = 0x02
STATUS = 0x03
WEIGHT_SUM = 0x04
PHASE = 0x05
SLOPE = 0x06
LOSS_THRESHOLD = 0x07         # B0


# HELPERS
def wrap(value, bits):
    """Two's complement value of the low bits."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    """Arithmetic right shift, rounding half up."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def global_tone(segment, tone):
    return 1024 * segment + tone - 2048


# VECTORING CORDIC
def vector(corr_i, corr_q):
    """Magnitude times the CORDIC gain, and angle in 2**-20 turn."""
    if corr_i < 0:
        x, y, z = -corr_i, -corr_q, 1 << 19
    else:
        x, y, z = corr_i, corr_q, 0
    for i in range(VECTOR_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + VECTOR_ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - VECTOR_ATAN[i]
    return x, z & 0xFFFFF


# RESIDUAL AND WEIGHT
def predicted_angle(phase, slope, k):
    """Predicted phase at tone k in 2**-20 turn."""
    full = ((phase << 3) + slope * k) & ((1 << 27) - 1)
    return ((full + (1 << 6)) >> 7) & 0xFFFFF


def residual_and_weight(corr_i, corr_q, k, phase, slope):
    magnitude, angle = vector(corr_i, corr_q)
    difference = (angle - predicted_angle(phase, slope, k)) & 0xFFFFF
    residual = wrap((difference + 8) >> 4, 16)
    weight = magnitude >> 9
    return residual, weight


# WEIGHTED LEAST-SQUARES SOLVE
def normalize(sums):
    """Scale the five sums by the length of the weight sum."""
    s0, s1, s2, s3, s4 = sums
    length = s0.bit_length()
    a0 = (s0 << 16) >> length
    a1 = (s1 << 5) >> length
    a2 = s2 >> (length + 6)
    b0 = (s3 << 2) >> length
    b1 = s4 >> (length + 9)
    return a0, a1, a2, b0, b1


def reciprocal(determinant):
    """Shift and Q1.17 reciprocal of the normalized determinant."""
    shift = 31 - (determinant.bit_length() - 1)
    normalized = (determinant << shift) >> 15
    seed = RECIPROCAL_SEED[(normalized >> 10) & 0x3F]
    product = (normalized * seed) >> 8
    correction = ((1 << 18) - 1) - product
    estimate = (seed * correction) >> 8
    return shift, estimate


def solve(sums):
    """Phase error (2**-24 turn), slope error (2**-27 turn per tone), valid."""
    a0, a1, a2, b0, b1 = normalize(sums)
    determinant = a0 * a2 - a1 * a1
    numerator_phase = (a2 * b0 - a1 * b1) >> 10
    numerator_slope = (a0 * b1 - a1 * b0) >> 10
    if determinant < DETERMINANT_MINIMUM:
        return 0, 0, False
    shift, estimate = reciprocal(determinant)
    phase_error = round_shift(numerator_phase * estimate, 17 - shift)
    slope_error = round_shift(numerator_slope * estimate, 25 - shift)
    return saturate(phase_error, 24), saturate(slope_error, 24), True


# ROTATION CORDIC
def rotate(angle):
    """exp(j * angle) with 21 fractional bits, angle in 2**-27 turn."""
    rounded = (angle + (1 << 20)) & 0x7FFFFFF
    x, y = ROTATE_TABLE[rounded >> 21]
    z = (rounded & 0x1FFFFF) - (1 << 20)
    for i in range(ROTATE_FIRST, ROTATE_LAST + 1):
        shifted_x = round_shift(x, i)
        shifted_y = round_shift(y, i)
        if z >= 0:
            x, y, z = x - shifted_y, y + shifted_x, z - ROTATE_ATAN[i]
        else:
            x, y, z = x + shifted_y, y - shifted_x, z + ROTATE_ATAN[i]

    # The remaining directions form a multiplier m = sum of +-2**(19 - i),
    # which rotates by the small angle m * 2**-19 rad in one step.
    multiplier = 0
    for i in range(ROTATE_LAST + 1, DIGIT_LAST + 1):
        if z >= 0:
            z -= ROTATE_ATAN[i]
            multiplier += 1 << (DIGIT_LAST - i)
        else:
            z += ROTATE_ATAN[i]
            multiplier -= 1 << (DIGIT_LAST - i)
    return (x - round_shift(y * multiplier, DIGIT_LAST),
            y + round_shift(x * multiplier, DIGIT_LAST))


def phasors(phase, slope):
    """Start phasor of every segment (Q1.14) and the step phasor (Q1.18)."""
    start = []
    for segment in range(4):
        angle = (phase << 3) + (segment - 2) * (slope << 10)
        x, y = rotate(angle)
        start.append((round_shift(x, 7), round_shift(y, 7)))
    x, y = rotate(slope)
    step = (round_shift(x, 3), round_shift(y, 3))
    return start, step


# LOOP FILTER
def scale(gain, error):
    return round_shift(gain * error, 15)


# PILOT-LOSS FLAG
def pilot_lost(weight_sum, threshold):
    """Weight sum below 64 times the threshold: bits 21:18 clear and bits 17:6 below it."""
    return weight_sum < threshold << LOSS_SHIFT


class Tracker:
    def __init__(self, revision='A0'):
        if revision not in REVISIONS:
            raise ValueError('unknown revision %s' % revision)
        self.revision = revision
        self.reset()

    def reset(self):
        self.gain_proportional = GAIN_PROPORTIONAL_RESET
        self.gain_integral = GAIN_INTEGRAL_RESET
        self.weight_sum = 0
        self.loss_threshold = 0
        self.pilot_loss = 0
        self.clear_loop()
        self.result = None

    def clear_loop(self):
        self.phase = 0
        self.slope = 0
        self.phase_rate = 0
        self.slope_rate = 0
        self.clear_sums()

    def clear_sums(self):
        self.count = 0
        self.sums = [0, 0, 0, 0, 0]

    def sequence_event(self, kind, symbol):
        if kind == 0 and symbol == 0:
            self.clear_loop()
        elif kind == 1:
            self.clear_sums()

    def packet_start(self):
        self.sequence_event(0, 0)

    def add_pilot(self, segment, tone, corr_i, corr_q):
        k = global_tone(segment, tone)
        residual, weight = residual_and_weight(
            corr_i, corr_q, k, self.phase, self.slope)
        weighted_tone = weight * k
        weighted_residual = weight * residual
        self.sums[0] += weight
        self.sums[1] += weighted_tone
        self.sums[2] += weighted_tone * k
        self.sums[3] += weighted_residual
        self.sums[4] += weighted_residual * k
        self.count += 1
        if self.count < PILOTS_PER_SYMBOL:
            return None
        self.result = self.end_of_symbol()
        return self.result

    def end_of_symbol(self):
        sums = tuple(self.sums)
        self.clear_sums()
        self.weight_sum = sums[0]
        phase_error, slope_error, fit_valid = solve(sums)
        phase_total = wrap(self.phase + phase_error, 24)
        slope_total = saturate(self.slope + slope_error, 24)
        start, step = phasors(phase_total, slope_total)
        self.update_loop(phase_error, slope_error)
        return dict(start=start, step=step, phase_error=phase_error,
                    slope_error=slope_error, fit_valid=fit_valid,
                    weight_sum=sums[0])

    def update_loop(self, phase_error, slope_error):
        self.phase_rate = wrap(
            self.phase_rate + scale(self.gain_integral, phase_error), 24)
        self.slope_rate = saturate(
            self.slope_rate + scale(self.gain_integral, slope_error), 24)
        self.phase = wrap(
            self.phase + scale(self.gain_proportional, phase_error)
            + self.phase_rate, 24)
        self.slope = saturate(
            self.slope + scale(self.gain_proportional, slope_error)
            + self.slope_rate, 24)

    # REGISTERS
    def write_register(self, address, data):
        if address == GAIN_PROPORTIONAL:
            self.gain_proportional = data & 0xFFFF
        elif address == GAIN_INTEGRAL:
            self.gain_integral = data & 0xFFFF
        elif self.revision == 'B0' and address == LOSS_THRESHOLD:
            self.loss_threshold = data & LOSS_THRESHOLD_MASK
        elif self.revision == 'B0' and address == STATUS and data & PILOT_LOSS:
            self.pilot_loss = 0

    def read_register(self, address):
        if address == GAIN_PROPORTIONAL:
            return self.gain_proportional
        if address == GAIN_INTEGRAL:
            return self.gain_integral
        if self.revision == 'B0' and address == STATUS:
            return self.pilot_loss
        if self.revision == 'B0' and address == LOSS_THRESHOLD:
            return self.loss_threshold
        if address == WEIGHT_SUM:
            return self.weight_sum
        if address == PHASE:
            return self.phase & 0xFFFFFF
        if address == SLOPE:
            return self.slope & 0xFFFFFF
        return 0

    def register_edge(self, weight_sum=None, writes=()):
        """One clock edge of the B0 registers.

        The compare takes the threshold from before the edge, and a set wins
        over a clear at the same edge.
        """
        lost = weight_sum is not None and pilot_lost(weight_sum, self.loss_threshold)
        for address, data in writes:
            self.write_register(address, data)
        if lost:
            self.pilot_loss = 1
