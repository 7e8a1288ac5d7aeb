#!/usr/bin/env python3
# Reference model self-test

import os
import random
import sys
import tempfile
from contextlib import contextmanager

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import case_files
import choices
import codewords
from bloedite_model import Configuration, Stimulus, run
from crc import crc32_bytes, crc32_words
from decoder import DecodeError, Decoder, decoded_samples, parse_frame, split_frames
from limits import ModelLimitError, check_limits
from packer import pack
from parameters import N_CHANNELS


@contextmanager
def reading(**values):
    saved = {name: getattr(choices, name) for name in values}
    for name, value in values.items():
        setattr(choices, name, value)
    try:
        yield
    finally:
        for name, value in saved.items():
            setattr(choices, name, value)


def flat(periods, value=10):
    return [[value] * N_CHANNELS for _ in range(periods)]


def configuration(thresholds=None, pedestals=None):
    result = Configuration()
    for channel, value in (thresholds or {}).items():
        result.thresholds[channel] = value
    for channel, value in (pedestals or {}).items():
        result.pedestals[channel] = value
    return result


def round_trip(result):
    decoded = Decoder().decode(result.link)
    return decoded, decoded_samples(decoded, result.timeline.starts)


def lane_bunches(decoded, frame_index, lane):
    return [bunch for bunch in decoded[frame_index][1] if bunch.lane == lane]


def segment_bits(result, lane, frame_index):
    return "".join(format(word, "064b") for word in result.lane_words[lane][frame_index])


# Checksum

def test_crc_check_value():
    assert crc32_bytes(b"123456789") == 0x0376E6E7
    words = [int.from_bytes(b"12345678"[i:i + 2], "big") for i in range(0, 8, 2)]
    assert crc32_words(words) == crc32_bytes(b"12345678")


# Codeword formats

def test_rice_codewords_by_hand():
    assert codewords.difference(0, 0, 0).bits() == "0"
    assert codewords.difference(5, 1, 0).bits() == "1101"
    assert codewords.difference(7, 0, 0).bits() == "11111110"
    assert codewords.difference(8, 0, 0).bits() == "1111111110" + "00000001000"
    assert codewords.difference(2046, 8, 0).bits() == "1111111" + "0" + "11111110"
    assert codewords.zigzag(-1) == 1 and codewords.zigzag(1) == 2 and codewords.zigzag(-1023) == 2045
    assert [codewords.rice_parameter(a) for a in (0, 15, 16, 32, 63, 64, 8191)] == [0, 0, 1, 2, 2, 3, 9]


def test_packer_word_boundary():
    # Fill one word exactly, so the pad adds nothing
    words = [codewords.header(1, 5)] * 2 + [codewords.Codeword("raw", 0x3FFF, 16)] + [codewords.pad()]
    assert len(pack(words)) == 1
    assert pack(words)[0] == int("1111111100001" + "00000000101", 2) << 40 | \
        int("1111111100001" + "00000000101", 2) << 16 | 0x3FFF


# Hand-worked bunches

def test_one_sample_crossing_gives_six_sample_bunch():
    samples = flat(40)
    samples[10][0] = 500
    result = run(Stimulus(samples, [30]), configuration({0: 100}))
    expected = ("1111111100" + "000" + "00000001000"   # header, channel 0, t 8
                + "0000001010"                          # raw 10
                + "0"                                   # z 0, k 0
                + "1111111110" + "01111010100"          # escape z 980
                + "1111111110" + "01111010011"          # escape z 979, k 6 gives q 15
                + "0" + "0000000"                       # z 0, k 7
                + "0" + "0000000"                       # z 0, k 7
                + "1111111101" + "0" + "0000000000110"  # end, count 6
                + "1111111111")                         # heartbeat marker
    expected += "0" * (-len(expected) % 64)
    assert segment_bits(result, 0, 0) == expected
    assert result.frames[0].link_data()[:6] == [1, 0x0F00, 2, 1, 1, 1]
    decoded, samples_out = round_trip(result)
    assert samples_out == result.expected
    assert [(b.start, len(b.samples), b.count) for b in lane_bunches(decoded, 0, 0)] == [(8, 6, 6)]


def test_crossings_of_two_and_three_samples():
    samples = flat(60)
    samples[10][1] = samples[11][1] = 300
    samples[20][2] = samples[21][2] = samples[22][2] = 300
    result = run(Stimulus(samples, [50]), configuration({1: 100, 2: 100}))
    decoded, samples_out = round_trip(result)
    assert samples_out == result.expected
    assert [(b.channel, b.start, b.count) for b in lane_bunches(decoded, 0, 0)] == [(1, 8, 7), (2, 18, 8)]


def test_recrossing_in_tail():
    samples = flat(80)
    for channel, crossings in ((4, (10, 13)), (5, (10, 16)), (6, (10, 17))):
        for period in crossings:
            samples[period][channel] = 400
    result = run(Stimulus(samples, [60]), configuration({4: 100, 5: 100, 6: 100}))
    decoded, samples_out = round_trip(result)
    assert samples_out == result.expected
    found = [(b.channel, b.start, b.count) for b in lane_bunches(decoded, 0, 0)]
    assert found == [(4, 8, 9), (5, 8, 12), (6, 8, 6), (6, 15, 6)], found


def test_pedestal_clamp_and_threshold_limits():
    samples = flat(40, 200)
    samples[10][8] = 900
    samples[12][8] = 100
    samples[10][9] = 1023
    samples[15][10] = 201
    pedestals = {8: 300, 9: 0, 10: 200}
    result = run(Stimulus(samples, [30]), configuration({8: 0, 9: 1023, 10: 0}, pedestals))
    decoded, samples_out = round_trip(result)
    assert samples_out == result.expected
    found = {(b.channel, b.start): b.samples for b in lane_bunches(decoded, 0, 1)}
    assert found == {(0, 8): [0, 0, 600, 0, 0, 0], (2, 13): [0, 0, 1, 0, 0, 0]}, found


def test_escape_and_k_grow_and_shrink():
    samples = flat(120, 0)
    for period in range(10, 60):
        samples[period][16] = 1023 if period % 2 else 0
    for period in range(60, 90):
        samples[period][16] = 600
    result = run(Stimulus(samples, [100]), configuration({16: 500}))
    decoded, samples_out = round_trip(result)
    assert samples_out == result.expected
    words = [w for w in result.lane_segments[2][0].codewords if w.kind in ("rice", "escape")]
    assert words[0].kind == "rice" and words[1].kind == "escape"
    assert any(w.kind == "rice" and w.length == 3 + 1 + 9 for w in words), "k never reached 9"
    settled = [w for w in words if w.period == 89]
    assert settled[0].kind == "rice" and settled[0].length == 1, "k did not fall back to 0"


# Heartbeats and lanes

def test_bunch_across_heartbeat_is_split():
    samples = flat(100)
    samples[10][0] = 300
    samples[11][3] = 300
    result = run(Stimulus(samples, [12, 80]), configuration({0: 100, 3: 100}))
    decoded, samples_out = round_trip(result)
    assert samples_out == result.expected
    first = [(b.channel, b.start, b.count) for b in lane_bunches(decoded, 0, 0)]
    second = [(b.channel, b.start, b.count) for b in lane_bunches(decoded, 1, 0)]
    assert first == [(0, 8, 4), (3, 9, 3)] and second == [(0, 0, 2), (3, 0, 3)], (first, second)
    kinds = [w.kind for w in result.lane_segments[0][0].codewords][-4:]
    assert kinds == ["end", "end", "heartbeat", "pad"]


def test_bunch_starting_at_heartbeat_leaves_one_sample():
    samples = flat(100)
    samples[41][7] = 300
    result = run(Stimulus(samples, [40, 80]), configuration({7: 100}))
    decoded, samples_out = round_trip(result)
    assert samples_out == result.expected
    assert [(b.start, b.count) for b in lane_bunches(decoded, 0, 0)] == [(39, 1)]
    assert [(b.start, b.count) for b in lane_bunches(decoded, 1, 0)] == [(0, 5)]


def ambiguity_pair():
    first = flat(60, 100)
    first[16][3] = first[21][3] = 101
    first[17][0] = first[18][0] = 101
    second = flat(60, 100)
    second[16][3] = 101
    second[17][0] = second[18][0] = 101
    config = configuration({0: 100, 3: 100})
    return run(Stimulus(first, [21, 50]), config), run(Stimulus(second, [22, 50]), config)


def test_literal_close_order_is_ambiguous():
    # Closing in the channel's own slot gives equal frames for different samples
    with reading(HEARTBEAT_CLOSE_AFTER_LAST_SLOT=False):
        first, second = ambiguity_pair()
    assert first.frames[0].link_data() == second.frames[0].link_data()
    assert [s for s in first.expected if s[1] < 21] != [s for s in second.expected if s[1] < 22]

    # Closing after slot 7 keeps them apart, and both decode
    first, second = ambiguity_pair()
    assert first.frames[0].link_data() != second.frames[0].link_data()
    assert round_trip(first)[1] == first.expected
    assert round_trip(second)[1] == second.expected


def carried_sum_run():
    samples = flat(200, 0)
    for period in range(30, 70):
        samples[period][0] = 1000 if period % 2 else 0
    samples[140][0] = 700
    return run(Stimulus(samples, [60, 100, 160]), configuration({0: 500}))


def test_carried_running_sum_needs_previous_frame():
    with reading(CLEAR_RUNNING_SUM_AT_HEARTBEAT=False):
        result = carried_sum_run()
        frames = split_frames(result.link)
        decoded, samples_out = round_trip(result)
        assert samples_out == result.expected
        alone = Decoder()
        try:
            _, bunches = alone.decode_frame(frames[1])
            wrong = [b.samples for b in bunches] != [b.samples for b in decoded[1][1]]
        except DecodeError:
            wrong = True
        assert wrong, "frame 2 decoded alone although the running sum carried over"

    result = carried_sum_run()
    frames = split_frames(result.link)
    _, bunches = Decoder().decode_frame(frames[1])
    assert [b.samples for b in bunches] == [b.samples for b in round_trip(result)[0][1][1]]


def rising_k_run():
    samples = flat(330, 40)
    rng = random.Random(11)

    # Swing one channel of every lane hard in the second period, then hold it above threshold
    for channel in (0, 9, 18, 27):
        for period in range(70, 120):
            samples[period][channel] = 1000 if period % 2 else 0
        for period in range(120, 240):
            samples[period][channel] = 600 + rng.randrange(-3, 4)

    # Add small bunches in every heartbeat period
    for period in range(5, 320, 17):
        samples[period][(period * 7) % N_CHANNELS] = 300 + rng.randrange(0, 200)

    thresholds = {c: 200 for c in range(N_CHANNELS)}
    thresholds.update({c: 500 for c in (0, 9, 18, 27)})
    return run(Stimulus(samples, [60, 120, 180, 240, 300]), configuration(thresholds))


def samples_of_frames(result, frames, first_frame=0, skip=()):
    """Decode frames from first_frame on with one decoder, leaving out the indices in skip."""
    decoder = Decoder()
    decoded = [decoder.decode_frame(frame) for index, frame in enumerate(frames)
               if index >= first_frame and index not in skip]
    return decoded_samples(decoded, result.timeline.starts)


def decodes_alone(result):
    """Tell whether late, gapped and single-frame decodes give the samples of a decode from the start."""
    frames = split_frames(result.link)
    full = samples_of_frames(result, frames)

    def within(frame_indices):
        ranges = [(result.timeline.starts[i], result.timeline.last_period(i)) for i in frame_indices]
        return [s for s in full if any(first <= s[1] <= last for first, last in ranges)]

    outcomes = {}
    try:
        outcomes["late"] = samples_of_frames(result, frames, first_frame=2) == within(range(2, len(frames)))
    except DecodeError:
        outcomes["late"] = False
    try:
        kept = [i for i in range(len(frames)) if i != 1]
        outcomes["dropped"] = samples_of_frames(result, frames, skip=(1,)) == within(kept)
    except DecodeError:
        outcomes["dropped"] = False
    single = True
    for index in range(len(frames)):
        try:
            single = single and samples_of_frames(result, frames, index, range(index + 1, len(frames))) == within([index])
        except DecodeError:
            single = False
    outcomes["single"] = single
    return full, outcomes


def test_segments_decode_alone_after_k_rises():
    result = rising_k_run()
    words = [w for w in result.lane_segments[0][1].codewords if w.channel == 0 and w.kind in ("rice", "escape")]
    assert any(w.kind == "rice" and w.length >= 1 + 1 + 8 for w in words), "k did not rise above 7"
    assert result.lane_segments[0][2].codewords[0].kind == "header", "bunch does not reopen at the heartbeat"
    full, outcomes = decodes_alone(result)
    assert full == result.expected
    assert len(split_frames(result.link)) == 5
    assert outcomes == {"late": True, "dropped": True, "single": True}, outcomes

    # Carrying the running sum across heartbeats must break each of these decodes
    with reading(CLEAR_RUNNING_SUM_AT_HEARTBEAT=False):
        carried = rising_k_run()
        full, outcomes = decodes_alone(carried)
    assert full == carried.expected
    assert outcomes == {"late": False, "dropped": False, "single": False}, outcomes


def test_lane_disabled_and_enabled_again():
    samples = flat(200)
    samples[58][9] = 400
    samples[61][9] = 400
    samples[101][9] = 400
    samples[100][2] = 400
    result = run(Stimulus(samples, [60, 100, 140]), configuration({9: 100, 2: 100}),
                 lane_enable=[0xF, 0xD, 0xF])
    decoded, samples_out = round_trip(result)
    assert samples_out == result.expected
    header = [frame.link_data()[:6] for frame in result.frames]
    assert header[1][1] == 0x0D00 and header[1][3] == 0, header
    assert header[2][1] == 0x0F00
    assert [(b.start, b.count) for b in lane_bunches(decoded, 0, 1)] == [(56, 4)]
    assert [(b.start, b.count) for b in lane_bunches(decoded, 2, 1)] == [(0, 5)]


def test_initial_period_uses_reset_enable():
    samples = flat(200)
    samples[20][16] = samples[100][16] = 400
    config = Configuration.from_writes([(0x01, 0xB), (0x60 + 16, 100)])
    result = run(Stimulus(samples, [80, 150]), config)
    assert [frame.active for frame in result.frames] == [0xF, 0xB]
    assert round_trip(result)[1] == result.expected


def test_time_and_count_wrap():
    periods = 8300
    samples = flat(periods, 50)
    samples[2100][1] = 300
    result = run(Stimulus(samples, [8250]), configuration({0: 10, 1: 100}))
    decoded, samples_out = round_trip(result)
    assert samples_out == result.expected
    found = [(b.channel, b.start, b.count) for b in lane_bunches(decoded, 0, 0)]
    assert found == [(0, 0, 8250 % 8192), (1, 2098, 6)], found
    assert codewords.header(1, 2098).value & 0x7FF == 2098 % 2048


# Random round trips

def random_run(rng):
    periods = rng.randrange(120, 500)
    base = [rng.randrange(0, 200) for _ in range(N_CHANNELS)]
    samples = [[min(1023, max(0, base[c] + rng.randrange(-4, 5))) for c in range(N_CHANNELS)]
               for _ in range(periods)]
    for _ in range(rng.randrange(0, 80)):
        channel = rng.randrange(N_CHANNELS)
        start = rng.randrange(periods)
        for offset in range(rng.randrange(1, 8)):
            if start + offset < periods:
                samples[start + offset][channel] = rng.randrange(0, 1024)
    tagged = sorted(set(rng.randrange(1, periods) for _ in range(rng.randrange(0, 8))))
    config = Configuration()
    config.pedestals = [rng.choice((0, base[c], base[c] + 50, 1023)) for c in range(N_CHANNELS)]
    config.thresholds = [rng.choice((0, 1, 20, 100, 1023)) for _ in range(N_CHANNELS)]
    masks = [rng.randrange(16) for _ in range(len(tagged) + 1)]
    return run(Stimulus(samples, tagged), config, lane_enable=masks)


def test_random_round_trips():
    rng = random.Random(20240607)
    for index in range(40):
        result = random_run(rng)
        assert round_trip(result)[1] == result.expected, "random run %d" % index


def test_random_round_trips_carried_sum():
    rng = random.Random(7)
    with reading(CLEAR_RUNNING_SUM_AT_HEARTBEAT=False):
        for index in range(15):
            result = random_run(rng)
            assert round_trip(result)[1] == result.expected, "random run %d" % index


# Rejected inputs

def expect_error(action, text):
    try:
        action()
    except (DecodeError, ValueError, ModelLimitError, NotImplementedError) as error:
        assert text in str(error), "wrong error: %s" % error
        return
    raise AssertionError("no error for " + text)


def test_broken_link_is_rejected():
    samples = flat(100)
    samples[10][0] = 300
    result = run(Stimulus(samples, [50]), configuration({0: 100}))
    link = result.link

    # Flip one payload bit
    flipped = list(link)
    flipped[7] = (flipped[7][0] ^ 0x0100, flipped[7][1])
    expect_error(lambda: Decoder().decode(flipped), "CRC")

    # Drop one payload word
    expect_error(lambda: Decoder().decode(link[:9] + link[10:]), "header lengths give")

    # Lose link_last
    expect_error(lambda: Decoder().decode(link[:-1] + [(link[-1][0], False)]), "after the last link_last")

    # Set the reserved flag bit under a good CRC
    data = [word for word, _ in link][:-2]
    data[1] |= 0x8000
    crc = crc32_words(data)
    expect_error(lambda: parse_frame(data + [crc >> 16, crc & 0xFFFF]), "reserved flag")

    # Corrupt an end marker count under a good CRC
    words = result.lane_segments[0][0].codewords
    end = [w.kind for w in words].index("end")
    bit = sum(w.length for w in words[:end + 1]) - 1
    data = [word for word, _ in link][:-2]
    data[6 + bit // 16] ^= 1 << (15 - bit % 16)
    crc = crc32_words(data)
    expect_error(lambda: Decoder().decode_frame(data + [crc >> 16, crc & 0xFFFF]), "end marker counts")


def test_limits_and_truncation_request():
    samples = flat(100)
    expect_error(lambda: run(Stimulus(samples, [50]), Configuration(), truncation=True), "truncation")
    expect_error(lambda: run(Stimulus(samples, [0]), Configuration()), "must tag")
    expect_error(lambda: check_limits(run(Stimulus(samples, [20, 40]), Configuration())), "would merge")


def test_case_files_round_trip():
    rng = random.Random(3)
    samples = [[rng.randrange(1024) for _ in range(N_CHANNELS)] for _ in range(20)]
    result = run(Stimulus(samples, [5]), configuration({c: 300 for c in range(N_CHANNELS)}))
    writes = [(0x01, 0xB), (0x45, 0x3FF)]
    with tempfile.TemporaryDirectory() as folder:
        paths = {kind: os.path.join(folder, "case." + kind + ".hex") for kind in ("stim", "cfg", "link")}
        case_files.write_lines(paths["stim"], case_files.stim_lines(Stimulus(samples, [5])))
        case_files.write_lines(paths["cfg"], case_files.cfg_lines(writes))
        case_files.write_lines(paths["link"], case_files.link_lines(result.link))
        assert case_files.read_stim(paths["stim"]) == (samples, [5])
        assert case_files.read_cfg(paths["cfg"]) == writes
        assert case_files.read_link(paths["link"]) == result.link
        with open(paths["stim"]) as handle:
            assert all(len(line.strip()) == 84 for line in handle)

        # Reject a short line
        with open(paths["link"], "a") as handle:
            handle.write("123\n")
        lines = open(paths["link"]).read().split("\n")
        case_files.write_lines(paths["link"], ["123"] + lines)
        expect_error(lambda: case_files.read_link(paths["link"]), "expected 5 hex digits")


def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error), flush=True)
        else:
            passed += 1
            print("pass %s" % name, flush=True)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
