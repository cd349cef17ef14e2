import segment
import tracker as tracker_model

KIND_LTF = 0
KIND_DATA = 1
KIND_CONFIG = 2
KIND_END = 3

BEAT_ROW = 0
BEAT_STATUS = 2

IDENTIFICATION = 0x57430001
RESET_DEPTH = 3
ENABLE_DELAY = 3      # CONTROL write at the pins to the first beat it lets in

# PASS TIMING
# Values are bit-exact, but the cycle at which a pass starts or ends is only
# estimated. A case whose outcome turns on a race closer than TIMING_MARGIN is
# rejected rather than trusted.
PASS0_DELAY = 20      # last LTF tone in to pass 0 running
LOOP_DELAY = 66       # last pilot in to phasors loaded (57 planned, 74 allowed)
TIMING_MARGIN = 48    # closest a modelled race may come before the case is rejected
STOPPED_ROWS = 4      # last rows that a stopped lane holds once the segment ends a data pass, seen on A0;
                      # pass 0 ends with 3 rows left (interface specification, Where requests meet),
                      # which the model does not follow

TOP_CONTROL = 0x01
TOP_STATUS = 0x02
TRACKER_REGISTERS = 8

# B0 TRACKER REGISTER TIMING
# Measured on the A0 RTL, and exact when the last pilots of a symbol reach the
# pins on all four lanes in one cycle, as in the test configuration.
CLOSE_DELAY = 28      # last pilot tone in to the edge at which WEIGHT_SUM loads
ACCESS_DELAY = 3      # config word in to the edge at which a tracker register acts
TRACKER_RESULTS = (tracker_model.WEIGHT_SUM, tracker_model.PHASE, tracker_model.SLOPE)


class TimingRace(Exception):
    pass


class Group:
    def __init__(self, beats, kind, label=None):
        self.beats = beats
        self.kind = kind
        self.label = label        # (packet, pass) of a pass
        self.may_cut = False
        self.end_cycle = None


class Lane:
    def __init__(self):
        self.groups = []
        self.clear()

    def clear(self):
        self.running = None      # [group, rows sent times 2]
        self.holding = None      # rows waiting in the phasor holding register
        self.status_pending = False
        self.passes_expected = 0
        self.passes_started = 0
        self.tone = 0


class Block:
    def __init__(self, lanes=2, revision='A0'):
        self.lanes_parameter = lanes
        self.revision = revision
        self.lane = [Lane() for _ in range(4)]
        self.replies = []
        self.pilots = []
        self.phasors = []
        self.fits = []
        self.races = []
        self.packet = -1
        self.reset()

    # RESET
    def reset(self):
        self.segments = [segment.Segment(self.revision) for _ in range(4)]
        self.tracker = tracker_model.Tracker(self.revision)
        self.tracker.reset()
        self.tracker_events = []  # B0: (edge, kind, payload) of closes and tracker accesses
        self.tracker_accesses = []
        self.tracker_closes = []
        self.receive_enable = 0
        self.control = 0
        self.enable_writes = []   # (cycle, value) of CONTROL writes not yet in effect
        self.top_status = 0
        self.classes = [None] * 4
        self.ltf_index = -1
        self.data_index = -1
        self.in_packet = False
        self.pending_loads = []   # (cycle, packet, symbol, result)
        self.pending_passes = []  # (cycle, lane, (rows, label))
        for lane in self.lane:
            lane.clear()

    def apply_reset(self, cycle, start):
        for lane in self.lane:
            for group in lane.groups:
                if group.end_cycle is None or group.end_cycle >= cycle - TIMING_MARGIN:
                    group.may_cut = True
            if lane.running is not None:
                lane.running[0].may_cut = True
            if lane.groups:
                lane.groups.append(('reset', start))
        if any(kind == 'read' for _, kind, _ in self.tracker_events):
            self.races.append((0, 'tracker read against reset, cycle %d' % cycle))
        self.replies = [reply for reply in self.replies if reply is not None]
        self.reset()

    # REGISTER BUS
    def segment_classes(self, index):
        if self.classes[index] is None:
            self.classes[index] = self.segments[index].tone_classes()
        return self.classes[index]

    def config_word(self, data, cycle):
        write = (data >> 44) & 1
        address = (data >> 32) & 0xFFF
        value = data & 0xFFFFFFFF
        target = address >> 8
        register = address & 0xFF
        if write:
            if target == 0:
                if register == TOP_CONTROL:
                    self.control = value & 1
                    self.enable_writes.append((cycle + ENABLE_DELAY, value & 1))
                elif register == TOP_STATUS:
                    self.top_status &= ~value & 0x3
            elif 1 <= target <= 5:
                chosen = range(4) if target == 1 else [target - 2]
                for index in chosen:
                    self.segments[index].write_register(register, value)
                    self.classes[index] = None
            elif target == 6 and register < TRACKER_REGISTERS:
                if self.revision == 'B0':
                    self.tracker_events.append((cycle + ACCESS_DELAY, 'write', (register, value)))
                else:
                    self.tracker.write_register(register, value)
            return
        unmapped = 0
        result = 0
        if target == 0:
            if register == 0x00:
                result = IDENTIFICATION
            elif register == TOP_CONTROL:
                result = self.control
            elif register == TOP_STATUS:
                result = self.top_status
            else:
                unmapped = 1
        elif 1 <= target <= 5:
            index = 0 if target == 1 else target - 2
            if self.segments[index].mapped(register):
                result = self.segments[index].read_register(register)
            else:
                unmapped = 1
        elif target == 6 and register < TRACKER_REGISTERS:
            if self.revision == 'B0':
                self.tracker_events.append((cycle + ACCESS_DELAY, 'read', (register, len(self.replies))))
                self.replies.append(None)
                return
            result = self.tracker.read_register(register) & 0xFFFFFFFF
        else:
            unmapped = 1
        self.replies.append(result | (address << 32) | (unmapped << 44))

    # PASSES
    def check_race(self, distance, what):
        if abs(distance) < TIMING_MARGIN:
            self.races.append((distance, what))

    def start_pass(self, index, pending, cycle):
        lane = self.lane[index]
        rows, label = pending
        group = Group([(BEAT_ROW, tone, row, values) for tone, row, values in rows], 'pass', label)
        lane.groups.append(group)
        lane.running = [group, 0]
        lane.passes_started += 1

    def remaining_cycles(self, lane):
        sent_twice = lane.running[1]
        return (2 * 2048 - sent_twice) // self.lanes_parameter

    def new_pass(self, index, pending, cycle):
        lane = self.lane[index]
        if lane.running is None:
            self.start_pass(index, pending, cycle)
            return
        self.check_race(self.remaining_cycles(lane), 'pass end against new phasors, lane %d cycle %d' % (index, cycle))
        if lane.holding is None:
            lane.holding = pending
            return
        lane.running[0].may_cut = True
        lane.running[0].end_cycle = cycle
        self.segments[index].overrun = 1
        held = lane.holding
        lane.holding = pending
        self.start_pass(index, held, cycle)

    def advance_passes(self, cycle, ready):
        for index, lane in enumerate(self.lane):
            if lane.running is not None:
                if ready[index]:
                    lane.running[1] += self.lanes_parameter
                elif (2 * 2048 - lane.running[1]) // 2 <= STOPPED_ROWS:
                    # The last rows wait in the row stages and the output buffer, and the
                    # segment has ended the pass, so a packet start can no longer cut it.
                    lane.running[1] = 2 * 2048
                if lane.running[1] >= 2 * 2048:
                    lane.running[0].end_cycle = cycle
                    lane.running = None
                    if lane.holding is not None:
                        held = lane.holding
                        lane.holding = None
                        self.start_pass(index, held, cycle)
            if lane.running is None and lane.holding is None and lane.status_pending \
                    and lane.passes_started >= lane.passes_expected:
                self.emit_status(index, cycle)

    def emit_status(self, index, cycle):
        lane = self.lane[index]
        value = self.segments[index].status()
        group = Group([(BEAT_STATUS, 0, 0, value)], 'status')
        group.end_cycle = cycle
        lane.groups.append(group)
        lane.status_pending = False

    def packet_start(self, cycle):
        for index, lane in enumerate(self.lane):
            if lane.running is not None:
                self.check_race(self.remaining_cycles(lane), 'pass end against LTF, lane %d cycle %d' % (index, cycle))
                lane.running[0].may_cut = True
                lane.running[0].end_cycle = cycle
                lane.running = None
                self.segments[index].overrun = 1
            if lane.holding is not None:
                self.segments[index].overrun = 1
                lane.holding = None
            if lane.status_pending:
                self.emit_status(index, cycle)
            lane.passes_expected = 0
            lane.passes_started = 0
        for load in self.pending_loads:
            self.check_race(load[0] - cycle, 'phasor load against LTF, cycle %d' % cycle)
        self.pending_loads = []

    # SEQUENCER
    def lane0_beat(self, kind, first, cycle):
        if kind == KIND_LTF and first:
            if not self.in_packet or self.data_index >= 0:
                self.packet_start(cycle)
                self.packet += 1
                self.in_packet = True
                self.ltf_index = 0
                self.data_index = -1
            else:
                self.ltf_index += 1
            self.tracker.sequence_event(0, self.ltf_index)
        elif kind == KIND_DATA and first:
            self.data_index += 1
            self.tracker.sequence_event(1, self.data_index % 256)
        elif kind == KIND_END:
            self.tracker.sequence_event(2, 0)
            self.in_packet = False
            self.data_index = -1
            self.ltf_index = -1
            for lane in self.lane:
                lane.status_pending = True

    # TONES
    def tone_beat(self, index, kind, first, data, cycle):
        lane = self.lane[index]
        if first:
            lane.tone = 0
        tone = lane.tone
        lane.tone += 1
        if tone >= segment.TONES or not self.in_packet:
            return
        received = []
        for r in range(2):
            i = segment.wrap(data >> (24 * r), 12)
            q = segment.wrap(data >> (24 * r + 12), 12)
            received.append((i, q))
        seg = self.segments[index]
        classes = self.segment_classes(index)
        if kind == KIND_LTF and self.data_index < 0:
            seg.ltf_tone(self.ltf_index, tone, received, classes)
            if tone == segment.TONES - 1 and self.ltf_index == seg.ltf_symbols() - 1:
                seg.end_of_ltf(classes)
                rows = seg.rotation_pass(segment.START_IDENTITY, segment.STEP_IDENTITY)
                lane.passes_expected += 1
                self.pending_passes.append((cycle + PASS0_DELAY, index, (rows, (self.packet, 0))))
        elif kind == KIND_DATA and self.data_index >= 0:
            positions = seg.pilot_positions()
            for m, position in enumerate(positions):
                if position != tone:
                    continue
                n = self.data_index % 256
                correlation = seg.pilot_correlation(m, n, received)
                self.pilots.append((self.packet, n, m, index, position, correlation))
                result = self.tracker.add_pilot(index, position, correlation[0], correlation[1])
                if result is not None:
                    self.fits.append(result['fit_valid'])
                    if self.revision == 'B0':
                        lockstep = [p[:4] for p in self.pilots[-4:]] == [(self.packet, n, m, lane) for lane in range(4)]
                        self.tracker_events.append((cycle + CLOSE_DELAY, 'close', (result['weight_sum'], lockstep)))
                    self.pending_loads.append((cycle + LOOP_DELAY, self.packet, n, result))
                    for other in self.lane:
                        other.passes_expected += 1

    def load_phasors(self, cycle, packet, symbol, result):
        for index in range(4):
            start = result['start'][index]
            step = result['step']
            self.phasors.append((packet, symbol, index, start, step))
            rows = self.segments[index].rotation_pass(start, step)
            self.new_pass(index, (rows, (packet, symbol + 1)), cycle)

    # B0 TRACKER REGISTERS
    # Closes and accesses act at the RTL's edges, so that a clear, a threshold
    # write or a read can meet a close in one cycle as in the RTL.
    def check_tracker_race(self, access, close):
        access_edge, register = access
        close_edge, lockstep = close
        if register in TRACKER_RESULTS:
            # The model's results change at the last pilot, the RTL's at the close or later.
            near = close_edge - CLOSE_DELAY <= access_edge <= close_edge + TIMING_MARGIN
        else:
            near = not lockstep and abs(access_edge - close_edge) < TIMING_MARGIN
        if near:
            self.races.append((access_edge - close_edge, 'tracker register %d against a close at edge %d'
                               % (register, close_edge)))

    def tracker_edge(self, cycle):
        events = [event for event in self.tracker_events if event[0] == cycle]
        if not events:
            return
        self.tracker_events = [event for event in self.tracker_events if event[0] != cycle]
        weight_sum = None
        writes = []
        for _, kind, payload in events:
            if kind == 'close':
                weight_sum = payload[0]
                close = (cycle, payload[1])
                for access in self.tracker_accesses:
                    self.check_tracker_race(access, close)
                self.tracker_closes.append(close)
                continue
            register = payload[0]
            access = (cycle, register)
            for close in self.tracker_closes:
                self.check_tracker_race(access, close)
            self.tracker_accesses.append(access)
            if kind == 'write':
                writes.append(payload)
            else:
                address = (6 << 8) | register
                value = self.tracker.read_register(register) & 0xFFFFFFFF
                self.replies[payload[1]] = value | (address << 32)
        self.tracker.register_edge(weight_sum, writes)

    # CYCLE LOOP
    def run(self, stimulus):
        """stimulus: list of (rst_n, ready[4], beats[4]), where a beat is None or (kind, first, data)."""
        reset_start = 0
        for cycle, (rst_n, ready, beats) in enumerate(stimulus):
            if cycle > 0 and not rst_n and stimulus[cycle - 1][0]:
                reset_start = cycle
            sampled = stimulus[cycle - RESET_DEPTH][0] if cycle >= RESET_DEPTH else 0
            if not sampled:
                if cycle == reset_start + RESET_DEPTH and cycle >= RESET_DEPTH:
                    self.apply_reset(cycle, reset_start)
                continue

            if self.revision == 'B0':
                self.tracker_edge(cycle)

            due = [p for p in self.pending_passes if p[0] <= cycle]
            self.pending_passes = [p for p in self.pending_passes if p[0] > cycle]
            for _, index, pending in due:
                self.new_pass(index, pending, cycle)
            due = [p for p in self.pending_loads if p[0] <= cycle]
            self.pending_loads = [p for p in self.pending_loads if p[0] > cycle]
            for load in due:
                self.load_phasors(cycle, *load[1:])

            while self.enable_writes and self.enable_writes[0][0] <= cycle:
                self.receive_enable = self.enable_writes.pop(0)[1]

            lane0 = beats[0]
            if lane0 is not None and lane0[0] == KIND_CONFIG:
                self.config_word(lane0[2], cycle)
            elif lane0 is not None and self.receive_enable:
                self.lane0_beat(lane0[0], lane0[1], cycle)
            if self.receive_enable:
                for index, beat in enumerate(beats):
                    if beat is None or beat[0] in (KIND_CONFIG, KIND_END):
                        continue
                    self.tone_beat(index, beat[0], beat[1], beat[2], cycle)

            self.advance_passes(cycle, ready)
        if None in self.replies:
            raise RuntimeError('tracker reads still pending at the end of the stimulus')
        return self
