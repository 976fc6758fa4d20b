import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases
import tce_model as model

MODES = [(False, False), (True, False), (False, True), (True, True)]
MODE_NAMES = ["int8", "fp8", "int8-zmask", "fp8-zmask"]


# HELPERS

def e4m3_value(byte):
    sign = -1.0 if byte & 0x80 else 1.0
    exponent = byte >> 3 & 0xF
    mantissa = byte & 0x7
    if exponent == 0xF and mantissa == 0x7:
        return None
    if exponent == 0:
        return sign * mantissa / 8 * 2.0 ** -6
    return sign * (1 + mantissa / 8) * 2.0 ** (exponent - 7)


def signed(byte):
    return byte - 256 if byte & 0x80 else byte


def random_blocks(rng, count, fp8):
    blocks = []
    for _ in range(count):
        if rng.random() < 0.2:
            blocks.append(bytes(rng.randrange(256) for _ in range(32)))
            continue
        widths = [rng.randint(0, 8) for _ in range(model.LANES)]
        base = rng.randint(0, 256 - (1 << max(widths)))
        codes = []
        for width in widths:
            codes += [base + rng.randint(0, (1 << width) - 1) for _ in range(4)]
        blocks.append(bytes(model.from_code(code, fp8) for code in codes))
    return blocks


def corner_blocks():
    blocks = [bytes(32), bytes([0xFF] * 32), bytes([0x80] * 32), bytes([0x7F] * 32),
              bytes([0x00, 0xFF] * 16), bytes([0x7F, 0x80] * 16), bytes(range(32)),
              bytes(range(0, 256, 8)), bytes(range(255, 255 - 32, -1))]
    for lane in range(model.LANES):
        data = bytearray(32)
        data[4 * lane + lane % 4] = 0x7F
        blocks.append(bytes(data))
    for position in range(0, 32, 5):
        data = bytearray([0x80] * 32)
        data[position] = 0x7F
        blocks.append(bytes(data))
    return blocks


def spec_deltas(raw32, fp8):
    codes = []
    for byte in raw32:
        if fp8 and byte >= 0x80:
            codes.append(255 - byte)
        else:
            codes.append((byte + 128) % 256)
    return [code - min(codes) for code in codes]


def read_hex(path):
    lines = path.read_text().splitlines()
    return [line for line in lines if line and not line.startswith("//")]


def read_blocks(path):
    return [bytes.fromhex(line)[::-1] for line in read_hex(path)]


# CODES

@pytest.mark.parametrize("fp8", [False, True], ids=["int8", "fp8"])
def test_code_bijection(fp8):
    codes = [model.to_code(byte, fp8) for byte in range(256)]
    assert sorted(codes) == list(range(256))
    assert all(model.from_code(codes[byte], fp8) == byte for byte in range(256))


def test_code_order_int8():
    ordered = sorted(range(256), key=signed)
    codes = [model.to_code(byte, False) for byte in ordered]
    assert codes == list(range(256))


def test_code_order_fp8():
    numbers = [byte for byte in range(256) if e4m3_value(byte) is not None]
    for a in numbers:
        for b in numbers:
            if e4m3_value(a) < e4m3_value(b):
                assert model.to_code(a, True) < model.to_code(b, True), (hex(a), hex(b))
    assert model.to_code(0x80, True) + 1 == model.to_code(0x00, True)
    assert model.to_code(0xFF, True) == 0x00
    assert model.to_code(0x7F, True) == 0xFF


# HAND-WORKED LAYOUTS

def test_layout_int8_base():
    raw32 = bytes([0x00, 0x01, 0x02, 0x03] + [0x00] * 28)
    stream, index, length = model.compress([raw32], False, False)
    assert stream == bytes([0x80, 0x02, 0x00, 0x00, 0x00, 0xE4])
    assert index == [0, 12] and length == 12
    assert model.compress_block(raw32, False, False) == (0xE4_00000002_80, 12)


def test_layout_fp8_base():
    raw32 = bytearray(32)
    raw32[0] = 0x80
    raw32[5] = 0x81
    stream, index, length = model.compress([bytes(raw32)], True, False)
    assert stream == bytes([0x7E, 0x22, 0x22, 0x22, 0x22, 0xA9, 0xA2] + [0xAA] * 6)
    assert index == [0, 26] and length == 26


def test_layout_int8_zmask():
    raw32 = bytearray(32)
    raw32[1] = 0x05
    raw32[30] = 0x01
    stream, index, length = model.compress([bytes(raw32)], False, True)
    assert stream == bytes([0x80, 0x03, 0x00, 0x00, 0x10, 0x02, 0x00, 0x00, 0x40, 0x0D])
    assert index == [0, 19] and length == 19


def test_layout_nibble_packing():
    first = bytes([0x01] + [0x00] * 31)
    second = bytes(32)
    stream, index, length = model.compress([first, second], False, False)
    assert stream == bytes([0x80, 0x01, 0x00, 0x00, 0x00, 0x01, 0x08, 0x00, 0x00, 0x00, 0x00])
    assert index == [0, 11, 21] and length == 21


def test_layout_hand_made_block_expands():
    stream = bytes([0x80, 0x03, 0x00, 0x00, 0x10, 0x02, 0x00, 0x00, 0x40, 0x0D])
    raw32, length, flags = model.expand_block(stream, 0, False, True, 19)
    expected = bytearray(32)
    expected[1] = 0x05
    expected[30] = 0x01
    assert (raw32, length, flags) == (bytes(expected), 19, 0)


# ROUND TRIPS AND LENGTHS

@pytest.mark.parametrize("fp8,zmask", MODES, ids=MODE_NAMES)
def test_round_trip_random(fp8, zmask):
    rng = random.Random(7)
    blocks = random_blocks(rng, 200, fp8)
    stream, index, length = model.compress(blocks, fp8, zmask)
    out, status = model.expand(stream, index, 0, len(blocks), fp8, zmask)
    assert status == 0
    assert out == blocks


@pytest.mark.parametrize("fp8,zmask", MODES, ids=MODE_NAMES)
def test_round_trip_corners(fp8, zmask):
    blocks = corner_blocks()
    stream, index, length = model.compress(blocks, fp8, zmask)
    for number, raw32 in enumerate(blocks):
        result = model.expand_block(stream, index[number], fp8, zmask, index[number + 1] - index[number])
        assert result[0] == raw32 and result[2] == 0


@pytest.mark.parametrize("fp8,zmask", MODES, ids=MODE_NAMES)
def test_length_formula_and_bounds(fp8, zmask):
    rng = random.Random(11)
    shortest, longest = (18, 82) if zmask else (10, 74)
    for raw32 in random_blocks(rng, 300, fp8) + corner_blocks():
        deltas = spec_deltas(raw32, fp8)
        lanes = [deltas[4 * lane:4 * lane + 4] for lane in range(8)]
        widths = [max(lane).bit_length() for lane in lanes]
        if zmask:
            bits = sum(width * sum(1 for delta in lane if delta) for width, lane in zip(widths, lanes))
            expected = 18 + -(-bits // 4)
        else:
            expected = 10 + sum(widths)
        length = model.compress_block(raw32, fp8, zmask)[1]
        assert length == expected
        assert shortest <= length <= longest


def test_length_extremes():
    assert model.compress_block(bytes(32), False, False)[1] == 10
    assert model.compress_block(bytes(32), False, True)[1] == 18
    full = bytes([0x00, 0x80, 0x7F, 0xFF] * 8)
    assert model.compress_block(full, False, False)[1] == 74

    # One byte always equals the base, so 31 nonzero deltas give the
    # longest raw block in the zero-mask mode, 80 nibbles and not 82.
    widest = bytes([0x80] + [0x7F] * 31)
    assert model.compress_block(widest, False, True)[1] == 80
    deltas = [0xFF] * 32
    bits, length = model.pack_block(0, [8] * 8, deltas, True)
    assert length == 82
    stream = bits.to_bytes(41, "little")
    assert model.expand_block(stream, 0, False, True, 82) == (bytes([0x7F] * 32), 82, 0)


# STREAM AND INDEX

@pytest.mark.parametrize("fp8,zmask", MODES, ids=MODE_NAMES)
def test_stream_and_index(fp8, zmask):
    rng = random.Random(13)
    blocks = random_blocks(rng, 60, fp8)
    stream, index, length = model.compress(blocks, fp8, zmask)

    nibbles = []
    for raw32 in blocks:
        bits, block_length = model.compress_block(raw32, fp8, zmask)
        nibbles += [bits >> (4 * n) & 0xF for n in range(block_length)]
    if len(nibbles) % 2:
        nibbles.append(0)
    packed = bytes(nibbles[n] | nibbles[n + 1] << 4 for n in range(0, len(nibbles), 2))
    assert stream == packed

    lengths = [model.compress_block(raw32, fp8, zmask)[1] for raw32 in blocks]
    assert index == [sum(lengths[:number]) for number in range(len(blocks) + 1)]
    assert length == index[-1]
    assert len(stream) == (length + 1) // 2


def test_odd_stream_pads_high_nibble():
    blocks = [bytes([0x01] + [0x00] * 31)]
    stream, index, length = model.compress(blocks, False, False)
    assert length % 2 == 1
    assert stream[-1] >> 4 == 0


@pytest.mark.parametrize("fp8,zmask", MODES, ids=MODE_NAMES)
def test_expand_ranges(fp8, zmask):
    rng = random.Random(17)
    blocks = random_blocks(rng, 40, fp8)
    stream, index, length = model.compress(blocks, fp8, zmask)
    for first, count in [(0, 1), (39, 1), (5, 20), (17, 23), (0, 40)]:
        out, status = model.expand(stream, index, first, count, fp8, zmask)
        assert status == 0
        assert out == blocks[first:first + count]


# EXPAND CHECKS

def checked_stream(zmask=False, count=12, seed=19):
    rng = random.Random(seed)
    blocks = random_blocks(rng, count, False)
    stream, index, length = model.compress(blocks, False, zmask)
    return blocks, stream, index


def assert_fault_at(out, blocks, first, fault):
    assert len(out) == len(blocks) - first
    for number, raw32 in enumerate(out, start=first):
        assert raw32 == (blocks[number] if number < fault else bytes(32))


@pytest.mark.parametrize("zmask,bad_length", [(False, 9), (False, 75), (True, 17), (True, 83)])
def test_check_index_length(zmask, bad_length):
    blocks, stream, index = checked_stream(zmask)
    index[4] = index[3] + bad_length
    out, status = model.expand(stream, index, 0, len(blocks), False, zmask)
    assert status == model.STATUS_CHECK
    assert_fault_at(out, blocks, 0, 3)


def test_check_index_decreasing():
    blocks, stream, index = checked_stream()
    index[6] = index[5] - 20
    out, status = model.expand(stream, index, 2, len(blocks) - 2, False, False)
    assert status == model.STATUS_CHECK
    assert_fault_at(out, blocks, 2, 5)


def test_check_width_over_8():
    blocks, stream, index = checked_stream()
    header = 4 * index[7] + 8
    widths = [(int.from_bytes(stream, "little") >> (header + 4 * lane)) & 0xF for lane in range(8)]
    lane = widths.index(max(widths))
    other = next(number for number in range(8) if number != lane and widths[number] > 0)
    steps = 9 - widths[lane]
    assert widths[other] >= steps
    value = int.from_bytes(stream, "little")
    value += steps << (header + 4 * lane)
    value -= steps << (header + 4 * other)
    stream = value.to_bytes(len(stream), "little")

    result = model.expand_block(stream, index[7], False, False, index[8] - index[7])
    assert result == (bytes(32), index[8] - index[7], model.FLAG_WIDTH)
    out, status = model.expand(stream, index, 0, len(blocks), False, False)
    assert status == model.STATUS_CHECK
    assert_fault_at(out, blocks, 0, 7)


def test_check_header_length():
    blocks, stream, index = checked_stream()
    header = 4 * index[2] + 8
    value = int.from_bytes(stream, "little")
    lane = next(lane for lane in range(8) if (value >> (header + 4 * lane)) & 0xF < 8)
    stream = (value + (1 << (header + 4 * lane))).to_bytes(len(stream), "little")

    result = model.expand_block(stream, index[2], False, False, index[3] - index[2])
    assert result[2] == model.FLAG_LENGTH
    assert result[1] == index[3] - index[2] + 1
    out, status = model.expand(stream, index, 0, len(blocks), False, False)
    assert status == model.STATUS_CHECK
    assert_fault_at(out, blocks, 0, 2)


def test_check_mask_length():
    data = bytearray(32)
    data[0] = 0x0F
    blocks = [bytes(32), bytes(data), bytes(32)]
    stream, index, length = model.compress(blocks, False, True)
    assert index == [0, 18, 37, 55]

    # Setting mask bit 1 of lane 0 adds a second 4-bit delta to the block.
    value = int.from_bytes(stream, "little") | 1 << (4 * 18 + 41)
    stream = value.to_bytes(len(stream), "little")
    assert model.expand_block(stream, 18, False, True, 19) == (bytes(32), 20, model.FLAG_LENGTH)
    out, status = model.expand(stream, index, 0, 3, False, True)
    assert status == model.STATUS_CHECK
    assert out == [bytes(32)] * 3


def test_fault_before_first_is_not_seen():
    blocks, stream, index = checked_stream()
    index[4] = index[3] + 5
    out, status = model.expand(stream, index, 4, 6, False, False)
    assert status == model.STATUS_CHECK
    out, status = model.expand(stream, index, 5, 6, False, False)
    assert status == 0
    assert out == blocks[5:11]


def test_bus_fault_on_index():
    blocks, stream, index = checked_stream(count=30)
    out, status = model.expand(stream, index, 2, 28, False, False, bad_index_beats={2})
    assert status == model.STATUS_BUS
    assert_fault_at(out, blocks, 2, 15)


def test_bus_fault_on_stream():
    blocks, stream, index = checked_stream(count=30)
    bad_beat = 5
    fault = next(number for number in range(30) if (index[number + 1] - 1) // 64 >= bad_beat)
    assert index[fault] // 64 < bad_beat
    out, status = model.expand(stream, index, 0, 30, False, False, bad_stream_beats={bad_beat})
    assert status == model.STATUS_BUS
    assert_fault_at(out, blocks, 0, fault)


# COMMANDS

TOP = 1 << 32


@pytest.mark.parametrize("count,zmask,stream_address,index_address,zmask_allowed,malformed", [
    (1, False, 0, 0, False, False),
    (1, True, 0, 0, False, True),
    (1, True, 0, 0, True, False),
    (0, False, 0, 0, False, True),
    (4, False, 0x1080, 0, False, True),
    (4, False, 0x1100, 0x1010, False, True),
    (7, False, 0, TOP - 32, False, False),
    (8, False, 0, TOP - 32, False, True),
    (6, False, TOP - 256, 0, False, False),
    (7, False, TOP - 256, 0, False, True),
    (6, True, TOP - 256, 0, True, False),
    (13, True, TOP - 512, 0, True, True),
])
def test_compress_malformed(count, zmask, stream_address, index_address, zmask_allowed, malformed):
    assert model.compress_malformed(count, zmask, stream_address, index_address, zmask_allowed) == malformed


@pytest.mark.parametrize("first,count,zmask,stream_address,index_address,zmask_allowed,malformed", [
    (0, 1, False, 0, 0, False, False),
    (0, 1, True, 0, 0, False, True),
    (0, 1, True, 0, 0, True, False),
    (5, 0, False, 0, 0, False, True),
    (0, 4, False, 0x40, 0, False, True),
    (0, 4, False, 0, 0x50, False, True),
    (3, 4, False, 0, TOP - 32, False, False),
    (4, 4, False, 0, TOP - 32, False, True),
    (0, 1000, False, TOP - 256, 0, False, False),
])
def test_expand_malformed(first, count, zmask, stream_address, index_address, zmask_allowed, malformed):
    assert model.expand_malformed(first, count, zmask, stream_address, index_address,
                                  zmask_allowed) == malformed


def test_malformed_expand_delivers_zeros():
    blocks, stream, index = checked_stream()
    out, status = model.expand(stream, index, 0, 5, False, True, zmask_allowed=False)
    assert status == model.STATUS_MALFORMED
    assert out == [bytes(32)] * 5
    out, status = model.expand(stream, index, 0, 5, False, False, stream_address=0x20)
    assert status == model.STATUS_MALFORMED
    assert out == [bytes(32)] * 5


# VECTORS

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


def manifest():
    lines = read_hex(CASES_DIR / "cases.hex")
    names = [line[3:] for line in (CASES_DIR / "cases.hex").read_text().splitlines()[2:]
             if line.startswith("// ")]
    return {name: [int(word, 16) for word in line.split()] for name, line in zip(names, lines)}


def test_cases_match_generator():
    files = gen_cases.generate()
    for name, text in files.items():
        assert (CASES_DIR / name).read_text() == text, name


def test_cases_agree_with_model():
    for name, words in manifest().items():
        kind, fp8, zmask, blocks, length, first, count, status = words
        stream_beats = read_blocks(CASES_DIR / f"{name}_stream.hex")
        stream = b"".join(stream_beats)[:(length + 1) // 2]
        index = [int(line, 16) for line in read_hex(CASES_DIR / f"{name}_index.hex")]
        assert len(index) == blocks + 1 and index[-1] == length
        assert len(stream_beats) == (length + 63) // 64
        if kind == 0:
            raw = read_blocks(CASES_DIR / f"{name}_raw.hex")
            assert model.compress(raw, bool(fp8), bool(zmask)) == (stream, index, length)
        out, got_status = model.expand(stream, index, first, count, bool(fp8), bool(zmask))
        assert got_status == status, name
        assert read_blocks(CASES_DIR / f"{name}_out.hex") == out, name


def index_pairs(name):
    index = [int(line, 16) for line in read_hex(CASES_DIR / f"{name}_index.hex")]
    return [(index[n] % 64, index[n + 1] - index[n]) for n in range(len(index) - 1)]


def test_cases_cover_funnel_and_framing():
    pairs = index_pairs("funnel_base")
    assert (54, 74) in pairs and (63, 74) in pairs
    pairs = index_pairs("funnel_zmask")
    assert (48, 80) in pairs and (63, 80) in pairs
    pairs = index_pairs("zmask_full_blocks")
    assert (46, 82) in pairs and (63, 82) in pairs

    lengths = [length for _, length in index_pairs("width8_run")]
    assert lengths == [74] * len(lengths) and len(lengths) >= 32

    cases = manifest()
    assert cases["single_block"][3] == 1
    assert (cases["odd_beats"][4] + 63) // 64 % 2 == 1
    assert cases["odd_beats"][4] % 2 == 1
    assert cases["int8_random"][3] >= 200
    statuses = {name: words[7] for name, words in cases.items() if name.startswith("check_")}
    assert statuses.pop("check_before_first") == 0
    assert set(statuses.values()) == {model.STATUS_CHECK}


def test_cases_file_form():
    assert gen_cases.block_lines([bytes(range(32))]) == [bytes(range(31, -1, -1)).hex()]
    total = 0
    for path in sorted(CASES_DIR.glob("*.hex")):
        lines = path.read_text().splitlines()
        assert lines[0] == "// generated by model/gen_cases.py: python3 model/gen_cases.py"
        assert lines[1].startswith("// ")
        total += path.stat().st_size
    assert total < 1_000_000
