import random
import re
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ifec_model as model
import make_vectors
import score_limit_study

PATTERN_COUNTS = sorted({8, model.TEST_PATTERNS, 40})
NO_LIMIT = (1 << model.SCORE_BITS) - 1


def flipped(word, positions):
    for position in positions:
        word ^= 1 << position
    return word


def random_word(rng):
    return model.encode(rng.getrandbits(len(model.DATA_POSITIONS)))


# package and code
def test_package_matches_model_geometry():
    package = model.PACKAGE
    assert package["WORD_POSITIONS"] == model.WORD_POSITIONS
    assert package["SYN_BITS"] == model.SYN_BITS
    assert (1 << package["REL_BITS"]) - 1 == model.REL_MAX
    assert package["SCORE_BITS"] == model.SCORE_BITS
    assert package["BEAT_POSITIONS"] == model.BEAT_POSITIONS
    assert package["SYMBOL_BITS"] == model.SYMBOL_BITS
    assert package["WORD_SYMBOLS"] == model.WORD_SYMBOLS
    assert package["BEAT_SYMBOLS"] == model.BEAT_SYMBOLS
    assert package["BRANCHES"] == model.BRANCHES
    assert package["BRANCH_STEP"] == model.BRANCH_STEP
    assert 8 <= model.TEST_PATTERNS <= 40


def test_package_reader_fails_on_missing_parameter(tmp_path):
    broken = tmp_path / "ifec_pkg.sv"
    broken.write_text(re.sub(r"\bTEST_PATTERNS\s*=", "PATTERNS =", model.PACKAGE_PATH.read_text()))
    values = model.read_package(broken)
    assert "TEST_PATTERNS" not in values
    with pytest.raises(KeyError):
        model.package_value(values, "TEST_PATTERNS")


def test_columns_distinct_and_nonzero():
    assert model.columns_are_distinct(model.COLUMNS)
    assert len(set(model.COLUMNS[:127])) == 127
    assert 0 not in model.COLUMNS[:127]
    assert model.COLUMNS[127] == 0


def test_columns_are_powers_of_x():
    polynomial = (1 << model.SYN_BITS) | model.POLY_LOW
    assert polynomial == 0b10001001
    for position in range(127):
        remainder = 1 << position
        for degree in range(position, model.SYN_BITS - 1, -1):
            if remainder >> degree & 1:
                remainder ^= polynomial << (degree - model.SYN_BITS)
        assert model.COLUMNS[position] == remainder


def test_wrong_polynomial_is_rejected():
    assert not model.columns_are_distinct(model.parity_columns(0x01))
    assert not model.columns_are_distinct(model.parity_columns(0x00))
    assert model.columns_are_distinct(model.parity_columns(0x03))


def test_codewords_have_zero_syndrome():
    rng = random.Random(3)
    for _ in range(200):
        data = rng.getrandbits(120)
        word = model.encode(data)
        assert model.syndrome(word) == (0, 0)
        assert model.word_data(word) == data
    assert model.syndrome(0) == (0, 0)
    assert model.syndrome((1 << 128) - 1) == (0, 0)


def test_soft_packing_round_trip():
    rng = random.Random(4)
    hard = rng.getrandbits(128)
    reliability = [rng.randrange(8) for _ in range(128)]
    packed = model.pack_soft(hard, reliability)
    assert packed >> 4 * 5 & 0xF == (reliability[5] << 1) | (hard >> 5 & 1)
    assert model.unpack_soft(packed) == (hard, reliability)


# decoding rule
@pytest.mark.parametrize("test_patterns", PATTERN_COUNTS)
def test_pattern_and_lrp_counts(test_patterns):
    count = model.lrp_count(test_patterns)
    assert 1 << (count - 1) < test_patterns <= 1 << count
    lrp, candidates = model.chase_candidates(0, [0] * 128, test_patterns)
    assert len(lrp) == count
    assert len(candidates) == test_patterns


def test_lrp_order_is_reliability_then_position():
    reliability = [3] * 128
    for position in (90, 12, 127, 40):
        reliability[position] = 1
    reliability[70] = 0
    assert model.least_reliable(reliability, 6) == [70, 12, 40, 90, 127, 0]


@pytest.mark.parametrize("test_patterns", PATTERN_COUNTS)
def test_single_errors_with_equal_reliability(test_patterns):
    rng = random.Random(test_patterns)
    for level in range(8):
        word = random_word(rng)
        for position in range(128):
            decision = model.decode(flipped(word, [position]), [level] * 128, NO_LIMIT, test_patterns)
            assert decision.result == word
            assert decision.bits == 1 and decision.corrected and not decision.uncorrectable


@pytest.mark.parametrize("test_patterns", PATTERN_COUNTS)
def test_single_errors_at_least_reliability(test_patterns):
    rng = random.Random(100 + test_patterns)
    for position in range(128):
        word = random_word(rng)
        reliability = [rng.randrange(8) for _ in range(128)]
        reliability[position] = min(reliability)
        decision = model.decode(flipped(word, [position]), reliability, model.REL_MAX, test_patterns)
        assert decision.result == word
        assert decision.score == reliability[position]


def test_reliable_single_error_can_lose():
    word = 0
    reliability = [7] * 128
    hard = flipped(word, [50])
    lrp = model.least_reliable([0, 0] + [7] * 126, 2)
    extra = model.POSITION_OF[model.COLUMNS[50] ^ model.COLUMNS[lrp[0]] ^ model.COLUMNS[lrp[1]]]
    for position in lrp + [extra]:
        reliability[position] = 0
    decision = model.decode(hard, reliability, NO_LIMIT)
    assert decision.score == 0
    assert decision.result == flipped(hard, lrp + [extra])


@pytest.mark.parametrize("test_patterns", PATTERN_COUNTS)
def test_winner_never_flips_a_position_twice(test_patterns):
    rng = random.Random(200 + test_patterns)
    for _ in range(400):
        reliability = [rng.choice((0, 1, 1, 2, 7)) for _ in range(128)]
        hard = flipped(random_word(rng), rng.sample(range(128), rng.randint(0, 6)))
        decision = model.decode(hard, reliability, NO_LIMIT, test_patterns)
        flips = decision.candidates[decision.pattern].flips
        assert len(set(flips)) == len(flips)
        assert decision.bits == len(flips)


@pytest.mark.parametrize("test_patterns", PATTERN_COUNTS)
def test_least_score_never_exceeds_two_reliabilities(test_patterns):
    rng = random.Random(300 + test_patterns)
    for _ in range(400):
        reliability = [rng.randint(4, 7) for _ in range(128)]
        hard = flipped(random_word(rng), rng.sample(range(128), rng.randint(0, 8)))
        decision = model.decode(hard, reliability, NO_LIMIT, test_patterns)
        assert decision.candidates[0] is not None or decision.candidates[1] is not None
        assert decision.score <= reliability[decision.lrp[0]] + model.REL_MAX


@pytest.mark.parametrize("test_patterns", PATTERN_COUNTS)
def test_ties_go_to_the_lower_pattern(test_patterns):
    word = model.encode(0x5A5A5A5A5A5A5A5A5A5A5A5A5A5A5A)
    hard = flipped(word, [60, 100])
    decision = model.decode(hard, [2] * 128, NO_LIMIT, test_patterns)
    assert decision.lrp[:3] == (0, 1, 2)
    assert decision.pattern == 1
    assert decision.score == 4
    tied = [candidate for candidate in decision.candidates
            if candidate is not None and candidate.score == decision.score]
    assert [candidate.pattern for candidate in tied][:3] == [1, 2, 4]
    extra = model.POSITION_OF[model.COLUMNS[60] ^ model.COLUMNS[100] ^ model.COLUMNS[0]]
    assert decision.result == flipped(hard, [0, extra])
    assert make_vectors.tied_outcomes(decision) > 1


@pytest.mark.parametrize("test_patterns", PATTERN_COUNTS)
def test_score_limit_boundary(test_patterns):
    rng = random.Random(400 + test_patterns)
    checked = 0
    while checked < 50:
        reliability = [rng.randint(2, 7) for _ in range(128)]
        word = random_word(rng)
        hard = flipped(word, rng.sample(range(128), rng.randint(1, 4)))
        score = model.decode(hard, reliability, NO_LIMIT, test_patterns).score
        if score == 0:
            continue
        at_limit = model.decode(hard, reliability, score, test_patterns)
        above = model.decode(hard, reliability, score - 1, test_patterns)
        assert not at_limit.uncorrectable and at_limit.corrected and at_limit.flags == 1
        assert above.uncorrectable and not above.corrected
        assert above.result == hard and above.bits == 0 and above.flags == 2
        checked += 1


def test_highest_least_score_is_flagged_only_below_fourteen():
    hard = flipped(random_word(random.Random(5)), [30, 31])
    assert model.decode(hard, [7] * 128, 14).score == 14
    assert not model.decode(hard, [7] * 128, 14).uncorrectable
    assert model.decode(hard, [7] * 128, 13).uncorrectable


def test_error_free_word_is_not_corrected():
    decision = model.decode(model.encode(12345), [0] * 128, 0)
    assert (decision.score, decision.pattern, decision.flags, decision.bits) == (0, 0, 0, 0)


@pytest.mark.parametrize("test_patterns", PATTERN_COUNTS)
def test_batch_decoder_matches_model(test_patterns):
    rng = np.random.default_rng(test_patterns)
    hard, reliability = score_limit_study.channel(rng, 1500, 5.0)
    score, pattern, result = score_limit_study.decode_batch(hard, reliability, test_patterns)
    weights = 1 << np.arange(128, dtype=object)
    for index in range(len(hard)):
        word = int((hard[index].astype(object) * weights).sum())
        decision = model.decode(word, [int(value) for value in reliability[index]], NO_LIMIT, test_patterns)
        assert (decision.score, decision.pattern) == (score[index], pattern[index])
        assert decision.result == int((result[index].astype(object) * weights).sum())


# gearboxes and deinterleaver
def soft_words(count, seed=6):
    rng = random.Random(seed)
    return [model.pack_soft(random_word(rng), [rng.randrange(8) for _ in range(128)]) for _ in range(count)]


def test_group_packing_and_word_emission():
    words = soft_words(10)
    stream = model.pack_stream(words)
    assert len(stream) == 8
    assert [start for _, start, _ in stream] == [True, False, False, False] * 2
    gearbox = model.CodewordGearbox()
    emitted = [gearbox.push(*beat) for beat in stream]
    assert [len(beat) for beat in emitted] == [1, 1, 1, 2] * 2
    assert sum(emitted, []) == words
    assert stream[1][2] & 0xF == words[1] >> 4 * 32 & 0xF


def test_gearbox_discards_until_first_start():
    words = soft_words(10)
    stream = model.pack_stream(words, start_every_group=False)
    gearbox = model.CodewordGearbox()
    unaligned = [(True, False, 0x1234)] * 3 + [(False, True, 0)]
    assert sum((gearbox.push(*beat) for beat in unaligned + stream), []) == words


def test_gearbox_realigns_on_start_in_mid_group():
    words = soft_words(10)
    stream = model.pack_stream(words)
    gearbox = model.CodewordGearbox()
    out = sum((gearbox.push(*beat) for beat in stream[:2] + stream[4:]), [])
    assert out == words[:2] + words[5:]


def test_gearbox_skips_idle_beats():
    words = soft_words(10)
    stream = model.pack_stream(words)
    gappy = []
    for beat in stream:
        gappy += [(False, True, (1 << 640) - 1), beat]
    gearbox = model.CodewordGearbox()
    assert sum((gearbox.push(*beat) for beat in gappy), []) == words


def test_symbol_order():
    word = model.encode(0)
    word = flipped(word, [7, 16, 17])
    assert model.word_symbols(word)[:2] == [0x201, 0x001]
    gearbox = model.SymbolGearbox()
    beats = [len(gearbox.push(model.encode(index))) for index in range(4)]
    assert beats == [0, 1, 1, 1]
    assert model.unpack_beat(model.pack_beat(list(range(16)))) == list(range(16))


def test_deinterleaver_delays_and_fill():
    deinterleaver = model.Deinterleaver()
    outputs = [deinterleaver.push([1000 * n + m + 1 for m in range(16)]) for n in range(200)]
    for n, out in enumerate(outputs):
        for m, symbol in enumerate(out):
            delay = 40 * (m % 4)
            assert symbol == (0 if n < delay else 1000 * (n - delay) + m + 1)


def interleaved_stream(rs_beats):
    interleaver = model.Deinterleaver(model.interleaver_delays())
    assert interleaver.delays == [120, 80, 40, 0]
    symbols = sum((interleaver.push(beat) for beat in rs_beats), [])
    return [model.symbols_word(symbols[first:first + 12]) for first in range(0, len(symbols), 12)]


def test_interleave_deinterleave_round_trip():
    rng = random.Random(8)
    rs_beats = [[rng.getrandbits(10) for _ in range(16)] for _ in range(240)]
    words = interleaved_stream(rs_beats)
    assert len(words) == 320

    soft = []
    for word in words:
        reliability = [rng.randint(3, 7) for _ in range(128)]
        position = rng.randrange(128)
        reliability[position] = 1
        soft.append(model.pack_soft(flipped(word, [position]), reliability))

    stream = []
    for beat in model.pack_stream(soft):
        if rng.random() < 0.1:
            stream.append((False, False, 0))
        stream.append(beat)
    beats, decisions = model.Lane(score_limit=8).run(stream)
    assert len(beats) == len(rs_beats)
    assert model.increments(decisions) == (320, 320, 0)
    for n, data in enumerate(beats):
        expected = rs_beats[n - 120] if n >= 120 else [0] * 16
        assert model.unpack_beat(data) == expected


def test_round_trip_fails_with_wrong_delays():
    rng = random.Random(9)
    rs_beats = [[rng.getrandbits(10) for _ in range(16)] for _ in range(180)]
    words = interleaved_stream(rs_beats)
    deinterleaver = model.Deinterleaver([0, 40, 80, 119])
    symbols = model.SymbolGearbox()
    out = []
    for word in words:
        out += [deinterleaver.push(beat) for beat in symbols.push(word)]
    assert out[150] != rs_beats[30]


# top level
def test_counters_snapshot_keeps_every_event():
    rng = random.Random(10)
    counters = model.FecCounters()
    total = [[0] * 3 for _ in range(4)]
    seen = [[0] * 3 for _ in range(4)]
    for cycle in range(500):
        step = [[rng.randint(0, 2), rng.randint(0, 12), rng.randint(0, 2)] for _ in range(4)]
        for lane in range(4):
            for kind in range(3):
                total[lane][kind] += step[lane][kind]
        copy = counters.step(step, snapshot=rng.random() < 0.05)
        if copy:
            for lane in range(4):
                for kind in range(3):
                    seen[lane][kind] += copy[lane][kind]
    copy = counters.step([[0] * 3] * 4, snapshot=True)
    for lane in range(4):
        for kind in range(3):
            assert seen[lane][kind] + copy[lane][kind] == total[lane][kind]


def test_counters_restart_from_snapshot_increment_and_saturate():
    counters = model.FecCounters()
    counters.step([[1, 2, 0]] * 4)
    copy = counters.step([[2, 5, 1]] * 4, snapshot=True)
    assert copy[0] == [1, 2, 0]
    assert counters.live[0] == [2, 5, 1]
    counters.live[1][1] = model.FecCounters.LIMIT - 3
    counters.step([[0, 12, 0]] * 4)
    assert counters.live[1][1] == (1 << 48) - 1


def test_lane_switch_waits_for_configuration():
    switch = model.LaneSwitch()
    assert switch.route([[10], [11], [12], [13]]) == [[], [], [], []]
    switch.configure(model.LANE_MAP_RESET)
    assert switch.route([[10], [11], [12], [13]]) == [[10], [11], [12], [13]]
    switch.configure(0x4B)
    assert switch.route([[10], [11], [12], [13]]) == [[13], [12], [10], [11]]


def test_top_routes_lanes_and_counts():
    top = model.Top()
    top.configure(0x1B, score_limit=8)
    streams = [model.pack_stream(soft_words(5, seed=lane)) for lane in range(4)]
    outputs = [[] for _ in range(4)]
    for cycle in range(4):
        ports, _ = top.step([streams[lane][cycle] for lane in range(4)])
        for port in range(4):
            outputs[port] += ports[port]
    _, copy = top.step([(False, False, 0)] * 4, snapshot=True)
    assert [len(beats) for beats in outputs] == [3] * 4
    expected = model.Lane(score_limit=8).run(streams[3])[0]
    assert outputs[0] == expected
    assert copy[3][0] == sum(model.decode_soft(word, 8).corrected for word in soft_words(5, seed=3))


def test_register_reset_values():
    registers = model.register_map()
    assert registers[0x000] == ("ID", "RO", 0x1FEC0100 | model.TEST_PATTERNS)
    assert registers[0x004] == ("LANE_MAP", "RW", 0xE4)
    assert registers[0x008] == ("SCORE_LIMIT", "RW", model.SCORE_LIMIT_RESET)
    assert registers[0x100 + 0x20 * 3 + 0x14] == ("UNCORR_HI", "RO", 0)
    assert len(registers) == 5 + 4 * 6
    assert model.register_map(40)[0x000][2] == 0x1FEC0128


# vector file
@pytest.fixture(scope="module")
def vectors():
    return make_vectors.read_vectors()


def test_vectors_follow_the_package(vectors):
    settings, _ = vectors
    assert settings["test_patterns"] == model.TEST_PATTERNS
    assert settings["score_limit"] == model.SCORE_LIMIT_RESET, \
        f"vectors use SCORE_LIMIT {settings['score_limit']}, the package resets to {model.SCORE_LIMIT_RESET}"


def test_vectors_are_the_generator_output(vectors):
    settings, _ = vectors
    text = make_vectors.generate(settings["seed"], settings["score_limit"], settings["test_patterns"])
    assert make_vectors.VECTOR_PATH.read_text() == text


def check_vector(vector, test_patterns):
    decision = model.decode_soft(vector["soft"], vector["score_limit"], test_patterns)
    return (decision.result, decision.flags, decision.bits) == (vector["result"], vector["flags"], vector["bits"])


def test_vectors_decode_as_stated(vectors):
    settings, lines = vectors
    assert len(lines) == 600 and len(lines) % 5 == 0
    assert all(vector["score_limit"] == settings["score_limit"] for vector in lines)
    assert all(check_vector(vector, settings["test_patterns"]) for vector in lines)


def test_vector_check_rejects_a_bad_line(vectors):
    settings, lines = vectors
    bad = dict(lines[0], result=lines[0]["result"] ^ (1 << 127))
    assert not check_vector(bad, settings["test_patterns"])
    with pytest.raises(ValueError):
        make_vectors.parse_line("xyz")


def test_vectors_cover_the_cases(vectors):
    settings, lines = vectors
    limit = settings["score_limit"]
    decisions = [model.decode_soft(vector["soft"], limit, settings["test_patterns"]) for vector in lines]
    scores = [decision.score for decision in decisions]
    assert scores.count(limit) >= 40 and scores.count(limit + 1) >= 40
    assert set(range(15)) <= set(scores)
    assert sum(make_vectors.tied_outcomes(decision) > 1 for decision in decisions) >= 40
    assert sum(decision.hard in (0, (1 << 128) - 1) for decision in decisions) >= 8
    assert sum(decision.result >> 127 != decision.hard >> 127 for decision in decisions) >= 20
    assert sum((decision.result ^ decision.hard) & 0x7F != 0 for decision in decisions) >= 20
    assert sum(decision.uncorrectable for decision in decisions[4::5]) >= 5
    assert max(decision.bits for decision in decisions) == model.lrp_count(settings["test_patterns"]) + 1
