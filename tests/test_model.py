#!/usr/bin/env python3
# =============================================================================
# test_model.py : round trip and format checks of the model
# =============================================================================

import os
import random
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases
import vac_model as vac

CASES = os.path.join(ROOT, "tests", "cases")


def round_trip(beats, seed_order=None):
    streams = vac.compress(beats)
    decoded = vac.decode(vac.unpack(vac.pack(streams, seed_order)))
    assert decoded == vac.stream_records(beats)
    return streams


def expect_format_error(action):
    try:
        action()
    except vac.FormatError:
        return
    raise AssertionError("format error not raised")


# -----------------------------------------------------------------------------
# Round trip
# -----------------------------------------------------------------------------
def test_round_trip_random_traffic():
    for seed in range(6):
        generator = random.Random(seed)
        beats = gen_cases.random_traffic(generator, 1500)
        streams = round_trip(beats, [generator.randrange(4) for _ in range(7)])
        kinds = {word[0] >> 29 for tokens in streams for word in tokens}
        assert kinds == {vac.KIND_LITERAL, vac.KIND_EXACT, vac.KIND_NEAR, vac.KIND_CONFIG}


def test_round_trip_every_width_and_enable():
    generator = random.Random(11)
    for width_code in range(4):
        for enables in range(16):
            width = vac.DELTA_WIDTHS[width_code]
            beats = [vac.Beat.config_beat(width_code, enables, 1)]
            record = gen_cases.random_record(generator)
            for _ in range(40):
                limit = 1 << (width - 1) if width else 1
                deltas = [generator.randrange(-limit, limit) if (enables >> i) & 1 and width else 0
                          for i in range(4)]
                record = gen_cases.offset(record, deltas)
                beats.append(vac.Beat.records_beat([(0, record), (5, gen_cases.random_record(generator))]))
            streams = round_trip(beats)
            near = [t for t in streams[0] if t[0] >> 29 == vac.KIND_NEAR]
            if width and enables:
                assert near
                assert all(len(t) == (3 if width == 16 else 2) for t in near)
            if not width:
                assert not near


def test_round_trip_window_wrap():
    generator = random.Random(5)
    pool = [gen_cases.random_record(generator) for _ in range(300)]
    beats = []
    for _ in range(3000):
        beats.append(vac.Beat.records_beat([(0, generator.choice(pool)), (8, generator.choice(pool))]))
    streams = round_trip(beats)
    positions = {vac.header_fields(t[0])["position"] for t in streams[0] if t[0] >> 29 == vac.KIND_EXACT}
    assert len(positions) > 200


def test_committed_cases_are_current():
    with tempfile.TemporaryDirectory() as directory:
        gen_cases.main(["--directory", directory])
        names = sorted(os.listdir(directory))
        # Other benches keep their own inputs beside the generated beats.
        kept_names = [name for name in os.listdir(CASES) if name.endswith((".vec", ".tok"))]
        assert names == sorted(kept_names)
        for name in names:
            with open(os.path.join(directory, name)) as fresh, open(os.path.join(CASES, name)) as kept:
                assert fresh.read() == kept.read(), name
    for name in list(gen_cases.CASES) + list(gen_cases.LATER_CASES):
        beats = vac.read_beats(os.path.join(CASES, name + ".vec"))
        assert vac.read_tokens(os.path.join(CASES, name + ".tok")) == round_trip(beats)


# -----------------------------------------------------------------------------
# Directed token values
# -----------------------------------------------------------------------------
def test_directed_tokens():
    a = (0x1000, 0x2000, 0x3000, 0x4000)
    beats = [
        vac.Beat.config_beat(3, 0xF, 0),
        vac.Beat.records_beat([(4, a), (4, a)]),
        vac.Beat.records_beat([(4, gen_cases.offset(a, (1, -1, 0x7FFF, -0x8000)))]),
        vac.Beat.config_beat(1, 0x3, 1),
        vac.Beat.records_beat([(4, a), (4, gen_cases.offset(a, (-8, 7, 0, 0)))]),
    ]
    tokens = vac.compress(beats)[0]
    assert tokens == [
        [0x80007E00],
        [0x22000000, 0x1000, 0x2000, 0x3000, 0x4000],
        [0x42000000],
        [0x6200E000, 0xFFFF0001, 0x80007FFF],
        [0x80002700],
        [0x22000000, 0x1000, 0x2000, 0x3000, 0x4000],
        [0x62002000, 0x00000078],
    ]


def test_hash_off_tokens():
    a = (0x3F8CA2E1, 0x41200F7B, 0xC0D3E411, 0x40490FDB)
    b = (0x12345678, 0x9ABCDEF0, 0x0F1E2D3C, 0x4B5A6978)
    c = (0xDEADBEEF, 0x0BADF00D, 0x8BADF00D, 0xFEEDFACE)
    beats = [vac.Beat.config_beat(3, 0xF, 0)]
    for record in (a, b, c, a, c):
        beats.append(vac.Beat.records_beat([(0, record)]))
    beats.append(vac.Beat.config_beat(3, 0xF, 0, 1))
    for record in (a, gen_cases.offset(b, (2, 0, 0, 0)), c):
        beats.append(vac.Beat.records_beat([(0, record)]))
    beats.append(vac.Beat.config_beat(3, 0xF, 0, 0))
    beats.append(vac.Beat.records_beat([(0, gen_cases.offset(b, (2, 0, 0, 0)))]))
    beats.append(vac.Beat.records_beat([(0, gen_cases.offset(a, (0, 1, 0, 0)))]))
    tokens = vac.compress(beats)[0]
    assert [t[0] for t in tokens] == [
        0x80007E00,
        0x20000000, 0x20000000, 0x20000000,
        0x40000000,
        0x40010000,
        0x80007E80,
        0x20000000, 0x20000000, 0x20000000,
        0x80007E00,
        0x40030000,
        0x6002E000,
    ]
    # without hash off, b moved would have been near b at position 1
    assert vac.compress(beats[:6] + beats[8:9])[0][-1][0] == 0x6000E000
    assert tokens[-1][1:] == [0x00010000, 0x00000000]


def test_hash_off_keeps_previous_rules():
    a = (0x1000, 0x2000, 0x3000, 0x4000)
    beats = [vac.Beat.config_beat(1, 0xF, 1, 1)]
    for record in (a, a, gen_cases.offset(a, (-8, 7, 0, 0))):
        beats.append(vac.Beat.records_beat([(4, record)]))
    tokens = vac.compress(beats)[0]
    assert tokens == [
        [0x80003F80],
        [0x22000000, 0x1000, 0x2000, 0x3000, 0x4000],
        [0x42000000],
        [0x6200A000, 0x00000078],
    ]


def test_hash_off_round_trip():
    generator = random.Random(23)
    beats = gen_cases.hash_off(generator)
    streams = round_trip(beats, [1, 3, 0])
    configs = [t[0] for tokens in streams for t in tokens if t[0] >> 29 == vac.KIND_CONFIG]
    assert any(word >> 7 & 1 for word in configs)
    assert not all(word >> 7 & 1 for word in configs)


def test_config_fields_and_hash_off_bit():
    beat = vac.Beat(1, 0, 0, (1 << 256) - 1)
    assert beat.config_fields() == 0x3FF
    assert vac.header_fields(vac.header(vac.KIND_CONFIG, 2, 0, 0, 1, 0xF, 1, 1))["hash_off"] == 1
    decoder = vac.LaneDecoder(0)
    decoder.decode([vac.header(vac.KIND_CONFIG, 0, 0, 0, 0, 0xF, 0, 1)])
    expect_format_error(lambda: decoder.decode([vac.header(vac.KIND_LITERAL, 0, 0, 0, 0, 0, 0, 1), 1, 2, 3, 4]))
    expect_format_error(lambda: decoder.decode([vac.header(vac.KIND_CONFIG, 0) | 0x40]))


def test_hash_and_masking():
    record = (0x12345678, 0x9ABCDEF0, 0x0F1E2D3C, 0x4B5A6978)
    x = 0x12345678 ^ vac.rotl32(0x9ABCDEF0, 5) ^ vac.rotl32(0x0F1E2D3C, 11) ^ vac.rotl32(0x4B5A6978, 17)
    assert vac.hash_record(record, 0, 0xF) == ((x ^ x >> 8 ^ x >> 16 ^ x >> 24) & 0xFF, x >> 9)
    assert vac.masked(record, 8, 0x5) == (0x12345600, 0x9ABCDEF0, 0x0F1E2D00, 0x4B5A6978)
    assert vac.signed_delta(0x00000000, 0xFFFFFFFF, 4) == 1
    assert vac.signed_delta(0x00000008, 0x00000000, 4) is None
    assert vac.signed_delta(0x00000000, 0x00000008, 4) == -8


# -----------------------------------------------------------------------------
# Rejected streams
# -----------------------------------------------------------------------------
def test_bad_beats_rejected():
    exact = vac.header(vac.KIND_EXACT, 1, 1)
    literal = [vac.header(vac.KIND_LITERAL, 0, 0), 1, 2, 3, 4]
    expect_format_error(lambda: vac.unpack([[exact, exact, exact, 0, 0, 0, 0, 0]]))
    expect_format_error(lambda: vac.unpack([[exact, 0, 7, 0, 0, 0, 0, 0]]))
    expect_format_error(lambda: vac.unpack([[exact, exact] + literal[:1] + [0] * 5]))
    expect_format_error(lambda: vac.unpack([[0] * 8]))
    assert vac.unpack([literal + [exact, 0, 0]])[1] == [[exact]]


def test_stale_reference_rejected():
    decoder = vac.LaneDecoder(0)
    decoder.decode([vac.header(vac.KIND_LITERAL, 0, 0), 1, 2, 3, 4])
    decoder.decode([vac.header(vac.KIND_CONFIG, 0, 0, 0, 0, 0xF, 1)])
    expect_format_error(lambda: decoder.decode([vac.header(vac.KIND_EXACT, 0, 0, 0)]))


def test_observed_beats_compared():
    vectors = os.path.join(CASES, "mixed_sizes.vec")
    beats = vac.pack(vac.compress(vac.read_beats(vectors)), [2, 0, 3])
    with tempfile.TemporaryDirectory() as directory:
        observed = os.path.join(directory, "observed.txt")
        for corrupt in (False, True):
            if corrupt:
                beats[30][0] ^= 1 << 23
            with open(observed, "w") as handle:
                for words in beats:
                    handle.write("_".join("%08x" % word for word in reversed(words)) + "\n")
            quiet = open(os.devnull, "w")
            saved = sys.stdout, sys.stderr
            sys.stdout = sys.stderr = quiet
            try:
                result = vac.main([vectors, "--observed", observed])
            finally:
                sys.stdout, sys.stderr = saved
                quiet.close()
            assert result == (1 if corrupt else 0)


# -----------------------------------------------------------------------------
# Plain runner
# -----------------------------------------------------------------------------
def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS %s" % name)
        except Exception as error:
            failed += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
