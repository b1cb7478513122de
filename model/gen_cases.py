# =============================================================================
# gen_cases.py    Testbench cases from the encoder and the model
# =============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import jhd_model as model
import jpeg_encode as encode

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


class CrossCheckError(AssertionError):
    pass


# -----------------------------------------------------------------------------
# Packets
# -----------------------------------------------------------------------------

def header_word(kind, ring, count, final=False, reserved=0):
    return reserved | kind | (ring << 4) | (int(final) << 5) | (count << 16)


def packet_beats(kind, ring, payload, final=False, count=None, last_keep=None,
                 extra_beat=False, beats_kept=None, header_keep=0xFFFF, reserved=0):
    """Header and payload beats. The keyword arguments make malformed packets."""
    count = len(payload) if count is None else count
    beats = [[header_word(kind, ring, count, final, reserved), header_keep, False]]
    for start in range(0, len(payload), 16):
        chunk = payload[start:start + 16]
        keep = (1 << len(chunk)) - 1
        # Lanes past the data carry 0xFF, which must never be read as data
        chunk = chunk + b"\xff" * (16 - len(chunk)) if kind == model.KIND_DATA else chunk
        tdata = int.from_bytes(chunk, "little")
        beats.append([tdata, keep, False])
    if last_keep is not None:
        beats[-1][1] = last_keep
    if extra_beat:
        beats.append([0x5A5A5A5A, 0xFFFF, False])
    if beats_kept is not None:
        beats = beats[:1 + beats_kept]
    beats[-1][2] = True
    return [tuple(beat) for beat in beats]


def table_payload(table_class, identifier, counts, symbols):
    return bytes([(table_class << 4) | identifier]) + bytes(counts) + bytes(symbols)


def layout_payload(layout, mcus, restart, blocks=None):
    components = list(layout.components) + [0] * (10 - len(layout.components))
    return bytes([len(layout.components) if blocks is None else blocks] + components
                 + [layout.selector(component) for component in range(4)]
                 + [mcus & 0xFF, mcus >> 8, restart & 0xFF, restart >> 8])


class Expect:
    """What the cross-check demands of one image."""

    def __init__(self, image=None, error_block=None, blocks=0, components=None, note=""):
        self.image = image
        self.error_block = error_block
        self.blocks = blocks
        self.components = components
        self.note = note


class RingStream:
    def __init__(self, ring):
        self.ring = ring
        self.beats = []
        self.expects = []
        self.data_beats = 0

    def add(self, kind, payload, **options):
        beats = packet_beats(kind, self.ring, payload, **options)
        self.beats += beats
        if kind == model.KIND_DATA:
            self.data_beats += len(beats) - 1

    def config(self, interval, **options):
        self.add(model.KIND_CONFIG, bytes([interval]), **options)

    def tables(self, tables, **options):
        for (table_class, identifier), (counts, symbols) in sorted(tables.items()):
            self.add(model.KIND_TABLE, table_payload(table_class, identifier, counts, symbols), **options)

    def layout(self, payload, **options):
        self.add(model.KIND_LAYOUT, payload, **options)

    def data(self, data, chunks=(1024,), empty_final=False, malformed=None, reserved=0):
        """DATA packets of the given sizes in turn, the rest in the final one.

        malformed maps a packet number to packet_beats options, or to a
        byte count for a packet that breaks the size rules.
        """
        malformed = malformed or {}
        offset = 0
        number = 0
        while True:
            size = chunks[number % len(chunks)]
            bad = malformed.get(number)
            options = dict(bad) if isinstance(bad, dict) else {}
            options.setdefault("reserved", reserved)
            left = len(data) - offset
            final = left <= size and not (empty_final and left == size)
            if isinstance(bad, int):
                size = bad
                final = False
            take = min(size, left)
            self.add(model.KIND_DATA, data[offset:offset + take], final=final, **options)
            offset += take
            number += 1
            if final:
                return
            if offset == len(data) and empty_final:
                self.add(model.KIND_DATA, b"", final=True, reserved=reserved)
                return

    def image(self, image, interval=None, send_tables=True, chunks=(1024,), empty_final=False,
              malformed=None, error_block=None, note="", reserved=0):
        if interval is not None:
            self.config(interval, reserved=reserved)
        if send_tables:
            self.tables(image.tables, reserved=reserved)
        self.layout(layout_payload(image.layout, image.mcus, image.restart), reserved=reserved)
        self.data(image.data, chunks, empty_final, malformed, reserved)
        error = image.error_block if error_block is None else error_block
        self.expects.append(Expect(image, error, image.blocks_total(), image.components, note))

    def error_image(self, layout, mcus, data=b"", blocks=None, note="", **layout_options):
        """An image of a bad LAYOUT, all error blocks of component 0."""
        payload = layout_payload(layout, mcus, 0, blocks)
        if "count" in layout_options:
            payload = payload[:layout_options.pop("count")]
        self.layout(payload, **layout_options)
        self.data(data)
        per_mcu = payload[0] if 1 <= payload[0] <= 10 else 1
        total = max(mcus, 1) * per_mcu
        self.expects.append(Expect(None, 0, total, [0] * total, note))


# -----------------------------------------------------------------------------
# Cross-check
# -----------------------------------------------------------------------------

def check_image(expect, result, where):
    def fail(message):
        raise CrossCheckError("%s (%s): %s" % (where, expect.note, message))

    if len(result.blocks) != expect.blocks:
        fail("%d blocks, expected %d" % (len(result.blocks), expect.blocks))
    if result.error_block != expect.error_block:
        fail("error at block %s (%s), expected %s" % (result.error_block, result.error_reason, expect.error_block))
    if result.components != expect.components:
        fail("components differ")
    exact = expect.blocks if expect.error_block is None else expect.error_block
    for number in range(exact):
        if result.blocks[number] != expect.image.expected[number]:
            fail("block %d differs from the encoder's coefficients" % number)
    if expect.error_block is None and result.symbols != expect.image.symbols:
        fail("symbols %s, encoder sent %s" % (result.symbols, expect.image.symbols))


def check_case(name, streams, images):
    for ring, stream in enumerate(streams):
        if len(images[ring]) != len(stream.expects):
            raise CrossCheckError("%s ring %d: %d images decoded, %d sent"
                                  % (name, ring, len(images[ring]), len(stream.expects)))
        for number, (expect, result) in enumerate(zip(stream.expects, images[ring])):
            check_image(expect, result, "%s ring %d image %d" % (name, ring, number))


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def ingress_line(beat):
    tdata, tkeep, tlast = beat
    return "%037x" % ((int(tlast) << 144) | (tkeep << 128) | tdata)


def egress_line(beat):
    tdata, tuser, tlast = beat
    return "%066x" % ((int(tlast) << 260) | (tuser << 256) | tdata)


def write_lines(path, lines, width):
    with open(path, "w") as handle:
        for line in lines or ["0" * width]:
            handle.write(line + "\n")


def write_case(name, streams, summary):
    images, egress = model.run_case([stream.beats for stream in streams])
    check_case(name, streams, images)

    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    for ring in range(2):
        write_lines(os.path.join(folder, "ring%d.hex" % ring), [ingress_line(b) for b in streams[ring].beats], 37)
        write_lines(os.path.join(folder, "out%d.hex" % ring), [egress_line(b) for b in egress[ring]], 66)

    symbols = [sum(image.total_symbols() for image in images[ring]) for ring in range(2)]
    blocks = sum(len(image.blocks) for ring in range(2) for image in images[ring])
    meta = [len(streams[0].beats), len(streams[1].beats), len(egress[0]), len(egress[1]),
            sum(symbols), len(images[0]) + len(images[1]),
            streams[0].data_beats + streams[1].data_beats]
    write_lines(os.path.join(folder, "meta.hex"), ["%08x" % value for value in meta], 8)

    # Skim at one symbol a cycle for both rings, half that for one, four egress cycles a block
    cycles = max(sum(symbols), 2 * max(symbols), 4 * blocks, meta[0] + meta[1])
    summary.append((name, meta, blocks, cycles))
    print("%-10s beats in %6d %6d  out %6d %6d  symbols %7d  images %3d  data beats %6d  cycles ~%d"
          % (name, meta[0], meta[1], meta[2], meta[3], meta[4], meta[5], meta[6], cycles))
    return images, egress


# -----------------------------------------------------------------------------
# Image helpers
# -----------------------------------------------------------------------------

def make_image(rng, layout, mcus, detail, restart=0, chroma=None, **options):
    blocks = encode.synthetic_blocks(rng, layout, mcus, detail, chroma)
    return encode.encode_image(layout, blocks, restart=restart, **options)


def shared_tables(images_blocks):
    """One set of tables for several images, from their joint statistics."""
    frequencies = {}
    for layout, blocks in images_blocks:
        for number, block in enumerate(blocks):
            component = layout.components[number % len(layout.components)]
            for token in encode.block_tokens(block):
                key = (token[0], layout.tables[component][token[0]])
                frequencies.setdefault(key, {}).setdefault(token[1], 0)
                frequencies[key][token[1]] += 1
    return {key: encode.table_from_frequencies(value) for key, value in frequencies.items()}


def find_image(rng, layout, detail, accept, mcu_range=(8, 24), tries=5000, **options):
    """First synthetic image whose encoding passes accept()."""
    for _ in range(tries):
        image = make_image(rng, layout, rng.randint(*mcu_range), detail, **options)
        if accept(image):
            return image
    raise RuntimeError("no image found for a data-end case")


def safe_cut(data, position):
    """Move a byte position off a stuffed pair."""
    while data[position - 1] == 0xFF:
        position += 1
    return position


def dc_token(block):
    size, bits = encode.magnitude_bits(block.diff)
    return (encode.DC, size, bits, size)


# -----------------------------------------------------------------------------
# Long-code tables
# -----------------------------------------------------------------------------

# Four components, each on its own pair of tables, so an MCU uses all four
# tables of its ring
CODES = encode.Layout("4 components on 4 tables", [0, 1, 2, 3],
                      {0: (0, 0), 1: (1, 1), 2: (0, 1), 3: (1, 0)})

AC_SYMBOLS = [0x00, 0xF0] + [(run << 4) | size for run in range(16) for size in range(1, 11)]


def spread_counts(rng, lengths, codes):
    """Code counts with a code at every given length and no all-ones code.

    A length takes at most a third of the free code space and one slot always
    stays free, so the space grows towards the long codes and the all-ones
    code is never given out.
    """
    counts = [0] * 16
    available = 2
    left = codes
    for length in range(1, 17):
        later = len([other for other in lengths if other > length])
        if length in lengths:
            most = min(available - 1, left - later)
            counts[length - 1] = rng.randint(1, max(1, min(most, available // 3 + 1)))
            left -= counts[length - 1]
        available = 2 * (available - counts[length - 1])
    assert model.code_space_fault(counts) is None and 0 not in [counts[l - 1] for l in lengths]
    return counts


def long_code_tables(rng, variant):
    """The four tables of one image, symbols in random order.

    Variant 0 has one code at each length, 1 to 12 bits for DC and 1 to 16
    bits for AC. Variant 1 has one DC code at each length from 5 to 16 bits
    and AC tables of up to 162 codes of 2 to 16 bits.
    """
    tables = {}
    for identifier in range(2):
        dc_symbols = list(range(12))
        rng.shuffle(dc_symbols)
        if variant == 0:
            dc_counts = [1] * 12 + [0] * 4
            ac_counts = [1] * 16
        else:
            dc_counts = [0] * 4 + [1] * 12
            ac_counts = spread_counts(rng, range(2, 17), rng.randint(120, 162))
        ac_symbols = [0x00, 0xF0] + rng.sample(AC_SYMBOLS[2:], sum(ac_counts) - 2)
        rng.shuffle(ac_symbols)
        tables[(encode.DC, identifier)] = (dc_counts, dc_symbols)
        tables[(encode.AC, identifier)] = (ac_counts, ac_symbols)
    return tables


def signed_value(rng, size):
    if size == 0:
        return 0
    magnitude = rng.randint(1 << (size - 1), (1 << size) - 1)
    return magnitude if rng.random() < 0.5 else -magnitude


def ac_block(rng, queue, symbols):
    """AC values that take symbols off the queue until the next one no longer fits.

    A ZRL is followed by a value of a run and size that its table holds.
    """
    values = [0] * 63
    position = 0
    plain = [symbol for symbol in symbols if symbol & 0xF]
    budget = rng.randint(3, 24)
    while queue and budget:
        symbol = queue[0]
        if symbol == 0x00:
            queue.pop(0)
            break
        zeros = 0
        if symbol == 0xF0:
            zeros = 16
            symbol = rng.choice(plain)
        run = symbol >> 4
        if position + zeros + run > 62:
            break
        queue.pop(0)
        position += zeros + run
        values[position] = signed_value(rng, symbol & 0xF)
        position += 1
        budget -= 1
        if position == 63:
            break
    return values


def long_code_image(rng, tables, uses=3):
    """Blocks of the CODES layout that use every code of the four tables."""
    queues = {}
    for key, (counts, symbols) in tables.items():
        order = []
        for _ in range(uses):
            batch = list(symbols)
            rng.shuffle(batch)
            order += batch
        queues[key] = order
    blocks = []
    while any(queues.values()):
        for component in CODES.components:
            dc_id, ac_id = CODES.tables[component]
            dc_queue = queues[(encode.DC, dc_id)]
            size = dc_queue.pop(0) if dc_queue else rng.choice(tables[(encode.DC, dc_id)][1])
            ac_queue = queues[(encode.AC, ac_id)]
            if not ac_queue:
                ac_queue = [rng.choice(tables[(encode.AC, ac_id)][1]) for _ in range(4)]
            values = ac_block(rng, ac_queue, tables[(encode.AC, ac_id)][1])
            blocks.append(encode.Block(signed_value(rng, size), values))
    image = encode.encode_image(CODES, blocks, tables=tables)

    # Every code of every table must be sent
    used = {key: set() for key in tables}
    for number, block in enumerate(blocks):
        dc_id, ac_id = CODES.tables[CODES.components[number % len(CODES.components)]]
        for token in encode.block_tokens(block):
            used[(token[0], dc_id if token[0] == encode.DC else ac_id)].add(token[1])
    for key, (counts, symbols) in tables.items():
        if used[key] != set(symbols):
            raise CrossCheckError("long codes: table %s has codes that no block uses" % (key,))
    return image


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def case_small(summary):
    rng = random.Random(101)
    streams = [RingStream(0), RingStream(1)]
    streams[0].image(make_image(rng, encode.YUV420, 2, "medium"), note="4:2:0, 2 MCUs")
    streams[1].image(make_image(rng, encode.GRAY, 5, "medium"), note="grayscale, 5 MCUs")
    write_case("small", streams, summary)


def case_layouts(summary):
    rng = random.Random(202)
    streams = [RingStream(0), RingStream(1)]
    ring0, ring1 = streams

    ring0.config(1, reserved=(0xABCD << 100) | 0xFFC0, header_keep=0x0000)
    ring0.image(make_image(rng, encode.YUV420, 20, "medium", chroma="low"), chunks=(256, 512),
                note="4:2:0, checkpoint 1")
    ring0.image(make_image(rng, encode.YUV444, 30, "medium", restart=3, fill={1: 1, 4: 3}),
                interval=2, chunks=(1024, 16), note="4:4:4, restart 3, checkpoint 2, fill bytes")
    ring0.image(make_image(rng, encode.GRAY, 90, "low", restart=5), interval=3, empty_final=True,
                chunks=(128,), note="grayscale, restart 5, checkpoint 3, markers wrap")
    ring0.image(make_image(rng, encode.FOUR, 8, "medium", restart=3), interval=4,
                note="10 blocks, 4 components, restart 3, checkpoint 4")
    ring0.image(make_image(rng, encode.YUV420, 15, "high", restart=7), chunks=(64,),
                note="4:2:0, restart 7, checkpoint 4 kept")

    ring1.image(make_image(rng, encode.GRAY, 60, "medium"), reserved=(0x1234 << 64) | (0x3F << 27) | 0xCC,
                note="grayscale, default checkpoint 2, reserved header bits set")
    ring1.image(make_image(rng, encode.YUV420, 24, "medium", restart=4, fill={2: 2}, tail=b"\xff\xff\xd5"),
                interval=3, note="4:2:0, restart 4, checkpoint 3, marker after the last MCU")
    ring1.image(make_image(rng, encode.YUV444, 25, "high", restart=2), interval=4,
                note="4:4:4, restart 2, checkpoint 4")
    ring1.add(model.KIND_CONFIG, b"\x03\x03")
    ring1.image(make_image(rng, encode.GRAY, 20, "medium", restart=1, padding_ones=False), interval=0,
                chunks=(32,), note="grayscale, restart 1, zero padding, malformed CONFIG, then CONFIG 0")
    ring1.image(make_image(rng, encode.YUV420, 18, "medium", restart=3), interval=2,
                note="4:2:0, restart 3, checkpoint 2")

    # Every code of all eight tables, with codes of 1 to 16 bits
    for variant in range(2):
        for stream in streams:
            stream.image(long_code_image(rng, long_code_tables(rng, variant)),
                         note="long codes, table variant %d" % variant)
    write_case("layouts", streams, summary)


def data_end_images(rng):
    """Images whose data end lies within 16 bits of the last symbol's end."""
    # A last coefficient of 1023 ends the bits with ten ones, so the last byte is 0xFF
    blocks = encode.synthetic_blocks(rng, encode.GRAY, 14, "medium")
    blocks[-1].ac[-1] = 1023
    stuffed_end = encode.encode_image(encode.GRAY, blocks)
    assert stuffed_end.data[-2:] == b"\xff\x00"

    def word_end(padding):
        return lambda image: len(image.data) % 16 == 0 and image.padding_bits == padding

    return [
        ("data end on a word boundary, no padding",
         find_image(rng, encode.GRAY, "medium", word_end(0)), {"empty_final": True, "chunks": (64,)}),
        ("data end on a word boundary, 7 padding bits",
         find_image(rng, encode.GRAY, "medium", word_end(7)), {"chunks": (128,)}),
        ("data end one byte before a word boundary, no padding",
         find_image(rng, encode.YUV444, "medium", lambda i: len(i.data) % 16 == 15 and i.padding_bits == 0,
                    mcu_range=(3, 8)), {"chunks": (32,)}),
        ("data end one byte after a word boundary",
         find_image(rng, encode.GRAY, "medium", lambda i: len(i.data) % 16 == 1 and i.padding_bits == 3), {}),
        ("one byte after the padding, data end on a word boundary",
         find_image(rng, encode.GRAY, "medium", word_end(2), tail=b"\x3c"), {"chunks": (16,)}),
        ("data ends with a stuffed 0xFF", stuffed_end, {}),
    ]


FAR_IMAGES = 20
FAR_SURPLUS = 16 * 1024 + 512


def carry_ring_position(stream, rng):
    """Images with 16.5 KB of surplus data each, to move the ring position
    past 256 KB (2^18 bytes).

    Only surplus that arrives while the skim still decodes the image is
    written into the ring, and at most a ring's worth ahead of it, so each
    image is long enough in symbols to keep the skim busy while a ring's
    worth of surplus comes in.
    """
    for number in range(FAR_IMAGES):
        image = make_image(rng, encode.GRAY, 80, "medium")
        image.data += bytes(rng.randrange(256) for _ in range(FAR_SURPLUS))
        stream.image(image, note="surplus %d of %d towards 256 KB" % (number + 1, FAR_IMAGES))


def case_errors(summary):
    rng = random.Random(303)
    streams = [RingStream(0), RingStream(1)]
    ring0, ring1 = streams
    ends = data_end_images(rng)

    # Ring 0
    ring0.image(make_image(rng, encode.YUV420, 12, "medium"), note="good")

    blocks = encode.synthetic_blocks(rng, encode.YUV444, 16, "medium")
    overrides = {20: [dc_token(blocks[20]), (encode.RAW, None, 0xFFFF, 16)]}
    ring0.image(encode.encode_image(encode.YUV444, blocks, overrides=overrides, errors=[20]),
                note="bad code in block 20")

    ring0.image(make_image(rng, encode.GRAY, 30, "medium"), note="good")

    blocks = encode.synthetic_blocks(rng, encode.GRAY, 30, "medium")
    overrides = {17: [dc_token(blocks[17])] + [(encode.AC, 0xF0, 0, 0)] * 3 + [(encode.AC, 0xF1, 1, 1)]}
    ring0.image(encode.encode_image(encode.GRAY, blocks, overrides=overrides, errors=[17]),
                note="AC run to coefficient 64 in block 17")

    blocks = encode.synthetic_blocks(rng, encode.YUV420, 8, "medium")
    overrides = {13: [(encode.DC, 12, 0x5A5, 12)]}
    ring0.image(encode.encode_image(encode.YUV420, blocks, overrides=overrides, errors=[13]),
                note="DC size 12 in block 13")

    ring0.image(make_image(rng, encode.YUV444, 10, "medium", restart=2), note="good, restart 2")

    image = make_image(rng, encode.GRAY, 40, "medium", restart=3, markers={1: b""})
    ring0.image(image, interval=2, error_block=6, note="RST1 missing before MCU 6")

    image = make_image(rng, encode.YUV420, 18, "medium", restart=3, markers={2: b"\xff\xd5"})
    ring0.image(image, interval=2, error_block=9 * 6,
                note="RST5 in place of RST2 inside subsegment MCUs 8-9")

    ring0.image(make_image(rng, encode.GRAY, 20, "medium"), interval=2, note="good")

    image = make_image(rng, encode.YUV420, 20, "medium")
    image.data += bytes(rng.randrange(256) for _ in range(20 * 1024))
    ring0.image(image, note="20 KB of surplus data after the last MCU")

    for note, image, options in ends[0::2]:
        ring0.image(image, note=note, **options)

    image = make_image(rng, encode.GRAY, 40, "medium")
    cut = safe_cut(image.data, len(image.data) // 2)
    error = encode.block_error_at_byte(image, cut)
    image.data = image.data[:cut] + b"\xff\xd3" + image.data[cut:]
    ring0.image(image, error_block=error, note="RST3 inside the data, no restart interval")

    image = make_image(rng, encode.YUV420, 30, "high")
    error = encode.block_error_at_byte(image, 1024)
    ring0.image(image, malformed={1: 1040}, error_block=error,
                note="DATA of 1040 bytes ends the data at byte 1024")

    ring0.image(make_image(rng, encode.YUV444, 12, "medium"), note="good")

    # Ring 1, from past 256 KB of ring position
    far_rng = random.Random(313)
    carry_ring_position(ring1, far_rng)
    ring1.image(long_code_image(far_rng, long_code_tables(far_rng, 1)), note="long codes past 256 KB")
    ring1.image(make_image(rng, encode.GRAY, 25, "medium"), note="good")

    blocks = encode.synthetic_blocks(rng, encode.YUV444, 12, "medium")
    overrides = {7: [dc_token(blocks[7]), (encode.AC, 0x0B, 0x3FF, 11)]}
    ring1.image(encode.encode_image(encode.YUV444, blocks, overrides=overrides, errors=[7]),
                note="AC size 11 in block 7")

    blocks = encode.synthetic_blocks(rng, encode.GRAY, 20, "medium")
    overrides = {}
    for number, symbol in ((3, 0x30), (9, 0x10), (14, 0xE0)):
        tokens = encode.block_tokens(blocks[number])
        if tokens[-1][1] == 0x00:
            overrides[number] = tokens[:-1] + [(encode.AC, symbol, 0, 0)]
    ring1.image(encode.encode_image(encode.GRAY, blocks, overrides=overrides),
                note="size-0 AC symbols 0x30, 0x10, 0xE0 end their blocks")

    blocks = encode.synthetic_blocks(rng, encode.GRAY, 20, "medium")
    overrides = {11: [dc_token(blocks[11])] + [(encode.AC, 0xF0, 0, 0)] * 4}
    ring1.image(encode.encode_image(encode.GRAY, blocks, overrides=overrides, errors=[11]),
                note="ZRL past coefficient 63 in block 11")

    image = make_image(rng, encode.YUV420, 10, "medium")
    cut = safe_cut(image.data, 2 * len(image.data) // 5)
    error = encode.block_error_at_byte(image, cut)
    image.data = image.data[:cut] + b"\xff\xc4" + image.data[cut:]
    ring1.image(image, error_block=error, note="DHT marker inside the data")

    image = make_image(rng, encode.YUV444, 20, "medium")
    cut = safe_cut(image.data, len(image.data) - 25)
    error = encode.block_error_at_byte(image, cut)
    image.data = image.data[:cut]
    ring1.image(image, error_block=error, note="data ends 25 bytes early")

    image = make_image(rng, encode.GRAY, 150, "medium")
    error = encode.block_error_at_byte(image, 512)
    ring1.image(image, chunks=(256,), malformed={2: 100}, error_block=error,
                note="non-final DATA of 100 bytes ends the data at byte 512")

    image = make_image(rng, encode.GRAY, 80, "medium")
    error = encode.block_error_at_byte(image, 256)
    ring1.image(image, chunks=(256,), malformed={1: {"beats_kept": 3}}, error_block=error,
                note="DATA with tlast early ends the data at byte 256")

    for note, image, options in ends[1::2]:
        ring1.image(image, note=note, **options)

    image = make_image(rng, encode.GRAY, 50, "medium", restart=4)
    image.data += bytes(rng.randrange(256) for _ in range(18 * 1024))
    ring1.image(image, chunks=(512,), note="18 KB of surplus data after the last MCU")

    ring1.image(make_image(rng, encode.YUV420, 6, "medium"), note="good")

    # AC sizes over 10 in blocks of several subsegments on each ring, so
    # that more than one lane meets one. These images draw from their own
    # generator, so the images before them stay as they were.
    size_rng = random.Random(323)
    for stream in streams:
        for mcus, number, size in ((12, 3, 12), (10, 6, 15), (14, 9, 11), (9, 4, 13)):
            blocks = encode.synthetic_blocks(size_rng, encode.GRAY, mcus, "medium")
            overrides = {number: [dc_token(blocks[number]), (encode.AC, 0x20 | size, (1 << size) - 1, size)]}
            stream.image(encode.encode_image(encode.GRAY, blocks, overrides=overrides, errors=[number]),
                         note="AC size %d in block %d" % (size, number))
    write_case("errors", streams, summary)


def bad_table_sequence(stream, rng):
    """Bad TABLE and LAYOUT packets, each with good images around it."""
    gray = encode.GRAY
    yuv = encode.YUV444
    shared = encode.Layout("4:4:4 on AC 0", [0, 1, 2], {0: (0, 0), 1: (1, 0), 2: (1, 0)})

    def good(layout, mcus, note="good"):
        stream.image(make_image(rng, layout, mcus, "medium"), note=note)

    def flagged(note, layout=gray, mcus=5, source=None):
        image = make_image(source or rng, layout, mcus, "medium")
        stream.layout(layout_payload(layout, mcus, 0))
        stream.data(image.data)
        stream.expects.append(Expect(None, 0, image.blocks_total(), image.components, note))

    def bad_table(table_class, identifier, counts, symbols=None, **options):
        symbols = list(range(sum(counts))) if symbols is None else symbols
        payload = table_payload(table_class, identifier, counts, [symbol & 0xFF for symbol in symbols])
        stream.add(model.KIND_TABLE, payload, **options)

    def reused(count, layout, mcus):
        """Images sharing one table set, for sending it once and reusing it."""
        blocks = [encode.synthetic_blocks(rng, layout, mcus, "medium") for _ in range(count)]
        tables = shared_tables([(layout, each) for each in blocks])
        return [encode.encode_image(layout, each, tables=tables) for each in blocks]

    # Bad tables of class and identifier 0 or 1
    good(gray, 10)
    bad_table(0, 0, [0, 0, 2, 11] + [0] * 12)
    flagged("DC table of 13 codes")
    good(gray, 8)
    bad_table(1, 0, [0] * 7 + [100, 63] + [0] * 7)
    flagged("AC table of 163 codes", yuv, 3)
    good(yuv, 6)
    bad_table(0, 1, [0, 5] + [0] * 14)
    flagged("DC table over-fills the code space", yuv, 2)
    bad_table(1, 1, [1, 1, 2] + [0] * 13)
    flagged("AC table with an all-ones code", yuv, 2)

    # Code space first over-filled at each length, one bad table an image.
    # A DC table reaches no further than length 10 within its 12 codes. These
    # images draw from their own generator, so the images around them stay
    # as they were.
    own = random.Random(4040 + stream.ring)
    for length in range(1, 17):
        counts = [1] * (length - 1) + [3] + [0] * (16 - length)
        for table_class in (0, 1):
            if table_class == 0 and length > 10:
                continue
            bad_table(table_class, length % 2, counts)
            flagged("%s table over-filled at length %d" % ("AC" if table_class else "DC", length),
                    mcus=1, source=own)
    bad_table(0, 0, [1] * 10 + [2] + [0] * 5)
    flagged("DC table with an all-ones code of 11 bits", mcus=1, source=own)
    bad_table(1, 1, [1] * 15 + [2])
    flagged("AC table with an all-ones code of 16 bits", mcus=1, source=own)

    # Tables that a bad packet must leave alone
    images = reused(4, shared, 6)
    stream.image(images[0], note="good, tables for reuse")
    bad_table(2, 0, [0, 1, 1] + [0] * 13)
    flagged("table class 2")
    stream.image(images[1], send_tables=False, note="good, tables kept past a bad class")
    bad_table(1, 3, [0, 1, 1] + [0] * 13)
    flagged("table identifier 3")
    stream.image(images[2], send_tables=False, note="good, tables kept past a bad identifier")
    bad_table(1, 1, [0] * 14 + [45, 255])
    flagged("AC 1 table of 300 codes", yuv, 2)
    stream.image(images[3], send_tables=False, note="good, DC 0, DC 1 and AC 0 kept past 300 codes")

    # Malformed TABLE packets
    counts = [0, 1, 2, 3] + [0] * 12
    bad_table(0, 0, counts, beats_kept=1)
    flagged("TABLE with tlast one beat early")
    bad_table(0, 0, counts, extra_beat=True)
    flagged("TABLE with tlast one beat late")
    bad_table(0, 0, counts, last_keep=0x00FF)
    flagged("TABLE with tkeep disagreeing with the count")
    bad_table(1, 0, [0, 2, 1] + [0] * 13, symbols=[0, 1, 0x11, 0x21, 0x31, 0x41])
    flagged("TABLE with 3 bytes more than its codes")

    # Bad LAYOUT packets
    images = reused(2, gray, 9)
    stream.image(images[0], note="good, tables for reuse")
    stream.error_image(gray, 7, note="LAYOUT count 18", count=18)
    stream.error_image(gray, 6, note="LAYOUT tkeep disagreeing with the count", last_keep=0x00FF)
    stream.error_image(gray, 5, note="LAYOUT with tlast one beat late", extra_beat=True)
    stream.error_image(gray, 4, blocks=0, note="LAYOUT of 0 blocks")
    stream.error_image(yuv, 3, blocks=11, note="LAYOUT of 11 blocks")
    stream.error_image(gray, 0, note="LAYOUT of 0 MCUs")
    stream.image(images[1], send_tables=False, note="good, tables kept past the bad LAYOUTs")


def case_bad_tables(summary):
    rng = random.Random(404)
    streams = [RingStream(0), RingStream(1)]
    large = [make_image(rng, encode.YUV420, 420, "medium", chroma="low") for _ in range(2)]
    bad_table_sequence(streams[0], rng)
    streams[0].image(large[0], note="large image while ring 1 takes bad packets")
    streams[1].image(large[1], note="large image while ring 0 takes bad packets")
    bad_table_sequence(streams[1], rng)
    write_case("bad_tables", streams, summary)


def case_dc_walk(summary):
    rng = random.Random(505)
    diffs = [1000, 500, 100, 1000, -300, 900, -2047, 2047, 1000, 500, 700, -1500]
    while len(diffs) < 96:
        diffs.append(rng.choice((-1, 1)) * rng.randint(400, 2047))
    blocks = []
    for diff in diffs:
        block = encode.synthetic_block(rng, "low")
        block.diff = diff
        blocks.append(block)
    image = encode.encode_image(encode.GRAY, blocks)

    streams = [RingStream(0), RingStream(1)]
    for ring, order in ((0, (2, 4)), (1, (4, 2))):
        for interval in order:
            streams[ring].image(image, interval=interval, note="DC walk, checkpoint %d" % interval)
    images, egress = write_case("dc_walk", streams, summary)
    if [image.interval for image in images[0] + images[1]] != [2, 4, 4, 2]:
        raise CrossCheckError("dc_walk: CONFIG intervals not taken")

    first = [beat[0] for beat in egress[0][:len(egress[0]) // 2]]
    for ring in range(2):
        for half in range(2):
            part = egress[ring][half * len(first):(half + 1) * len(first)]
            if [beat[0] for beat in part] != first:
                raise CrossCheckError("dc_walk: output depends on the checkpoint interval")
    if image.expected[1][0] != -548:
        raise CrossCheckError("dc_walk: block 1 DC is %d, expected -548" % image.expected[1][0])


def case_bits(summary):
    rng = random.Random(606)
    streams = [RingStream(0), RingStream(1)]
    low = make_image(rng, encode.GRAY, 7200, "low")
    high = make_image(rng, encode.YUV444, 110, "extreme")
    streams[0].image(low, note="low detail, %.1f bits a symbol" % (8.0 * len(low.data) / low.total_symbols()))
    streams[1].image(high, note="high detail, %.1f bits a symbol" % (8.0 * len(high.data) / high.total_symbols()))
    for image in (low, high):
        if len(image.data) <= 16 * 1024:
            raise CrossCheckError("bits: image of %d bytes is not larger than a ring" % len(image.data))
    write_case("bits", streams, summary)


def case_stall(summary):
    rng = random.Random(707)
    streams = [RingStream(0), RingStream(1)]

    # At the reset interval a 4:2:0 subsegment is 12 blocks, exactly what a
    # lane holds, so the first three fill the lanes during the start stall.
    lead_blocks = encode.synthetic_blocks(random.Random(717), encode.YUV420, 12, "high")
    lead = encode.encode_image(encode.YUV420, lead_blocks)
    streams[0].image(lead, note="4:2:0, reset checkpoint interval")

    for ring, mcus, restart in ((0, 700, 0), (1, 650, 4)):
        blocks = [encode.synthetic_block(rng, rng.choice(("flat", "dc"))) for _ in range(mcus)]
        streams[ring].image(encode.encode_image(encode.GRAY, blocks, restart=restart), interval=1,
                            note="%d tiny MCUs, checkpoint 1, restart %d" % (mcus, restart))
    images, _ = write_case("stall", streams, summary)
    if images[0][0].interval * len(lead.layout.components) != 12 or lead.blocks_total() < 36:
        raise CrossCheckError("stall: first image does not fill three lanes at the reset interval")
    held_symbols = sum(len(encode.block_tokens(block)) for block in lead_blocks[:36])
    print("  first 36 of %d blocks: %d symbols" % (lead.blocks_total(), held_symbols))


FULL_SMALL_MCUS = 400
FULL_LARGE_MCUS = 280


def case_index_full(summary):
    rng = random.Random(909)
    streams = [RingStream(0), RingStream(1)]

    # At checkpoint interval 1 the small MCUs give each ring more checkpoints
    # than its index and the lanes hold, within the stall run's egress hold.
    # The large MCUs after them carry each image past its ring's 16 KB.
    for ring in range(2):
        blocks = [encode.synthetic_block(rng, rng.choice(("flat", "dc"))) for _ in range(FULL_SMALL_MCUS)]
        blocks += encode.synthetic_blocks(rng, encode.GRAY, FULL_LARGE_MCUS, "extreme")
        image = encode.encode_image(encode.GRAY, blocks)
        streams[ring].image(image, interval=1, note="%d small then %d large grayscale MCUs, checkpoint 1"
                            % (FULL_SMALL_MCUS, FULL_LARGE_MCUS))
        small_symbols = sum(len(encode.block_tokens(block)) for block in blocks[:FULL_SMALL_MCUS])
        if small_symbols != 2 * FULL_SMALL_MCUS:
            raise CrossCheckError("index_full: small MCUs of ring %d are not two symbols each" % ring)
        if len(image.data) <= 16 * 1024:
            raise CrossCheckError("index_full: image of %d bytes is not larger than a ring" % len(image.data))
        print("  ring %d: %6d bytes %6d symbols" % (ring, len(image.data), image.total_symbols()))
    images, _ = write_case("index_full", streams, summary)
    if [image.interval for image in images[0] + images[1]] != [1, 1]:
        raise CrossCheckError("index_full: CONFIG interval not taken")


def case_workload(summary):
    rng = random.Random(808)
    gray = make_image(rng, encode.GRAY, 7400, "low")
    yuv444 = make_image(rng, encode.YUV444, 1500, "medium", chroma="low")
    yuv420_high = make_image(rng, encode.YUV420, 300, "high", chroma="medium")
    yuv420 = make_image(rng, encode.YUV420, 823, "medium", restart=8, chroma="low")

    streams = [RingStream(0), RingStream(1)]
    streams[0].image(gray, note="low-detail grayscale")
    streams[0].image(yuv444, note="4:4:4")
    streams[1].image(yuv420_high, note="4:2:0, high detail")
    streams[1].image(yuv420, note="4:2:0, restart 8")
    for image in (gray, yuv444, yuv420_high, yuv420):
        if len(image.data) <= 16 * 1024:
            raise CrossCheckError("workload: image of %d bytes is not larger than a ring" % len(image.data))
        print("  %-14s %6d bytes %7d symbols %5.2f symbols a block"
              % (image.layout.name, len(image.data), image.total_symbols(),
                 image.total_symbols() / image.blocks_total()))
    write_case("workload", streams, summary)


# Every AC symbol of run 0 is rare in these tables, so a block that codes
# all 63 AC coefficients takes about 180 bytes.
def wide_tables(layout, blocks):
    tables = shared_tables([(layout, blocks)])
    frequencies = {symbol: 1 if symbol >> 4 == 0 and symbol & 0xF else 8 for symbol in AC_SYMBOLS}
    for key in tables:
        if key[0] == encode.AC:
            tables[key] = encode.table_from_frequencies(frequencies)
    return tables


def full_blocks(rng, layout, mcus, sizes):
    """Blocks that code all 63 AC coefficients."""
    blocks = []
    for _ in range(mcus * len(layout.components)):
        diff = max(-2047, min(2047, int(round(rng.gauss(0.0, 100.0)))))
        blocks.append(encode.Block(diff, [signed_value(rng, rng.randint(*sizes)) for _ in range(63)]))
    return blocks


def subsegment_bytes(image, interval):
    """Bytes of each subsegment, from the byte holding its first bit."""
    per_subsegment = interval * len(image.layout.components)
    starts = [0] + [image.block_last_byte[number - 1]
                    for number in range(per_subsegment, image.blocks_total(), per_subsegment)]
    ends = starts[1:] + [len(image.data)]
    return [end - start for start, end in zip(starts, ends)]


def long_image(stream, rng, layout, mcus, interval):
    """An image whose every whole subsegment is larger than a ring."""
    blocks = full_blocks(rng, layout, mcus, (7, 10))
    image = encode.encode_image(layout, blocks, tables=wide_tables(layout, blocks))
    sizes = subsegment_bytes(image, interval)
    whole = sizes[:max(1, mcus // interval)]
    if min(whole) <= 16 * 1024 + 256:
        raise CrossCheckError("a subsegment of %d bytes is not larger than a ring" % min(whole))
    stream.image(image, interval=interval,
                 note="%s, %d MCUs, checkpoint %d, every AC coefficient coded" % (layout.name, mcus, interval))
    print("  ring %d: %6d bytes, subsegments of %s bytes" % (stream.ring, len(image.data), sizes))


def case_long_subsegment(summary):
    rng = random.Random(1313)
    streams = [RingStream(0), RingStream(1)]
    long_image(streams[0], rng, encode.GRAY, 200, 255)
    long_image(streams[1], rng, encode.FOUR, 20, 255)
    write_case("long_subsegment", streams, summary)


def case_long_intervals(summary):
    rng = random.Random(1717)
    streams = [RingStream(0), RingStream(1)]
    long_image(streams[0], rng, encode.FOUR, 30, 10)
    long_image(streams[1], rng, encode.FOUR, 24, 12)
    write_case("long_intervals", streams, summary)


ROOM_LEAD_MCUS = 13
ROOM_WAITING_MCUS = 100


def case_room_layout(summary):
    rng = random.Random(1414)
    streams = [RingStream(0), RingStream(1)]
    for stream in streams:
        # The second image reuses the first one's tables, so its LAYOUT
        # comes straight after the first image's final DATA.
        lead_blocks = encode.synthetic_blocks(rng, encode.YUV420, ROOM_LEAD_MCUS, "medium")
        waiting_blocks = encode.synthetic_blocks(rng, encode.GRAY, ROOM_WAITING_MCUS, "low")
        tables = shared_tables([(encode.YUV420, lead_blocks), (encode.GRAY, waiting_blocks)])
        lead = encode.encode_image(encode.YUV420, lead_blocks, tables=tables)
        waiting = encode.encode_image(encode.GRAY, waiting_blocks, tables=tables)
        if len(waiting.data) > model.DATA_MAX_BYTES:
            raise CrossCheckError("room_layout: image of %d bytes needs more than one DATA" % len(waiting.data))
        stream.image(lead, note="4:2:0, held open by the egress")
        stream.image(waiting, send_tables=False, note="grayscale, LAYOUT taken while the first image is open")
        stream.image(make_image(rng, encode.YUV444, 4, "medium"), note="4:4:4, own tables")
        print("  ring %d: DATA of %d and %d bytes" % (stream.ring, len(lead.data), len(waiting.data)))
    write_case("room_layout", streams, summary)


# A two-block MCU of two components on their own tables
TWO = encode.Layout("2 blocks", [0, 1], {0: (0, 0), 1: (1, 1)})

START_SLOTS = 48


def start_error_plan(rng):
    """Images with an error on the first block of a subsegment, and short
    images at checkpoint interval 1 between them."""
    plan = []
    for _ in range(START_SLOTS):
        if rng.random() < 0.35:
            mcus = rng.randint(6, 20)
            plan.append(("busy", encode.GRAY, 1, None, encode.synthetic_blocks(rng, encode.GRAY, mcus, "low")))
            continue
        layout = rng.choice((encode.GRAY, TWO, encode.YUV444))
        interval = rng.randint(1, 3)
        subsegment = rng.randint(0, 3)
        kind = rng.choice(("code", "marker", "restart") if subsegment else ("code", "marker"))
        mcus = interval * (subsegment + rng.randint(1, 2))
        plan.append((kind, layout, interval, subsegment, encode.synthetic_blocks(rng, layout, mcus, "medium")))
    return plan


def start_error_image(rng, plan_entry, tables):
    """Encoded image and the block of its error, or None where the marker
    cannot be placed."""
    kind, layout, interval, subsegment, blocks = plan_entry
    target = None if subsegment is None else subsegment * interval * len(layout.components)
    if kind == "busy":
        return encode.encode_image(layout, blocks, tables=tables), None
    if kind == "code":
        overrides = {target: [(encode.RAW, None, 0xFFFF, 16)]}
        return encode.encode_image(layout, blocks, overrides=overrides, tables=tables), target
    if kind == "restart":
        # Restart interval equal to the checkpoint interval, wrong marker
        # before the subsegment
        number = (subsegment - 1) % 8
        markers = {subsegment - 1: bytes([0xFF, 0xD0 + (number + rng.randint(1, 7)) % 8])}
        return encode.encode_image(layout, blocks, restart=interval, markers=markers, tables=tables), target

    # End of image marker where the block's next byte is expected
    image = encode.encode_image(layout, blocks, tables=tables)
    cut = 0 if target == 0 else safe_cut(image.data, image.block_last_byte[target - 1] + 1)
    if encode.block_error_at_byte(image, cut) != target:
        return None, None
    image.data = image.data[:cut] + b"\xff\xd9" + image.data[cut:]
    return image, target


def case_error_starts(summary):
    rng = random.Random(1515)
    streams = [RingStream(0), RingStream(1)]

    # Ring 1 two one-block MCUs in 46 bytes, ring 0 one block whose data
    # starts with an end of image marker, both at checkpoint interval 2.
    # Ring 0 also loads tables 1, so its DATA comes after ring 1's.
    pair = find_image(rng, encode.GRAY, "high", lambda image: len(image.data) == 46, mcu_range=(2, 2))
    single = find_image(rng, encode.GRAY, "medium", lambda image: len(image.data) == 7, mcu_range=(1, 1))
    single.data = b"\xff\xd9" + single.data
    other = make_image(rng, encode.YUV444, 2, "medium")
    single.tables = dict(single.tables)
    single.tables.update({key: value for key, value in other.tables.items() if key[1] == 1})
    streams[1].image(pair, interval=2, note="two one-block MCUs, 46 bytes")
    streams[0].image(single, interval=2, error_block=0, note="end of image marker at the start of the data")

    for stream in streams:
        plan = start_error_plan(rng)
        tables = shared_tables([(entry[1], entry[4]) for entry in plan])
        stream.tables(tables)
        interval = 2
        for entry in plan:
            image, target = start_error_image(rng, entry, tables)
            if image is None:
                continue
            kind, layout, image_interval = entry[0], entry[1], entry[2]
            stream.image(image, interval=None if image_interval == interval else image_interval,
                         send_tables=False, error_block=target,
                         note="%s, checkpoint %d, %s error in block %s" % (layout.name, image_interval, kind, target))
            interval = image_interval
    write_case("error_starts", streams, summary)


# Component bytes 1 to 3 at every place of the MCU
PLACES = encode.Layout("components 1, 2, 3 in turn", [1, 2, 3, 1, 2, 3, 1, 2, 3, 1],
                       {1: (0, 0), 2: (1, 1), 3: (1, 1)})


def case_bad_layout(summary):
    rng = random.Random(1616)
    streams = [RingStream(0), RingStream(1)]
    for stream in streams:
        stream.tables(make_image(rng, encode.YUV444, 4, "medium").tables)

        def data():
            return bytes(rng.randrange(256) for _ in range(40))

        stream.error_image(PLACES, 0, data(), blocks=3, note="LAYOUT of 0 MCUs, 3 blocks an MCU")
        stream.error_image(PLACES, 5, data(), blocks=0, note="LAYOUT of 0 blocks")
        stream.error_image(PLACES, 4, data(), blocks=11, note="LAYOUT of 11 blocks")
        stream.error_image(PLACES, 4, data(), blocks=3, last_keep=0x00FF,
                           note="LAYOUT tkeep disagreeing with the count")
    write_case("bad_layout", streams, summary)


FILL_BYTES = 16000
FILL_LANE_BYTES = 20000
FILL_LONG_BYTES = 40000
FILL_SHORT_MCUS = 60
FILL_NEAR_STARTS = 8
FILL_CLUSTER_LEADS = ((63, 67, 71), (75, 79, 83))
FILL_CLUSTER_STARTS = 16


def coded_bytes(data):
    """Index of every coded byte of data without markers, stuffed zeros left out."""
    indexes = []
    position = 0
    while position < len(data):
        indexes.append(position)
        position += 2 if data[position] == 0xFF else 1
    return indexes


def block_bit_starts(image, blocks):
    """First coded bit of each block, and the bit past the last block.

    Only for images without restart markers. Each block's last bit is
    checked against the byte that the encoder recorded for it.
    """
    codes = {key: encode.canonical_codes(*value) for key, value in image.tables.items()}
    per_mcu = len(image.layout.components)
    starts = [0]
    for number, block in enumerate(blocks):
        component = image.layout.components[number % per_mcu]
        bits = 0
        for token in encode.block_tokens(block):
            table = image.layout.tables[component][token[0]]
            bits += codes[(token[0], table)][token[1]][1] + token[3]
        starts.append(starts[-1] + bits)

    coded = coded_bytes(image.data)
    for number in range(len(blocks)):
        if coded[(starts[number + 1] - 1) // 8] != image.block_last_byte[number]:
            raise CrossCheckError("fill_runs: block %d ends in another byte than the encoder's" % number)
    return starts


def stuffed_byte_in(image, starts, block):
    """Coded index of the first data byte 0xFF whose eight bits all belong
    to the block, or None."""
    coded = coded_bytes(image.data)
    for number, position in enumerate(coded):
        if (image.data[position] == 0xFF and starts[block] <= 8 * number
                and 8 * number + 8 <= starts[block + 1]):
            if image.data[position + 1] != 0x00:
                raise CrossCheckError("fill_runs: data byte 0xFF without its stuffed 0x00")
            return number
    return None


def fill_marker_image(rng, count, mcus=4):
    """One-block MCUs at restart interval 2, fill bytes before RST0."""
    image = make_image(rng, encode.GRAY, mcus, "medium", restart=2, fill={0: count})
    run = image.data.find(b"\xff" * count + b"\xff\xd0")
    if run < 0 or image.data.count(b"\xff\xd0") != 1:
        raise CrossCheckError("fill_runs: no run of %d fill bytes before RST0" % count)
    return image


def fill_data_image(rng, count, tries=100):
    """Six grayscale MCUs, fill bytes before a data byte 0xFF of block 1.

    Two coefficients of 1023 in block 1 each code ten one bits.
    """
    for _ in range(tries):
        blocks = encode.synthetic_blocks(rng, encode.GRAY, 6, "medium")
        blocks[1].ac[0] = 1023
        blocks[1].ac[1] = 1023
        image = encode.encode_image(encode.GRAY, blocks)
        number = stuffed_byte_in(image, block_bit_starts(image, blocks), 1)
        if number is not None:
            break
    else:
        raise CrossCheckError("fill_runs: no data byte 0xFF inside block 1")

    position = coded_bytes(image.data)[number]
    image.data = image.data[:position] + b"\xff" * count + image.data[position:]
    return image


def fill_lane_image(rng, count, tries=100):
    """Short MCUs at checkpoint interval 1, then fill bytes before a data
    byte 0xFF of a later MCU.

    A DC size of 0 or 1 and an EOB, each on a code of one or two bits,
    make MCUs of 2 to 4 bits, so that at least eight checkpoints start in
    the last 4 bytes before the run. The MCU of the 0xFF codes two
    coefficients of 1023 and is followed by more short MCUs.
    """
    def short_blocks(mcus):
        return [encode.Block(rng.choice((0, 0, 0, 1, -1)), [0] * 63) for _ in range(mcus)]

    target = FILL_SHORT_MCUS
    for _ in range(tries):
        blocks = short_blocks(target) + [encode.Block(0, [1023, 1023] + [0] * 61)] + short_blocks(target // 2)
        image = encode.encode_image(encode.GRAY, blocks)
        starts = block_bit_starts(image, blocks)
        number = stuffed_byte_in(image, starts, target)
        if number is None:
            continue
        position = coded_bytes(image.data)[number]
        near = [mcu for mcu in range(len(blocks)) if number - 4 <= starts[mcu] // 8 < number]
        if len(near) >= FILL_NEAR_STARTS and b"\xff" not in image.data[:position]:
            break
    else:
        raise CrossCheckError("fill_runs: no short MCUs before a data byte 0xFF")

    sizes = [starts[mcu + 1] - starts[mcu] for mcu in range(len(blocks)) if mcu != target]
    if max(sizes) > 6:
        raise CrossCheckError("fill_runs: a short MCU takes %d bits" % max(sizes))
    image.data = image.data[:position] + b"\xff" * count + image.data[position:]
    print("  MCUs %d to %d start in the 4 bytes before the run" % (near[0], near[-1]))
    return image


def fill_cluster_image(count, lead, after=8):
    """Two-bit MCUs at checkpoint interval 1, then fill bytes before a data
    byte 0xFF that starts two bits into the next MCU.

    A DC of 0 and an EOB each take a one-bit code. The MCU of the 0xFF has
    a DC difference of 1023, a two-bit code and ten one bits, so a lead of
    3 modulo 4 MCUs puts the first eight ones on a byte boundary and 13
    checkpoints start in the 27 bits before the run. Leads 4 MCUs apart
    shift the cluster by one place in a round robin of three lanes.
    """
    blocks = [encode.Block(0, [0] * 63) for _ in range(lead)]
    blocks += [encode.Block(1023, [0] * 63)]
    blocks += [encode.Block(0, [0] * 63) for _ in range(after)]
    image = encode.encode_image(encode.GRAY, blocks)
    starts = block_bit_starts(image, blocks)
    number = stuffed_byte_in(image, starts, lead)
    if number is None or 8 * number - starts[lead] != 2:
        raise CrossCheckError("fill_runs: no data byte 0xFF two bits into MCU %d" % lead)

    near = [mcu for mcu in range(len(blocks)) if number - 4 <= starts[mcu] // 8 < number]
    if len(near) < FILL_CLUSTER_STARTS:
        raise CrossCheckError("fill_runs: %d checkpoints in the 4 bytes before the run" % len(near))
    position = coded_bytes(image.data)[number]
    image.data = image.data[:position] + b"\xff" * count + image.data[position:]
    print("  MCUs %d to %d start in the 4 bytes before the run" % (near[0], near[-1]))
    return image


def case_fill_runs(summary):
    rng = random.Random(1818)
    streams = [RingStream(0), RingStream(1)]
    ring0, ring1 = streams

    def send(stream, image, interval, note):
        stream.image(image, interval=interval, note=note)
        print("  ring %d: %6d bytes, %s" % (stream.ring, len(image.data), note))

    # Runs before RST0
    for interval in (1, 2, 3, 255):
        send(ring0, fill_marker_image(rng, FILL_BYTES), interval,
             "%d fill bytes before RST0, checkpoint %d" % (FILL_BYTES, interval))
    send(ring1, fill_marker_image(rng, FILL_BYTES), 1,
         "%d fill bytes before RST0, checkpoint 1" % FILL_BYTES)
    send(ring1, fill_marker_image(rng, FILL_LONG_BYTES, mcus=6), 3,
         "%d fill bytes before RST0, checkpoint 3" % FILL_LONG_BYTES)
    send(ring1, fill_marker_image(rng, FILL_BYTES), 255,
         "%d fill bytes before RST0, checkpoint 255" % FILL_BYTES)

    # Runs before a data byte 0xFF
    send(ring0, fill_data_image(rng, FILL_BYTES), 255,
         "%d fill bytes before a data byte 0xFF in block 1, checkpoint 255" % FILL_BYTES)
    send(ring0, fill_lane_image(rng, FILL_LANE_BYTES), 1,
         "%d fill bytes before a data byte 0xFF after short MCUs, checkpoint 1" % FILL_LANE_BYTES)

    # Checkpoint clusters in front of a run, on both rings
    for stream, leads in zip(streams, FILL_CLUSTER_LEADS):
        for lead in leads:
            send(stream, fill_cluster_image(FILL_LANE_BYTES, lead), 1,
                 "%d fill bytes after %d two-bit MCUs, checkpoint 1" % (FILL_LANE_BYTES, lead))
    write_case("fill_runs", streams, summary)


# -----------------------------------------------------------------------------
# README
# -----------------------------------------------------------------------------

README_HEAD = """\
.. =============================================================================
.. README.rst    Generated testbench cases
.. =============================================================================

==========================
Testbench cases
==========================

This folder is generated by model/gen_cases.py, with the command
``python3 model/gen_cases.py`` from the top of the repository. The
generator encodes synthetic images with its own baseline JPEG Huffman
encoder, decodes the packet streams with the reference model and fails
unless the model's blocks equal the encoder's coefficients for every
image without an error, and unless the model finds each injected error in
the block where it was placed. The seeds are fixed, so a run reproduces
every file.

1. File format
==============

Each case folder holds the files below. Every line is one beat or one
number in hexadecimal. A ring without traffic has one line of zeros and a
count of 0.

.. table:: Case files

   ==============  ============================================================
   File            Contents
   ==============  ============================================================
   ``ring0.hex``   ring 0 ingress beats in send order, 37 digits:
                   bit 144 ``tlast``, 143:128 ``tkeep``, 127:0 ``tdata``
   ``ring1.hex``   ring 1 ingress beats, as ``ring0.hex``
   ``out0.hex``    ring 0 egress beats in order, 66 digits: bit 260
                   ``tlast``, 259:256 ``tuser``, 255:0 ``tdata``
   ``out1.hex``    ring 1 egress beats, as ``out0.hex``
   ``meta.hex``    32-bit counts: ring 0 beats, ring 1 beats, out 0 beats,
                   out 1 beats, Huffman symbols, images, DATA payload beats
   ==============  ============================================================

Packets end at ``tlast`` and never mix rings. The testbench interleaves
the two rings packet by packet under ``s_axis_room``. Payload lanes past
the count of a DATA packet carry 0xFF with ``tkeep`` low. Symbols are
counted up to the first error of an image.

2. Cases
========

The table below gives what each case covers and the review findings that
it serves.

.. table:: Coverage

   ===================  ============================================================  ========
   Case                 Contents                                                      Findings
   ===================  ============================================================  ========
   ``small``            one short image a ring (4:2:0 of 2 MCUs, grayscale of 5),     R2, R8
                        for the reset runs and quick checks
   ``layouts``          4:2:0, 4:4:4, grayscale and a 10-block MCU of four            none
                        components on both rings, checkpoint intervals 1 to 4 by
                        CONFIG (also CONFIG 0 and a malformed CONFIG), restart
                        intervals 1, 2, 3 (checkpoint 2), 4 and 5 (checkpoint 3)
                        and 7, marker numbers past 7, fill bytes before markers,
                        zero padding bits, a marker after the last MCU, DATA sizes
                        of 16 to 1024 bytes, an empty final DATA, reserved header
                        bits set; last, two images a ring that send every code of
                        all four tables of the ring (DC codes of 1 to 12 and of 5
                        to 16 bits, AC tables of one code at each length 1 to 16
                        and of 120 to 158 codes of 2 to 16 bits)
   ``errors``           one image per decode error with good images around them:      R4
                        bad code, AC run and ZRL past 63, DC size 12, AC sizes 11
                        to 15 (in blocks of several subsegments on each ring),
                        missing RST, RST5 for RST2 inside a subsegment (restart 3,
                        checkpoint 2), RST3 and DHT markers in the data, data 25
                        bytes short, malformed DATA (100-byte non-final, 1040
                        bytes, tlast early), 20 KB and 18 KB of surplus data after
                        the last MCU, and three images a ring whose data end lies
                        within 16 bits of the last symbol (legal); also AC
                        symbols of size 0 other than EOB and ZRL (legal, each
                        ends its block); ring 1 first takes 20 images with 16.5
                        KB of surplus each, which carry its position past 256 KB,
                        so that all its later images, one with codes of up to 16
                        bits, decode there
   ``bad_tables``       DC of 13 codes, AC of 163 and of 300, over-filled code        R5
                        space, all-ones code, code space first over-filled at
                        each length (1 to 16 for AC, 1 to 10 for DC, which holds
                        no more codes), all-ones codes of 11 (DC) and 16 (AC)
                        bits, class 2, identifier 3, TABLE with
                        tlast early or late, tkeep or count wrong, LAYOUT with
                        count, tkeep or tlast wrong, 0 or 11 blocks, 0 MCUs; each
                        ring takes them while the other decodes a large 4:2:0
                        image, and good images reuse tables that a bad packet must
                        not touch
   ``dc_walk``          grayscale DC differences of +1000 then +500 and other wraps   R7
                        of 11 bits at checkpoint boundaries, sent at checkpoint
                        intervals 2 and 4 on each ring, with equal outputs
   ``bits``             a low-detail grayscale and a high-detail 4:4:4 image, each    R1
                        larger than a ring
   ``stall``            first a 4:2:0 image of 12 high-detail MCUs on ring 0, at      R3, R12
                        the reset checkpoint interval, so subsegments of 12 blocks,
                        which the stall run sends alone; then 700 and 650 grayscale
                        MCUs of a DC and an EOB symbol at checkpoint interval 1,
                        restart 4 on ring 1, so that the index fills when the egress
                        is held
   ``index_full``       400 grayscale MCUs of a DC and an EOB symbol, then 280        R12
                        high-detail ones, on each ring at checkpoint interval 1,
                        each image larger than a ring; the stall run sends both
                        rings at once after its own case, so that both indexes and
                        both rings fill while the egress is held
   ``workload``         four images larger than a ring, split evenly between the      R1, R3,
                        rings by symbol count: low-detail grayscale and 4:4:4 on      R9
                        ring 0, two 4:2:0 (one with restart 8) on ring 1, at least
                        five symbols a block on average
   ``long_subsegment``  one image a ring whose only subsegment is about 35 KB,        none
                        twice a ring: 200 grayscale MCUs on ring 0 and 20 MCUs of
                        10 blocks on ring 1 at checkpoint interval 255, every
                        block coding all 63 AC coefficients
   ``long_intervals``   MCUs of 10 blocks of the same kind at checkpoint intervals    none
                        10 (ring 0, three subsegments of 17.8 KB) and 12 (ring 1,
                        two of 21.4 KB), so every whole subsegment is larger than
                        a ring
   ``room_layout``      on each ring a 4:2:0 image of 13 MCUs, then a grayscale       none
                        image of 100 low-detail MCUs in one final DATA packet,
                        which reuses the tables so that its LAYOUT follows the
                        first image's final DATA, then a 4:4:4 image with its own
                        tables
   ``error_starts``     first, ring 1 two one-block MCUs in one DATA of 46 bytes      none
                        and ring 0 one block whose data starts with an EOI marker
                        (0xFF 0xD9) in one DATA of 9 bytes, both at checkpoint
                        interval 2; then 48 images a ring on shared tables, about
                        a third short grayscale images at interval 1 and the rest
                        with one error on the first block of subsegment 0 to 3
                        (MCUs of 1 to 3 blocks, intervals 1 to 3): a code that
                        matches no entry, an EOI marker where data is expected,
                        or a wrong restart marker with the restart interval equal
                        to the checkpoint interval
   ``bad_layout``       on each ring four bad LAYOUTs whose component bytes are 1,    none
                        2, 3, 1, 2, 3, 1, 2, 3, 1: 0 MCUs (3 blocks an MCU), 0
                        blocks, 11 blocks, and ``tkeep`` of the last beat
                        disagreeing with the count, each with 40 bytes of DATA in
                        one final packet, so every block is an error block of
                        component 0
   ``fill_runs``        runs of fill bytes longer than a ring's free space, one       none
                        grayscale image each. Four one-block MCUs at restart
                        interval 2 with 16,000 fill bytes before RST0, at
                        checkpoint intervals 1, 2, 3 and 255 on ring 0, and 1
                        and 255 on ring 1. Six such MCUs with 40,000 fill bytes
                        before RST0 at checkpoint 3 on ring 1. On ring 0, 16,000
                        fill bytes before a data byte 0xFF inside block 1 (no
                        restart interval, checkpoint 255), and 20,000 before a
                        data byte 0xFF after MCUs of 2 to 4 bits at checkpoint
                        1, so that at least eight checkpoints start in the 4
                        bytes before the run. Last, three images a ring of
                        two-bit MCUs at checkpoint 1, with 20,000 fill bytes
                        before a data byte 0xFF two bits into MCU 63, 67 and
                        71 (ring 0) or 75, 79 and 83 (ring 1), so that 13
                        checkpoints start in the 27 bits before the run. A
                        lane that waited there for a full window would lock
                        the ring once its waiting slot took another of them
   ===================  ============================================================  ========

The cases for the surplus data and for the wrong marker inside a
subsegment are both in ``errors``. Only surplus that arrives while the
skim still decodes its image is written into the ring, at most a ring's
worth beyond it, so each of the 20 images on ring 1 has about 760 symbols
and moves the position by about 16 KB. A probe of the image start
positions, run outside the testbench, placed the later ring-1 images of
``errors`` between 317 and 340 KB in both of its bench runs, so between
2^18 and 2^19 bytes.

In ``long_subsegment`` and ``long_intervals`` every AC symbol of run 0 is
rare in the tables, so its code is about 10 bits long, and a block that
codes all 63 AC coefficients takes about 180 bytes. In ``error_starts``
ring 0 also loads tables 1 for its first image, which it does not use, so
that its DATA follows ring 1's. The images of the second part are placed
so that an error meets a subsegment start while the other ring's context
writes checkpoints.

3. Sizes
========

The sizes of the generated cases are listed below. The cycle estimate is
the largest of the symbol count at one symbol a cycle, twice the larger
ring's symbol count, four cycles a block and the ingress beats.

.. table:: Case sizes

   ===================  ========  ========  ========  ========  =========  ======  ==========
   Case                 Ring 0    Ring 1    Out 0     Out 1     Symbols    Images  Cycles
   ===================  ========  ========  ========  ========  =========  ======  ==========
"""

README_TAIL = """\
   ===================  ========  ========  ========  ========  =========  ======  ==========

4. Mutant survivors
===================

The sign-off's mutant check left the survivors below. Those that change
what the ports show now fail a bench run. The others change no port, or
only the order and timing of bank accesses, which the interface leaves
free. No case can show them without a check that the documents do not
give, so they stay listed as survivors.

.. table:: Survivors

   ==========================  =============  ====================================================
   Change                      Case           Result
   ==========================  =============  ====================================================
   skim code registers of      ``layouts``    Fails on the first long-code image of ring 1, whose
   ring 1, DC table 0, bit 6                  9-bit DC codes then index a symbol 64 places away.
   of the 9-bit offset
   inverted
   dispatch position rebuild   ``errors``     Fails past 256 KB on ring 1. The lanes start 256 KB
   of ring 1 loses bit 18                     early, miss the end of the image's data and decode
                                              past it where an error block is expected.
   clock of one lane           none           The register is written only while its block
   coefficient register                       register is not full and read only while it is full,
   inverted                                   so a write half a cycle early changes no port.
   bank 1 round robin never    none           Only the order of bank accesses changes, which the
   advances                                   interface leaves free. A reader that bank 1 has
                                              served asks next for another bank, so no requester
                                              waited more than two cycles for a bank with or
                                              without the change, far from the 64 cycles that
                                              ``s_axis_tready`` may stay low (run record
                                              mutants-6).
   second transfer stage hold  none           The flag keeps its start value. Started at 1 it
   flag never loaded                          holds an error subsegment's word one cycle more,
                                              started at 0 it holds none, and both give the same
                                              port signals in every cycle of every run, with both
                                              rings full in ``index_full`` too, because the
                                              lane's own holder is already in place.
   reset interval of ring 0    ``stall``      Fails the held-block check. The first image's
   is 3 instead of 2                          subsegments grow to 18 blocks, more than a lane
                                              holds, so the egress stops after 13 of the 36
                                              blocks that must leave back to back once the
                                              start stall ends. The output is unchanged.
   over-fill check at code     none           An over-fill at length 5 always over-fills length 6,
   length 5 removed                           whose check still marks the table bad.
   lane 1 probe never fits     ``fill_runs``  Locks the ring in a two-bit cluster. Lane 1 waits for
                                              a full window on a subsegment that ends before the
                                              fill run, while its waiting slot holds a later start
                                              before the run, so the ring cannot refill.
   ==========================  =============  ====================================================

Three survivors of the control draw are left for the same reasons. The
build total of the table builder may count on after a build, but the next
build start clears it before it is read. The dispatch holder taken with a
new checkpoint may be missing, or carry a wrong position, for the few
cycles before the index head reports the word. The skim's holder can
leave that word as soon as the index takes the entry, so in those cycles
only the lanes' holders of older words and the release pointer's step of
one word a cycle keep it. The writer could overwrite it only with the
ring full in those cycles, which no run shows, so this one stays a
weakness of the bench. The skim holder's own check that no checkpoint is
due, taken out, changes nothing at all: a due checkpoint is taken in its
context's next turn unless the entry register is busy, which stops the
holder too, and in the one cycle before that turn the holder can move
only to the restart position, at or before the checkpoint's start.
"""


def write_readme(summary):
    rows = ""
    for name, meta, _, cycles in summary:
        rows += "   %-19s  %8d  %8d  %8d  %8d  %9d  %6d  %10d\n" % (
            "``%s``" % name, meta[0], meta[1], meta[2], meta[3], meta[4], meta[5], cycles)
    with open(os.path.join(CASES, "README.rst"), "w") as handle:
        handle.write(README_HEAD + rows + README_TAIL)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

CASE_FUNCTIONS = [
    ("small", case_small),
    ("layouts", case_layouts),
    ("errors", case_errors),
    ("bad_tables", case_bad_tables),
    ("dc_walk", case_dc_walk),
    ("bits", case_bits),
    ("stall", case_stall),
    ("index_full", case_index_full),
    ("workload", case_workload),
    ("long_subsegment", case_long_subsegment),
    ("long_intervals", case_long_intervals),
    ("room_layout", case_room_layout),
    ("error_starts", case_error_starts),
    ("bad_layout", case_bad_layout),
    ("fill_runs", case_fill_runs),
]


def main(names):
    summary = []
    for name, function in CASE_FUNCTIONS:
        if not names or name in names:
            function(summary)
    if not names:
        write_readme(summary)


if __name__ == "__main__":
    main(sys.argv[1:])
