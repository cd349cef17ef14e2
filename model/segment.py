TONES = 1024
PILOTS = 16

REVISIONS = ('A0', 'B0')

# REGISTER ADDRESSES
CONTROL = 0x00
STATUS = 0x01
PSI_ROTATION = (0x02, 0x03, 0x04)
THRESHOLD_7 = 0x05
THRESHOLD_5 = 0x06
THRESHOLD_3 = 0x07
GUARD_LOW = 0x08
GUARD_HIGH = 0x09
DC_LOW = 0x0A
DC_HIGH = 0x0B
PILOT_PATTERN = 0x0C
POLARITY_OFFSET = 0x0D
PILOT_POSITION = 0x10
TRAINING_SIGN = 0x20
POLARITY = 0x40

SYMMETRIC_WINDOW = 0x2  # CONTROL bit of B0

# Writable bits of every mapped register, STATUS apart
REGISTER_MASK = {
    CONTROL: 0x1,
    PSI_ROTATION[0]: 0xFFFFFFFF,
    PSI_ROTATION[1]: 0xFFFFFFFF,
    PSI_ROTATION[2]: 0xFFFFFFFF,
    THRESHOLD_7: 0xFFFF,
    THRESHOLD_5: 0xFFFF,
    THRESHOLD_3: 0xFFFF,
    GUARD_LOW: 0x3FF,
    GUARD_HIGH: 0x3FF,
    DC_LOW: 0x3FF,
    DC_HIGH: 0x3FF,
    PILOT_PATTERN: 0xFF,
    POLARITY_OFFSET: 0x7F,
}
for _m in range(PILOTS):
    REGISTER_MASK[PILOT_POSITION + _m] = 0x3FF
for _w in range(32):
    REGISTER_MASK[TRAINING_SIGN + _w] = 0xFFFFFFFF
for _w in range(4):
    REGISTER_MASK[POLARITY + _w] = 0x7FFFFFFF if _w == 3 else 0xFFFFFFFF

REGISTER_RESET = {address: 0 for address in REGISTER_MASK}
REGISTER_RESET.update({
    PSI_ROTATION[0]: 0xF3843EC5,
    PSI_ROTATION[1]: 0xE7823B21,
    PSI_ROTATION[2]: 0xDC723537,
    THRESHOLD_7: 0x0200,
    THRESHOLD_5: 0x0800,
    THRESHOLD_3: 0x2000,
    GUARD_HIGH: 1023,
    DC_LOW: 1023,
})

# P table, first two rows of the EHT-LTF P matrix
P_TABLE = ((1, -1, 1, 1), (1, 1, -1, 1))

# round(32768 / n), entry 0 unused
NORMALIZE = (0, 32768, 16384, 10923, 8192, 6554, 5461, 4681)

ZERO_WORD = ((0, 0),) * 4  # entries in order H00, H01, H10, H11

# Identity phasors: start Q1.14, step Q1.18
START_IDENTITY = (16384, 0)
STEP_IDENTITY = (1 << 18, 0)


# HELPERS
def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def signed16(value):
    return wrap(value, 16)


def phasor_of(word):
    """Register word {Q, I} as a complex pair."""
    return signed16(word), signed16(word >> 16)


def cmul(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def conj(a):
    return a[0], -a[1]


def entry(word, r, s):
    return word[2 * r + s]


class Segment:
    def __init__(self, revision='A0'):
        if revision not in REVISIONS:
            raise ValueError('unknown revision %s' % revision)
        self.revision = revision
        self.register_mask = dict(REGISTER_MASK)
        if self.revision == 'B0':
            self.register_mask[CONTROL] |= SYMMETRIC_WINDOW
        self.reset()

    def reset(self):
        self.registers = dict(REGISTER_RESET)
        self.overrun = 0
        self.length_code = 0
        self.words = [ZERO_WORD] * TONES
        self.difference_energy = 0
        self.tone_energy = 0

    # REGISTERS
    def write_register(self, address, data):
        if address == STATUS:
            if data & 1:
                self.overrun = 0
        elif address in self.register_mask:
            self.registers[address] = data & self.register_mask[address]

    def read_register(self, address):
        if address == STATUS:
            return self.status()
        return self.registers.get(address, 0)

    def status(self):
        return self.overrun | (self.length_code << 4)

    def mapped(self, address):
        return address == STATUS or address in REGISTER_MASK

    # TONE CLASSES
    def ltf_symbols(self):
        return 4 if self.registers[CONTROL] & 1 else 2

    def pilot_positions(self):
        return [self.registers[PILOT_POSITION + m] for m in range(PILOTS)]

    def tone_classes(self):
        """'n' null, 'p' pilot, 'u' used, per tone."""
        guard_low = self.registers[GUARD_LOW]
        guard_high = self.registers[GUARD_HIGH]
        dc_low = self.registers[DC_LOW]
        dc_high = self.registers[DC_HIGH]
        pilots = set(self.pilot_positions())
        classes = []
        for k in range(TONES):
            if k < guard_low or k > guard_high or dc_low <= k <= dc_high:
                classes.append('n')
            elif k in pilots:
                classes.append('p')
            else:
                classes.append('u')
        return classes

    def training_sign(self, k):
        word = self.registers[TRAINING_SIGN + k // 32]
        return -1 if (word >> (k % 32)) & 1 else 1

    # LEAST-SQUARES STEP
    def ltf_tone(self, symbol, tone, received, classes):
        """received: ((rx0_i, rx0_q), (rx1_i, rx1_q))."""
        count = self.ltf_symbols()
        if symbol >= count or tone >= TONES:
            return
        if classes[tone] == 'n':
            self.words[tone] = ZERO_WORD
            return
        shift = 1 if count == 2 else 0
        sign = self.training_sign(tone)
        old = self.words[tone]
        new = []
        for r in range(2):
            for s in range(2):
                factor = sign * P_TABLE[s][symbol]
                term_i = (factor * received[r][0]) << shift
                term_q = (factor * received[r][1]) << shift
                if symbol == 0:
                    new.append((term_i, term_q))
                else:
                    base = entry(old, r, s)
                    new.append((base[0] + term_i, base[1] + term_q))
        self.words[tone] = tuple(new)

    # DIFFERENCE ENERGY AND LENGTH
    def choose_length(self, classes):
        rotation = conj(phasor_of(self.registers[PSI_ROTATION[0]]))
        difference = 0
        energy = 0
        for k in range(TONES):
            if classes[k] != 'u':
                continue
            word = self.words[k]
            energy += sum(i * i + q * q for i, q in word) >> 8
            if k == 0 or classes[k - 1] != 'u':
                continue
            previous = self.words[k - 1]
            total = 0
            for r in range(2):
                a = entry(word, r, 0)
                b = entry(previous, r, 0)
                delta = (a[0] - b[0], a[1] - b[1])
                total += delta[0] ** 2 + delta[1] ** 2
                a = entry(word, r, 1)
                rotated = cmul(rotation, entry(previous, r, 1))
                delta = (a[0] - rnd(rotated[0], 14), a[1] - rnd(rotated[1], 14))
                total += delta[0] ** 2 + delta[1] ** 2
            difference += total >> 8
        self.difference_energy = difference
        self.tone_energy = energy
        code = 0
        for threshold, value in ((THRESHOLD_7, 3), (THRESHOLD_5, 2), (THRESHOLD_3, 1)):
            if 65536 * difference < self.registers[threshold] * energy:
                code = value
                break
        self.length_code = code
        return code

    # SMOOTHING SWEEP
    def pilot_fill(self, classes):
        raw = self.words
        rotation = phasor_of(self.registers[PSI_ROTATION[0]])
        filled = list(raw)
        for k in range(TONES):
            if classes[k] != 'p':
                continue
            left = raw[k - 1] if k > 0 else ZERO_WORD
            right = raw[k + 1] if k < TONES - 1 else ZERO_WORD
            new = []
            for r in range(2):
                u = entry(left, r, 0)
                v = entry(right, r, 0)
                new.append((rnd(u[0] + v[0], 1), rnd(u[1] + v[1], 1)))
                u = cmul(conj(rotation), entry(left, r, 1))
                v = cmul(rotation, entry(right, r, 1))
                new.append((sat(rnd(u[0] + v[0], 15), 16), sat(rnd(u[1] + v[1], 15), 16)))
            filled[k] = tuple(new)
        return filled

    def tap_masks(self, classes, k, half):
        """Left and right mask bits for d = 1 to 3."""
        def room(direction):
            count = 0
            for d in (1, 2, 3):
                j = k + direction * d
                if j < 0 or j >= TONES or classes[j] == 'n':
                    break
                count += 1
            return count
        if self.edge_smoothing():
            widths = min(half, room(-1)), min(half, room(1))
        else:
            widths = (min(half, room(-1), room(1)),) * 2
        return tuple(tuple(1 if d <= width else 0 for d in (1, 2, 3)) for width in widths)

    def edge_smoothing(self):
        """B0 keeps each side of the window as long as its own room allows."""
        return self.revision == 'B0' and not self.registers[CONTROL] & SYMMETRIC_WINDOW

    def sweep(self, classes):
        filled = self.pilot_fill(classes)
        half = self.length_code
        rotations = [phasor_of(self.registers[a]) for a in PSI_ROTATION]
        smoothed = []
        for k in range(TONES):
            if classes[k] == 'n':
                smoothed.append(ZERO_WORD)
                continue
            left_mask, right_mask = self.tap_masks(classes, k, half)
            taps = 1 + sum(left_mask) + sum(right_mask)
            coefficient = NORMALIZE[taps]
            centre = filled[k]
            new = []
            for r in range(2):
                total_i, total_q = entry(centre, r, 0)
                for d in (1, 2, 3):
                    if left_mask[d - 1]:
                        u = entry(filled[k - d], r, 0)
                        total_i += u[0]
                        total_q += u[1]
                    if right_mask[d - 1]:
                        v = entry(filled[k + d], r, 0)
                        total_i += v[0]
                        total_q += v[1]
                column0 = (total_i, total_q)
                c = entry(centre, r, 1)
                total_i, total_q = 16384 * c[0], 16384 * c[1]
                for d in (1, 2, 3):
                    rotation = rotations[d - 1]
                    if left_mask[d - 1]:
                        u = cmul(conj(rotation), entry(filled[k - d], r, 1))
                        total_i += u[0]
                        total_q += u[1]
                    if right_mask[d - 1]:
                        v = cmul(rotation, entry(filled[k + d], r, 1))
                        total_i += v[0]
                        total_q += v[1]
                column1 = (rnd(total_i, 14), rnd(total_q, 14))
                for value in (column0, column1):
                    new.append((sat(rnd(value[0] * coefficient, 15), 16),
                                sat(rnd(value[1] * coefficient, 15), 16)))
            smoothed.append(tuple(new))
        self.words = smoothed

    def end_of_ltf(self, classes):
        self.choose_length(classes)
        self.sweep(classes)

    # ROTATION PASS
    def rotation_pass(self, start, step):
        """2,048 rows (tone, row, (e0_i, e0_q, e1_i, e1_q)) from a Q1.14 start and a Q1.18 step."""
        phasor = (start[0] * 16, start[1] * 16)
        rows = []
        for tone in range(TONES):
            word = self.words[tone]
            for r in range(2):
                values = []
                for s in range(2):
                    product = cmul(entry(word, r, s), phasor)
                    values.append(sat(rnd(product[0], 20), 12))
                    values.append(sat(rnd(product[1], 20), 12))
                rows.append((tone, r, tuple(values)))
            product = cmul(phasor, step)
            phasor = (wrap(rnd(product[0], 18), 20), wrap(rnd(product[1], 18), 20))
        return rows

    # PILOT CORRELATION
    def pilot_reference(self, m, symbol):
        j = (symbol % 256 + self.registers[POLARITY_OFFSET]) % 127
        polarity_word = self.registers[POLARITY + j // 32]
        polarity = -1 if (polarity_word >> (j % 32)) & 1 else 1
        pattern = -1 if (self.registers[PILOT_PATTERN] >> ((m + symbol) % 8)) & 1 else 1
        return polarity * pattern

    def pilot_correlation(self, m, symbol, received):
        word = self.words[self.registers[PILOT_POSITION + m]]
        total_i = 0
        total_q = 0
        for r in range(2):
            a = entry(word, r, 0)
            b = entry(word, r, 1)
            x = (a[0] + b[0], a[1] + b[1])
            product = cmul(conj(x), received[r])
            total_i += product[0]
            total_q += product[1]
        sign = self.pilot_reference(m, symbol)
        return sat(rnd(sign * total_i, 4), 24), sat(rnd(sign * total_q, 4), 24)
