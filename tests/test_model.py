import random
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import linen_tce_model as model
from linen_tce_model import RAW, CONSTANT, BIT_PLANE, ZERO_RUN, LITERAL, RUN, ESCAPE, RESERVED

CASE_DIR = ROOT / "tests" / "cases"
REVISION_B_DIR = CASE_DIR / "revision_b"


def block(fmt, data, length=None, beats=None, tile_x=0, tile_y=0):
    if length is None:
        length = len(data) - 1
    if beats is None:
        beats = model.beats_for_length(length)
    return model.pack_meta(fmt, length, tile_x, tile_y), model.split_beats(data, beats)


def decode(fmt, data, length=None, beats=None, revision="A"):
    meta, beat_list = block(fmt, data, length, beats)
    return model.decode_block(meta, beat_list, revision)


# HAND VECTORS
def test_metadata_fields():
    meta = model.pack_meta(ZERO_RUN, 0x55, 0xABC, 0x5A5)
    assert meta == 0x3 | 0x55 << 2 | 0xABC << 9 | 0x5A5 << 21
    assert model.unpack_meta(meta) == model.Meta(ZERO_RUN, 0x55, 0xABC, 0x5A5)


def test_beat_counts():
    expected = {0: 1, 31: 1, 32: 2, 63: 2, 64: 3, 95: 3, 96: 4, 127: 4}
    assert {length: model.beats_for_length(length) for length in expected} == expected


def test_constant_block():
    decoded = decode(CONSTANT, bytes([0x80, 0x3F]) + bytes(range(30)), length=1)
    assert decoded.code == 0
    assert decoded.values == [0x3F80] * 64


def test_raw_block():
    data = bytes(range(128))
    decoded = decode(RAW, data)
    assert decoded.values[0] == 0x0100
    assert decoded.values[5] == 0x0B0A
    assert decoded.values[63] == 0x7F7E


def test_bit_plane_one_plane():
    data = bytes([0x20, 0x00, 0x01, 0, 0, 0, 0, 0, 0, 0x80])
    decoded = decode(BIT_PLANE, data)
    assert decoded.code == 0
    assert decoded.values == [0x20] + [0] * 62 + [0x20]
    assert model.encode_bit_plane(decoded.values) == data


def test_bit_plane_no_planes():
    decoded = decode(BIT_PLANE, bytes(2))
    assert decoded.code == 0
    assert decoded.values == [0] * 64


def test_zero_run_four_runs_of_sixteen():
    data = bytes([0x7D, 0xDF, 0xF7])
    assert model.encode_zero_run([(RUN, 16)] * 4) == data
    decoded = decode(ZERO_RUN, data)
    assert decoded.code == 0
    assert decoded.values == [0] * 64


def test_zero_run_literal_then_runs():
    stream = 0x1234 << 1 | 0x3D << 17 | 0x3D << 23 | 0x3D << 29 | 0x39 << 35
    data = stream.to_bytes(6, "little")
    assert model.encode_zero_run([(LITERAL, 0x1234), (RUN, 16), (RUN, 16), (RUN, 16), (RUN, 15)]) == data
    assert decode(ZERO_RUN, data).values == [0x1234] + [0] * 63


def test_zero_run_ignores_bits_after_the_end():
    data = bytes([0x7D, 0xDF, 0xF7]) + bytes([0xFF] * 13)
    assert decode(ZERO_RUN, data).values == [0] * 64


# ERRORS AND PRIORITIES
def test_beat_count_short_long_and_past_four():
    data = model.encode_raw(list(range(64)))
    assert decode(RAW, data, beats=3).code == model.BEAT_COUNT_ERROR
    assert decode(RAW, data, beats=5).code == model.BEAT_COUNT_ERROR
    assert decode(CONSTANT, bytes(2), beats=2).code == model.BEAT_COUNT_ERROR


def test_beat_count_wins_over_format_checks():
    assert decode(RAW, bytes(64), length=63, beats=3).code == model.BEAT_COUNT_ERROR
    assert decode(BIT_PLANE, b"\xff\xff" + bytes(126), length=127, beats=2).code == model.BEAT_COUNT_ERROR
    assert decode(ZERO_RUN, b"\x03", length=40, beats=1).code == model.BEAT_COUNT_ERROR


def test_raw_and_constant_lengths():
    assert decode(RAW, bytes(127), length=126).code == model.LENGTH_ERROR
    assert decode(RAW, bytes(1), length=0).code == model.LENGTH_ERROR
    assert decode(CONSTANT, bytes(1), length=0).code == model.LENGTH_ERROR
    assert decode(CONSTANT, bytes(3), length=2).code == model.LENGTH_ERROR


def test_bit_plane_mask_errors():
    assert decode(BIT_PLANE, b"\xff\xff" + bytes(126), length=127).code == model.PLANE_MASK_ERROR
    assert decode(BIT_PLANE, b"\xff\xff", length=1).code == model.PLANE_MASK_ERROR
    assert decode(BIT_PLANE, b"\x07\x00" + bytes(32), length=33).code == model.PLANE_MASK_ERROR
    assert decode(BIT_PLANE, b"\x00\x00" + bytes(8), length=9).code == model.PLANE_MASK_ERROR


def test_reserved_code():
    assert decode(ZERO_RUN, b"\x03").code == model.RESERVED_CODE_ERROR
    assert decode(ZERO_RUN, b"\xff").code == model.RESERVED_CODE_ERROR
    assert decode(ZERO_RUN, b"\xff", revision="B").values == [0] * 64


def test_value_overrun():
    data = model.encode_zero_run([(RUN, 16)] * 3 + [(RUN, 15), (RUN, 2)])
    assert decode(ZERO_RUN, data).code == model.VALUE_OVERRUN_ERROR


def test_payload_overrun():
    assert decode(ZERO_RUN, model.encode_zero_run([(RUN, 16)] * 3)).code == model.PAYLOAD_OVERRUN_ERROR
    assert decode(ZERO_RUN, bytes(1)).code == model.PAYLOAD_OVERRUN_ERROR


def test_payload_overrun_wins_over_a_count_past_the_end():
    # three runs of 16 and two runs of 1 fill bits 0..29, a run code sits in bits 30..31 and its
    # count would be read from bits 32..35, where ones would make 66 values
    stream, count = model.pack_tokens([(RUN, 16)] * 3 + [(RUN, 1)] * 2)
    assert count == 30
    beat = stream | 0b01 << 30 | 0xF << 32
    meta = model.pack_meta(ZERO_RUN, 3, 0, 0)
    assert model.decode_block(meta, [beat]).code == model.PAYLOAD_OVERRUN_ERROR


def test_first_error_in_a_block_wins():
    reserved_first = model.encode_zero_run([(RUN, 16), (RESERVED,)]) + bytes(4)
    assert decode(ZERO_RUN, reserved_first).code == model.RESERVED_CODE_ERROR
    overrun_first = model.encode_zero_run([(RUN, 16)] * 3 + [(RUN, 15), (RUN, 2), (RESERVED,)])
    assert decode(ZERO_RUN, overrun_first).code == model.VALUE_OVERRUN_ERROR


# REVISION B
def test_one_token_block():
    assert decode(ZERO_RUN, b"\xff", revision="B").code == 0
    assert decode(ZERO_RUN, b"\xff", revision="B").values == [0] * 64
    assert decode(ZERO_RUN, b"\xff").code == model.RESERVED_CODE_ERROR
    assert model.encode_zero_run([(ESCAPE, 64)]) == b"\xff"


def test_escape_literal_escape():
    # escape c=16, literal 0xABCD from bit 8, escape c=45 from bit 25
    data = bytes([0x43, 0x9A, 0x57, 0x6F, 0x01])
    assert model.encode_zero_run([(ESCAPE, 17), (LITERAL, 0xABCD), (ESCAPE, 46)]) == data
    decoded = decode(ZERO_RUN, data, revision="B")
    assert decoded.code == 0
    assert decoded.values == [0] * 17 + [0xABCD] + [0] * 46
    assert decode(ZERO_RUN, data).code == model.RESERVED_CODE_ERROR


def test_run_then_escape():
    # run c=15 in bits 0..5, escape c=47 in bits 6..13
    assert decode(ZERO_RUN, b"\xfd\x2f", revision="B").values == [0] * 64
    assert decode(ZERO_RUN, b"\xfd\x2f").code == model.RESERVED_CODE_ERROR


def test_short_escapes_match_runs():
    assert decode(ZERO_RUN, b"\x3f" * 4, revision="B").values == [0] * 64
    assert decode(ZERO_RUN, bytes([0x7D, 0xDF, 0xF7]), revision="B").values == [0] * 64


def test_escape_past_64_values():
    # run c=15, then escape c=48: 16 + 49 values
    assert decode(ZERO_RUN, b"\xfd\x30", revision="B").code == model.VALUE_OVERRUN_ERROR
    assert decode(ZERO_RUN, b"\xfd\x30").code == model.RESERVED_CODE_ERROR


def test_escape_cut_by_the_payload():
    # The escape's code bits 6 and 7 are the last payload bits, so its count lies outside.
    assert decode(ZERO_RUN, b"\xfd", revision="B").code == model.PAYLOAD_OVERRUN_ERROR
    assert decode(ZERO_RUN, b"\xfd").code == model.RESERVED_CODE_ERROR

    # escape c=0 fills the only byte and leaves 63 values unmade
    assert decode(ZERO_RUN, b"\x03", revision="B").code == model.PAYLOAD_OVERRUN_ERROR


def test_first_code_bit_at_the_payload_end():
    # literal 0, run c=0 from bit 17, and a one in bit 23, the last payload bit
    for revision in ("A", "B"):
        assert decode(ZERO_RUN, bytes([0x00, 0x00, 0x82]), revision=revision).code == model.PAYLOAD_OVERRUN_ERROR


def test_run_overruns_in_revision_b():
    data = model.encode_zero_run([(RUN, 16)] * 3 + [(RUN, 15), (RUN, 2)])
    assert decode(ZERO_RUN, data, revision="B").code == model.VALUE_OVERRUN_ERROR

    # three runs of 16 and a run of 4 fill the payload with 52 values
    assert decode(ZERO_RUN, bytes([0x7D, 0xDF, 0x37]), revision="B").code == model.PAYLOAD_OVERRUN_ERROR


def test_escape_across_the_beat_end():
    # twelve literals and eight runs of one zero fill bits 0..251, and an escape c=43 takes bits 252..259
    literals = [0x1111 * (i + 1) for i in range(12)]
    stream = 0
    for i, value in enumerate(literals):
        stream |= value << (17 * i + 1)
    for k in range(8):
        stream |= 0b000001 << (204 + 6 * k)
    stream |= (0b11 | 43 << 2) << 252
    beats = [stream & ((1 << 256) - 1), stream >> 256]

    decoded = model.decode_block(model.pack_meta(ZERO_RUN, 32, 0, 0), beats, "B")
    assert decoded.code == 0
    assert decoded.values == literals + [0] * 52
    assert model.decode_block(model.pack_meta(ZERO_RUN, 32, 0, 0), beats).code == model.RESERVED_CODE_ERROR
    assert model.decode_block(model.pack_meta(ZERO_RUN, 31, 0, 0), beats[:1], "B").code == model.PAYLOAD_OVERRUN_ERROR


def test_beat_count_before_the_escape():
    assert decode(ZERO_RUN, b"\xff", beats=2, revision="B").code == model.BEAT_COUNT_ERROR
    assert decode(ZERO_RUN, b"\xff", length=40, beats=1, revision="B").code == model.BEAT_COUNT_ERROR


def test_unknown_revision():
    for call in (lambda: decode(ZERO_RUN, b"\xff", revision="C"), lambda: model.Engine("b")):
        try:
            call()
        except ValueError:
            continue
        raise AssertionError("revision accepted")


def test_engine_in_revision_b():
    engine = model.Engine("B")
    meta, beats = block(ZERO_RUN, b"\xff", tile_x=0x23, tile_y=1)
    status = engine.send_block(meta, beats)
    assert status.code == 0
    assert [(word.address, word.mask, word.data) for word in status.words] == \
        [(0x104, 0xF8, 0)] + [(0x104 + w, 0xFF, 0) for w in range(1, 8)] + [(0x10C, 0x07, 0)]

    meta, beats = block(ZERO_RUN, b"\xfd\x30", tile_x=0x40, tile_y=2)
    assert engine.send_block(meta, beats).code == model.VALUE_OVERRUN_ERROR
    assert engine.read_register(model.ERROR_LOG) == 1 << 31 | 4 << 24 | 2 << 12 | 0x40


# ROUND TRIPS
def test_round_trips():
    rng = random.Random(7)
    for _ in range(50):
        values = [rng.getrandbits(16) for _ in range(64)]
        assert decode(RAW, model.encode_raw(values)).values == values
        assert decode(CONSTANT, model.encode_constant(values[0])).values == [values[0]] * 64

        mask = rng.getrandbits(16) & ~(1 << rng.randrange(16))
        masked = [value & mask for value in values]
        assert decode(BIT_PLANE, model.encode_bit_plane(masked, mask)).values == masked

        sparse = [value if rng.random() < 0.3 else 0 for value in values]
        for longest in (1, 5, 16):
            tokens = model.zero_run_tokens(sparse, longest_run=longest)
            if model.pack_tokens(tokens)[1] <= 1024:
                assert decode(ZERO_RUN, model.encode_zero_run(tokens)).values == sparse
        tokens = model.zero_run_tokens(sparse, longest_run=64)
        assert decode(ZERO_RUN, model.encode_zero_run(tokens), revision="B").values == sparse
        assert all(token[1] <= 16 for token in tokens if token[0] == RUN)


def test_zero_run_tokens_options():
    values = [0] * 40 + [5] + [0] * 23
    assert model.zero_run_tokens(values) == [(RUN, 16), (RUN, 16), (RUN, 8), (LITERAL, 5), (RUN, 16), (RUN, 7)]
    assert len(model.zero_run_tokens(values, longest_run=1)) == 64
    assert model.zero_run_tokens([0, 0, 1] + [0] * 61, literal_zeros={1})[:3] == [(RUN, 1), (LITERAL, 0), (LITERAL, 1)]
    assert model.zero_run_tokens([0] * 64, longest_run=64) == [(ESCAPE, 64)]


# ADDRESSES
def test_stamp_with_wrap():
    assert model.stamp(0x48, 3, 0x3FF0, 0x1000) == (0x2FF9, 0x3FF9)
    assert model.stamp(0x000, 2047, 0x0001, 0x3FFF) == (0x3802, 0x3801)
    assert model.stamp(0xFFF, 0, 0, 0x100) == (0x1FF, 0x2FF)


def test_aligned_one_line_tile():
    values = list(range(1, 65))
    words = model.tile_words(values, 0x40, model.ONE_LINE, 0x0102, 0x0202)
    assert [word.address for word in words] == list(range(0x0102, 0x010A))
    assert all(word.mask == 0xFF for word in words)
    assert words[0].data == sum((i + 1) << (16 * i) for i in range(8))
    assert sorted(word.group for word in words) == [0, 0, 1, 1, 2, 2, 3, 3]


def test_unaligned_one_line_tile_wraps():
    values = list(range(1, 65))
    words = model.tile_words(values, 0x13, model.ONE_LINE, 0x3FFE, 0)
    assert [word.address for word in words] == [0x3FFE, 0x3FFF] + list(range(0, 7))
    assert [word.mask for word in words] == [0xF8] + [0xFF] * 7 + [0x07]
    assert words[0].data == sum((i + 1) << (16 * (i + 3)) for i in range(5))
    assert words[8].data == 62 | 63 << 16 | 64 << 32


def test_unaligned_two_line_tile():
    values = list(range(1, 65))
    words = model.tile_words(values, 0x25, model.TWO_LINES, 0x0010, 0x0210)
    assert [word.address for word in words] == list(range(0x10, 0x15)) + list(range(0x210, 0x215))
    assert [word.mask for word in words] == [0xE0, 0xFF, 0xFF, 0xFF, 0x1F] * 2
    assert words[4].data == 28 | 29 << 16 | 30 << 32 | 31 << 48 | 32 << 64
    assert words[5].data == 33 << 80 | 34 << 96 | 35 << 112


def test_memory_merges_masks():
    memory = model.Memory()
    memory.write(model.Word(5, 0x0F, 0x0004_0003_0002_0001))
    memory.write(model.Word(5, 0xF0, 0x0008_0007_0006_0005 << 64))
    memory.write(model.Word(5, 0x01, 0xFFFF_FFFF))
    assert memory.image() == [model.Word(5, 0xFF, 0x0008_0007_0006_0005_0004_0003_0002_FFFF)]


# ENGINE
def test_registers_commit_and_resets():
    engine = model.Engine()
    assert engine.read_register(model.CONTROL) == 0x2
    assert engine.read_register(model.LINE_PITCH) == 0x100

    engine.write_register(model.SURFACE_BASE, 0x1234)
    assert engine.core.base == 0
    engine.write_register(model.COMMIT, 0)
    assert engine.core.base == 0x1234
    assert engine.read_register(model.COMMIT) == 0

    engine.reset_register()
    assert engine.read_register(model.SURFACE_BASE) == 0
    assert engine.core.base == 0x1234
    engine.reset_core()
    assert engine.core.base == 0


def test_engine_status_and_error_log():
    engine = model.Engine()
    meta, beats = block(CONSTANT, b"\x11\x22", tile_x=0x10, tile_y=2)
    status = engine.send_block(meta, beats)
    assert not status.error
    assert [word.address for word in status.words] == list(range(0x202, 0x20A))

    meta, beats = block(RAW, bytes(64), length=63, tile_x=0x123, tile_y=0x45)
    status = engine.send_block(meta, beats)
    assert status.code == model.LENGTH_ERROR and status.words == []
    assert engine.read_register(model.BLOCK_COUNT) == 2
    assert engine.read_register(model.ERROR_COUNT) == 1
    assert engine.read_register(model.ERROR_LOG) == 1 << 31 | 6 << 24 | 0x45 << 12 | 0x123


# CASE FILES
def records(path):
    lines = [line for line in path.read_text().splitlines() if line and not line.startswith("//")]
    assert lines[-1][0] in "Ff"
    return lines[:-1]


def test_top_cases_replay():
    for config_path in sorted(CASE_DIR.glob("*.cfg.hex")):
        name = config_path.name[:-len(".cfg.hex")]
        config = [(int(line[1:3], 16), int(line[3:], 16)) for line in records(config_path)]
        ingress = records(CASE_DIR / (name + ".in.hex"))
        engine = model.Engine()
        beats = []
        sent = 0
        for line in ingress:
            if not beats:
                meta = int(line[1:9], 16)
                while config and (config[0][0] != model.COMMIT or config[0][1] <= sent):
                    engine.write_register(*config.pop(0))
            beats.append(int(line[9:], 16))
            if line[0] == "1":
                engine.send_block(meta, beats)
                beats = []
                sent += 1
        assert not beats and not config, name

        tiles = ["%x%03x%03x" % (s.error, s.tile_y, s.tile_x) for s in engine.statuses]
        assert tiles == records(CASE_DIR / (name + ".tiles.hex")), name
        memory = ["0%04x%02x%032x" % (w.address, w.mask, w.data) for w in engine.memory.image()]
        assert memory == records(CASE_DIR / (name + ".mem.hex")), name


def replay_slice_cases(folder, revision):
    names = []
    for dispatch_path in sorted(folder.glob("*.dis.hex")):
        name = dispatch_path.name[:-len(".dis.hex")]
        writes, done, beats = [], [], []
        for line in records(dispatch_path):
            if not beats:
                meta, addr0, addr1 = int(line[1:9], 16), int(line[9:13], 16), int(line[13:17], 16)
                shape, tag = int(line[17], 16), int(line[18:20], 16)
            beats.append(int(line[20:], 16))
            if line[0] == "1":
                code, words = model.slice_block(meta, beats, addr0, addr1, shape, revision)
                writes += ["0%04x%02x%032x" % (w.address, w.mask, w.data) for w in words]
                done.append("0%x%x%02x" % (code != 0, code, tag))
                beats = []
        assert [int(line[3:], 16) % 32 for line in done] == [k % 32 for k in range(len(done))]
        assert sorted(writes) == sorted(records(folder / (name + ".wr.hex"))), name
        assert done == records(folder / (name + ".done.hex")), name
        names.append(name)
    return names


def test_slice_cases_replay():
    assert replay_slice_cases(CASE_DIR, "A")


def test_revision_b_slice_cases_replay():
    names = replay_slice_cases(REVISION_B_DIR, "B")
    assert names == [path.name[:-len(".dis.hex")] for path in sorted(CASE_DIR.glob("*.dis.hex"))]
    for name in names:
        assert records(REVISION_B_DIR / (name + ".dis.hex")) == records(CASE_DIR / (name + ".dis.hex")), name


def test_revision_b_changes_only_reserved_codes():
    changed = 0
    for path in sorted(REVISION_B_DIR.glob("*.done.hex")):
        for line_a, line_b in zip(records(CASE_DIR / path.name), records(path)):
            if line_a != line_b:
                assert line_a[2] == "%x" % model.RESERVED_CODE_ERROR, path.name
                changed += 1
    assert changed


def test_top_case_refuses_revision_b_difference():
    import gen_cases
    rng = random.Random(7)
    registers = model.RegisterSet(shape=model.TWO_LINES, gating=1, base=0x1000, pitch=0x0100)
    payload = gen_cases.escape_block(rng, [(ESCAPE, 40)], extra=0)
    phases = [gen_cases.Phase(registers, [(payload, 0, 0)])]
    try:
        gen_cases.write_top_case("refused", phases, rng)
    except AssertionError as error:
        assert "revision B" in str(error)
    else:
        raise AssertionError("a top case whose escape decodes in revision B was written")
    assert not (CASE_DIR / "refused.cfg.hex").exists()


if __name__ == "__main__":
    passed = 0
    failed = 0
    for name, test in [(name, item) for name, item in globals().items() if name.startswith("test_")]:
        try:
            test()
            passed += 1
            print("PASS", name)
        except Exception:
            failed += 1
            print("FAIL", name)
            traceback.print_exc()
    print("model: %d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)
