#!/usr/bin/env python3

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel  # noqa: E402
import make_cases  # noqa: E402
import segment  # noqa: E402
import tracker  # noqa: E402
import wismar_ce  # noqa: E402

REVISION = 'B0'
TRACKER = 6
ALL_ONES = 0xFFFFFFFF
LAST_PILOT = channel.PILOT_POSITIONS[-1]


# EDGE SMOOTHING
# Thresholds that force a length code whatever the channel, as long as D < 0.99998 E
FORCED_THRESHOLDS = {
    0: (0, 0, 0),
    1: (0, 0, 0xFFFF),
    2: (0, 0xFFFF, 0),
    3: (0xFFFF, 0, 0),
}

# Each packet pair gives every segment two lengths, so every length meets two guard settings
EDGE_CODES = ((0, 1, 2, 3), (3, 2, 1, 0))

# GUARD_LOW, DC_LOW, DC_HIGH and GUARD_HIGH of each segment, for runs of 1 to 8 used tones
NARROW_BANDS = ((0, 1, 1021, 1023), (0, 3, 1015, 1019), (4, 9, 1016, 1022), (10, 17, 1015, 1023))
NARROW_CODES = ((3, 3, 3, 3), (2, 1, 2, 1))

# Segments 1 and 3 go back to the symmetric window
SYMMETRIC_SEGMENTS = (1, 3)
SYMMETRIC_CODES = (3, 3, 2, 2)

EDGE_REACH = 3


class SlopedChannel(channel.Channel):
    """Gain that changes linearly across the band, with the linear phase of a single delay."""

    def __init__(self, seed, amplitude, delay_ns, tilt):
        generator = np.random.default_rng(seed)
        k = np.arange(4 * channel.TONES) - 2048
        ramp = np.exp(-2j * math.pi * k * channel.SPACING_HZ * delay_ns * 1e-9)
        self.matrix = np.zeros((4 * channel.TONES, 2, 2), dtype=complex)
        for r in range(2):
            for s in range(2):
                gain = amplitude * np.exp(2j * math.pi * generator.random())
                response = gain * (1 + tilt * k / 2048) * ramp
                if s == 1:
                    response = response * channel.cyclic_shift_ramp(k)
                self.matrix[:, r, s] = response


def length_writes(codes):
    writes = []
    for seg, code in enumerate(codes):
        for register, value in zip((segment.THRESHOLD_7, segment.THRESHOLD_5, segment.THRESHOLD_3),
                                   FORCED_THRESHOLDS[code]):
            writes.append((2 + seg, register, value))
    return writes


def read_segments(stimulus, register):
    for target in range(2, 6):
        stimulus.read(target, register)


def two_packets(stimulus, codes, first, second, extra=()):
    """A packet with one data symbol, then one without, each with its own forced lengths."""
    lanes = stimulus.lanes
    stimulus.configure(extra=tuple(extra) + tuple(length_writes(codes[0])))
    starts = stimulus.packet(first, 1)

    # New lengths only once every row of the first packet has left
    next_ltf = starts[-1] + make_cases.DATA_TO_LTF[lanes]
    writes = length_writes(codes[1])
    stimulus.idle_until(next_ltf - len(writes) - 40)
    for write in writes:
        stimulus.config(*write)
    stimulus.idle_until(next_ltf)

    stimulus.packet(second, 0)
    last_ltf_tone = stimulus.now - 2
    stimulus.idle_until(last_ltf_tone + make_cases.NO_DATA_TO_LTF[lanes])
    read_segments(stimulus, segment.STATUS)
    read_segments(stimulus, segment.CONTROL)


def edges_flat(stimulus):
    ch = channel.Channel(3101, 600, flat=True)
    two_packets(stimulus, EDGE_CODES, channel.SymbolSource(ch, 3102), channel.SymbolSource(ch, 3103))


def edges_sloped(stimulus):
    ch = SlopedChannel(3201, 500, 100, 0.5)
    first = channel.SymbolSource(ch, 3202, noise=2.0, phase_per_symbol=0.6, slope_per_tone=3.0e-4)
    second = channel.SymbolSource(ch, 3203, noise=2.0)
    two_packets(stimulus, EDGE_CODES, first, second)


def full_band(stimulus):
    ch = SlopedChannel(3301, 500, -150, -0.4)
    extra = ((1, segment.GUARD_LOW, 0), (1, segment.GUARD_HIGH, segment.TONES - 1))
    first = channel.SymbolSource(ch, 3302, noise=2.0, phase_per_symbol=-0.4, slope_per_tone=-2.0e-4,
                                 guard=make_cases.FULL_BAND)
    second = channel.SymbolSource(ch, 3303, noise=2.0, guard=make_cases.FULL_BAND)
    two_packets(stimulus, EDGE_CODES, first, second, extra)


def narrow(stimulus):
    ch = channel.Channel(3401, 500, (0, 60, 140))
    extra = []
    for seg, band in enumerate(NARROW_BANDS):
        for register, value in zip((segment.GUARD_LOW, segment.DC_LOW, segment.DC_HIGH, segment.GUARD_HIGH), band):
            extra.append((2 + seg, register, value))
    first = channel.SymbolSource(ch, 3402, noise=2.0, guard=make_cases.FULL_BAND)
    second = channel.SymbolSource(ch, 3403, noise=2.0, guard=make_cases.FULL_BAND)
    two_packets(stimulus, NARROW_CODES, first, second, extra)


def symmetric(stimulus):
    extra = [(2 + seg, segment.CONTROL, segment.SYMMETRIC_WINDOW) for seg in SYMMETRIC_SEGMENTS]
    stimulus.configure(extra=tuple(extra) + tuple(length_writes(SYMMETRIC_CODES)))
    ch = SlopedChannel(3501, 500, 100, 0.5)
    source = channel.SymbolSource(ch, 3502, noise=2.0, phase_per_symbol=0.3, slope_per_tone=1.0e-4)
    starts = stimulus.packet(source, 1)
    stimulus.idle_until(starts[-1] + make_cases.DATA_TO_LTF[stimulus.lanes])
    read_segments(stimulus, segment.CONTROL)

    # Both CONTROL bits read back, and ltf_four is cleared again
    stimulus.config(2, segment.CONTROL, 0xFFFFFFFF)
    stimulus.read(2, segment.CONTROL)
    stimulus.config(2, segment.CONTROL, 0)
    stimulus.read(2, segment.CONTROL)



# PILOT-LOSS FLAG
# Smallest weight sum that a threshold of all ones leaves unflagged
LOSS_LIMIT = tracker.LOSS_THRESHOLD_MASK << tracker.LOSS_SHIFT

# ACCESS TIMING
# Idle cycles follow the last pilot tone of a symbol, so that config words can
# meet its close. A word presented SET_EDGE cycles after the last pilot tone
# acts at the edge at which the flag is set.
CLOSE_GAP = 48
SET_EDGE = wismar_ce.CLOSE_DELAY - wismar_ce.ACCESS_DELAY
AFTER_SYMBOL = 1200           # first tone of a symbol to the reads after it
BEFORE_SYMBOL = 100           # threshold write to the first tone of its symbol

# STEERED PILOTS
SCALE_STEPS = 40
NUDGE = 40                    # largest change of one received pilot, in LSB


def config_word(register, data, write):
    return (data & 0xFFFFFFFF) | (((TRACKER << 8) | register) << 32) | ((1 if write else 0) << 44)


def place_config(stimulus, cycle, register, data=0, write=True):
    """A tracker access in an idle cycle that is already in the stimulus."""
    assert stimulus.cycles[cycle][2] == [None] * 4, 'cycle %d is not idle' % cycle
    stimulus.cycles[cycle][2] = [(wismar_ce.KIND_CONFIG, 0, config_word(register, data, write)), None, None, None]


def received_of(data):
    return tuple((segment.wrap(data >> (24 * r), 12), segment.wrap(data >> (24 * r + 12), 12)) for r in range(2))


def data_of(received):
    data = 0
    for r, (i, q) in enumerate(received):
        data |= ((i & 0xFFF) | ((q & 0xFFF) << 12)) << (24 * r)
    return data


def scaled(received, factor):
    return tuple(tuple(max(-2048, min(2047, int(round(value * factor)))) for value in pair) for pair in received)


class LossPacket:
    """One packet whose data symbols are added one at a time, each with idle
    cycles after its last pilot tone and, where asked, its weight sum steered
    to an exact value."""

    def __init__(self, stimulus, source):
        self.stimulus = stimulus
        self.source = source
        self.spacing = make_cases.SYMBOL_SPACING[stimulus.lanes]
        self.starts = stimulus.ltf_symbols(source, 2, self.spacing)
        self.last_ltf_tone = stimulus.now - 1
        self.segments = wismar_ce.Block(stimulus.lanes, REVISION).run(stimulus.cycles).segments
        self.symbols = 0

    def weight(self, seg, m, n, received):
        correlation = self.segments[seg].pilot_correlation(m, n % 256, received)
        return tracker.vector(*correlation)[0] >> 9

    def data_symbol(self, weight_sum=None, faded=False, gap=True):
        """Adds the next data symbol. Returns its first cycle, the cycle of its last
        pilot tone and its steered weight sum.

        weight_sum is a number or a function of the symbol's own sum.
        """
        stimulus = self.stimulus
        stimulus.idle_until(max(self.starts[-1] + self.spacing, self.last_ltf_tone + make_cases.LTF_TO_DATA))
        n = self.symbols
        gaps = {LAST_PILOT + 1: CLOSE_GAP} if gap else None
        start = stimulus.symbol(wismar_ce.KIND_DATA, self.source.data(n), gaps)
        self.starts.append(start)
        self.symbols += 1
        if faded:
            make_cases.fade_pilots(stimulus, start, keep=())
        if weight_sum is not None:
            weight_sum = self.steer(start, n, weight_sum)
        return start, start + LAST_PILOT, weight_sum

    def end(self):
        self.stimulus.packet_end()
        self.stimulus.packets += 1
        self.stimulus.idle_until(self.starts[-1] + make_cases.DATA_TO_LTF[self.stimulus.lanes])

    def steer(self, start, n, target):
        """Scale every received pilot of the symbol, then nudge one, until the weights sum to the target."""
        cycles = self.stimulus.cycles
        pilots = [(seg, m) for m in range(segment.PILOTS) for seg in range(4)]
        tones = {(seg, m): received_of(cycles[start + channel.PILOT_POSITIONS[m]][2][seg][2]) for seg, m in pilots}

        def total(factor):
            return sum(self.weight(seg, m, n, scaled(tones[(seg, m)], factor)) for seg, m in pilots)

        if callable(target):
            target = target(total(1.0))
        low, high = 0.0, 4.0
        if total(high) < target:
            raise RuntimeError('data symbol %d cannot reach a weight sum of %d' % (n, target))
        for _ in range(SCALE_STEPS):
            middle = (low + high) / 2
            if total(middle) <= target:
                low = middle
            else:
                high = middle
        tones = {pilot: scaled(tones[pilot], low) for pilot in pilots}
        weights = {(seg, m): self.weight(seg, m, n, tones[(seg, m)]) for seg, m in pilots}
        deficit = target - sum(weights.values())

        for seg, m in pilots:
            wanted = weights[(seg, m)] + deficit
            (i, q), other = tones[(seg, m)]
            nudged = [((i + di, q + dq), other) for di in range(-NUDGE, NUDGE + 1) for dq in range(-NUDGE, NUDGE + 1)
                      if max(abs(i + di), abs(q + dq)) < 2048]
            found = next((tone for tone in nudged if self.weight(seg, m, n, tone) == wanted), None)
            if found is not None:
                tones[(seg, m)] = found
                break
        else:
            raise RuntimeError('data symbol %d: no pilot closes a deficit of %d' % (n, deficit))

        for (seg, m), received in tones.items():
            kind, first, _ = cycles[start + channel.PILOT_POSITIONS[m]][2][seg]
            cycles[start + channel.PILOT_POSITIONS[m]][2][seg] = (kind, first, data_of(received))
        assert sum(self.weight(seg, m, n, tones[(seg, m)]) for seg, m in pilots) == target
        return target


def read_flag(stimulus, flags, value, weight_sum=False):
    stimulus.read(TRACKER, tracker.STATUS)
    flags.append(value)
    if weight_sum:
        stimulus.read(TRACKER, tracker.WEIGHT_SUM)


def clear_flag(stimulus, flags):
    stimulus.config(TRACKER, tracker.STATUS, tracker.PILOT_LOSS)
    read_flag(stimulus, flags, 0)


# Each case below returns the flag values that its STATUS reads must give, which the
# model's replies are checked against.
def b0_threshold(stimulus):
    flags = []
    stimulus.read(TRACKER, tracker.LOSS_THRESHOLD)
    read_flag(stimulus, flags, 0)
    stimulus.configure()

    # Threshold 0 at reset: a sum of 0 is not below it
    source = channel.SymbolSource(channel.Channel(3101, 500, (0, 60, 140)), 3102, noise=4.0,
                                  phase_per_symbol=0.3, slope_per_tone=-1.0e-4)
    packet = LossPacket(stimulus, source)
    start, _, _ = packet.data_symbol(faded=True)
    stimulus.idle_until(start + AFTER_SYMBOL)
    read_flag(stimulus, flags, 0, weight_sum=True)

    # Just above: the sum is 64 times the threshold
    start, _, weight_sum = packet.data_symbol(weight_sum=lambda natural: natural >> 6 << 6)
    place_config(stimulus, start - BEFORE_SYMBOL, tracker.LOSS_THRESHOLD, weight_sum >> 6)
    stimulus.idle_until(start + AFTER_SYMBOL)
    read_flag(stimulus, flags, 0, weight_sum=True)

    # Just below: one less than 64 times the threshold. A write of 0 to the
    # flag leaves it set.
    start, _, weight_sum = packet.data_symbol(weight_sum=lambda natural: (natural >> 6 << 6) - 1)
    place_config(stimulus, start - BEFORE_SYMBOL, tracker.LOSS_THRESHOLD, (weight_sum + 1) >> 6)
    stimulus.idle_until(start + AFTER_SYMBOL)
    read_flag(stimulus, flags, 1, weight_sum=True)
    stimulus.config(TRACKER, tracker.STATUS, ALL_ONES ^ tracker.PILOT_LOSS)
    read_flag(stimulus, flags, 1)
    clear_flag(stimulus, flags)

    # All ones, written with every bit set, flags a sum at the test level
    stimulus.config(TRACKER, tracker.LOSS_THRESHOLD, ALL_ONES)
    stimulus.read(TRACKER, tracker.LOSS_THRESHOLD)
    start, _, _ = packet.data_symbol()
    stimulus.idle_until(start + AFTER_SYMBOL)
    read_flag(stimulus, flags, 1, weight_sum=True)
    clear_flag(stimulus, flags)
    packet.end()

    # A strong channel, with the threshold still all ones: sums at and just
    # below the top of the compared bits, then sums with bit 18 or bit 19 set
    # and bits 17:6 small.
    source = channel.SymbolSource(channel.Channel(3103, 2500, (0, 50)), 3104, noise=4.0, phase_per_symbol=-0.2)
    packet = LossPacket(stimulus, source)
    for weight_sum, flag in ((LOSS_LIMIT, 0), (LOSS_LIMIT - 1, 1), ((1 << 18) + (16 << 6) + 5, 0),
                             ((1 << 19) + (32 << 6) + 7, 0)):
        start, _, _ = packet.data_symbol(weight_sum=weight_sum)
        stimulus.idle_until(start + AFTER_SYMBOL)
        read_flag(stimulus, flags, flag, weight_sum=True)
        if flag:
            clear_flag(stimulus, flags)
    packet.end()
    return flags


def b0_set_clear(stimulus):
    flags = []
    stimulus.configure(extra=((TRACKER, tracker.LOSS_THRESHOLD, tracker.LOSS_THRESHOLD_MASK),))
    source = channel.SymbolSource(channel.Channel(3201, 500, (0, 80, 170)), 3202, noise=4.0,
                                  phase_per_symbol=0.6, slope_per_tone=2.0e-4)
    packet = LossPacket(stimulus, source)

    # Every symbol is below the threshold and sets the flag
    start, _, _ = packet.data_symbol()
    stimulus.idle_until(start + AFTER_SYMBOL)
    read_flag(stimulus, flags, 1)

    # Clear one edge before the set, and a read at the set edge, which gives
    # the flag from before it
    start, last_pilot, _ = packet.data_symbol()
    place_config(stimulus, last_pilot + SET_EDGE - 1, tracker.STATUS, tracker.PILOT_LOSS)
    place_config(stimulus, last_pilot + SET_EDGE, tracker.STATUS, write=False)
    flags.append(0)
    stimulus.idle_until(start + AFTER_SYMBOL)
    read_flag(stimulus, flags, 1)

    # Clear and set at one edge: the set wins
    start, last_pilot, _ = packet.data_symbol()
    place_config(stimulus, last_pilot + SET_EDGE, tracker.STATUS, tracker.PILOT_LOSS)
    stimulus.idle_until(start + AFTER_SYMBOL)
    read_flag(stimulus, flags, 1)

    # Clear one edge after the set
    start, last_pilot, _ = packet.data_symbol()
    place_config(stimulus, last_pilot + SET_EDGE + 1, tracker.STATUS, tracker.PILOT_LOSS)
    stimulus.idle_until(start + AFTER_SYMBOL)
    read_flag(stimulus, flags, 0)

    # A threshold write at the set edge applies from the next symbol
    start, last_pilot, _ = packet.data_symbol()
    place_config(stimulus, last_pilot + SET_EDGE, tracker.LOSS_THRESHOLD, 0)
    stimulus.idle_until(start + AFTER_SYMBOL)
    read_flag(stimulus, flags, 1)
    stimulus.read(TRACKER, tracker.LOSS_THRESHOLD)
    clear_flag(stimulus, flags)

    start, _, _ = packet.data_symbol()
    stimulus.idle_until(start + AFTER_SYMBOL)
    read_flag(stimulus, flags, 0, weight_sum=True)
    packet.end()
    return flags


RESET_PILOT = 10
RESET_AFTER_PILOT = 6
RESET_LENGTH = 16


def b0_reset(stimulus):
    flags = []
    threshold = ((TRACKER, tracker.LOSS_THRESHOLD, tracker.LOSS_THRESHOLD_MASK),)
    stimulus.configure(extra=threshold)
    source = channel.SymbolSource(channel.Channel(3301, 500, (0, 40, 120)), 3302, noise=4.0,
                                  phase_per_symbol=-0.7, slope_per_tone=1.0e-4)
    packet = LossPacket(stimulus, source)
    start, _, _ = packet.data_symbol()
    stimulus.idle_until(start + AFTER_SYMBOL)
    read_flag(stimulus, flags, 1)

    # The reset comes during the tones of the next symbol, with its
    # correlations in the tracker and the previous pass still sending rows.
    start, _, _ = packet.data_symbol(gap=False)
    del stimulus.cycles[start + channel.PILOT_POSITIONS[RESET_PILOT] + RESET_AFTER_PILOT:]
    stimulus.packets += 1
    for _ in range(RESET_LENGTH):
        stimulus.add(rst_n=0)
    stimulus.idle_until(stimulus.now + wismar_ce.RESET_DEPTH)

    # First cycle after the reset
    read_flag(stimulus, flags, 0)
    stimulus.read(TRACKER, tracker.LOSS_THRESHOLD)
    stimulus.read(TRACKER, tracker.WEIGHT_SUM)

    stimulus.configure(extra=threshold)
    source = channel.SymbolSource(channel.Channel(3303, 500, (0, 90)), 3304, noise=4.0)
    packet = LossPacket(stimulus, source)
    start, _, _ = packet.data_symbol()
    stimulus.idle_until(start + AFTER_SYMBOL)
    read_flag(stimulus, flags, 1)
    stimulus.read(TRACKER, tracker.LOSS_THRESHOLD)
    packet.end()
    return flags



CASE_BUILDERS = {
    'b0_edges_flat': edges_flat,
    'b0_edges_sloped': edges_sloped,
    'b0_full_band': full_band,
    'b0_narrow': narrow,
    'b0_symmetric': symmetric,
    'b0_workload': make_cases.workload,
    'b0_threshold': b0_threshold,
    'b0_set_clear': b0_set_clear,
    'b0_reset': b0_reset,
}

# A0 cases that the B0 bench needs as well, built the same way and run through the model at B0
A0_COUNTERPARTS = {
    'b0_backpressure': 'backpressure',
    'b0_overrun': 'overrun',
    'b0_reset_traffic': 'reset',
    'b0_flat_shift': 'flat_shift',
    'b0_ltf_two': 'ltf_two',
    'b0_ltf_four': 'ltf_four',
    'b0_tracker_sweep': 'tracker_sweep',
    'b0_limits': 'limits',
    'b0_no_data': 'no_data',
    'b0_window_rounding': 'window_rounding',
    'b0_early_pilots': 'early_pilots',
    'b0_early_pilots_dense': 'early_pilots_dense',
    'b0_early_pilots_flush': 'early_pilots_flush',
    'b0_reply_polling': 'reply_polling',
    'b0_cut_stopped_row': 'cut_stopped_row',
    'b0_cut_stopped_status': 'cut_stopped_status',
    'b0_stopped_last_row': 'stopped_last_row',
    'b0_cut_while_moving': 'cut_while_moving',
}
CASE_BUILDERS.update({name: make_cases.CASE_BUILDERS[a0_name] for name, a0_name in A0_COUNTERPARTS.items()})

# Cases that are also run on A0, to check and print the change at the edges
EDGE_CASES = ('b0_edges_flat', 'b0_edges_sloped', 'b0_full_band', 'b0_narrow', 'b0_symmetric', 'b0_workload')


# WINDOWS OF THE MODEL
def status_codes(block):
    """Length code of each packet, from the status beats, for every lane."""
    return [[group.beats[0][3] >> 4 & 3 for group in lane.groups
             if not isinstance(group, tuple) and group.kind == 'status'] for lane in block.lane]


def windows(block, codes):
    """(segment, code, left taps, right taps) of every non-null tone that a null limits."""
    found = set()
    for index, seg in enumerate(block.segments):
        classes = seg.tone_classes()
        for code in set(codes[index]):
            for k in range(segment.TONES):
                if classes[k] == 'n':
                    continue
                left, right = seg.tap_masks(classes, k, code)
                if sum(left) < code or sum(right) < code:
                    found.add((index, code, sum(left), sum(right)))
    return found


def edge_tone(classes, k):
    """True for a non-null tone within three tones of a null, tones outside the segment included."""
    if classes[k] == 'n':
        return False
    for d in range(1, EDGE_REACH + 1):
        for j in (k - d, k + d):
            if j < 0 or j >= segment.TONES or classes[j] == 'n':
                return True
    return False


# PURPOSE OF EACH CASE
def check_codes(block, codes):
    wanted = [list(lengths) for lengths in zip(*codes)]
    assert status_codes(block) == wanted, 'length codes %s, wanted %s' % (status_codes(block), wanted)


def check_edges(block, a0_block):
    check_codes(block, EDGE_CODES)
    found = windows(block, status_codes(block))
    counts = {1 + left + right for _, _, left, right in found}
    assert {2, 4, 6} <= counts, 'taps counts at the edges: %s' % sorted(counts)
    for code in (1, 2, 3):
        assert any(c == code for _, c, _, _ in found), 'no edge window with code %d' % code
    assert differing_lanes(block, a0_block) == [True] * 4, 'B0 rows must differ from A0 on every lane'


def check_narrow(block, a0_block):
    check_codes(block, NARROW_CODES)
    found = windows(block, status_codes(block))
    counts = {1 + left + right for _, _, left, right in found}
    assert counts >= set(range(1, 7)), 'taps counts in the narrow runs: %s' % sorted(counts)
    both = [w for w in found if w[2] < w[1] and w[3] < w[1]]
    assert both, 'no window limited on both sides'


def check_symmetric(block, a0_block):
    check_codes(block, (SYMMETRIC_CODES,))
    wanted = [seg not in SYMMETRIC_SEGMENTS for seg in range(4)]
    assert differing_lanes(block, a0_block) == wanted, \
        'rows against A0: %s, wanted a difference on %s' % (differing_lanes(block, a0_block), wanted)
    controls = [reply & 0xFFFFFFFF for reply in block.replies if (reply >> 32) & 0xFF == segment.CONTROL]
    assert controls == [0, 2, 0, 2, 3, 0], 'CONTROL read back as %s' % controls


def differing_lanes(block, a0_block):
    return [make_cases.lane_words(b0) != make_cases.lane_words(a0) for b0, a0 in zip(block.lane, a0_block.lane)]


CASE_CHECKS = {
    'b0_edges_flat': check_edges,
    'b0_edges_sloped': check_edges,
    'b0_full_band': check_edges,
    'b0_narrow': check_narrow,
    'b0_symmetric': check_symmetric,
}


# ACCURACY
def pass_errors(block, stimulus, edges_only):
    """Error of pass 0 in dB and the largest error of any whole pass in LSB, null tones left out."""
    error = 0.0
    power = 0.0
    largest = 0.0
    for index, lane in enumerate(block.lane):
        classes = block.segments[index].tone_classes()
        for group in lane.groups:
            if isinstance(group, tuple) or group.kind != 'pass' or group.may_cut:
                continue
            packet, number = group.label
            source = stimulus.sources[packet]
            for _, tone, row, values in group.beats:
                if classes[tone] == 'n' or (edges_only and not edge_tone(classes, tone)):
                    continue
                truth = source.channel.at(index, tone)[row]
                if number:
                    k = channel.global_tone(index, tone)
                    truth = truth * np.exp(1j * (source.phase_per_symbol * number + source.slope_per_tone * k))
                for s in range(2):
                    difference = abs(complex(values[2 * s], values[2 * s + 1]) - truth[s])
                    largest = max(largest, difference)
                    if number == 0:
                        error += difference ** 2
                        power += abs(truth[s]) ** 2
    return 10 * np.log10(error / power) if power else None, largest


def summary(name, block, a0_block, stimulus):
    make_cases.summary(name, block, stimulus)
    misses = []
    if a0_block is not None:
        edge_b0, _ = pass_errors(block, stimulus, True)
        edge_a0, _ = pass_errors(a0_block, stimulus, True)
        print('%-16s length codes %s  pass 0 error at the edges dB: B0 %s, A0 %s'
              % (name, status_codes(block), 'none' if edge_b0 is None else '%.1f' % edge_b0,
                 'none' if edge_a0 is None else '%.1f' % edge_a0))
    if name == 'b0_edges_flat':
        _, largest = pass_errors(block, stimulus, False)
        if largest > make_cases.FLAT_ERROR_LSB:
            misses.append('%s: an entry is %.2f LSB from the channel, above %.1f'
                          % (name, largest, make_cases.FLAT_ERROR_LSB))
    if name == 'b0_workload':
        zero, data, _ = make_cases.accuracy(block, stimulus)
        if data > zero + make_cases.TRACKING_LOSS_DB:
            misses.append('%s: worst data pass %.1f dB against %.1f dB for pass 0, more than %.0f dB worse'
                          % (name, data, zero, make_cases.TRACKING_LOSS_DB))
    return misses


# FILES
def write_case(name, lanes, out_root):
    stimulus = make_cases.Stimulus(lanes, REVISION)
    stimulus.reset(make_cases.RESET_CYCLES)
    flags = CASE_BUILDERS[name](stimulus)
    stimulus.idle_until(stimulus.now + make_cases.DRAIN)

    block = wismar_ce.Block(lanes, REVISION).run(stimulus.cycles)
    if block.races:
        raise wismar_ce.TimingRace('%s: %s' % (name, block.races))
    for lane in block.lane:
        if lane.running is not None or lane.holding is not None or lane.status_pending:
            raise RuntimeError('%s: passes still running at the end of the stimulus' % name)
    if flags is not None:
        status_address = (TRACKER << 8) | tracker.STATUS
        replies = [reply & 0xFFFFFFFF for reply in block.replies if reply >> 32 == status_address]
        if replies != flags:
            raise RuntimeError('%s: the flag reads give %s, not %s' % (name, replies, flags))
    if name in A0_COUNTERPARTS:
        make_cases.CASE_CHECKS.get(A0_COUNTERPARTS[name], lambda b: None)(block)
    a0_block = None
    if name in EDGE_CASES:
        a0_block = wismar_ce.Block(lanes).run(stimulus.cycles)
        CASE_CHECKS.get(name, lambda b, a: None)(block, a0_block)

    make_cases.write_files(os.path.join(out_root, name), stimulus, block)
    return block, a0_block, stimulus


def main():
    parser = argparse.ArgumentParser(description='Write the B0 testbench cases from the reference model.')
    parser.add_argument('--lanes', type=int, choices=(1, 2), default=1)
    parser.add_argument('--out', default=make_cases.CASES)
    parser.add_argument('cases', nargs='*', default=list(CASE_BUILDERS))
    arguments = parser.parse_args()
    misses = []
    for name in arguments.cases:
        block, a0_block, stimulus = write_case(name, arguments.lanes, arguments.out)
        misses += summary(name, block, a0_block, stimulus)
    for miss in misses:
        print('MISS', miss)
    return 1 if misses else 0


if __name__ == '__main__':
    sys.exit(main())
