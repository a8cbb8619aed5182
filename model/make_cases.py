#!/usr/bin/env python3
"""Generates the testbench cases in tests/cases from fixed seeds.

Run from the repository root as ``python3 model/make_cases.py``. The output
is the same on every run, and the files are never edited by hand.
"""

import argparse
import pathlib
import random
import sys

import reuss_fec_model as model

WEAK_RATE = 0.03
ATTEMPTS = 400
CHECK_BIT_ATTEMPTS = 4000
NOISE_MIX = (("quiet", 70), ("single", 17), ("double", 13))

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASE_DIRECTORY = REPOSITORY / "tests" / "cases"

CLEAN = True
UNCLEAN = False

CHECK_POSITIONS = range(model.HAMMING_DATA, model.HAMMING_LENGTH)
PARTLY_CLEAN_PLANS = (
    (CLEAN, UNCLEAN, UNCLEAN), (UNCLEAN, CLEAN, UNCLEAN), (UNCLEAN, UNCLEAN, CLEAN),
    (CLEAN, CLEAN, UNCLEAN), (CLEAN, UNCLEAN, CLEAN), (UNCLEAN, CLEAN, CLEAN))


# Frame data

def make_frame_words(rng):
    """68 beats of two Hamming codewords carrying three random RS(544,514) codewords."""
    rs_codewords = []
    for _ in range(model.RS_CODEWORDS_PER_FRAME):
        message = [rng.randrange(model.FIELD_SIZE) for _ in range(model.RS_MESSAGE)]
        rs_codewords.append(model.rs_encode(message))

    beats = []
    for b in range(model.FRAME_BEATS):
        data = 0
        for k in range(model.SYMBOLS_PER_BEAT):
            symbol = rs_codewords[k % 3][8 * b + k // 3]
            data |= symbol << (model.FIELD_BITS * k)
        low = data & model.DATA_MASK
        high = data >> model.HAMMING_DATA
        beats.append([model.hamming_encode(low), model.hamming_encode(high)])
    return beats


# Noise of one Hamming codeword

def protected_mask(plan):
    """Data bits of RS codewords planned clean; pass 1 must decide them correctly."""
    mask = 0
    if plan is None:
        return mask
    for i in range(model.HAMMING_DATA):
        if plan[model.rs_codeword_of_bit(i)]:
            mask |= 1 << i
    return mask


def strong_magnitude(rng):
    return 2 if rng.random() < 0.3 else 3


def channel_magnitudes(rng, weak_rate=WEAK_RATE):
    magnitudes = []
    for _ in range(model.HAMMING_LENGTH):
        if rng.random() < weak_rate:
            magnitudes.append(rng.randrange(2))
        else:
            magnitudes.append(strong_magnitude(rng))
    return magnitudes


def weakest_highest(magnitudes, depth):
    positions = []
    for low, high in model.segment_bounds(depth):
        positions.append(min(range(low, high), key=lambda i: (magnitudes[i], -i)))
    return positions


def pattern_tie_matters(result):
    best = min(result.metrics)
    tied = {result.candidates[t] for t in range(len(result.metrics)) if result.metrics[t] == best}
    return len(tied) > 1


def weakest_tie_matters(hard, magnitudes, result, depth):
    other = weakest_highest(magnitudes, depth)
    if other == result.weakest:
        return False
    return model.chase_decode(hard, magnitudes, depth, other).decision != result.decision


def noise_single(rng, word, protected, depth):
    magnitudes = channel_magnitudes(rng)
    position = rng.randrange(model.HAMMING_LENGTH)
    magnitudes[position] = rng.choice((0, 1, 1, 2, 3))
    return word ^ (1 << position), magnitudes


def noise_double(rng, word, protected, depth):
    magnitudes = channel_magnitudes(rng)
    first, second = rng.sample(range(model.HAMMING_LENGTH), 2)
    magnitudes[first] = rng.randrange(2)
    magnitudes[second] = rng.randrange(4)
    return word ^ (1 << first) ^ (1 << second), magnitudes


def noise_strong(rng, word, protected, depth):
    allowed = [i for i in range(model.HAMMING_DATA) if not protected >> i & 1]
    magnitudes = channel_magnitudes(rng)
    hard = word
    for position in rng.sample(allowed, rng.choice((3, 4))):
        hard ^= 1 << position
        magnitudes[position] = strong_magnitude(rng)
    return hard, magnitudes


def noise_trap(rng, word, protected, depth):
    """Three weak errors hidden in pass 1 behind equally weak, lower correct bits of clean RS codewords.

    Pass 1 takes the decoys as its test positions and settles on a wrong word whose
    changes stay off the protected bits. Once the decoys are raised, pass 2 tests the
    errors themselves and finds the transmitted word. At depth 2 the third error sits
    above the second one in the last segment.
    """
    magnitudes = [1 if rng.random() < WEAK_RATE else strong_magnitude(rng) for _ in range(model.HAMMING_LENGTH)]
    hard = word
    errors = []
    for low, high in model.segment_bounds(depth)[:3]:
        error = rng.choice([i for i in range(low, high) if not protected >> i & 1])
        decoys = [i for i in range(low, error) if protected >> i & 1]
        if not decoys:
            return None
        errors.append(error)
        magnitudes[rng.choice(decoys)] = 0
    if depth == 2:
        extra = [i for i in range(errors[-1] + 1, model.HAMMING_LENGTH) if not protected >> i & 1]
        if not extra:
            return None
        errors.append(rng.choice(extra))
    for error in errors:
        hard ^= 1 << error
        magnitudes[error] = 0
    syndrome = model.hamming_syndrome(hard)
    correction = model.POSITION_OF_COLUMN[syndrome]
    if protected >> correction & 1 or magnitudes[correction] == 0:
        return None
    magnitudes[correction] = 1
    return hard, magnitudes


def noise_tie(rng, word, protected, depth):
    magnitudes = channel_magnitudes(rng, 0.12)
    hard = word
    for position in rng.sample(range(model.HAMMING_LENGTH), rng.choice((1, 1, 2, 3))):
        hard ^= 1 << position
        magnitudes[position] = rng.randrange(3)
    return hard, magnitudes


NOISE = {
    "single": noise_single,
    "double": noise_double,
    "strong": noise_strong,
    "trap": noise_trap,
    "pattern_tie": noise_tie,
    "weakest_tie": noise_tie,
}


def acceptable(kind, word, hard, magnitudes, plan, protected, depth):
    first = model.chase_decode(hard, magnitudes, depth)
    deviation = first.decision ^ word
    if deviation & protected:
        return False
    if kind == "double":
        return deviation == 0
    if kind == "strong":
        return deviation & model.DATA_MASK & ~protected != 0
    if kind == "trap":
        updated_hard, updated = model.raise_reliability(hard, magnitudes, first.decision, plan)
        second = model.chase_decode(updated_hard, updated, depth)
        return second.decision == word and second.decision != first.decision
    if kind == "pattern_tie":
        return pattern_tie_matters(first)
    if kind == "weakest_tie":
        return weakest_tie_matters(hard, magnitudes, first, depth)
    return True


def check_bit_matters(hard, magnitudes, decision, flags, position, depth):
    """True when raising check or parity bit `position` alone changes the data that pass 2 decides."""
    updated_hard, updated = model.raise_reliability(hard, magnitudes, decision, flags)
    raised_hard = updated_hard & ~(1 << position) | decision & (1 << position)
    raised = list(updated)
    raised[position] = 3
    kept = model.chase_decode(updated_hard, updated, depth).decision
    changed = model.chase_decode(raised_hard, raised, depth).decision
    return (kept ^ changed) & model.DATA_MASK != 0


def noise_check_bit(rng, word, protected, position, depth):
    """Weak bits and errors on unprotected data bits, with `position` the weakest bit of the last segment."""
    low, _ = model.segment_bounds(depth)[-1]
    free = [i for i in range(model.HAMMING_DATA) if not protected >> i & 1]
    magnitudes = [strong_magnitude(rng) for _ in range(model.HAMMING_LENGTH)]
    for i in free:
        if rng.random() < WEAK_RATE:
            magnitudes[i] = rng.randrange(2)
    for i in range(low, position):
        magnitudes[i] = max(magnitudes[i], 1)
    magnitudes[position] = 0

    hard = word
    errors = {rng.choice([i for i in free if i >= low])}
    errors.update(rng.sample(free, rng.choice((1, 2, 3))))
    for error in errors:
        hard ^= 1 << error
        magnitudes[error] = max(rng.randrange(3), int(low <= error < position))
    return hard, magnitudes


# In a partly clean frame the check and parity bits keep their channel LLRs.
# These codewords decode to other data in pass 2 when one such bit alone is
# raised, to catch a wrong flag on that bit.
def make_check_bit_llr(rng, word, position, plan, depth, fallbacks):
    protected = protected_mask(plan)
    for _ in range(CHECK_BIT_ATTEMPTS):
        hard, magnitudes = noise_check_bit(rng, word, protected, position, depth)
        decision = model.chase_decode(hard, magnitudes, depth).decision
        if (decision ^ word) & protected:
            continue
        if check_bit_matters(hard, magnitudes, decision, plan, position, depth):
            return hard, magnitudes
    fallbacks.append(f"check bit {position}")
    return word, channel_magnitudes(rng)


def make_codeword_llr(rng, word, kind, plan, depth, fallbacks):
    protected = protected_mask(plan)
    if kind != "quiet":
        for _ in range(ATTEMPTS):
            noisy = NOISE[kind](rng, word, protected, depth)
            if noisy is not None and acceptable(kind, word, *noisy, plan, protected, depth):
                return noisy
        fallbacks.append(kind)
    return word, channel_magnitudes(rng)


# Frames and cases

def choose_kinds(rng, plan):
    names = [name for name, _ in NOISE_MIX]
    weights = [weight for _, weight in NOISE_MIX]
    count = model.FRAME_BEATS * model.CODEWORDS_PER_BEAT
    kinds = rng.choices(names, weights, k=count)
    special = []
    if plan is not None:
        for r in range(model.RS_CODEWORDS_PER_FRAME):
            if not plan[r]:
                special += ["strong", "strong"]
        if any(plan) and not all(plan):
            special += ["trap"] * 4
    special += ["pattern_tie"] * 2 + ["weakest_tie"] * 2
    for kind, slot in zip(special, rng.sample(range(count), len(special))):
        kinds[slot] = kind
    return kinds


def place_check_bit_codewords(rng, kinds):
    """One codeword slot for each check and parity position in each codeword of a beat."""
    ordinary = {name for name, _ in NOISE_MIX}
    positions = {}
    for c in range(model.CODEWORDS_PER_BEAT):
        slots = [s for s in range(c, len(kinds), model.CODEWORDS_PER_BEAT) if kinds[s] in ordinary]
        positions.update(zip(rng.sample(slots, len(CHECK_POSITIONS)), CHECK_POSITIONS))
    return positions


def make_frame_beats(builder, plan, beats=model.FRAME_BEATS, check_bits=False):
    """LLRs of the first `beats` beats of a frame; plan gives the RS codewords meant to be clean."""
    rng = builder.rng
    words = make_frame_words(rng)
    kinds = choose_kinds(rng, plan)
    positions = place_check_bit_codewords(rng, kinds) if check_bits else {}
    llrs = []
    for b in range(beats):
        codewords = []
        for c in range(model.CODEWORDS_PER_BEAT):
            slot = 2 * b + c
            if slot in positions:
                codewords.append(make_check_bit_llr(rng, words[b][c], positions[slot], plan, builder.depth, builder.fallbacks))
            else:
                codewords.append(make_codeword_llr(rng, words[b][c], kinds[slot], plan, builder.depth, builder.fallbacks))
        llrs.append(model.pack_beat(codewords))
    return llrs


class CaseBuilder:
    def __init__(self, seed, depth):
        self.rng = random.Random(seed)
        self.depth = depth
        self.slots = []
        self.plans = []
        self.fallbacks = []

    def idle(self, count=1, reset=False):
        for n in range(count):
            control = model.CONTROL_RESET if reset and n == 0 else 0
            self.slots.append((control, self.rng.getrandbits(model.BEAT_LLR_BITS)))

    def beats(self, llrs, reset=False):
        for n, llr in enumerate(llrs):
            control = model.CONTROL_VALID
            if reset and n == 0:
                control |= model.CONTROL_RESET
            self.slots.append((control, llr))

    def frame(self, plan, check_bits=False):
        self.plans.append(plan)
        self.beats(make_frame_beats(self, plan, check_bits=check_bits))

    def partial(self, count):
        self.beats(make_frame_beats(self, None, count))


def case_workload(builder, plans=(
        (CLEAN, CLEAN, CLEAN), (CLEAN, UNCLEAN, CLEAN), (UNCLEAN, UNCLEAN, UNCLEAN), (UNCLEAN, CLEAN, UNCLEAN),
        (CLEAN, CLEAN, UNCLEAN), (UNCLEAN, CLEAN, CLEAN), (CLEAN, UNCLEAN, UNCLEAN), (CLEAN, CLEAN, CLEAN))):
    builder.idle(reset=True)
    for plan in plans:
        builder.frame(plan)
    builder.idle(4)


def case_alternate(builder):
    builder.idle(reset=True)
    for n in range(6):
        builder.frame((CLEAN, UNCLEAN, CLEAN) if n % 2 == 0 else (UNCLEAN, CLEAN, UNCLEAN))
    builder.idle(4)


def case_aborts(builder):
    builder.idle(reset=True)
    for length in (1, 20, 67):
        builder.frame((CLEAN, CLEAN, CLEAN))
        builder.partial(length)
        builder.idle()
    builder.frame((CLEAN, CLEAN, CLEAN))
    for _ in range(10):
        builder.partial(1)
        builder.idle()
    builder.partial(5)
    builder.idle()
    builder.frame((CLEAN, CLEAN, CLEAN))
    builder.idle(4)


def case_resets(builder):
    builder.idle(reset=True)
    builder.frame((CLEAN, CLEAN, CLEAN))

    # The stream runs on through the reset, so its last 38 beats and the first
    # two of the next frame arrive while the block is unaligned.
    interrupted = make_frame_beats(builder, None)
    following = make_frame_beats(builder, None, 2)
    builder.beats(interrupted[:30])
    builder.beats(interrupted[30:] + following, reset=True)
    builder.idle()

    builder.frame((CLEAN, CLEAN, CLEAN))
    builder.frame((CLEAN, CLEAN, CLEAN))
    builder.partial(10)
    builder.idle(reset=True)
    builder.frame((CLEAN, CLEAN, CLEAN))
    builder.idle(4)


def case_lanerate(builder):
    case_workload(builder, plans=((CLEAN, UNCLEAN, CLEAN), (CLEAN, CLEAN, CLEAN), (UNCLEAN, CLEAN, UNCLEAN), (UNCLEAN, UNCLEAN, CLEAN)))


def search_magnitudes(rng, depth, weakest_of):
    # Each segment gets its weakest position where weakest_of says, with
    # stronger bits before it and equal or stronger bits after it.
    magnitudes = [0] * model.HAMMING_LENGTH
    weakest = []
    for k, (low, high) in enumerate(model.segment_bounds(depth)):
        position = low + weakest_of(k, high - low)
        floor = 0 if rng.random() < 0.7 else 1
        for i in range(low, high):
            if i < position:
                magnitudes[i] = rng.randrange(floor + 1, 4)
            elif i == position:
                magnitudes[i] = floor
            else:
                magnitudes[i] = rng.randrange(floor, 4)
        weakest.append(position)
    return magnitudes, weakest


def search_codeword(rng, depth):
    hard = rng.getrandbits(model.HAMMING_LENGTH)
    magnitudes, _ = search_magnitudes(rng, depth, lambda k, size: rng.randrange(size))
    return hard, magnitudes


def search_frame_beats(builder, turn):
    # Errors sit on every weakest position and on one more bit, which the
    # odd-parity patterns correct. The weakest positions walk through every
    # position of every segment, so pass 1 keeps the frame clean only if its
    # search finds each of them: with one of them wrong, two errors are left.
    rng = builder.rng
    llrs = []
    for beat in make_frame_words(rng):
        codewords = []
        for c, word in enumerate(beat):
            def walk(k, size):
                return (turn + 13 * k + 17 * c) % size
            for _ in range(ATTEMPTS):
                magnitudes, weakest = search_magnitudes(rng, builder.depth, walk)
                extra = rng.choice([i for i in range(model.HAMMING_LENGTH) if i not in weakest])
                hard = word ^ (1 << extra)
                for position in weakest:
                    hard ^= 1 << position
                if model.chase_decode(hard, magnitudes, builder.depth).decision == word:
                    break
            else:
                builder.fallbacks.append("search")
                hard, magnitudes = word, channel_magnitudes(rng)
            codewords.append((hard, magnitudes))
        llrs.append(model.pack_beat(codewords))
        turn += 1
    return llrs, turn


def case_positions(builder, frames=5, count=400):
    builder.idle(reset=True)
    turn = 0
    for _ in range(frames):
        builder.plans.append((CLEAN, CLEAN, CLEAN))
        llrs, turn = search_frame_beats(builder, turn)
        builder.beats(llrs)

    # Random words after a reset stay unaligned and reach pass 2's search at
    # every position
    llrs = []
    for _ in range(count):
        codewords = [search_codeword(builder.rng, builder.depth) for _ in range(model.CODEWORDS_PER_BEAT)]
        llrs.append(model.pack_beat(codewords))
    builder.beats(llrs, reset=True)
    builder.idle(4)


def case_check_bits(builder):
    builder.idle(reset=True)
    for plan in PARTLY_CLEAN_PLANS:
        builder.frame(plan, check_bits=True)
    builder.idle(4)


CASES = (
    ("workload", 101, case_workload),
    ("alternate", 102, case_alternate),
    ("aborts", 103, case_aborts),
    ("resets", 104, case_resets),
    ("lanerate", 105, case_lanerate),
    ("positions", 106, case_positions),
    ("check_bits", 107, case_check_bits),
)


# Checks and summary

def check_plans(name, builder, result):
    complete = [frame for frame in result.frames if frame.complete]
    if len(complete) != len(builder.plans):
        sys.exit(f"{name}: {len(complete)} complete frames, {len(builder.plans)} planned")
    for number, (frame, plan) in enumerate(zip(complete, builder.plans)):
        if frame.flags != tuple(plan):
            sys.exit(f"{name}: frame {number} has clean flags {frame.flags}, planned {plan}")


def check_bit_codewords(slots, result, frame, depth):
    """Codewords of a partly clean frame that a raised check or parity bit would change, and the bits they cover."""
    codewords = 0
    covered = set()
    for s in frame.slots:
        for c in range(model.CODEWORDS_PER_BEAT):
            hard, magnitudes = model.unpack_codeword(slots[s][1], c)
            decision = result.traces[s].pass1[c].decision
            positions = [p for p in CHECK_POSITIONS if check_bit_matters(hard, magnitudes, decision, frame.flags, p, depth)]
            codewords += bool(positions)
            covered.update((c, p) for p in positions)
    return codewords, len(covered)


def summarize(name, slots, result, depth):
    pass1_corrections = 0
    pass1_invalid = 0
    pass2_changes = 0
    weakest_ties = 0
    pattern_ties = 0
    for (control, llr), trace in zip(slots, result.traces):
        if not trace.valid:
            continue
        for c in range(model.CODEWORDS_PER_BEAT):
            hard, magnitudes = model.unpack_codeword(llr, c)
            first = trace.pass1[c]
            second = trace.pass2[c]
            pass1_corrections += first.decision != hard
            pass1_invalid += first.invalid
            pass2_changes += second.decision != first.decision
            weakest_ties += weakest_tie_matters(hard, magnitudes, first, depth)
            pattern_ties += pattern_tie_matters(first) or pattern_tie_matters(second)

    counters = result.counters
    print(f"{name}: {len(slots)} slots")
    print(f"  Hamming codewords of valid beats: {pass1_corrections} corrected in pass 1, "
          f"{pass1_invalid} invalid in pass 1, "
          f"{pass2_changes} decided otherwise in pass 2, {weakest_ties} decided by the "
          f"weakest-position tie rule, {pattern_ties} by the pattern tie rule")
    print(f"  counters since the last reset: {counters.frames} frames, {counters.aborted} aborted, "
          f"{counters.clean} clean RS codewords, {counters.invalid} invalid, flagged by threshold 0-7: "
          f"{' '.join(str(n) for n in counters.flagged)}")

    partly_clean = [f for f in result.frames if f.complete and any(f.flags) and not all(f.flags)]
    if partly_clean:
        found = [check_bit_codewords(slots, result, frame, depth) for frame in partly_clean]
        bits = model.CODEWORDS_PER_BEAT * len(CHECK_POSITIONS)
        print(f"  partly clean frames: {len(partly_clean)}, codewords in each that pass 2 would decide otherwise "
              f"with one check or parity bit raised: {' '.join(str(count) for count, _ in found)}, covering "
              f"{' '.join(str(covered) for _, covered in found)} of the {bits} check and parity bits of a beat")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--depth", type=int, default=3, choices=(2, 3, 4))
    parser.add_argument("--output", type=pathlib.Path, default=CASE_DIRECTORY)
    arguments = parser.parse_args()
    arguments.output.mkdir(parents=True, exist_ok=True)

    for name, seed, build in CASES:
        builder = CaseBuilder(seed, arguments.depth)
        build(builder)
        result = model.run_block(builder.slots, arguments.depth)
        check_plans(name, builder, result)
        if builder.fallbacks:
            print(f"{name}: no fitting noise found for {', '.join(builder.fallbacks)}")

        with open(arguments.output / f"{name}_in.hex", "w") as handle:
            for control, llr in builder.slots:
                handle.write(model.format_input(control, llr) + "\n")
        with open(arguments.output / f"{name}_out.hex", "w") as handle:
            for output in result.outputs:
                handle.write(model.format_output(output) + "\n")
        with open(arguments.output / f"{name}_count.hex", "w") as handle:
            for line in model.format_counts(len(builder.slots), result.counters):
                handle.write(line + "\n")
        summarize(name, builder.slots, result, arguments.depth)


if __name__ == "__main__":
    main()
