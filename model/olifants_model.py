from dataclasses import dataclass
from typing import NamedTuple

import coefficients

# LAW WORD
TAU_BITS = 13
PRESET_BITS = 20
WEIGHT_BITS = 11

# ENGINE
TAU_MIN = 32
DECISION_BITS = 22
INCREMENT_BITS = 20
STEP = 1 << 19
DECISION_FLOOR = -(1 << 21)

# DATAPATH
CHANNELS = 8
LINES = 2
SAMPLE_BITS = 12
BUFFER_WORDS = 512
INTERP_BITS = 13
APOD_BITS = 16
SUM_BITS = 16


def tau_max(taps):
    return 16 * (BUFFER_WORDS - taps) + 15


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return min(max(value, -high - 1), high)


@dataclass(frozen=True)
class Law:
    tau0: int
    pd: int
    pk: int
    weight: int

    @classmethod
    def unpack(cls, word):
        if not 0 <= word < 1 << 64:
            raise ValueError(f"law word {word:#x} is not 64 bits")
        return cls(tau0=word >> 51,
                   pd=signed(word >> 31, PRESET_BITS),
                   pk=signed(word >> 11, PRESET_BITS),
                   weight=word & 0x7FF)

    def pack(self):
        if not 0 <= self.tau0 < 1 << TAU_BITS:
            raise ValueError(f"TAU0 {self.tau0} out of range")
        if not fits(self.pd, PRESET_BITS) or not fits(self.pk, PRESET_BITS):
            raise ValueError(f"PD {self.pd} or PK {self.pk} out of range")
        if not 0 <= self.weight < 1 << WEIGHT_BITS:
            raise ValueError(f"W {self.weight} out of range")
        mask = (1 << PRESET_BITS) - 1
        return (self.tau0 << 51) | ((self.pd & mask) << 31) | ((self.pk & mask) << 11) | self.weight


# LAW MEMORIES
# Release 1.2 holds 256 lines in a west and an east memory; Olifants-RBF-512 holds 512 lines in four,
# chosen by the side and line bit 8. Inside a memory the address is {line[7:0], element[1:0]}.
MEMORY_LINES = 256
MARCH_OPERATIONS = 10                 # March C- operations per word
SWITCH_CYCLES = 5                     # each side of the BIST switch-over


class LawMemories:

    def __init__(self, lines=256):
        if lines not in (256, 512):
            raise ValueError(f"{lines} lines is neither 256 nor 512")
        self.lines = lines
        self.words = {}

    @property
    def memories(self):
        return 2 * self.lines // MEMORY_LINES

    @property
    def line_pair_bits(self):
        return (self.lines // 2 - 1).bit_length()

    def check(self, element, line):
        if not 0 <= element < CHANNELS or not 0 <= line < self.lines:
            raise ValueError(f"element {element}, line {line} is outside {self.lines} lines")

    def memory(self, element, line):
        """Side and half of the memory that holds the word, as ("west" or "east", "low" or "high")."""
        self.check(element, line)
        return ("west" if element < 4 else "east", "low" if line < MEMORY_LINES else "high")

    def address(self, element, line):
        self.check(element, line)
        return (line % MEMORY_LINES) << 2 | element & 3

    def result_bit(self, side, half):
        """MBIST_RESULT bit of a law memory."""
        order = [("west", "low"), ("east", "low"), ("west", "high"), ("east", "high")]
        return 8 + order[: self.memories].index((side, half))

    def law_addr(self, element, line):
        """LAW_ADDR value that reaches the word: element [10:8], line [7:0], line bit 8 at [11]."""
        self.check(element, line)
        return (line >> 8) << 11 | element << 8 | line & 0xFF

    def decode_law_addr(self, value):
        """Element and line that a LAW_ADDR value reaches; bit 11 counts only with 512 lines."""
        line = value & 0xFF
        if self.lines == 512:
            line |= (value >> 11 & 1) << 8
        return value >> 8 & 7, line

    def write(self, law_addr, word):
        self.words[self.decode_law_addr(law_addr)] = word

    def read(self, law_addr):
        return self.words.get(self.decode_law_addr(law_addr), 0)

    def line_pair(self, value):
        """LINE_PAIR as the register keeps a written value."""
        return value & ((1 << self.line_pair_bits) - 1)

    def firing_laws(self, line_pair):
        """laws[line][element] of the firing of a line pair, for beamform."""
        k = self.line_pair(line_pair)
        return [[self.words.get((element, 2 * k + line), 0) for element in range(CHANNELS)]
                for line in range(LINES)]

    def firing_memories(self, line_pair):
        """The two memories that the law load of a line pair reads."""
        k = self.line_pair(line_pair)
        return sorted({self.memory(element, 2 * k + line) for element in range(CHANNELS) for line in range(LINES)})

    def mbist_cycles(self):
        """MBIST run from the second cycle after the request: one March pass per law memory pair."""
        words = 1 << 10
        passes = self.memories // 2
        return 2 * SWITCH_CYCLES + passes * MARCH_OPERATIONS * words


class Sample(NamedTuple):
    tau: int          # tau_n, sixteenths
    d: int            # after the step
    k: int            # after the step
    adv: int
    range_flag: int   # sticky, this engine alone
    y: int            # interpolator output
    a: int            # apodizer output


class Engine:

    def __init__(self, law, taps):
        self.tau_max = tau_max(taps)
        self.tau = min(max(law.tau0, TAU_MIN), self.tau_max)
        self.range_flag = int(self.tau != law.tau0)
        self.d = law.pd
        self.k = law.pk

    def step(self):
        e = self.d + self.k
        assert fits(e, DECISION_BITS + 1)
        adv = int(e >= 0)

        if adv and self.tau == self.tau_max:
            self.range_flag = 1
        if adv and self.tau < self.tau_max:
            self.tau += 1

        if adv:
            self.d = e - STEP
            self.k -= 1
        else:
            self.d = max(e, DECISION_FLOOR)
        assert fits(self.d, DECISION_BITS) and fits(self.k, INCREMENT_BITS)
        return adv


def interpolate(row, window):
    total = sum(c * x for c, x in zip(row, window, strict=True))
    y = (total + 512) >> 10
    assert fits(y, INTERP_BITS)
    return y


def apodize(y, weight):
    a = (y * weight + 256) >> 9
    assert fits(a, APOD_BITS)
    return a


def add_tree(products):
    return saturate((sum(products) + 1) >> 1, SUM_BITS)


@dataclass
class Firing:
    sums: list       # sums[n] = (line 0, line 1)
    totals: list     # totals[n] = (b_0 + ... + b_7 of line 0, of line 1)
    trace: list      # trace[line][element][n] = Sample
    range_flag: int  # FLAGS.RANGE after the firing


def beamform(taps, laws, fire_len, streams, table=None, element_mask=0, revision=3):
    """Run one firing. laws[line][element] are 64-bit law words,
    streams[channel][m] is sample m of the firing on that channel, and bit e
    of element_mask drops element e from both lines' sums. From revision 3
    (release 1.2) a dropped element's range events set no FLAGS.RANGE; at
    revisions 1 and 2 every engine's range events set it."""
    if not 0 <= element_mask < 1 << CHANNELS:
        raise ValueError(f"element mask {element_mask:#x} is not 8 bits")
    if revision not in (1, 2, 3):
        raise ValueError(f"revision {revision} is not 1, 2 or 3")
    if table is None:
        table = coefficients.table(taps)
    if len(laws) != LINES or any(len(line) != CHANNELS for line in laws):
        raise ValueError("laws must be 2 lines of 8 words")
    if len(streams) != CHANNELS:
        raise ValueError("streams must hold 8 channels")
    for channel, stream in enumerate(streams):
        for m, value in enumerate(stream):
            if not fits(value, SAMPLE_BITS):
                raise ValueError(f"channel {channel} sample {m} = {value} is not 12-bit")

    # LAW LOAD
    decoded = [[Law.unpack(word) for word in line] for line in laws]
    engines = [[Engine(law, taps) for law in line] for line in decoded]
    trace = [[[] for _ in range(CHANNELS)] for _ in range(LINES)]

    # OUTPUT SAMPLES
    sums = []
    totals = []
    for n in range(fire_len):
        line_sums = []
        line_totals = []
        for line in range(LINES):
            products = []
            for element in range(CHANNELS):
                engine = engines[line][element]
                adv = engine.step()
                newest = n - (engine.tau >> 4)
                stream = streams[element]
                window = []
                for j in range(taps):
                    m = newest - j
                    if m >= len(stream):
                        raise ValueError(f"channel {element} has no sample {m}")
                    window.append(stream[m] if m >= 0 else 0)
                y = interpolate(table[engine.tau & 15], window)
                a = apodize(y, decoded[line][element].weight)
                products.append(0 if element_mask >> element & 1 else a)
                trace[line][element].append(Sample(engine.tau, engine.d, engine.k, adv,
                                                   engine.range_flag, y, a))
            line_totals.append(sum(products))
            line_sums.append(add_tree(products))
        sums.append(tuple(line_sums))
        totals.append(tuple(line_totals))

    flagged = [element for element in range(CHANNELS)
               if revision < 3 or not element_mask >> element & 1]
    range_flag = int(any(engines[line][element].range_flag for line in range(LINES) for element in flagged))
    return Firing(sums, totals, trace, range_flag)
