import numpy as np

import checks
import make_stimulus
from checks import cascade, record


def build_model(ratio_slots=40000):
    codes = [make_stimulus.tone_codes(50000, s, seed=3) for s in range(4)]
    anchors = [1000, 1000, 1001, 1000]
    markers = [[1000, 3000], [1000, 3000], [1001, 3001], [1000, 3000]]
    return checks.StreamModel(codes, anchors, 1 << 20, ratio_slots, markers)


def model_stream(model, ratio, pre, post, triggers, valid=None, base=0x1FFFFF0):
    stream = []
    expected = []
    size = checks.region_size(pre, post)
    for sequence, t in enumerate(triggers):
        j_trig = t // ratio
        j_first = j_trig - pre
        length = pre + post if valid is None else valid
        j0, out = model.out(ratio)
        words = record.record_words(out, j0, j_first, length) if length else []
        if length and (j_first + length) % 2:
            words[-1] &= 0xFFFF
        flags = record.flags(log2=cascade.ratio_log2(ratio))
        address = (base + 7) % checks.RING_WORDS
        entry = record.directory_entry(sequence, flags, t, j_first, j_trig, length, pre + post, address, 0)
        entry[11], entry[12] = base, size
        base = (base + size) % checks.RING_WORDS
        stream += record.packets(entry, words)
        stream += [0x81050001, 0]
        expected.append({"ratio": ratio, "pre": pre, "post": post, "valid": length})
    return stream, expected


def run_checks(model, stream, expected):
    received, problems = checks.split_records(stream)
    for index, item in enumerate(received):
        problems += checks.check_record(index, item, model, expected[index])
    problems += checks.check_ring(received)
    return received, problems


def test_model_records_pass():
    model = build_model()
    base = model.ts_preset
    for ratio in (8, 16, 64):
        stream, expected = model_stream(model, ratio, 16, 48, [base + 20000 + 5 * ratio, base + 60000 + 3])
        received, problems = run_checks(model, stream, expected)
        assert len(received) == 2
        assert problems == []


def test_corrupt_word_names_first_difference():
    model = build_model()
    stream, expected = model_stream(model, 16, 16, 48, [model.ts_preset + 30000])
    data_start = 1 + 16 + 1
    stream[data_start + 5] ^= 1 << 20
    _, problems = run_checks(model, stream, expected)
    assert any("first differing word 5" in text for text in problems)


def test_wrong_trigger_offset_fails():
    model = build_model()
    stream, expected = model_stream(model, 8, 16, 48, [model.ts_preset + 30000])
    stream[1 + 6] += 1
    _, problems = run_checks(model, stream, expected)
    assert any("j_first" in text for text in problems)


def test_cut_stream_fails():
    model = build_model()
    stream, expected = model_stream(model, 8, 16, 48, [model.ts_preset + 30000])
    _, problems = run_checks(model, stream[:40], expected)
    assert problems


def test_reply_between_packets_passes_and_inside_a_packet_fails():
    model = build_model()
    stream, expected = model_stream(model, 8, 16, 48, [model.ts_preset + 30000])
    between = list(stream)
    between[17:17] = [0x81070001, 0]
    _, problems = run_checks(model, between, expected)
    assert problems == []
    stream[20:20] = [0x81070001, 0]
    _, problems = run_checks(model, stream, expected)
    assert problems


def test_end_packet_of_two_words_fails():
    model = build_model()
    stream, expected = model_stream(model, 8, 16, 48, [model.ts_preset + 30000])
    end = stream.index(record.packet_header(record.END, 0, 1))
    stream[end] += 1
    stream[end + 2:end + 2] = [0]
    _, problems = run_checks(model, stream, expected)
    assert any("end packet of 2 words" in text for text in problems)


def test_extra_half_accepts_zero_or_model():
    model = build_model()
    ratio, pre, post = 8, 16, 48
    t = model.ts_preset + 30000 + ratio
    assert (t // ratio - pre) % 2 == 1
    stream, expected = model_stream(model, ratio, pre, post, [t])
    stream[18] &= 0xFFFF0000
    _, problems = run_checks(model, stream, expected)
    assert any("CRC" in text for text in problems)
    assert not any("differing" in text or "outside the valid" in text for text in problems)


def test_upper_half_after_last_output_must_be_zero():
    model = build_model()
    ratio, pre, post = 8, 16, 48
    stream, expected = model_stream(model, ratio, pre, post, [model.ts_preset + 30000 + ratio])
    received, problems = run_checks(model, stream, expected)
    assert problems == []
    last = 1 + 16 + 1 + len(received[0].data) - 1
    stream[last] |= 0x00050000
    _, problems = run_checks(model, stream, expected)
    assert any("upper half after the last output" in text for text in problems)


def test_record_closed_at_once_may_keep_the_output_after_the_last():
    model = build_model()
    ratio, pre, post = 8, 16, 16
    t = model.ts_preset + 30000 + ratio
    stream, expected = model_stream(model, ratio, pre, post, [t])
    received, _ = checks.split_records(stream)
    last = 1 + 16 + 1 + len(received[0].data) - 1
    after = model.output(ratio, t // ratio - pre + pre + post)
    stream[last] |= after << 16
    expected[0]["closed_at_once"] = True
    _, problems = run_checks(model, stream, expected)
    assert not any("upper half" in text for text in problems)
    stream[last] ^= 1 << 16
    _, problems = run_checks(model, stream, expected)
    assert any("upper half after the last output" in text for text in problems)


def test_directory_word_10_must_be_zero():
    model = build_model()
    stream, expected = model_stream(model, 8, 16, 48, [model.ts_preset + 30000])
    stream[1 + 10] = 0x1234
    _, problems = run_checks(model, stream, expected)
    assert any("word 10" in text for text in problems)


def test_region_size_and_address():
    model = build_model()
    stream, expected = model_stream(model, 8, 16, 48, [model.ts_preset + 30000])
    assert stream[1 + 12] == 16 // 2 + 48 // 2 + 33
    bad = list(stream)
    bad[1 + 12] += 1
    _, problems = run_checks(model, bad, expected)
    assert any("region size" in text for text in problems)
    bad = list(stream)
    bad[1 + 9] = (bad[1 + 11] + bad[1 + 12]) % checks.RING_WORDS
    _, problems = run_checks(model, bad, expected)
    assert any("outside the region" in text for text in problems)
    bad = list(stream)
    bad[1 + 11] = checks.RING_WORDS
    _, problems = run_checks(model, bad, expected)
    assert any("outside the ring" in text for text in problems)


def test_regions_follow_one_another_across_the_ring_end():
    model = build_model()
    triggers = [model.ts_preset + 20000, model.ts_preset + 60000 + 3]
    stream, expected = model_stream(model, 8, 16, 48, triggers)
    received, problems = run_checks(model, stream, expected)
    assert received[1].header[11] < received[0].header[11]
    assert problems == []
    second = 1 + 16 + 1 + len(received[0].data) + 2 + 2
    assert stream[second] >> 24 == record.HEADER
    stream[second + 1 + 11] += 1
    stream[second + 1 + 9] += 1
    _, problems = run_checks(model, stream, expected)
    assert any("region base" in text for text in problems)


def test_valid_length_zero_sends_no_data_packet():
    model = build_model()
    stream, expected = model_stream(model, 8, 16, 48, [model.ts_preset + 30000], valid=0)
    _, problems = run_checks(model, stream, expected)
    assert problems == []
    stream[17:17] = [record.packet_header(record.DATA, 0, 0)]
    _, problems = run_checks(model, stream, expected)
    assert any("data packets" in text for text in problems)


def test_short_record_covers_valid_outputs_only():
    model = build_model()
    stream, expected = model_stream(model, 8, 16, 48, [model.ts_preset + 30000], valid=21)
    received, problems = run_checks(model, stream, expected)
    assert problems == [] and len(received[0].data) == 11
    stream[1 + 7] = 23
    expected[0]["valid"] = 23
    _, problems = run_checks(model, stream, expected)
    assert any("11 data words, expected 12" in text for text in problems)


def test_numbering_follows_anchor():
    model = build_model()
    shifted = checks.StreamModel([model.words[s] for s in range(4)], [0, 0, 0, 0], model.ts_preset,
                                 len(model.words[0]), [[], [], [], []])
    j0, out = model.out(16)
    j1, out1 = shifted.out(16)
    assert j0 == j1
    assert np.array_equal(out[:100], out1[:100])


def test_overrange_flag_follows_the_samples():
    model = build_model()
    t = model.ts_preset + 30000
    stream, expected = model_stream(model, 8, 16, 48, [t])
    _, problems = run_checks(model, stream, expected)
    assert problems == []
    j_first = t // 8 - 16
    model.full[(j_first + 63) * 8 + 7 - model.ts_preset] |= 0x4000
    _, problems = run_checks(model, stream, expected)
    assert any("flags" in text for text in problems)
    stream[1 + 1] |= checks.OVERRANGE
    _, problems = run_checks(model, stream, expected)
    assert problems == []
    model.full[(j_first + 63) * 8 + 7 - model.ts_preset] &= ~0x4000
    model.full[(j_first + 64) * 8 - model.ts_preset] |= 0x4000
    _, problems = run_checks(model, stream, expected)
    assert any("flags" in text for text in problems)


def test_rearmed_record_word_9_and_leading_half():
    model = build_model()
    first = model.ts_preset + 20000
    stream, expected = model_stream(model, 8, 16, 48, [first, first + 8 * 97])
    received, _ = run_checks(model, stream, expected)
    rearm = checks.rearm_output(received[0].header)
    assert rearm == first // 8 - 16 + 64 + checks.REARM_OUTPUTS
    header = received[1].header
    j_first = header[4]
    assert j_first % 2 == 1 and j_first - 1 >= rearm
    expected[1]["rearm"] = rearm
    second = 1 + 16 + 1 + len(received[0].data) + 2 + 2
    stream[second + 1 + 9] = (header[11] + (j_first // 2 - rearm // 2) % header[12]) % checks.RING_WORDS
    _, problems = run_checks(model, stream, expected)
    assert problems == []
    stream[second + 1 + 9] += 1
    _, problems = run_checks(model, stream, expected)
    assert any("re-arming" in text for text in problems)
    stream[second + 1 + 9] -= 1
    expected[1]["rearm"] = j_first
    stream[second + 1 + 9] = header[11]
    _, problems = run_checks(model, stream, expected)
    assert any("before j_first" in text for text in problems)


def test_ring_restart_starts_at_address_zero():
    model = build_model()
    triggers = [model.ts_preset + 20000, model.ts_preset + 60000 + 3]
    stream, expected = model_stream(model, 8, 16, 48, triggers)
    received, _ = checks.split_records(stream)
    assert any("after a ring restart" in text for text in checks.check_ring(received, restarts=(1,)))
    received[1].header[11] = 0
    assert checks.check_ring(received, restarts=(1,)) == []
