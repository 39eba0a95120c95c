import os
import re
from collections import deque
from dataclasses import dataclass
from pathlib import Path

PACKAGE_PATH = Path(os.environ.get(
    "IFEC_PACKAGE", Path(__file__).resolve().parent.parent / "rtl" / "ifec_pkg.sv"))


def _literal(text):
    text = text.replace("_", "").strip()
    sized = re.fullmatch(r"(\d*)'[sS]?([hdboHDBO])([0-9a-fA-F]+)", text)
    if sized:
        return int(sized.group(3), {"h": 16, "d": 10, "b": 2, "o": 8}[sized.group(2).lower()])
    return int(text)


def read_package(path=PACKAGE_PATH):
    source = Path(path).read_text()
    values = {}
    for name, value in re.findall(r"localparam\s+[^=;]*?\b(\w+)\s*=\s*([^;]+);", source):
        try:
            values[name] = _literal(value)
        except ValueError:
            continue
    return values


PACKAGE = read_package()


def package_value(values, name):
    if name not in values:
        raise KeyError(f"{name} not found in the package")
    return values[name]


TEST_PATTERNS = package_value(PACKAGE, "TEST_PATTERNS")
POLY_LOW = package_value(PACKAGE, "POLY_LOW")
SCORE_LIMIT_RESET = package_value(PACKAGE, "SCORE_LIMIT_RESET")
LANE_MAP_RESET = package_value(PACKAGE, "LANE_MAP_RESET")

# code geometry
WORD_POSITIONS = 128
PARITY_POSITION = 127
SYN_BITS = 7
CHECK_POSITIONS = range(0, SYN_BITS)
DATA_POSITIONS = range(SYN_BITS, PARITY_POSITION)
REL_MAX = 7
SCORE_BITS = 6

# buses
BEAT_POSITIONS = 160
GROUP_BEATS = 4
GROUP_WORDS = 5
SYMBOL_BITS = 10
WORD_SYMBOLS = 12
BEAT_SYMBOLS = 16
BRANCHES = 4
BRANCH_STEP = 40
COUNTER_BITS = 48
LANES = 4


def lrp_count(test_patterns):
    return (test_patterns - 1).bit_length()


# parity-check columns
def parity_column(position, poly_low=POLY_LOW):
    if position >= PARITY_POSITION:
        return 0
    column = 1
    for _ in range(position):
        carry = column >> (SYN_BITS - 1) & 1
        column = (column << 1) & ((1 << SYN_BITS) - 1)
        if carry:
            column ^= poly_low
    return column


def parity_columns(poly_low=POLY_LOW):
    return [parity_column(position, poly_low) for position in range(WORD_POSITIONS)]


def columns_are_distinct(columns):
    code_columns = columns[:PARITY_POSITION]
    return 0 not in code_columns and len(set(code_columns)) == len(code_columns)


COLUMNS = parity_columns()
if not columns_are_distinct(COLUMNS):
    raise ValueError(f"POLY_LOW 0x{POLY_LOW:02x} does not give a Hamming code")

# position of each syndrome value, zero pointing at the parity position
POSITION_OF = [PARITY_POSITION] * (1 << SYN_BITS)
for _position in range(PARITY_POSITION):
    POSITION_OF[COLUMNS[_position]] = _position


def syndrome(hard):
    value = 0
    position = 0
    bits = hard
    while bits:
        if bits & 1:
            value ^= COLUMNS[position]
        bits >>= 1
        position += 1
    return value, bin(hard).count("1") & 1


# encoding
def encode(data):
    word = 0
    for index, position in enumerate(DATA_POSITIONS):
        if data >> index & 1:
            word |= 1 << position
    check, _ = syndrome(word)
    word |= check
    if bin(word).count("1") & 1:
        word |= 1 << PARITY_POSITION
    return word


def word_data(word):
    data = 0
    for index, position in enumerate(DATA_POSITIONS):
        data |= (word >> position & 1) << index
    return data


# soft words: position p in bits [4p+3:4p], hard decision in bit 4p
def pack_soft(hard, reliability):
    packed = 0
    for position in range(WORD_POSITIONS):
        packed |= ((reliability[position] << 1) | (hard >> position & 1)) << (4 * position)
    return packed


def unpack_soft(packed):
    hard = 0
    reliability = []
    for position in range(WORD_POSITIONS):
        soft = packed >> (4 * position) & 0xF
        hard |= (soft & 1) << position
        reliability.append(soft >> 1)
    return hard, reliability


def least_reliable(reliability, count):
    return sorted(range(WORD_POSITIONS), key=lambda position: (reliability[position], position))[:count]


@dataclass(frozen=True)
class Candidate:
    pattern: int
    score: int
    flips: tuple


@dataclass(frozen=True)
class Decision:
    hard: int
    result: int
    score: int
    pattern: int
    uncorrectable: bool
    corrected: bool
    bits: int
    lrp: tuple
    candidates: tuple

    @property
    def flags(self):
        return (int(self.uncorrectable) << 1) | int(self.corrected)


def chase_candidates(hard, reliability, test_patterns=TEST_PATTERNS):
    base_syndrome, base_parity = syndrome(hard)
    lrp = least_reliable(reliability, lrp_count(test_patterns))
    candidates = []
    for pattern in range(test_patterns):
        flips = [lrp[k] for k in range(len(lrp)) if pattern >> k & 1]
        pattern_syndrome = base_syndrome
        for position in flips:
            pattern_syndrome ^= COLUMNS[position]
        pattern_parity = base_parity ^ (len(flips) & 1)

        if pattern_parity:
            flips.append(POSITION_OF[pattern_syndrome])
        elif pattern_syndrome:
            candidates.append(None)
            continue

        score = sum(reliability[position] for position in flips)
        candidates.append(Candidate(pattern, score, tuple(flips)))
    return tuple(lrp), tuple(candidates)


def decode(hard, reliability, score_limit=SCORE_LIMIT_RESET, test_patterns=TEST_PATTERNS):
    lrp, candidates = chase_candidates(hard, reliability, test_patterns)
    valid = [candidate for candidate in candidates if candidate is not None]

    # least score, ties to the lower pattern
    best = min(valid, key=lambda candidate: (candidate.score, candidate.pattern))

    uncorrectable = best.score > score_limit
    result = hard
    if not uncorrectable:
        for position in best.flips:
            result ^= 1 << position
    bits = bin(result ^ hard).count("1")
    return Decision(hard, result, best.score, best.pattern, uncorrectable, bits > 0, bits, lrp, candidates)


def decode_soft(packed, score_limit=SCORE_LIMIT_RESET, test_patterns=TEST_PATTERNS):
    hard, reliability = unpack_soft(packed)
    return decode(hard, reliability, score_limit, test_patterns)


# input stream packing
def pack_stream(soft_words, start_every_group=True):
    if len(soft_words) % GROUP_WORDS:
        raise ValueError("stream length must be a whole number of five-word groups")
    beats = []
    beat_bits = BEAT_POSITIONS * 4
    for first in range(0, len(soft_words), GROUP_WORDS):
        group = 0
        for index, packed in enumerate(soft_words[first:first + GROUP_WORDS]):
            group |= packed << (index * WORD_POSITIONS * 4)
        for beat in range(GROUP_BEATS):
            data = group >> (beat * beat_bits) & ((1 << beat_bits) - 1)
            start = beat == 0 and (start_every_group or first == 0)
            beats.append((True, start, data))
    return beats


class CodewordGearbox:
    def __init__(self):
        self.aligned = False
        self.pending = []

    def push(self, valid, start, data):
        if not valid:
            return []

        # realign: a start in mid-group drops the partial word
        if start:
            self.aligned = True
            self.pending = []
        elif not self.aligned:
            return []

        self.pending.extend(data >> (4 * bit) & 0xF for bit in range(BEAT_POSITIONS))
        words = []
        while len(self.pending) >= WORD_POSITIONS:
            packed = 0
            for position, soft in enumerate(self.pending[:WORD_POSITIONS]):
                packed |= soft << (4 * position)
            words.append(packed)
            del self.pending[:WORD_POSITIONS]
        return words


def word_symbols(word):
    return [word >> (DATA_POSITIONS.start + SYMBOL_BITS * k) & ((1 << SYMBOL_BITS) - 1)
            for k in range(WORD_SYMBOLS)]


def symbols_word(symbols):
    data = 0
    for k, symbol in enumerate(symbols):
        data |= symbol << (SYMBOL_BITS * k)
    return encode(data)


def pack_beat(symbols):
    data = 0
    for m, symbol in enumerate(symbols):
        data |= symbol << (SYMBOL_BITS * m)
    return data


def unpack_beat(data):
    return [data >> (SYMBOL_BITS * m) & ((1 << SYMBOL_BITS) - 1) for m in range(BEAT_SYMBOLS)]


class SymbolGearbox:
    def __init__(self):
        self.pending = []

    def push(self, word):
        self.pending.extend(word_symbols(word))
        beats = []
        while len(self.pending) >= BEAT_SYMBOLS:
            beats.append(self.pending[:BEAT_SYMBOLS])
            del self.pending[:BEAT_SYMBOLS]
        return beats


def branch_delay(branch):
    return BRANCH_STEP * branch


class Deinterleaver:
    def __init__(self, delays=None):
        self.delays = delays or [branch_delay(branch) for branch in range(BRANCHES)]
        self.history = deque(maxlen=max(self.delays) + 1)

    def push(self, symbols):
        self.history.appendleft(list(symbols))
        out = []
        for m in range(BEAT_SYMBOLS):
            delay = self.delays[m % BRANCHES]
            out.append(self.history[delay][m] if delay < len(self.history) else 0)
        return out


def interleaver_delays():
    return [branch_delay(BRANCHES - 1 - branch) for branch in range(BRANCHES)]


@dataclass(frozen=True)
class LaneStep:
    beats: list
    decisions: list


class Lane:
    def __init__(self, score_limit=SCORE_LIMIT_RESET, test_patterns=TEST_PATTERNS):
        self.score_limit = score_limit
        self.test_patterns = test_patterns
        self.gearbox = CodewordGearbox()
        self.symbols = SymbolGearbox()
        self.deinterleaver = Deinterleaver()

    def step(self, valid, start, data):
        beats = []
        decisions = []
        for packed in self.gearbox.push(valid, start, data):
            decision = decode_soft(packed, self.score_limit, self.test_patterns)
            decisions.append(decision)
            for symbols in self.symbols.push(decision.result):
                beats.append(pack_beat(self.deinterleaver.push(symbols)))
        return LaneStep(beats, decisions)

    def run(self, stream):
        beats = []
        decisions = []
        for valid, start, data in stream:
            step = self.step(valid, start, data)
            beats.extend(step.beats)
            decisions.extend(step.decisions)
        return beats, decisions


def increments(decisions):
    return (sum(decision.corrected for decision in decisions),
            sum(decision.bits for decision in decisions),
            sum(decision.uncorrectable for decision in decisions))


# top level
def lane_map_fields(value):
    return [value >> (2 * port) & 3 for port in range(LANES)]


class LaneSwitch:
    def __init__(self):
        self.lane_map = None

    def configure(self, value):
        self.lane_map = lane_map_fields(value)

    def route(self, lane_outputs):
        # valid stays low until the first configuration word after a core reset
        if self.lane_map is None:
            return [[] for _ in range(LANES)]
        return [list(lane_outputs[lane]) for lane in self.lane_map]


class FecCounters:
    LIMIT = (1 << COUNTER_BITS) - 1
    KINDS = 3

    def __init__(self):
        self.live = [[0] * self.KINDS for _ in range(LANES)]

    def step(self, lane_increments, snapshot=False):
        copy = None
        if snapshot:
            copy = [list(counts) for counts in self.live]
        for lane in range(LANES):
            for kind in range(self.KINDS):
                base = 0 if snapshot else self.live[lane][kind]
                self.live[lane][kind] = min(base + lane_increments[lane][kind], self.LIMIT)
        return copy


class Top:
    def __init__(self, test_patterns=TEST_PATTERNS):
        self.test_patterns = test_patterns
        self.lanes = [Lane(SCORE_LIMIT_RESET, test_patterns) for _ in range(LANES)]
        self.switch = LaneSwitch()
        self.counters = FecCounters()

    def configure(self, lane_map=LANE_MAP_RESET, score_limit=SCORE_LIMIT_RESET):
        self.switch.configure(lane_map)
        for lane in self.lanes:
            lane.score_limit = score_limit

    def step(self, lane_inputs, snapshot=False):
        steps = [lane.step(*beat) for lane, beat in zip(self.lanes, lane_inputs)]
        ports = self.switch.route([step.beats for step in steps])
        copy = self.counters.step([increments(step.decisions) for step in steps], snapshot)
        return ports, copy


# register map
COUNTER_BASE = 0x100
COUNTER_STRIDE = 0x20


def register_map(test_patterns=TEST_PATTERNS, score_limit=SCORE_LIMIT_RESET):
    registers = {
        0x000: ("ID", "RO", 0x1FEC0100 | test_patterns),
        0x004: ("LANE_MAP", "RW", LANE_MAP_RESET),
        0x008: ("SCORE_LIMIT", "RW", score_limit),
        0x00C: ("SNAPSHOT", "WO", 0),
        0x010: ("STATUS", "RO", None),
    }
    for lane in range(LANES):
        base = COUNTER_BASE + COUNTER_STRIDE * lane
        for offset, name in ((0x00, "CORR_WORDS"), (0x08, "CORR_BITS"), (0x10, "UNCORR")):
            registers[base + offset] = (f"{name}_LO", "RO", 0)
            registers[base + offset + 4] = (f"{name}_HI", "RO", 0)
    return registers
