#!/usr/bin/env python3
"""Self-test of the reference model."""

import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import evb_model as model  # noqa: E402
import make_vectors  # noqa: E402


def crc8_bytes(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def crc32_bytes(data, crc=0xFFFF_FFFF):
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ 0x04C1_1DB7) & 0xFFFF_FFFF if crc & 0x8000_0000 else (crc << 1) & 0xFFFF_FFFF
    return crc


def stream(lanes):
    """Per-lane lists of (valid, sync, data), padded with control blocks into cycles."""
    length = max(len(blocks) for blocks in lanes) + 2
    padded = [blocks + [(1, model.SYNC_CONTROL, model.IDLE_BLOCK)] * (length - len(blocks)) for blocks in lanes]
    return [[padded[k][t] for k in range(model.LANES)] for t in range(length)]


def data_blocks(words):
    return [(1, model.SYNC_DATA, word) for word in words]


CONTROL = [(1, model.SYNC_CONTROL, model.IDLE_BLOCK)]


def simple_lanes(number, counts, skip=()):
    lanes = []
    for k in range(model.LANES):
        blocks = list(CONTROL)
        for i, count in enumerate(counts):
            if (i, k) in skip:
                continue
            payload = [(number + i) * 1000 + k * 10 + j for j in range(count)]
            blocks += data_blocks(model.fragment_words(number + i, k, count, payload))
        lanes.append(blocks)
    return lanes


def test_crc_check_values():
    assert crc32_bytes(b"123456789") == 0x0376E6E7
    assert crc8_bytes(b"123456789") == 0xF4


def test_word_crcs_match_bytes():
    word = 0x0123_4567_89AB_CDEF
    assert model.crc32_word(0xFFFF_FFFF, word) == crc32_bytes(word.to_bytes(8, "big"))
    assert model.header_check(word) == crc8_bytes((word >> 8).to_bytes(7, "big"))


def test_clean_events():
    slice_model = model.Slice().run(stream(simple_lanes(100, [3, 0, 5])))
    assert [e.number for e in slice_model.events] == [100, 101, 102]
    beats = slice_model.beats(slice_model.events[0])
    assert beats[0][0] and beats[-1][1]
    assert (beats[0][2] >> 64) & 0xFFFF == 2 + 8 * 4
    assert len(beats) == 1 + 16
    empty = slice_model.beats(slice_model.events[1])
    assert len(empty) == 1 and (empty[0][2] >> 24) & 0xFF == 0xFF


def test_odd_total_is_padded():
    lanes = simple_lanes(7, [1])
    slice_model = model.Slice().run(stream(lanes))
    beats = slice_model.beats(slice_model.events[0])
    assert (beats[0][2] >> 64) & 0xFFFF == 18
    assert len(beats) == 9


def test_skip_marks_missing():
    slice_model = model.Slice().run(stream(simple_lanes(5, [1, 1, 1], skip={(1, 3)})))
    event = slice_model.events[1]
    assert event.missing == 0x08 and 3 not in event.present
    assert slice_model.ports[3].counters[model.MISSING_MARKED] == 1


def test_crc_error():
    lanes = simple_lanes(9, [2, 2])
    blocks = lanes[4]
    blocks[2] = (1, model.SYNC_DATA, blocks[2][2] ^ 1)
    slice_model = model.Slice().run(stream(lanes))
    assert slice_model.ports[4].counters[model.CRC_ERROR] == 1
    assert slice_model.events[0].missing == 0x10


def test_header_error_hunts_until_control():
    lanes = simple_lanes(20, [1, 1, 1])
    blocks = lanes[6]
    blocks[1] = (1, model.SYNC_DATA, blocks[1][2] ^ (1 << 20))
    lanes[6] = blocks[:7] + CONTROL + blocks[7:]
    slice_model = model.Slice().run(stream(lanes))
    assert slice_model.ports[6].counters[model.HEADER_ERROR] == 1
    assert [e.missing for e in slice_model.events] == [0x40, 0x40, 0x00]


def test_source_mismatch_is_a_header_error():
    lanes = simple_lanes(30, [0])
    lanes[2] = CONTROL + data_blocks(model.fragment_words(30, 5, 0, []))
    slice_model = model.Slice(expected=0xFB).run(stream(lanes))
    assert slice_model.ports[2].counters[model.HEADER_ERROR] == 1
    assert slice_model.events[0].missing == 0x00


def test_control_inside_fragment_cuts():
    lanes = simple_lanes(40, [4, 1])
    cut = data_blocks(model.fragment_words(40, 1, 4, [0, 0, 0, 0]))
    lanes[1] = CONTROL + cut[:2] + CONTROL + CONTROL + data_blocks(model.fragment_words(41, 1, 1, [5]))
    slice_model = model.Slice().run(stream(lanes))
    counters = slice_model.ports[1].counters
    assert counters[model.CUT] == 1 and counters[model.HEADER_ERROR] == 0
    assert slice_model.events[0].missing == 0x02
    assert slice_model.events[1].missing == 0x00


def test_duplicate_dropped():
    lanes = simple_lanes(50, [1, 1])
    lanes[0] += data_blocks(model.fragment_words(50, 0, 2, [1, 2]))
    slice_model = model.Slice().run(stream(lanes))
    assert slice_model.ports[0].counters[model.DUPLICATE] == 1
    assert slice_model.events[0].present[0].count == 1


def test_wrap():
    slice_model = model.Slice().run(stream(simple_lanes(0xFFFF_FFFE, [1, 1, 1, 1])))
    assert [e.number for e in slice_model.events] == [0xFFFF_FFFE, 0xFFFF_FFFF, 0, 1]


def test_vectors_are_current():
    cycles = make_vectors.build()
    with tempfile.TemporaryDirectory() as directory:
        make_vectors.write(cycles, directory)
        for name in ("evb_vectors_lanes.hex", "evb_vectors_events.hex", "evb_vectors_registers.hex"):
            with open(os.path.join(directory, name)) as fresh, open(os.path.join(make_vectors.CASES, name)) as kept:
                assert fresh.read() == kept.read(), name + " is out of date: run model/make_vectors.py"


def main():
    tests = [(name, function) for name, function in sorted(globals().items()) if name.startswith("test_")]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
            print("pass", name)
            passed += 1
        except Exception as error:  # noqa: BLE001
            print("FAIL", name, repr(error))
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
