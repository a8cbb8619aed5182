"""Self-checks of the reference model, worked by hand where possible."""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import reuss_fec_model as model


def word_of(*positions):
    word = 0
    for position in positions:
        word |= 1 << position
    return word


def magnitudes_with(default, **weak):
    magnitudes = [default] * model.HAMMING_LENGTH
    for name, value in weak.items():
        magnitudes[int(name[1:])] = value
    return magnitudes


# Field

def test_field_arithmetic():
    assert model.alpha_power(10) == 0b1001
    assert model.alpha_power(12) == 0b100100
    assert model.gf_mul(model.alpha_power(5), model.alpha_power(7)) == model.alpha_power(12)
    assert model.gf_pow(2, 10) == 0b1001
    assert model.alpha_power(1023) == 1
    assert model.gf_mul(0b1001, model.alpha_power(1023 - 10)) == 1
    assert len(set(model.GF_EXP[:1023])) == 1023


# Hamming code

def test_hamming_columns():
    assert model.COLUMNS[:12] == [3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17]
    assert model.COLUMNS[30] == 37
    assert model.COLUMNS[50] == 57
    assert model.COLUMNS[60] == 68
    assert model.COLUMNS[119] == 127
    assert model.COLUMNS[120:] == [1, 2, 4, 8, 16, 32, 64]
    assert sorted(model.COLUMNS) == list(range(1, 128))


def test_hamming_encoder():
    # Data bit 0 has column 3, so check bits 120 and 121 are set, and three ones make odd parity.
    assert model.hamming_encode(1) == word_of(0, 120, 121, 127)
    rng = random.Random(7)
    for _ in range(50):
        assert model.is_hamming_codeword(model.hamming_encode(rng.getrandbits(120)))


# Chase decoder

def test_chase_corrected():
    # Errors at 5 (column 10, m 0) and 50 (column 57, m 1) of the zero word. The test
    # positions are 5, 50 and 100 (m 2). Patterns 1, 2, 3 and 7 all reach the zero word
    # at metric 1, and pattern 1 wins as the lowest. Pattern 4 corrects position 87
    # (column 10 ^ 57 ^ 108 = 95) at metric 2 + 3, and patterns 5 and 6 leave two
    # errors.
    hard = word_of(5, 50)
    magnitudes = magnitudes_with(3, m5=0, m50=1, m100=2)
    result = model.chase_decode(hard, magnitudes)
    assert result.weakest == [5, 50, 100]
    assert result.metrics == [63, 1, 1, 1, 5, 63, 63, 1]
    assert result.decision == 0
    assert result.pattern == 1
    assert result.correction == 50


def test_chase_invalid_pattern():
    # Pattern 0 of the same word: syndrome 10 ^ 57 = 51 with even parity.
    hard = word_of(5, 50)
    magnitudes = magnitudes_with(3, m5=0, m50=1, m100=2)
    result = model.chase_decode(hard, magnitudes)
    assert model.hamming_syndrome(hard) == 51
    assert result.metrics[0] == model.INVALID_METRIC
    assert result.candidates[0] == hard
    assert result.invalid


def test_chase_pattern_tie():
    # One error at 1 (m 1) behind test positions 0, 42 and 85 (m 0). Pattern 0 corrects
    # it at metric 1. Pattern 3 has syndrome 5 ^ 3 ^ 49 = 55 and corrects position 48
    # (m 1), also metric 1, but to another word. Pattern 0 must win.
    hard = word_of(1)
    magnitudes = magnitudes_with(3, m0=0, m1=1, m42=0, m48=1, m85=0)
    result = model.chase_decode(hard, magnitudes)
    assert result.weakest == [0, 42, 85]
    assert result.metrics == [1, 63, 63, 1, 63, 3, 3, 63]
    assert result.candidates[3] == word_of(0, 1, 42, 48)
    assert result.pattern == 0
    assert result.decision == 0
    assert not result.invalid


def test_chase_weakest_tie():
    # Positions 7 and 30 tie at m 0 in segment 0, and 7 is taken. With 30 and 60 in
    # error, pattern 2 (flip 60, correct 30) wins at metric 0. Taking 30 instead would
    # make pattern 1 the winner.
    hard = word_of(30, 60)
    magnitudes = magnitudes_with(3, m7=0, m30=0, m60=0)
    result = model.chase_decode(hard, magnitudes)
    assert result.weakest == [7, 60, 85]
    assert result.pattern == 2
    assert result.correction == 30
    assert result.decision == 0


def test_chase_segments():
    assert model.segment_bounds(2) == [(0, 64), (64, 128)]
    assert model.segment_bounds(3) == [(0, 42), (42, 85), (85, 128)]
    assert model.segment_bounds(4) == [(0, 32), (32, 64), (64, 96), (96, 128)]


def plain_chase(hard_bits, magnitudes, depth):
    columns = [v for v in range(1, 128) if v & (v - 1)] + [1, 2, 4, 8, 16, 32, 64]
    weakest = []
    for k in range(depth):
        segment = range(128 * k // depth, 128 * (k + 1) // depth)
        weakest.append(min(segment, key=lambda i: (magnitudes[i], i)))
    best = None
    for t in range(2 ** depth):
        test = list(hard_bits)
        for k in range(depth):
            if t >> k & 1:
                test[weakest[k]] ^= 1
        syndrome = 0
        for i in range(127):
            if test[i]:
                syndrome ^= columns[i]
        parity = sum(test) % 2
        if parity:
            position = columns.index(syndrome) if syndrome else 127
            test[position] ^= 1
        elif syndrome:
            continue
        metric = min(63, sum(magnitudes[i] for i in range(128) if test[i] != hard_bits[i]))
        if best is None or metric < best[0]:
            best = (metric, t, test)
    return best


def test_chase_against_plain_decoder():
    rng = random.Random(17)
    for depth in (2, 3, 4):
        for _ in range(150):
            word = model.hamming_encode(rng.getrandbits(120))
            for position in rng.sample(range(128), rng.randrange(5)):
                word ^= 1 << position
            magnitudes = [rng.choice((0, 1, 2, 3, 3)) for _ in range(128)]
            result = model.chase_decode(word, magnitudes, depth)
            metric, pattern, decision = plain_chase([word >> i & 1 for i in range(128)], magnitudes, depth)
            assert result.pattern == pattern
            assert result.metrics[pattern] == metric
            assert result.decision == sum(bit << i for i, bit in enumerate(decision))


# Reed-Solomon

def test_rs_clean_codeword():
    rng = random.Random(11)
    message = [rng.randrange(1024) for _ in range(model.RS_MESSAGE)]
    codeword = model.rs_encode(message)
    assert codeword[:model.RS_MESSAGE] == message
    assert model.rs_syndromes(codeword, model.RS_PARITY) == [0] * model.RS_PARITY


def test_rs_unclean_codeword():
    # One at symbol 542, the coefficient of x, gives S_j = alpha^j.
    codeword = [0] * model.RS_LENGTH
    codeword[542] = 1
    assert model.rs_syndromes(codeword) == [1, 2, 4, 8]


def test_frame_syndromes_follow_interleave():
    rng = random.Random(13)
    codewords = [model.rs_encode([rng.randrange(1024) for _ in range(model.RS_MESSAGE)]) for _ in range(3)]
    codewords[1][100] ^= 0x155
    beats = []
    for b in range(model.FRAME_BEATS):
        data = 0
        for k in range(model.SYMBOLS_PER_BEAT):
            data |= codewords[k % 3][8 * b + k // 3] << (10 * k)
        beats.append(data)
    sums = model.frame_syndromes(beats)
    assert sums[0] == [0, 0, 0, 0]
    assert sums[2] == [0, 0, 0, 0]
    assert sums[1] == model.rs_syndromes(codewords[1])
    assert sums[1][0] == 0x155


# Update and block

def test_raise_reliability():
    hard = word_of(3, 120)
    magnitudes = [1] * model.HAMMING_LENGTH
    decision = word_of(120)
    updated_hard, updated = model.raise_reliability(hard, magnitudes, decision, (True, False, False))
    raised = [i for i in range(model.HAMMING_LENGTH) if updated[i] == 3]
    assert raised == list(range(0, 10)) + list(range(30, 40)) + list(range(60, 70)) + list(range(90, 100))
    assert updated_hard == word_of(120)
    _, updated = model.raise_reliability(hard, magnitudes, decision, (True, True, True))
    assert updated == [3] * model.HAMMING_LENGTH


def test_block_framing():
    # All-zero LLRs are the zero codeword at magnitude 0, so a complete frame is clean
    # and raised to 3, and every other valid beat keeps reliability 0.
    valid = model.CONTROL_VALID
    slots = [(valid | model.CONTROL_RESET, 0), (0, 0)]
    slots += [(valid, 0)] * model.FRAME_BEATS
    slots += [(valid, 0)] * 5 + [(0, 0)]
    result = model.run_block(slots)
    counters = result.counters
    assert (counters.frames, counters.aborted, counters.clean, counters.invalid) == (1, 1, 3, 0)
    assert result.outputs[0].reliabilities == [0] * 24
    assert not result.outputs[1].valid
    assert all(output.reliabilities == [3] * 24 for output in result.outputs[2:70])
    assert all(output.reliabilities == [0] * 24 for output in result.outputs[70:75])
    assert counters.flagged == [0] + [6 * 24] * 3 + [74 * 24] * 4


def test_block_reset_counts():
    valid = model.CONTROL_VALID
    slots = [(valid | model.CONTROL_RESET, 0), (0, 0)] + [(valid, 0)] * 3 + [(0, 0)]
    slots += [(model.CONTROL_RESET, 0)] + [(valid, 0)] * 2
    counters = model.run_block(slots).counters
    assert (counters.frames, counters.aborted) == (0, 0)
    assert counters.flagged[1] == 2 * 24


def test_case_formats():
    output = model.SlotOutput(True, 1, [3] + [0] * 23)
    assert model.format_output(output) == f"{1 << 288 | 3 << 240 | 1:076x}"
    assert len(model.format_input(3, (1 << 768) - 1)) == 196
    assert model.format_counts(5, model.Counters())[0] == "00000005"


def main():
    failures = 0
    tests = [(name, check) for name, check in globals().items() if name.startswith("test_")]
    for name, check in tests:
        try:
            check()
        except AssertionError as error:
            failures += 1
            print(f"FAIL {name} {error}")
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
