LANES = 8
BLOCK_BYTES = 32
BEAT_BYTES = 32
ADDRESS_TOP = 1 << 32

STATUS_MALFORMED = 1
STATUS_BUS = 2
STATUS_CHECK = 4

FLAG_WIDTH = 1
FLAG_LENGTH = 2


# CODES

def to_code(byte, fp8):
    if fp8 and byte & 0x80:
        return ~byte & 0xFF
    return byte ^ 0x80


def from_code(code, fp8):
    if fp8 and not code & 0x80:
        return ~code & 0xFF
    return code ^ 0x80


# LENGTHS

def length_bounds(zmask):
    if zmask:
        return 18, 82
    return 10, 74


def header_length(widths, masks, zmask):
    if zmask:
        field_bits = sum(width * bin(mask).count("1") for width, mask in zip(widths, masks))
        return 18 + (field_bits + 3) // 4
    return 10 + sum(widths)


# BLOCK PACKING

def pack_block(base, widths, deltas, zmask):
    bits = base
    for lane, width in enumerate(widths):
        bits |= width << (8 + 4 * lane)

    position = 40
    if zmask:
        for number, delta in enumerate(deltas):
            if delta:
                bits |= 1 << (40 + number)
        position = 72

    for lane, width in enumerate(widths):
        for delta in deltas[4 * lane:4 * lane + 4]:
            if zmask and not delta:
                continue
            if delta >> width:
                raise ValueError(f"delta {delta} does not fit width {width} of lane {lane}")
            bits |= delta << position
            position += width

    return bits, (position + 3) // 4


def compress_block(raw32, fp8, zmask):
    codes = [to_code(byte, fp8) for byte in raw32]
    base = min(codes)
    deltas = [code - base for code in codes]
    widths = [max(deltas[4 * lane:4 * lane + 4]).bit_length() for lane in range(LANES)]
    return pack_block(base, widths, deltas, zmask)


# Bytes past the end of the given stream read as zero.
def expand_block(stream, nibble_offset, fp8, zmask, index_length=None):
    first_byte = nibble_offset // 2
    window = int.from_bytes(stream[first_byte:first_byte + 42], "little")
    window >>= 4 * (nibble_offset % 2)

    base = window & 0xFF
    widths = [(window >> (8 + 4 * lane)) & 0xF for lane in range(LANES)]
    if zmask:
        masks = [(window >> (40 + 4 * lane)) & 0xF for lane in range(LANES)]
    else:
        masks = [0xF] * LANES
    length = header_length(widths, masks, zmask)

    flags = 0
    if max(widths) > 8:
        flags |= FLAG_WIDTH
    if index_length is not None and index_length != length:
        flags |= FLAG_LENGTH
    if flags:
        return bytes(BLOCK_BYTES), length, flags

    # Sums past 255 can only come from a hand-made block and wrap to 8 bits.
    position = 72 if zmask else 40
    raw = bytearray()
    for lane in range(LANES):
        width = widths[lane]
        for j in range(4):
            delta = 0
            if masks[lane] >> j & 1:
                delta = (window >> position) & ((1 << width) - 1)
                position += width
            raw.append(from_code((base + delta) & 0xFF, fp8))

    return bytes(raw), length, 0


# STREAM AND INDEX

def compress(blocks, fp8, zmask):
    stream = 0
    index = []
    length = 0
    for raw32 in blocks:
        bits, block_length = compress_block(raw32, fp8, zmask)
        index.append(length)
        stream |= bits << (4 * length)
        length += block_length
    index.append(length)
    return stream.to_bytes((length + 1) // 2, "little"), index, length


def block_beats(start, end):
    return range(start // 2 // BEAT_BYTES, (end - 1) // 2 // BEAT_BYTES + 1)


# Only the faults of the first block that a fault reaches are counted. With
# faults in more blocks the engine may add bit 1 for reads already issued.
def expand(stream, index, first, count, fp8, zmask, stream_address=0, index_address=0,
           zmask_allowed=True, bad_stream_beats=(), bad_index_beats=()):
    zero = bytes(BLOCK_BYTES)
    if expand_malformed(first, count, zmask, stream_address, index_address, zmask_allowed):
        return [zero] * count, STATUS_MALFORMED

    shortest, longest = length_bounds(zmask)
    blocks = []
    status = 0
    for number in range(first, first + count):
        if status:
            blocks.append(zero)
            continue

        start = index[number]
        end = index[number + 1]
        length = (end - start) % ADDRESS_TOP
        raw32 = zero
        if number // 8 in bad_index_beats or (number + 1) // 8 in bad_index_beats:
            status = STATUS_BUS
        elif not shortest <= length <= longest:
            status = STATUS_CHECK
        elif any(beat in bad_stream_beats for beat in block_beats(start, end)):
            status = STATUS_BUS
        else:
            raw32, _, flags = expand_block(stream, start, fp8, zmask, length)
            if flags:
                status = STATUS_CHECK
        blocks.append(raw32)

    return blocks, status


# COMMAND CHECKS

def compress_malformed(count, zmask, stream_address, index_address, zmask_allowed):
    largest_stream = (41 if zmask else 37) * count
    return bool(
        (zmask and not zmask_allowed)
        or count == 0
        or stream_address % 256
        or index_address % 32
        or index_address + 4 * (count + 1) > ADDRESS_TOP
        or stream_address + largest_stream > ADDRESS_TOP
    )


def expand_malformed(first, count, zmask, stream_address, index_address, zmask_allowed):
    return bool(
        (zmask and not zmask_allowed)
        or count == 0
        or stream_address % 256
        or index_address % 32
        or index_address + 4 * (first + count + 1) > ADDRESS_TOP
    )
