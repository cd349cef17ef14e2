#!/usr/bin/env python3

import argparse
import os
import shutil
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel  # noqa: E402
import segment  # noqa: E402
import tracker  # noqa: E402
import wismar_ce  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, 'tests', 'cases')

SYMBOL_SPACING = {2: 2200, 1: 4300}
LTF_TO_DATA = 1100           # last LTF tone to first data tone
DATA_TO_LTF = {2: 3200, 1: 7400}
READ_SPACING = 20
RESET_CYCLES = 8
DRAIN = 400

END_WORD = (1 << 64) - 1

# Accuracy bounds, against the channel the case was generated from
FLAT_ERROR_LSB = 1.5
TRACKING_LOSS_DB = 3.0


class Stimulus:
    """Cycle-by-cycle inputs: (rst_n, ready[4], beats[4])."""

    def __init__(self, lanes, revision='A0'):
        self.lanes = lanes
        self.revision = revision
        self.cycles = []
        self.packets = 0
        self.sources = []

    @property
    def now(self):
        return len(self.cycles)

    def add(self, beats=(None,) * 4, rst_n=1):
        self.cycles.append([rst_n, [1, 1, 1, 1], list(beats)])

    def idle_until(self, cycle):
        while self.now < cycle:
            self.add()

    def reset(self, count):
        for _ in range(count):
            self.add(rst_n=0)
        self.idle_until(self.now + wismar_ce.RESET_DEPTH)

    def config(self, target, register, data=0, write=True):
        word = (data & 0xFFFFFFFF) | (((target << 8) | register) << 32) | ((1 if write else 0) << 44)
        self.add([(wismar_ce.KIND_CONFIG, 0, word), None, None, None])

    def read(self, target, register):
        self.config(target, register, write=False)
        self.idle_until(self.now + READ_SPACING)

    def configure(self, ltf_four=False, extra=()):
        for target, register, data in channel.config_writes(ltf_four):
            self.config(target, register, data)
        for target, register, data in extra:
            self.config(target, register, data)
        self.config(0, wismar_ce.TOP_CONTROL, 1)
        self.idle_until(self.now + wismar_ce.ENABLE_DELAY - 1)

    def symbol(self, kind, lanes, gaps=None):
        """lanes holds four lists of 1,024 received tones, gaps the idle cycles before a tone."""
        start = self.now
        for tone in range(segment.TONES):
            if gaps and tone in gaps:
                self.idle_until(self.now + gaps[tone])
            beats = []
            for seg in range(4):
                (i0, q0), (i1, q1) = lanes[seg][tone]
                data = (i0 & 0xFFF) | ((q0 & 0xFFF) << 12) | ((i1 & 0xFFF) << 24) | ((q1 & 0xFFF) << 36)
                beats.append((kind, 1 if tone == 0 else 0, data))
            self.add(beats)
        return start

    def packet_end(self):
        self.add([(wismar_ce.KIND_END, 0, 0)] * 4)

    def ready_low(self, lane, first, last):
        for cycle in range(first, min(last, self.now)):
            self.cycles[cycle][1][lane] = 0

    def packet(self, source, data_symbols, ltf_count=2, spacing=None, data_starts=None, ltf_gaps=None,
               data_gaps=None, end=True):
        """LTF and data symbols at the minimum spacing, returning the symbol start cycles."""
        spacing = spacing or SYMBOL_SPACING[self.lanes]
        starts = self.ltf_symbols(source, ltf_count, spacing, ltf_gaps)
        last_ltf_tone = self.now - 1
        for n in range(data_symbols):
            target = max(starts[-1] + spacing, last_ltf_tone + LTF_TO_DATA)
            if data_starts is not None and n < len(data_starts) and data_starts[n] is not None:
                target = max(target, starts[-1] + data_starts[n])
            self.idle_until(target)
            gaps = data_gaps.get(n) if data_gaps else None
            starts.append(self.symbol(wismar_ce.KIND_DATA, source.data(n), gaps))
        if end:
            self.packet_end()
        self.packets += 1
        return starts

    def ltf_symbols(self, source, count, spacing, last_gaps=None):
        self.sources.append(source)
        starts = []
        for symbol in range(count):
            if starts:
                self.idle_until(starts[-1] + spacing)
            gaps = last_gaps if symbol == count - 1 else None
            starts.append(self.symbol(wismar_ce.KIND_LTF, source.ltf(symbol), gaps))
        return starts


# CASES
def workload(stimulus):
    stimulus.configure()
    ch = channel.Channel(2101, 500, (0, 150, 350, 600, 900, 1200))
    source = channel.SymbolSource(ch, 2102, noise=12.0, phase_per_symbol=0.05, slope_per_tone=2.0e-5)
    starts = stimulus.packet(source, 9)
    stimulus.idle_until(starts[-1] + DATA_TO_LTF[stimulus.lanes])
    for target in range(2, 6):
        stimulus.read(target, segment.STATUS)
    stimulus.read(0, wismar_ce.TOP_STATUS)
    read_tracker_results(stimulus)


def read_tracker_results(stimulus):
    for register in (tracker.WEIGHT_SUM, tracker.PHASE, tracker.SLOPE):
        stimulus.read(6, register)


def flat_shift(stimulus):
    stimulus.configure()
    ch = channel.Channel(2201, 600, flat=True)
    source = channel.SymbolSource(ch, 2202)
    starts = stimulus.packet(source, 1)
    stimulus.idle_until(starts[-1] + DATA_TO_LTF[stimulus.lanes])
    for target in range(2, 6):
        stimulus.read(target, segment.STATUS)
    read_tracker_results(stimulus)


def fade_pilots(stimulus, start, keep):
    # Deep fade on every pilot of the symbol but those kept, given as (segment, pilot)
    for seg in range(4):
        for m, position in enumerate(channel.PILOT_POSITIONS):
            if (seg, m) in keep:
                continue
            beats = stimulus.cycles[start + position][2]
            kind, first, _ = beats[seg]
            beats[seg] = (kind, first, 0)


def ltf_case(ltf_four):
    # Two LTF symbols with three taps forced, four with the default thresholds
    extra = () if ltf_four else ((1, segment.THRESHOLD_7, 0x10), (1, segment.THRESHOLD_5, 0x10))

    def build(stimulus):
        stimulus.configure(ltf_four=ltf_four, extra=extra)
        ch = channel.Channel(2301, 450, (0, 60, 130, 210))
        # Four LTF symbols also take a large phase step and slope, which move the phasors round the turn
        phase, slope = (2.3, 4.0e-4) if ltf_four else (-0.03, -1.0e-5)
        source = channel.SymbolSource(ch, 2302, noise=2.0, phase_per_symbol=phase, slope_per_tone=slope)
        # Idle cycles inside the last LTF symbol, enough that the data symbol is timed from its last tone
        gaps = None if ltf_four else {300: 37, 700: 1, 1023: 2450}
        starts = stimulus.packet(source, 2, ltf_count=4 if ltf_four else 2, ltf_gaps=gaps)
        # Pilots 0 to 7 of segment 1 alone give a small weight sum and a small but valid
        # determinant, pilots 0 and 1 of segment 0 alone an invalid fit
        if ltf_four:
            fade_pilots(stimulus, starts[-2], keep=tuple((1, m) for m in range(8)))
            fade_pilots(stimulus, starts[-1], keep=((0, 0), (0, 1)))
        stimulus.idle_until(starts[-1] + DATA_TO_LTF[stimulus.lanes])
        stimulus.read(1, segment.CONTROL)
        stimulus.read(2, segment.STATUS)
    return build


def overrun(stimulus):
    lanes = stimulus.lanes
    spacing = SYMBOL_SPACING[lanes]
    stimulus.configure()
    ch = channel.Channel(2401, 500, (0, 50, 120))
    source = channel.SymbolSource(ch, 2402, noise=6.0, phase_per_symbol=1.3, slope_per_tone=-9.0e-4)
    starts = stimulus.packet(source, 4, data_starts=[None, None, None, 2 * spacing + 200])
    data = starts[2:]
    stimulus.idle_until(data[3] + DATA_TO_LTF[lanes])
    ltf_cycle = stimulus.now
    source = channel.SymbolSource(channel.Channel(2403, 500, (0, 70)), 2404, noise=6.0)
    stimulus.packet(source, 1)
    stimulus.idle_until(stimulus.now + DATA_TO_LTF[lanes])

    # Lanes 0 and 2 stall across two loop closures, lanes 1 and 3 from data symbol 2 to the next LTF
    stimulus.ready_low(0, data[0] + 1700, data[2] + 1250)
    stimulus.ready_low(1, data[2] + 1600, ltf_cycle + 150)
    stimulus.ready_low(2, data[0] + 1500, data[2] + 1300)
    stimulus.ready_low(3, data[2] + 1500, ltf_cycle + 200)

    # Clearing segment 2 leaves the other flags set
    for target in range(2, 6):
        stimulus.read(target, segment.STATUS)
    stimulus.config(4, segment.STATUS, 1)
    stimulus.read(4, segment.STATUS)
    stimulus.read(2, segment.STATUS)


RESET_PILOT = 5
RESET_AFTER_PILOT = 7


def reset(stimulus):
    stimulus.configure()
    ch = channel.Channel(2501, 500, (0, 80, 160))
    source = channel.SymbolSource(ch, 2502, noise=6.0, phase_per_symbol=-1.9, slope_per_tone=3.0e-4)
    spacing = SYMBOL_SPACING[stimulus.lanes]
    starts = []
    for symbol in range(2):
        if starts:
            stimulus.idle_until(starts[-1] + spacing)
        starts.append(stimulus.symbol(wismar_ce.KIND_LTF, source.ltf(symbol)))
    stimulus.idle_until(stimulus.now + LTF_TO_DATA)
    starts.append(stimulus.symbol(wismar_ce.KIND_DATA, source.data(0)))
    stimulus.idle_until(starts[-1] + spacing)
    starts.append(stimulus.symbol(wismar_ce.KIND_DATA, source.data(1)))
    stimulus.packets += 1
    stimulus.sources.append(source)

    # The reset cuts data symbol 1 and pass 1 a few cycles after a pilot tone,
    # while its correlations are still on their way through the tracker.
    del stimulus.cycles[starts[-1] + channel.PILOT_POSITIONS[RESET_PILOT] + RESET_AFTER_PILOT:]

    # The read in the last cycle of reset must give no reply.
    for _ in range(16):
        stimulus.add(rst_n=0)
    stimulus.idle_until(stimulus.now + wismar_ce.RESET_DEPTH - 1)
    stimulus.config(0, 0x00, write=False)
    stimulus.read(0, 0x00)
    read_tracker_results(stimulus)

    # Tones before CONTROL.receive_enable is set again are dropped.
    ch = channel.Channel(2503, 500, (0, 40))
    source = channel.SymbolSource(ch, 2504, noise=6.0, phase_per_symbol=2.6, slope_per_tone=-2.0e-4)
    stimulus.symbol(wismar_ce.KIND_LTF, source.ltf(0))
    stimulus.packet_end()
    stimulus.idle_until(stimulus.now + 10)

    stimulus.configure()
    starts = stimulus.packet(source, 2)
    stimulus.idle_until(starts[-1] + DATA_TO_LTF[stimulus.lanes])
    stimulus.read(2, segment.STATUS)


def backpressure(stimulus):
    lanes = stimulus.lanes
    spacing = SYMBOL_SPACING[lanes] * 6 // 5
    # No smoothing, the largest loop gains and a polarity offset that wraps within the packet
    extra = ((1, segment.THRESHOLD_7, 0), (1, segment.THRESHOLD_5, 0), (1, segment.THRESHOLD_3, 0),
             (6, tracker.GAIN_PROPORTIONAL, 0xFFFF), (6, tracker.GAIN_INTEGRAL, 0xFFFF),
             (1, segment.POLARITY_OFFSET, 125))
    stimulus.configure(extra=extra)
    ch = channel.Channel(2601, 500, (0, 60, 100))
    source = channel.SymbolSource(ch, 2602, noise=8.0, phase_per_symbol=0.8, slope_per_tone=1.2e-3)
    begin = stimulus.now
    starts = stimulus.packet(source, 4, spacing=spacing)
    stimulus.idle_until(starts[-1] + DATA_TO_LTF[lanes] + 800)
    end = stimulus.now

    generator = np.random.default_rng(2603)
    for cycle in range(begin, end):
        for lane in range(4):
            if generator.random() < 0.06:
                stimulus.cycles[cycle][1][lane] = 0
    last_ltf_tone = starts[1] + segment.TONES - 1
    stimulus.ready_low(1, last_ltf_tone + 100, starts[2] + 1100)

    # Config reads during passes
    cycle = starts[2] + 1200
    for target, register in ((0, 0x00), (2, segment.STATUS), (6, 0x01), (3, segment.THRESHOLD_7), (7, 0x00)):
        word = (((target << 8) | register) << 32)
        stimulus.cycles[cycle][2] = [(wismar_ce.KIND_CONFIG, 0, word), None, None, None]
        cycle += 3 * READ_SPACING
    stimulus.read(0, wismar_ce.TOP_STATUS)


def tracker_sweep(stimulus):
    # Data symbols at the loop's own pace, far closer than passes last, each with its own
    # pilot fades, so that the fit sees many determinants and the phasors many angles
    spacing = 1150
    stimulus.configure(extra=((1, segment.POLARITY_OFFSET, 120),))
    ch = channel.Channel(2701, 500, (0, 90, 200))
    source = channel.SymbolSource(ch, 2702, noise=4.0, phase_per_symbol=1.1, slope_per_tone=2.5e-4)
    starts = stimulus.packet(source, 40, spacing=spacing)
    generator = np.random.default_rng(2703)
    for start in starts[2:]:
        kept = generator.integers(2, 64)
        chosen = generator.choice(64, kept, replace=False)
        fade_pilots(stimulus, start, keep=tuple((int(p) // 16, int(p) % 16) for p in chosen))

    # The last two passes run back to back
    stimulus.idle_until(starts[-1] + DATA_TO_LTF[stimulus.lanes] + 2 * segment.TONES * 2 // stimulus.lanes)
    read_tracker_results(stimulus)


# Packets at the limits of the spacing rules, in the full band, then a packet whose
# pilots are steered through the tracker's ranges
LIMIT_PILOTS = channel.PILOT_POSITIONS[:-1] + (1008,)
FULL_BAND = ((0, segment.TONES - 1),) * 4
NO_DATA_TO_LTF = {2: 2150, 1: 4200}
PILOT_TO_SYMBOL = 16
STEERED_SPACING = 1100
STEERED_GAINS = (0xFFFF, 0xFFFF)


def limits(stimulus):
    lanes = stimulus.lanes
    spacing = SYMBOL_SPACING[lanes]
    last_pilot = LIMIT_PILOTS[-1]
    extra = ((1, segment.GUARD_LOW, FULL_BAND[0][0]), (1, segment.GUARD_HIGH, FULL_BAND[0][1]),
             (1, segment.PILOT_POSITION + segment.PILOTS - 1, last_pilot))
    stimulus.configure(extra=extra)

    # Data symbol 0 holds enough idle cycles before its last pilot that data symbol 1
    # follows that pilot after 16 cycles, at the first rule's spacing, and the next
    # packet comes at the third rule's spacing with those idle cycles added.
    idle = spacing - segment.TONES
    ch = channel.Channel(2801, 500, (0, 70, 180))
    source = channel.SymbolSource(ch, 2802, noise=4.0, phase_per_symbol=0.4, slope_per_tone=1.5e-4,
                                  guard=FULL_BAND, pilots=LIMIT_PILOTS)
    gaps = {400: idle // 3, last_pilot: idle - idle // 3}
    starts = stimulus.packet(source, 2, data_gaps={0: gaps})
    assert starts[3] - (starts[2] + last_pilot + idle) == PILOT_TO_SYMBOL
    assert starts[3] - starts[2] == spacing
    stimulus.config(6, tracker.GAIN_PROPORTIONAL, STEERED_GAINS[0])
    stimulus.config(6, tracker.GAIN_INTEGRAL, STEERED_GAINS[1])
    stimulus.idle_until(starts[-1] + DATA_TO_LTF[lanes] + idle)

    # Steered pilots, with the loop gains at their largest
    ch = channel.Channel(2805, 600, (0, 50))
    source = channel.SymbolSource(ch, 2806, noise=2.0, guard=FULL_BAND, pilots=LIMIT_PILOTS)
    starts = stimulus.ltf_symbols(source, 2, spacing)
    steering = PilotSteering(stimulus, 2807)
    target = max(starts[-1] + spacing, stimulus.now - 1 + LTF_TO_DATA)
    n = 0
    while not steering.done():
        stimulus.idle_until(target)
        start = stimulus.symbol(wismar_ce.KIND_DATA, source.data(n))
        steering.steer(stimulus, start, n)
        target = start + STEERED_SPACING
        n += 1
        if n > 100:
            raise RuntimeError('limits: the steered pilots miss %s' % steering.missing())
    stimulus.packet_end()
    stimulus.packets += 1
    print('limits       %d steered data symbols' % n)

    stimulus.idle_until(start + DATA_TO_LTF[lanes] + 2 * segment.TONES * 2 // lanes)
    for target in range(2, 6):
        stimulus.read(target, segment.STATUS)
    read_tracker_results(stimulus)


def no_data(stimulus):
    # LTF symbols and no data symbol, with idle cycles inside the last LTF symbol,
    # and the next packet at exactly the fourth rule's spacing after its last LTF tone
    lanes = stimulus.lanes
    stimulus.configure()
    ch = channel.Channel(2901, 500, (0, 40, 110))
    source = channel.SymbolSource(ch, 2902, noise=4.0)
    stimulus.packet(source, 0, ltf_gaps={600: 1000})
    last_ltf_tone = stimulus.now - 2
    assert stimulus.cycles[last_ltf_tone][2][0][0] == wismar_ce.KIND_LTF
    stimulus.idle_until(last_ltf_tone + NO_DATA_TO_LTF[lanes])

    source = channel.SymbolSource(ch, 2903, noise=4.0, phase_per_symbol=0.2, slope_per_tone=-1.0e-4)
    starts = stimulus.packet(source, 1)
    stimulus.idle_until(starts[-1] + DATA_TO_LTF[lanes])
    for target in range(2, 6):
        stimulus.read(target, segment.STATUS)


# ROUNDING EDGE OF THE SMOOTHING WINDOW
# A flat channel whose LTF tones are nudged one tone at a time, so that the
# column 1 sum of every seven-tap window of ordinary tones ends less than
# WINDOW_EDGE below a rounding step in its I part, on both rows. The same
# nudge goes to both LTF symbols, which leaves column 0 as it was.
WINDOW_EDGE = 16
WINDOW_NUDGE = 40


class NudgedSource(channel.SymbolSource):
    def __init__(self, channel_model, seed):
        super().__init__(channel_model, seed)
        self.symbols = [[list(tones) for tones in channel.SymbolSource.ltf(self, symbol)] for symbol in range(2)]
        self.edges = 0
        for seg in range(4):
            self.nudge(seg)

    def ltf(self, symbol):
        return self.symbols[symbol]

    def nudge(self, seg):
        model = segment.Segment()
        for target, register, data in channel.config_writes():
            if target in (1, 2 + seg):
                model.write_register(register, data)
        classes = model.tone_classes()
        rotations = [segment.phasor_of(model.registers[address]) for address in segment.PSI_ROTATION]
        steps = np.arange(-WINDOW_NUDGE, WINDOW_NUDGE + 1)
        nudge_i, nudge_q = np.meshgrid(steps, steps)
        cost = np.abs(nudge_i) + np.abs(nudge_q)

        def column1(tone, r):
            sign = 2 * model.training_sign(tone)
            first, second = self.symbols[0][seg][tone][r], self.symbols[1][seg][tone][r]
            return sign * (first[0] + second[0]), sign * (first[1] + second[1])

        for k in range(3, segment.TONES - 3):
            if any(classes[k + d] != 'u' for d in range(-3, 4)):
                continue
            sign = model.training_sign(k + 3)
            for r in range(2):
                total = 16384 * column1(k, r)[0]
                for d in (1, 2, 3):
                    u, v = column1(k - d, r), column1(k + d, r)
                    rotation = rotations[d - 1]
                    total += rotation[0] * (u[0] + v[0]) + rotation[1] * (u[1] - v[1])
                # The newest tone of the window is free, and a nudge of both symbols
                # moves its stored word by four times its training sign
                shifted = total + 4 * sign * (rotations[2][0] * nudge_i - rotations[2][1] * nudge_q)
                fits = (shifted + 8192) % 16384 >= 16384 - WINDOW_EDGE
                if not fits.any():
                    continue
                choice = np.unravel_index(np.argmin(np.where(fits, cost, cost.max() + 1)), cost.shape)
                step_i, step_q = int(nudge_i[choice]), int(nudge_q[choice])
                for symbol in range(2):
                    tone = list(self.symbols[symbol][seg][k + 3])
                    tone[r] = (tone[r][0] + step_i, tone[r][1] + step_q)
                    self.symbols[symbol][seg][k + 3] = tuple(tone)
                self.edges += 1


def window_rounding(stimulus):
    stimulus.configure()
    source = NudgedSource(channel.Channel(3001, 600, flat=True), 3002)
    print('window_rounding %d window sums at a rounding step' % source.edges)
    stimulus.packet(source, 0)
    stimulus.idle_until(stimulus.now + NO_DATA_TO_LTF[stimulus.lanes])
    for target in range(2, 6):
        stimulus.read(target, segment.STATUS)


# PILOT TIMING AND OUTPUT ORDER
OPEN_BAND = ((0, segment.TONES - 1),) * 4
EARLY_PILOTS = tuple(1 + 68 * m for m in range(15)) + (1022,)
EARLY_IDLE = 3300             # idle cycles before the last pilot tone of data symbol 0


# The test source leaves the LTF tones of its DC null at zero. Without a null in
# the configuration they carry the channel like every other tone.
class OpenBandSource(channel.SymbolSource):
    def ltf(self, symbol):
        lanes = super().ltf(symbol)
        for seg in range(4):
            for tone in range(channel.DC_NULL[0], channel.DC_NULL[1] + 1):
                assert tone not in self.pilots and self.noise == 0
                sign = -1 if (self.signs[tone // 32] >> (tone % 32)) & 1 else 1
                h = self.channel.at(seg, tone)
                streams = (segment.P_TABLE[0][symbol], segment.P_TABLE[1][symbol])
                lanes[seg][tone] = tuple(channel.quantize(sign * (h[r, 0] * streams[0] + h[r, 1] * streams[1]))
                                         for r in range(2))
        return lanes


def early_pilots(stimulus):
    # Data symbol 0 holds idle cycles before its last pilot tone, and data
    # symbol 1 follows that tone after 16 cycles, the fifth rule's spacing. Its
    # first pilots, at tone 1, then reach the tracker just after symbol 0 closes.
    extra = [(1, segment.GUARD_LOW, OPEN_BAND[0][0]), (1, segment.GUARD_HIGH, OPEN_BAND[0][1]),
             (1, segment.DC_LOW, segment.TONES - 1), (1, segment.DC_HIGH, 0)]
    extra += [(1, segment.PILOT_POSITION + m, position) for m, position in enumerate(EARLY_PILOTS)]
    stimulus.configure(extra=extra)
    ch = channel.Channel(3601, 500, (0, 30, 80))
    source = OpenBandSource(ch, 3602, phase_per_symbol=0.3, slope_per_tone=4.0e-5, guard=OPEN_BAND,
                            pilots=EARLY_PILOTS)
    last_pilot = EARLY_PILOTS[-1]
    starts = stimulus.packet(source, 2, data_starts=[None, last_pilot + EARLY_IDLE + PILOT_TO_SYMBOL],
                             data_gaps={0: {last_pilot: EARLY_IDLE}})
    assert starts[3] - (starts[2] + last_pilot + EARLY_IDLE) == PILOT_TO_SYMBOL
    assert starts[3] - starts[2] >= SYMBOL_SPACING[stimulus.lanes]
    stimulus.idle_until(starts[-1] + DATA_TO_LTF[stimulus.lanes] + EARLY_IDLE)
    read_tracker_results(stimulus)


# Pilots every fourth tone from tone 1, so that the tracker's queue passes them on
# one a cycle and all but the last pilot of each segment follow the first one
# through the waiting line
DENSE_PILOTS = tuple(1 + 4 * m for m in range(15)) + (1022,)
SEGMENT_TURN = (0.0, 0.09, -0.06, 0.13)     # rad, on each segment's channel
FLUSH_RESET_AFTER = 40        # first tone of the cut data symbol to rst_n low
FLUSH_RESET_CYCLES = 2


class TurnedChannel:
    def __init__(self, channel_model, angles):
        self.channel = channel_model
        self.turns = [np.exp(1j * angle) for angle in angles]

    def at(self, seg, tone):
        return self.channel.at(seg, tone) * self.turns[seg]


# Each segment's channel turns by its own angle in the data symbols, one way in
# even symbols and back in odd ones, so the residuals differ from segment to
# segment and the fit depends on the tone of every pilot.
class TurningSource(OpenBandSource):
    def data(self, symbol):
        base = self.channel
        sign = -1 if symbol % 2 else 1
        self.channel = TurnedChannel(base, [sign * turn for turn in SEGMENT_TURN])
        try:
            return super().data(symbol)
        finally:
            self.channel = base


def dense_configure(stimulus):
    extra = [(1, segment.GUARD_LOW, OPEN_BAND[0][0]), (1, segment.GUARD_HIGH, OPEN_BAND[0][1]),
             (1, segment.DC_LOW, segment.TONES - 1), (1, segment.DC_HIGH, 0)]
    extra += [(1, segment.PILOT_POSITION + m, position) for m, position in enumerate(DENSE_PILOTS)]
    stimulus.configure(extra=extra)


def dense_packet(stimulus, source, symbols, end=True):
    # Every data symbol but the last holds idle cycles before its last pilot
    # tone, and the next one starts 16 cycles after that tone.
    last_pilot = DENSE_PILOTS[-1]
    follow = last_pilot + EARLY_IDLE + PILOT_TO_SYMBOL
    starts = stimulus.packet(source, symbols, data_starts=[None] + [follow] * (symbols - 1),
                             data_gaps={n: {last_pilot: EARLY_IDLE} for n in range(symbols - 1)}, end=end)
    data = starts[-symbols:]
    for before, after in zip(data, data[1:]):
        assert after - (before + last_pilot + EARLY_IDLE) == PILOT_TO_SYMBOL
        assert after - before >= SYMBOL_SPACING[stimulus.lanes]
    return starts


def early_pilots_dense(stimulus):
    dense_configure(stimulus)
    ch = channel.Channel(4001, 500, (0, 40, 90))
    source = TurningSource(ch, 4002, phase_per_symbol=0.35, slope_per_tone=2.5e-4, guard=OPEN_BAND,
                           pilots=DENSE_PILOTS)
    starts = dense_packet(stimulus, source, 4)
    stimulus.idle_until(starts[-1] + DATA_TO_LTF[stimulus.lanes] + EARLY_IDLE)
    read_tracker_results(stimulus)


def early_pilots_flush(stimulus):
    # A packet start cannot reach pilots that wait: they belong to a data symbol
    # that started less than 100 cycles before, and the next symbol may start
    # only 4,300 cycles after it. A short reset takes its place, in data symbol
    # 2 while its first pilots wait for the loop filter to take symbol 1.
    dense_configure(stimulus)
    ch = channel.Channel(4101, 500, (0, 50, 110))
    source = TurningSource(ch, 4102, phase_per_symbol=-0.4, slope_per_tone=-2.0e-4, guard=OPEN_BAND,
                           pilots=DENSE_PILOTS)
    starts = dense_packet(stimulus, source, 3, end=False)
    del stimulus.cycles[starts[-1] + FLUSH_RESET_AFTER:]
    for _ in range(FLUSH_RESET_CYCLES):
        stimulus.add(rst_n=0)

    # A read in the first cycle after the reset, and the tracker's results back at zero
    stimulus.idle_until(stimulus.now + wismar_ce.RESET_DEPTH)
    stimulus.read(0, 0x00)
    read_tracker_results(stimulus)

    dense_configure(stimulus)
    ch = channel.Channel(4103, 500, (0, 60))
    source = TurningSource(ch, 4104, phase_per_symbol=0.5, slope_per_tone=1.5e-4, guard=OPEN_BAND,
                           pilots=DENSE_PILOTS)
    starts = dense_packet(stimulus, source, 2)
    stimulus.idle_until(starts[-1] + DATA_TO_LTF[stimulus.lanes] + EARLY_IDLE)
    read_tracker_results(stimulus)


# Lane 0 is stopped long enough during the pass of data symbol 0 that it ends
# POLL_MARGIN cycles before the phasors of data symbol 2 arrive, which would
# otherwise cut it. Reads of IDENTIFICATION every READ_MINIMUM cycles in the
# idle cycles before the stop must leave that margin as it is.
POLLS = 60
READ_MINIMUM = 16
POLL_MARGIN = 100
POLL_START = 20               # phasors of data symbol 0 to the first read
STOP_START = 1100             # phasors of data symbol 0 to the stop


def place_read(stimulus, cycle, target, register):
    assert stimulus.cycles[cycle][2] == [None] * 4, 'cycle %d is not idle' % cycle
    word = ((target << 8) | register) << 32
    stimulus.cycles[cycle][2] = [(wismar_ce.KIND_CONFIG, 0, word), None, None, None]


def reply_polling(stimulus):
    lanes = stimulus.lanes
    spacing = SYMBOL_SPACING[lanes]
    pass_cycles = 2 * 2048 // lanes
    stimulus.configure()
    ch = channel.Channel(3701, 500, (0, 60, 130))
    source = channel.SymbolSource(ch, 3702, noise=4.0, phase_per_symbol=0.2, slope_per_tone=1.0e-4)
    starts = stimulus.packet(source, 3)
    data = starts[2:]
    loads = [start + channel.PILOT_POSITIONS[-1] + wismar_ce.LOOP_DELAY for start in data]

    # Data symbol 2's phasors find the holding register full unless the pass
    # of data symbol 0 has ended, so the stop takes all of the slack but
    # POLL_MARGIN.
    stop_cycles = 2 * spacing - pass_cycles - POLL_MARGIN
    stimulus.idle_until(data[-1] + DATA_TO_LTF[lanes] + stop_cycles)
    stimulus.ready_low(0, loads[0] + STOP_START, loads[0] + STOP_START + stop_cycles)
    for poll in range(POLLS):
        place_read(stimulus, loads[0] + POLL_START + READ_MINIMUM * poll, 0, 0x00)
    assert loads[0] + POLL_START + READ_MINIMUM * POLLS < loads[0] + STOP_START

    block = wismar_ce.Block(lanes, stimulus.revision).run(stimulus.cycles)
    ends = [g.end_cycle for g in block.lane[0].groups if not isinstance(g, tuple) and g.label == (0, 1)]
    margin = loads[2] - ends[0]
    print('reply_polling pass of data symbol 0 ends %d cycles before the phasors of data symbol 2' % margin)
    assert wismar_ce.TIMING_MARGIN <= margin < 3 * POLLS

    stimulus.read(2, segment.STATUS)
    stimulus.read(0, wismar_ce.TOP_STATUS)


# Both cases stop one lane from the middle of a pass of packet A until after
# pass 0 of packet B has begun on the other lanes. Cycles count from the first
# LTF tone of packet A. The stop of lane 2 starts while the lane sends its DC
# null tones, so any part of a cut row still in its pipeline is zero, like tone
# 0 of the next pass, and the case turns on the status beat alone.
STOPPED_ROW_LANE = 0
STOPPED_ROW_READY = (13136, 28024)
STOPPED_STATUS_LANE = 2
STOPPED_STATUS_READY = (11672, 23322)


def stopped_tail(stimulus, first_ltf, stop, lane):
    lanes = stimulus.lanes
    stimulus.idle_until(first_ltf + stop[1] + 2 * 2048 // lanes + DRAIN)
    stimulus.ready_low(lane, first_ltf + stop[0], first_ltf + stop[1])
    for target in range(2, 6):
        stimulus.read(target, segment.STATUS)


def cut_stopped_row(stimulus):
    # Packet B's first LTF tone cuts packet A, which has no packet end, while
    # lane 0 is stopped. Segment 0 uses tone 0, and B has a channel of its
    # own, so B's first row differs from the first row of every cut pass.
    # Otherwise the rows of B's null tones would also fit a cut pass that
    # sent none.
    spacing = SYMBOL_SPACING[stimulus.lanes]
    guard = ((0, channel.GUARD[0][1]),) + channel.GUARD[1:]
    stimulus.configure(extra=((2, segment.GUARD_LOW, guard[0][0]),))
    first = channel.SymbolSource(channel.Channel(3801, 500, (0, 50, 120)), 3802, noise=4.0,
                                 phase_per_symbol=0.5, slope_per_tone=2.0e-4, guard=guard)
    starts = stimulus.packet(first, 3, end=False)
    stimulus.idle_until(starts[-1] + spacing)
    second = channel.SymbolSource(channel.Channel(3803, 500, (0, 40, 90)), 3804, noise=4.0, guard=guard)
    stimulus.packet(second, 0)
    stopped_tail(stimulus, starts[0], STOPPED_ROW_READY, STOPPED_ROW_LANE)


def cut_stopped_status(stimulus):
    # Packet A ends after one data symbol. Packet B comes at the third rule's
    # spacing and cuts A's pass on lane 2, which is stopped. Both packets have
    # one channel, so their status words agree whichever packet's length is read.
    lanes = stimulus.lanes
    stimulus.configure()
    ch = channel.Channel(3901, 500, (0, 50, 120))
    first = channel.SymbolSource(ch, 3902, noise=4.0, phase_per_symbol=-0.4, slope_per_tone=1.0e-4)
    starts = stimulus.packet(first, 1)
    stimulus.idle_until(starts[-1] + DATA_TO_LTF[lanes])
    second = channel.SymbolSource(ch, 3903, noise=4.0)
    stimulus.packet(second, 0)
    stopped_tail(stimulus, starts[0], STOPPED_STATUS_READY, STOPPED_STATUS_LANE)


# Lane 1 stops a few cycles before the last row of packet A's data pass, after
# the segment has sent that row into its row stages, and moves again only after
# packet B's first LTF tone. Cycles count from A's first LTF tone.
STOPPED_LAST_ROW_LANE = 1
STOPPED_LAST_ROW_READY = (13716, 16040)
LTF_CUT_DELAY = 3             # first LTF tone to the edge at which it cuts a pass


def stopped_last_row(stimulus):
    # Packet A ends after one data symbol, and packet B, without data symbols,
    # comes at the third rule's spacing. A's data pass has ended in the segment
    # before B starts, so every one of its rows must leave, and A's status beat
    # keeps the overrun flag clear.
    lanes = stimulus.lanes
    stimulus.configure()
    ch = channel.Channel(4201, 500, (0, 60, 140))
    first = channel.SymbolSource(ch, 4202, noise=4.0, phase_per_symbol=0.3, slope_per_tone=-1.0e-4)
    starts = stimulus.packet(first, 1)
    stimulus.idle_until(starts[-1] + DATA_TO_LTF[lanes])
    second = channel.SymbolSource(ch, 4203, noise=4.0)
    packet_start = stimulus.packet(second, 0)[0]
    assert starts[0] + STOPPED_LAST_ROW_READY[1] > packet_start + LTF_CUT_DELAY, 'lane moves before the cut'
    stimulus.idle_until(stimulus.now + NO_DATA_TO_LTF[lanes])
    stopped_tail(stimulus, starts[0], STOPPED_LAST_ROW_READY, STOPPED_LAST_ROW_LANE)

    # The case runs after flat_shift, whose register check reads the tracker's
    # results again and expects the values of the last reads in the run.
    read_tracker_results(stimulus)


# Lanes 1 to 3 stop in the middle of the pass of data symbol 1 and move again
# around the edge at which packet B's first LTF tone cuts that pass. A ready
# that rises in cycle r moves the segment first at the edge that ends cycle
# r + 3, so the three lanes first move one edge after the cut, at the cut and
# one edge before it. Cycles count from A's first LTF tone.
CUT_MOVING_EDGE = 20303
CUT_MOVING_STOP = 15000
CUT_MOVING_READY = {1: 20301, 2: 20300, 3: 20299}


def cut_while_moving(stimulus):
    # Packet A has two data symbols and a packet end, and packet B, without
    # data symbols, follows at the third rule's spacing. The cut must remove
    # every part of the cut pass from the row stages, or one of them joins an
    # older part in a row.
    lanes = stimulus.lanes
    stimulus.configure()
    ch = channel.Channel(4401, 500, (0, 50, 110))
    first = channel.SymbolSource(ch, 4402, noise=4.0, phase_per_symbol=0.25, slope_per_tone=1.5e-4)
    starts = stimulus.packet(first, 2)
    stimulus.idle_until(starts[-1] + DATA_TO_LTF[lanes])
    second = channel.SymbolSource(ch, 4403, noise=4.0)
    packet_start = stimulus.packet(second, 0)[0]
    assert packet_start + LTF_CUT_DELAY == starts[0] + CUT_MOVING_EDGE, 'the cut moves'
    stimulus.idle_until(stimulus.now + NO_DATA_TO_LTF[lanes])

    stimulus.idle_until(starts[0] + max(CUT_MOVING_READY.values()) + 2 * 2048 // lanes + DRAIN)
    for lane, cycle in CUT_MOVING_READY.items():
        stimulus.ready_low(lane, starts[0] + CUT_MOVING_STOP, starts[0] + cycle)
    for target in range(2, 6):
        stimulus.read(target, segment.STATUS)

    # The case can run after flat_shift, like stopped_last_row.
    read_tracker_results(stimulus)


class PilotSteering:
    """Received pilot tones of the data symbols of one packet, chosen in turn.

    Each symbol's pilot weights give the fit a determinant on a seed-table entry
    that no earlier symbol took. The residuals first push the slope and its rate
    to the upper limit, then to the lower one.
    """

    ATTEMPTS = 4000
    RESIDUAL = 0.42                 # largest steered residual, in turns
    CORDIC_GAIN = 1.6468
    LIMIT = (1 << 23) - 1

    def __init__(self, stimulus, seed):
        block = wismar_ce.Block(stimulus.lanes, stimulus.revision).run(stimulus.cycles)
        self.segments = block.segments
        self.loop = block.tracker
        self.generator = np.random.default_rng(seed)
        self.seeds = set()
        self.limits = set()
        self.direction = 1

    def done(self):
        return not self.missing()

    def missing(self):
        seeds = ['seed %d' % index for index in range(len(tracker.RECIPROCAL_SEED)) if index not in self.seeds]
        limits = ['%s %+d' % (name, sign) for name in ('rate', 'slope', 'total') for sign in (1, -1)
                  if (name, sign) not in self.limits]
        return seeds + limits

    def column_sum(self, seg, m):
        """H[r][0] + H[r][1] of the pilot's word for each antenna, which the correlation uses."""
        word = self.segments[seg].words[LIMIT_PILOTS[m]]
        return [complex(*segment.entry(word, r, 0)) + complex(*segment.entry(word, r, 1)) for r in range(2)]

    def pilot(self, seg, m, n, correlation):
        """Received tone whose correlation comes nearest the wanted one, and its correlation."""
        x = self.column_sum(seg, m)
        scale = 16 * correlation * self.segments[seg].pilot_reference(m, n) / sum(abs(v) ** 2 for v in x)
        received = tuple((max(-2048, min(2047, int(round((scale * v).real)))),
                          max(-2048, min(2047, int(round((scale * v).imag))))) for v in x)
        return received, self.segments[seg].pilot_correlation(m, n, received)

    def largest_weight(self, seg, m):
        x = self.column_sum(seg, m)
        energy = sum(abs(v) ** 2 for v in x)
        return int(2047 / max(abs(v) for v in x) * energy / 16 * self.CORDIC_GAIN / 512)

    def choose(self, n):
        """Pilots and weights: a close pair in one segment while driving, a few anywhere after.

        Every other symbol after the drive has weights of a few units, so that the sums
        are scaled by a short shift and their low bits reach the solve.
        """
        generator = self.generator
        if self.direction:
            seg = int(generator.integers(0, 4))
            first = int(generator.integers(0, segment.PILOTS - 4))
            pilots = [(seg, first), (seg, first + int(generator.integers(3, 5)))]
        else:
            count = int(generator.integers(2, 9))
            chosen = generator.choice(4 * segment.PILOTS, count, replace=False)
            pilots = [(int(p) // segment.PILOTS, int(p) % segment.PILOTS) for p in chosen]
        if not self.direction and n % 2:
            return {p: int(generator.integers(1, 4)) for p in pilots}
        return {p: int(generator.uniform(0.3, 0.95) * self.largest_weight(*p)) for p in pilots}

    def seed_index(self, weights):
        sums = [0, 0, 0, 0, 0]
        for (seg, m), weight in weights.items():
            k = tracker.global_tone(seg, LIMIT_PILOTS[m])
            sums[0] += weight
            sums[1] += weight * k
            sums[2] += weight * k * k
        a0, a1, a2, _, _ = tracker.normalize(tuple(sums))
        determinant = a0 * a2 - a1 * a1
        if determinant < tracker.DETERMINANT_MINIMUM:
            return None
        shift = 31 - (determinant.bit_length() - 1)
        return ((determinant << shift) >> 25) & 0x3F

    def steer(self, stimulus, start, n):
        loop = self.loop
        loop.sequence_event(1, n % 256)
        slope, rate = loop.slope, loop.slope_rate
        for attempt in range(self.ATTEMPTS):
            wanted = self.choose(n)
            centre = sum(w * tracker.global_tone(s, LIMIT_PILOTS[m]) for (s, m), w in wanted.items()) \
                / sum(wanted.values())
            reach = max(abs(tracker.global_tone(s, LIMIT_PILOTS[m]) - centre) for s, m in wanted)
            rate_of_turn = self.direction * self.RESIDUAL / reach
            tones = {}
            weights = {}
            for (seg, m), weight in wanted.items():
                k = tracker.global_tone(seg, LIMIT_PILOTS[m])
                turns = tracker.predicted_angle(loop.phase, loop.slope, k) / (1 << 20) + rate_of_turn * (k - centre)
                correlation = weight * 512 / self.CORDIC_GAIN * np.exp(2j * np.pi * turns)
                tones[(seg, m)], actual = self.pilot(seg, m, n % 256, correlation)
                weights[(seg, m)] = tracker.vector(*actual)[0] >> 9
            index = self.seed_index(weights)
            if index is not None and (index not in self.seeds or attempt >= self.ATTEMPTS // 2):
                break
        else:
            raise RuntimeError('limits: no valid fit for data symbol %d' % n)
        self.seeds.add(index)

        result = None
        for m, position in enumerate(LIMIT_PILOTS):
            for seg in range(4):
                received = tones.get((seg, m), ((0, 0), (0, 0)))
                data = 0
                for r, (i, q) in enumerate(received):
                    data |= ((i & 0xFFF) | ((q & 0xFFF) << 12)) << (24 * r)
                kind, first, _ = stimulus.cycles[start + position][2][seg]
                stimulus.cycles[start + position][2][seg] = (kind, first, data)
                correlation = self.segments[seg].pilot_correlation(m, n % 256, received)
                result = loop.add_pilot(seg, position, *correlation) or result
        assert result is not None and result['fit_valid']

        error = result['slope_error']
        rate_sum = rate + tracker.scale(loop.gain_integral, error)
        sums = {'rate': rate_sum,
                'slope': slope + tracker.scale(loop.gain_proportional, error) + tracker.saturate(rate_sum, 24),
                'total': slope + error}
        for name, value in sums.items():
            if value > self.LIMIT:
                self.limits.add((name, 1))
            if value < -self.LIMIT - 1:
                self.limits.add((name, -1))
        if all((name, self.direction) in self.limits for name in sums):
            self.direction = -1 if self.direction > 0 else 0


CASE_BUILDERS = {
    'workload': workload,
    'flat_shift': flat_shift,
    'ltf_two': ltf_case(False),
    'ltf_four': ltf_case(True),
    'overrun': overrun,
    'reset': reset,
    'backpressure': backpressure,
    'tracker_sweep': tracker_sweep,
    'limits': limits,
    'no_data': no_data,
    'window_rounding': window_rounding,
    'early_pilots': early_pilots,
    'early_pilots_dense': early_pilots_dense,
    'early_pilots_flush': early_pilots_flush,
    'reply_polling': reply_polling,
    'cut_stopped_row': cut_stopped_row,
    'cut_stopped_status': cut_stopped_status,
    'stopped_last_row': stopped_last_row,
    'cut_while_moving': cut_while_moving,
}


# PURPOSE OF EACH CASE
def check_flat_shift(block):
    for seg in block.segments:
        assert seg.difference_energy == 0 and seg.length_code == 3, 'flat channel must give D = 0 and seven taps'


def check_overrun(block):
    cut = [any(not isinstance(g, tuple) and g.may_cut for g in lane.groups) for lane in block.lane]
    assert cut == [True, True, True, True], 'overrun must cut a pass on every lane: %s' % cut


def check_reset(block):
    assert all(any(isinstance(g, tuple) for g in lane.groups) for lane in block.lane), 'reset marker missing'
    assert block.replies[0] >> 32 == 0 and block.replies[1] >> 32 == 0x604, 'the read inside reset must give no reply'


def check_ltf_four(block):
    assert block.fits[-2:] == [True, False], 'the faded symbols must give a valid fit and then an invalid one'


def whole_packets(block, packets):
    for lane in block.lane:
        for group in lane.groups:
            if not isinstance(group, tuple) and group.kind == 'pass' and group.label[0] in packets:
                assert not group.may_cut, 'pass %s on a lane was cut' % (group.label,)


def check_limits(block):
    whole_packets(block, (0,))
    assert all(block.fits[2:]), 'every steered symbol must give a valid fit'


def check_no_data(block):
    whole_packets(block, (0, 1))


def check_window_rounding(block):
    assert all(seg.length_code == 3 for seg in block.segments), 'every segment must choose seven taps'


def check_reply_polling(block):
    whole_packets(block, (0,))


def lane_groups(lane):
    return [(group.kind, group.label, group.may_cut) for group in lane.groups if not isinstance(group, tuple)]


def check_cut_stopped_row(block):
    lane = block.lane[STOPPED_ROW_LANE]
    groups = lane_groups(lane)
    assert groups == [('pass', (0, 0), False), ('pass', (0, 1), True), ('pass', (0, 2), True),
                      ('pass', (1, 0), False), ('status', None, False)], 'lane 0 groups %s' % groups
    first_rows = [group.beats[0] for group in lane.groups[1:4]]
    assert first_rows[2] not in first_rows[:2], 'pass 0 of packet B begins like a cut pass'


def check_cut_stopped_status(block):
    lane = block.lane[STOPPED_STATUS_LANE]
    groups = lane_groups(lane)
    assert groups == [('pass', (0, 0), False), ('pass', (0, 1), True), ('status', None, False),
                      ('pass', (1, 0), False), ('status', None, False)], 'lane 2 groups %s' % groups
    words = [group.beats[0][3] for group in lane.groups if group.kind == 'status']
    assert words[0] == words[1] and words[0] & 1, 'status words %s' % words


def check_stopped_last_row(block):
    lane = block.lane[STOPPED_LAST_ROW_LANE]
    groups = lane_groups(lane)
    assert groups == [('pass', (0, 0), False), ('pass', (0, 1), False), ('status', None, False),
                      ('pass', (1, 0), False), ('status', None, False)], 'lane 1 groups %s' % groups
    words = [group.beats[0][3] for group in lane.groups if group.kind == 'status']
    assert not words[0] & 1, 'status words %s' % words

    # The pass ends at the stop, so its end on a lane that keeps moving gives
    # the rows that were still to leave when the lane stopped.
    stop = lane.groups[1].end_cycle
    moving = block.lane[0].groups[1].end_cycle
    rows_left = (moving - stop + 1) * block.lanes_parameter // 2
    assert 0 < rows_left <= wismar_ce.STOPPED_ROWS, 'lane stops with %d rows left' % rows_left


def check_cut_while_moving(block):
    for index in CUT_MOVING_READY:
        groups = lane_groups(block.lane[index])
        assert groups == [('pass', (0, 0), False), ('pass', (0, 1), False), ('pass', (0, 2), True),
                          ('status', None, False), ('pass', (1, 0), False), ('status', None, False)], \
            'lane %d groups %s' % (index, groups)
        words = [group.beats[0][3] for group in block.lane[index].groups if group.kind == 'status']
        assert words[0] & 1, 'lane %d status words %s' % (index, words)
    groups = lane_groups(block.lane[0])
    assert not any(may_cut for kind, label, may_cut in groups), 'lane 0 groups %s' % groups


def check_early_pilots_dense(block):
    whole_packets(block, (0,))
    assert block.fits == [True] * 4, 'every data symbol must give a valid fit: %s' % block.fits


def check_early_pilots_flush(block):
    assert all(any(isinstance(g, tuple) for g in lane.groups) for lane in block.lane), 'reset marker missing'
    whole_packets(block, (1,))
    assert block.fits == [True] * 4, 'both packets must give valid fits: %s' % block.fits
    after_reset = [reply & 0xFFFFFFFF for reply in block.replies[:4]]
    assert after_reset == [wismar_ce.IDENTIFICATION, 0, 0, 0], 'reads after the reset give %s' % after_reset


CASE_CHECKS = {
    'reply_polling': check_reply_polling,
    'early_pilots_dense': check_early_pilots_dense,
    'early_pilots_flush': check_early_pilots_flush,
    'cut_stopped_row': check_cut_stopped_row,
    'cut_stopped_status': check_cut_stopped_status,
    'stopped_last_row': check_stopped_last_row,
    'cut_while_moving': check_cut_while_moving,
    'limits': check_limits,
    'no_data': check_no_data,
    'ltf_four': check_ltf_four,
    'flat_shift': check_flat_shift,
    'overrun': check_overrun,
    'reset': check_reset,
    'window_rounding': check_window_rounding,
}


# FILES
def hex_lines(path, words, digits):
    with open(path, 'w') as handle:
        for word in words:
            handle.write('%0*X\n' % (digits, word))


def stimulus_word(rst_n, ready, beats):
    word = 0
    for lane, beat in enumerate(beats):
        if beat is None:
            continue
        kind, first, data = beat
        field = data | (kind << 48) | (first << 50) | (1 << 51)
        word |= field << (52 * lane)
    for lane in range(4):
        word |= ready[lane] << (208 + lane)
    word |= rst_n << 212
    return word


def beat_word(beat, group_start, may_cut):
    kind, tone, row, values = beat
    if kind == wismar_ce.BEAT_ROW:
        data = 0
        for position, value in enumerate(values):
            data |= (value & 0xFFF) << (12 * position)
    else:
        data = values
    return data | (row << 48) | (tone << 49) | (kind << 59) | (group_start << 61) | (may_cut << 62)


def lane_words(lane):
    words = []
    for group in lane.groups:
        if isinstance(group, tuple):
            words.append((1 << 63) | group[1])
            continue
        for position, beat in enumerate(group.beats):
            words.append(beat_word(beat, 1 if position == 0 else 0, 1 if group.may_cut else 0))
    words.append(END_WORD)
    return words


def write_case(name, lanes, out_root):
    stimulus = Stimulus(lanes)
    stimulus.reset(RESET_CYCLES)
    CASE_BUILDERS[name](stimulus)
    stimulus.idle_until(stimulus.now + DRAIN)

    block = wismar_ce.Block(lanes).run(stimulus.cycles)
    CASE_CHECKS.get(name, lambda b: None)(block)
    if block.races:
        raise wismar_ce.TimingRace('%s: %s' % (name, block.races))
    for lane in block.lane:
        if lane.running is not None or lane.holding is not None or lane.status_pending:
            raise RuntimeError('%s: passes still running at the end of the stimulus' % name)

    write_files(os.path.join(out_root, name), stimulus, block)
    return block, stimulus


def write_files(folder, stimulus, block):
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)

    hex_lines(os.path.join(folder, 'stimulus.hex'),
              [stimulus_word(*cycle) for cycle in stimulus.cycles], 64)
    counts = []
    for index, lane in enumerate(block.lane):
        words = lane_words(lane)
        counts.append(len(words))
        hex_lines(os.path.join(folder, 'expect_lane%d.hex' % index), words, 16)
    replies = block.replies + [END_WORD]
    hex_lines(os.path.join(folder, 'expect_reply.hex'), replies, 16)

    pilots = []
    for packet, symbol, m, seg, tone, (ci, cq) in block.pilots:
        pilots.append((cq & 0xFFFFFF) | ((ci & 0xFFFFFF) << 24) | (tone << 48) | (m << 58)
                      | (symbol << 62) | (seg << 70) | ((packet & 0xF) << 72))
    pilots.append((1 << 80) - 1)
    hex_lines(os.path.join(folder, 'expect_pilot.hex'), pilots, 20)

    phasors = []
    for packet, symbol, seg, start, step in block.phasors:
        phasors.append((step[1] & 0xFFFFF) | ((step[0] & 0xFFFFF) << 20) | ((start[1] & 0xFFFF) << 40)
                       | ((start[0] & 0xFFFF) << 56) | (seg << 72) | (symbol << 74) | ((packet & 0xF) << 82))
    phasors.append((1 << 88) - 1)
    hex_lines(os.path.join(folder, 'expect_phasor.hex'), phasors, 22)

    meta = [len(stimulus.cycles)] + counts + [len(replies), len(pilots), len(phasors), stimulus.lanes,
                                               DRAIN, stimulus.packets, block.top_status, 0, 0, 0, 0]
    hex_lines(os.path.join(folder, 'meta.hex'), meta, 8)


def accuracy(block, stimulus):
    """Error of pass 0 and of the worst data pass against the true channel, in dB."""
    pass_zero = []
    data_pass = []
    largest = 0.0
    for index, lane in enumerate(block.lane):
        for group in lane.groups:
            if isinstance(group, tuple) or group.kind != 'pass' or group.may_cut:
                continue
            packet, number = group.label
            source = stimulus.sources[packet]
            low, high = source.guard[index]
            error = 0.0
            power = 0.0
            for _, tone, row, values in group.beats:
                if tone < low or tone > high or channel.DC_NULL[0] <= tone <= channel.DC_NULL[1]:
                    continue
                truth = source.channel.at(index, tone)[row]
                if number:
                    k = channel.global_tone(index, tone)
                    truth = truth * np.exp(1j * (source.phase_per_symbol * number + source.slope_per_tone * k))
                for s in range(2):
                    difference = abs(complex(values[2 * s], values[2 * s + 1]) - truth[s])
                    largest = max(largest, difference)
                    error += difference ** 2
                    power += abs(truth[s]) ** 2
            (data_pass if number else pass_zero).append(10 * np.log10(error / power))
    return (max(pass_zero) if pass_zero else None), (max(data_pass) if data_pass else None), largest


def summary(name, block, stimulus):
    rows = [sum(len(g.beats) for g in lane.groups if not isinstance(g, tuple) and g.kind == 'pass')
            for lane in block.lane]
    cut = [sum(1 for g in lane.groups if not isinstance(g, tuple) and g.may_cut) for lane in block.lane]
    codes = [s.length_code for s in block.segments]
    zero, data, largest = accuracy(block, stimulus)
    print('%-12s cycles %6d  rows %s  cut groups %s  replies %d  pilots %d  length codes %s  '
          'error dB: pass 0 %s, data passes %s, largest %.2f LSB'
          % (name, len(stimulus.cycles), rows, cut, len(block.replies), len(block.pilots), codes,
             'none' if zero is None else '%.1f' % zero, 'none' if data is None else '%.1f' % data, largest))
    misses = []
    if name == 'flat_shift' and largest > FLAT_ERROR_LSB:
        misses.append('flat_shift: an entry is %.2f LSB from the channel, above %.1f' % (largest, FLAT_ERROR_LSB))
    if name == 'workload' and data > zero + TRACKING_LOSS_DB:
        misses.append('workload: worst data pass %.1f dB against %.1f dB for pass 0, more than %.0f dB worse'
                      % (data, zero, TRACKING_LOSS_DB))
    return misses


def main():
    parser = argparse.ArgumentParser(description='Write the testbench cases from the reference model.')
    parser.add_argument('--lanes', type=int, choices=(1, 2), default=1)
    parser.add_argument('--out', default=CASES)
    parser.add_argument('cases', nargs='*', default=list(CASE_BUILDERS))
    arguments = parser.parse_args()
    misses = []
    for name in arguments.cases:
        block, stimulus = write_case(name, arguments.lanes, arguments.out)
        misses += summary(name, block, stimulus)
    for miss in misses:
        print('MISS', miss)
    return 1 if misses else 0


if __name__ == '__main__':
    sys.exit(main())
