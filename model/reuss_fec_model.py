"""Bit-exact reference model of Reuss-FEC."""

from dataclasses import dataclass, field

# GF(2^10), x^10 + x^3 + 1

FIELD_BITS = 10
FIELD_SIZE = 1 << FIELD_BITS
FIELD_POLYNOMIAL = 0x409
FIELD_ORDER = FIELD_SIZE - 1

GF_EXP = [0] * (2 * FIELD_ORDER)
GF_LOG = [0] * FIELD_SIZE

_value = 1
for _power in range(FIELD_ORDER):
    GF_EXP[_power] = _value
    GF_LOG[_value] = _power
    _value <<= 1
    if _value & FIELD_SIZE:
        _value ^= FIELD_POLYNOMIAL
for _power in range(FIELD_ORDER, 2 * FIELD_ORDER):
    GF_EXP[_power] = GF_EXP[_power - FIELD_ORDER]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_pow(a, n):
    if a == 0:
        return 0 if n else 1
    return GF_EXP[(GF_LOG[a] * n) % FIELD_ORDER]


def alpha_power(n):
    return GF_EXP[n % FIELD_ORDER]


# RS(544,514)

RS_LENGTH = 544
RS_MESSAGE = 514
RS_PARITY = RS_LENGTH - RS_MESSAGE
RS_CHECKED_SYNDROMES = 4


def rs_generator():
    generator = [1]
    for i in range(RS_PARITY):
        root = alpha_power(i)
        product = generator + [0]
        for j, coefficient in enumerate(generator):
            product[j + 1] ^= gf_mul(coefficient, root)
        generator = product
    return generator


RS_GENERATOR = rs_generator()


def rs_encode(message):
    """Systematic codeword, highest degree first (transmitted symbol 0 first)."""
    if len(message) != RS_MESSAGE:
        raise ValueError("message must have 514 symbols")
    remainder = [0] * RS_PARITY
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for j in range(RS_PARITY):
                remainder[j] ^= gf_mul(feedback, RS_GENERATOR[j + 1])
    return list(message) + remainder


def rs_syndromes(codeword, count=RS_CHECKED_SYNDROMES):
    syndromes = []
    for j in range(count):
        root = alpha_power(j)
        accumulator = 0
        for symbol in codeword:
            accumulator = gf_mul(accumulator, root) ^ symbol
        syndromes.append(accumulator)
    return syndromes


# Extended Hamming (128,120)

HAMMING_LENGTH = 128
HAMMING_DATA = 120
PARITY_POSITION = 127
DATA_MASK = (1 << HAMMING_DATA) - 1

COLUMNS = [v for v in range(1, 128) if v & (v - 1)] + [1 << j for j in range(7)]
POSITION_OF_COLUMN = [PARITY_POSITION] * 128
for _position, _column in enumerate(COLUMNS):
    POSITION_OF_COLUMN[_column] = _position

# Byte tables for the syndrome of a 128-bit word; position 127 has no column.
_SYNDROME_TABLES = []
for _byte in range(16):
    _table = [0] * 256
    for _pattern in range(256):
        _syndrome = 0
        for _bit in range(8):
            _position = 8 * _byte + _bit
            if _pattern >> _bit & 1 and _position < PARITY_POSITION:
                _syndrome ^= COLUMNS[_position]
        _table[_pattern] = _syndrome
    _SYNDROME_TABLES.append(_table)


def hamming_syndrome(word):
    syndrome = 0
    for table in _SYNDROME_TABLES:
        syndrome ^= table[word & 0xFF]
        word >>= 8
    return syndrome


def hamming_parity(word):
    return word.bit_count() & 1


def hamming_encode(data):
    word = data & DATA_MASK
    check = hamming_syndrome(word)
    word |= check << HAMMING_DATA
    word |= hamming_parity(word) << PARITY_POSITION
    return word


def is_hamming_codeword(word):
    return hamming_syndrome(word) == 0 and hamming_parity(word) == 0


# Chase decoder

INVALID_METRIC = 63


def segment_bounds(depth):
    return [(HAMMING_LENGTH * k // depth, HAMMING_LENGTH * (k + 1) // depth) for k in range(depth)]


def weakest_positions(magnitudes, depth):
    positions = []
    for low, high in segment_bounds(depth):
        positions.append(min(range(low, high), key=lambda i: (magnitudes[i], i)))
    return positions


@dataclass
class ChaseResult:
    decision: int
    invalid: bool
    pattern: int
    correction: int | None
    weakest: list
    metrics: list
    candidates: list


def chase_decode(hard, magnitudes, depth=3, weakest=None):
    if weakest is None:
        weakest = weakest_positions(magnitudes, depth)
    base_syndrome = hamming_syndrome(hard)
    base_parity = hamming_parity(hard)

    metrics = []
    candidates = []
    corrections = []
    valid = []
    for t in range(1 << depth):
        flips = 0
        syndrome = base_syndrome
        parity = base_parity
        for k, position in enumerate(weakest):
            if t >> k & 1:
                flips |= 1 << position
                if position != PARITY_POSITION:
                    syndrome ^= COLUMNS[position]
                parity ^= 1
        test_word = hard ^ flips

        correction = None
        if parity:
            correction = POSITION_OF_COLUMN[syndrome]
            candidate = test_word ^ (1 << correction)
        elif syndrome == 0:
            candidate = test_word
        else:
            metrics.append(INVALID_METRIC)
            candidates.append(test_word)
            corrections.append(None)
            valid.append(False)
            continue

        changed = candidate ^ hard
        metric = 0
        while changed:
            low_bit = changed & -changed
            metric += magnitudes[low_bit.bit_length() - 1]
            changed ^= low_bit
        metrics.append(min(metric, INVALID_METRIC))
        candidates.append(candidate)
        corrections.append(correction)
        valid.append(True)

    # Pattern 1 has the other parity from pattern 0, so some pattern is
    # always valid; a codeword counts as invalid when its hard decision is.
    winner = min(range(1 << depth), key=lambda t: (metrics[t], t))
    return ChaseResult(candidates[winner], not valid[0], winner, corrections[winner], weakest, metrics, candidates)


# Beats

LLR_BITS = 3
CODEWORDS_PER_BEAT = 2
SYMBOLS_PER_BEAT = 24
SYMBOLS_PER_CODEWORD = 12
BEAT_LLR_BITS = LLR_BITS * HAMMING_LENGTH * CODEWORDS_PER_BEAT
FRAME_BEATS = 68
RS_CODEWORDS_PER_FRAME = 3
SYMBOLS_PER_RS_PER_BEAT = SYMBOLS_PER_BEAT // RS_CODEWORDS_PER_FRAME
THRESHOLDS = range(8)

CONTROL_VALID = 1
CONTROL_RESET = 2


def unpack_codeword(llr, c):
    hard = 0
    magnitudes = [0] * HAMMING_LENGTH
    word = llr >> (LLR_BITS * HAMMING_LENGTH * c)
    for i in range(HAMMING_LENGTH):
        value = word & 7
        hard |= (value >> 2) << i
        magnitudes[i] = value & 3
        word >>= LLR_BITS
    return hard, magnitudes


def pack_codeword(hard, magnitudes):
    llr = 0
    for i in range(HAMMING_LENGTH):
        llr |= ((hard >> i & 1) << 2 | magnitudes[i]) << (LLR_BITS * i)
    return llr


def pack_beat(codewords):
    llr = 0
    for c, (hard, magnitudes) in enumerate(codewords):
        llr |= pack_codeword(hard, magnitudes) << (LLR_BITS * HAMMING_LENGTH * c)
    return llr


def beat_data(words):
    return (words[0] & DATA_MASK) | (words[1] & DATA_MASK) << HAMMING_DATA


def symbol_value(data, k):
    return data >> (FIELD_BITS * k) & (FIELD_SIZE - 1)


def rs_codeword_of_bit(i):
    """RS codeword (0 to 2) of data bit i of either Hamming codeword of a beat."""
    return (i // FIELD_BITS) % RS_CODEWORDS_PER_FRAME


def raise_reliability(hard, magnitudes, decision, flags):
    """Updated LLRs of one codeword from its channel LLRs, pass-1 decision and frame flags."""
    check_flag = all(flags)
    updated_hard = hard
    updated = list(magnitudes)
    for i in range(HAMMING_LENGTH):
        flag = flags[rs_codeword_of_bit(i)] if i < HAMMING_DATA else check_flag
        if flag:
            updated_hard = updated_hard & ~(1 << i) | (decision & (1 << i))
            updated[i] = 3
    return updated_hard, updated


def symbol_reliabilities(updated_hard, updated, decision):
    """Smallest reliability of the ten bits of each of the 12 symbols of one codeword."""
    changed = updated_hard ^ decision
    result = []
    for s in range(SYMBOLS_PER_CODEWORD):
        lowest = 3
        for i in range(FIELD_BITS * s, FIELD_BITS * s + FIELD_BITS):
            reliability = 0 if changed >> i & 1 else updated[i]
            lowest = min(lowest, reliability)
        result.append(lowest)
    return result


# Block

@dataclass
class Frame:
    slots: list
    complete: bool = False
    aborted: bool = False
    flags: tuple = (False, False, False)


@dataclass
class SlotOutput:
    valid: bool
    data: int
    reliabilities: list

    def flagged(self, threshold):
        return sum(1 for r in self.reliabilities if r < threshold) if self.valid else 0

    def min_reliability_word(self):
        word = 0
        for k, r in enumerate(self.reliabilities):
            word |= r << (2 * k)
        return word


@dataclass
class Counters:
    frames: int = 0
    aborted: int = 0
    clean: int = 0
    invalid: int = 0
    flagged: list = field(default_factory=lambda: [0] * len(THRESHOLDS))


@dataclass
class SlotTrace:
    """Internal state of one slot, kept for case statistics and debugging."""
    valid: bool
    frame: int | None
    pass1: list
    pass2: list
    flags: tuple


@dataclass
class BlockResult:
    outputs: list
    counters: Counters
    frames: list
    traces: list


def frame_syndromes(pass1_data):
    """Four syndromes of each of the three RS codewords, beat by beat as the syndrome unit does."""
    sums = [[0] * RS_CHECKED_SYNDROMES for _ in range(RS_CODEWORDS_PER_FRAME)]
    for data in pass1_data:
        for r in range(RS_CODEWORDS_PER_FRAME):
            for j in range(RS_CHECKED_SYNDROMES):
                partial = 0
                for u in range(SYMBOLS_PER_RS_PER_BEAT):
                    symbol = symbol_value(data, 3 * u + r)
                    partial ^= gf_mul(symbol, alpha_power(j * (SYMBOLS_PER_RS_PER_BEAT - 1 - u)))
                sums[r][j] = gf_mul(sums[r][j], alpha_power(SYMBOLS_PER_RS_PER_BEAT * j)) ^ partial
    return sums


def run_block(slots, depth=3):
    """slots: list of (control, west_llr). Returns the east output of every slot and the counters."""
    traces = []
    frames = []
    events = []

    # Pass 1 and framing
    aligned = False
    position = 0
    current = None
    last_reset = 0
    for index, (control, llr) in enumerate(slots):
        if control & CONTROL_RESET:
            aligned = False
            position = 0
            current = None
            last_reset = index
        valid = bool(control & CONTROL_VALID)

        codewords = [unpack_codeword(llr, c) for c in range(CODEWORDS_PER_BEAT)]
        pass1 = [chase_decode(hard, magnitudes, depth) for hard, magnitudes in codewords]
        trace = SlotTrace(valid, None, pass1, [], (False, False, False))
        traces.append(trace)

        if valid:
            events.append((index, "invalid", sum(1 for result in pass1 if result.invalid)))
            if aligned:
                if position == 0:
                    current = Frame([])
                    frames.append(current)
                current.slots.append(index)
                trace.frame = len(frames) - 1
                position += 1
                if position == FRAME_BEATS:
                    current.complete = True
                    pass1_data = [beat_data([r.decision for r in traces[s].pass1]) for s in current.slots]
                    sums = frame_syndromes(pass1_data)
                    current.flags = tuple(not any(s) for s in sums)
                    events.append((index, "frames", 1))
                    events.append((index, "clean", sum(current.flags)))
                    position = 0
                    current = None
        elif not aligned:
            aligned = True
        elif position != 0:
            current.aborted = True
            events.append((index, "aborted", 1))
            position = 0
            current = None

    # Update and pass 2
    outputs = []
    for index, (control, llr) in enumerate(slots):
        trace = traces[index]
        flags = (False, False, False)
        if trace.frame is not None and frames[trace.frame].complete:
            flags = frames[trace.frame].flags
        trace.flags = flags

        decisions = []
        reliabilities = []
        for c in range(CODEWORDS_PER_BEAT):
            hard, magnitudes = unpack_codeword(llr, c)
            updated_hard, updated = raise_reliability(hard, magnitudes, trace.pass1[c].decision, flags)
            result = chase_decode(updated_hard, updated, depth)
            trace.pass2.append(result)
            decisions.append(result.decision)
            reliabilities += symbol_reliabilities(updated_hard, updated, result.decision)

        if trace.valid:
            outputs.append(SlotOutput(True, beat_data(decisions), reliabilities))
            events.append((index, "flagged", None))
        else:
            outputs.append(SlotOutput(False, 0, [0] * SYMBOLS_PER_BEAT))

    # Counters since the last reset
    counters = Counters()
    for index, name, amount in events:
        if index < last_reset:
            continue
        if name == "flagged":
            for threshold in THRESHOLDS:
                counters.flagged[threshold] += outputs[index].flagged(threshold)
        else:
            setattr(counters, name, getattr(counters, name) + amount)
    return BlockResult(outputs, counters, frames, traces)


# Case files

def format_input(control, llr):
    return f"{control << BEAT_LLR_BITS | llr:0196x}"


def format_output(output):
    word = int(output.valid) << 288 | output.min_reliability_word() << 240 | output.data
    return f"{word:076x}"


def format_counts(slot_count, counters):
    values = [slot_count, counters.frames, counters.aborted, counters.clean, counters.invalid]
    values += counters.flagged
    return [f"{value & 0xFFFFFFFF:08x}" for value in values]
