# =============================================================================
# jpeg_encode.py    Baseline JPEG Huffman encoder over synthetic blocks
# =============================================================================

import math

DC = 0
AC = 1
RAW = None


# -----------------------------------------------------------------------------
# Layouts and detail
# -----------------------------------------------------------------------------

class Layout:
    def __init__(self, name, components, tables):
        self.name = name
        self.components = components
        self.tables = tables

    def selector(self, component):
        dc_id, ac_id = self.tables.get(component, (0, 0))
        return (dc_id << 4) | ac_id


GRAY = Layout("grayscale", [0], {0: (0, 0)})
YUV444 = Layout("4:4:4", [0, 1, 2], {0: (0, 0), 1: (1, 1), 2: (1, 1)})
YUV420 = Layout("4:2:0", [0, 0, 0, 0, 1, 2], {0: (0, 0), 1: (1, 1), 2: (1, 1)})
FOUR = Layout("4 components", [0, 0, 0, 0, 1, 1, 2, 2, 3, 3],
              {0: (0, 0), 1: (1, 1), 2: (1, 0), 3: (0, 1)})

# Detail: (AC density at k=1, density reach, amplitude at k=1, DC difference sigma)
DETAIL = {
    "flat":    (0.0,  1.0,   0.0,   0.0),
    "dc":      (0.0,  1.0,   0.0,  40.0),
    "low":     (0.9,  3.0,   0.6,   6.0),
    "medium":  (0.95, 7.0,   4.0,  30.0),
    "high":    (1.0, 16.0,  30.0, 120.0),
    "extreme": (1.0, 60.0, 250.0, 600.0),
}


def natural_order():
    """Natural index of each zigzag position, by sorting on the diagonals."""
    def key(index):
        row, column = divmod(index, 8)
        diagonal = row + column
        return (diagonal, column if diagonal % 2 == 0 else row)
    return sorted(range(64), key=key)


NATURAL = natural_order()


class Block:
    """DC difference and the 63 AC values in zigzag order."""

    def __init__(self, diff, ac):
        self.diff = diff
        self.ac = ac


def synthetic_block(rng, detail):
    density, reach, amplitude, dc_sigma = DETAIL[detail] if isinstance(detail, str) else detail
    diff = max(-2047, min(2047, int(round(rng.gauss(0.0, dc_sigma)))))
    ac = [0] * 63
    for position in range(1, 64):
        weight = math.exp(-(position - 1) / reach)
        if rng.random() < density * weight:
            magnitude = 1 + int(rng.expovariate(1.0) * amplitude * weight)
            magnitude = min(magnitude, 1023)
            ac[position - 1] = magnitude if rng.random() < 0.5 else -magnitude
    return Block(diff, ac)


def synthetic_blocks(rng, layout, mcus, detail, chroma_detail=None):
    blocks = []
    for _ in range(mcus):
        for component in layout.components:
            chosen = chroma_detail if component and chroma_detail else detail
            blocks.append(synthetic_block(rng, chosen))
    return blocks


# -----------------------------------------------------------------------------
# Symbols
# -----------------------------------------------------------------------------

def magnitude_bits(value):
    size = abs(value).bit_length()
    return size, (value if value >= 0 else value + (1 << size) - 1)


def block_tokens(block):
    """Tokens (class, symbol, bits, bit count) of one block."""
    size, bits = magnitude_bits(block.diff)
    tokens = [(DC, size, bits, size)]
    run = 0
    for value in block.ac:
        if value == 0:
            run += 1
            continue
        while run >= 16:
            tokens.append((AC, 0xF0, 0, 0))
            run -= 16
        size, bits = magnitude_bits(value)
        tokens.append((AC, (run << 4) | size, bits, size))
        run = 0
    if run:
        tokens.append((AC, 0x00, 0, 0))
    return tokens


def symbol_kind(token):
    table_class, symbol = token[0], token[1]
    if table_class == DC:
        return "dc"
    if symbol == 0xF0:
        return "zrl"
    if symbol & 0xF == 0:
        return "eob"
    return "ac"


# -----------------------------------------------------------------------------
# Huffman tables
# -----------------------------------------------------------------------------

def table_from_frequencies(frequencies):
    """Code counts and symbols by the JPEG procedure, all-ones code reserved."""
    frequency = [0] * 257
    for symbol, count in frequencies.items():
        frequency[symbol] = count
    frequency[256] = 1
    code_size = [0] * 257
    others = [-1] * 257

    # Merge the two least frequent, larger symbol first on ties
    active = [symbol for symbol in range(257) if frequency[symbol]]
    while len(active) > 1:
        first = second = -1
        for symbol in active:
            if first < 0 or frequency[symbol] <= frequency[first]:
                first = symbol
        for symbol in active:
            if symbol != first and (second < 0 or frequency[symbol] <= frequency[second]):
                second = symbol
        active.remove(second)
        frequency[first] += frequency[second]
        frequency[second] = 0
        code_size[first] += 1
        while others[first] >= 0:
            first = others[first]
            code_size[first] += 1
        others[first] = second
        code_size[second] += 1
        while others[second] >= 0:
            second = others[second]
            code_size[second] += 1

    counts = [0] * 260
    for symbol in range(257):
        if code_size[symbol]:
            counts[code_size[symbol]] += 1

    # Limit code lengths to 16 bits
    for length in range(259, 16, -1):
        while counts[length] > 0:
            shorter = length - 2
            while counts[shorter] == 0:
                shorter -= 1
            counts[length] -= 2
            counts[length - 1] += 1
            counts[shorter + 1] += 2
            counts[shorter] -= 1

    # Drop the reserved symbol from the longest length
    length = 16
    while counts[length] == 0:
        length -= 1
    counts[length] -= 1

    symbols = [symbol for size in range(1, 260) for symbol in range(256) if code_size[symbol] == size]
    return counts[1:17], symbols


def canonical_codes(counts, symbols):
    codes = {}
    code = 0
    index = 0
    for length in range(1, 17):
        for _ in range(counts[length - 1]):
            codes[symbols[index]] = (code, length)
            code += 1
            index += 1
        code <<= 1
    return codes


# -----------------------------------------------------------------------------
# Bit writer
# -----------------------------------------------------------------------------

class BitWriter:
    def __init__(self):
        self.data = bytearray()
        self.accumulator = 0
        self.count = 0

    def put(self, value, bits):
        """Append bits; return the index of the byte holding the last one."""
        last = None
        for shift in range(bits - 1, -1, -1):
            self.accumulator = (self.accumulator << 1) | ((value >> shift) & 1)
            self.count += 1
            last = len(self.data)
            if self.count == 8:
                self.data.append(self.accumulator)
                if self.accumulator == 0xFF:
                    self.data.append(0x00)
                self.accumulator = 0
                self.count = 0
        return last

    def pad(self, ones=True):
        if self.count:
            self.put((1 << (8 - self.count)) - 1 if ones else 0, 8 - self.count)


# -----------------------------------------------------------------------------
# Image encode
# -----------------------------------------------------------------------------

class EncodedImage:
    def __init__(self):
        self.layout = None
        self.mcus = 0
        self.restart = 0
        self.data = b""
        self.tables = {}
        self.expected = []
        self.components = []
        self.block_last_byte = []
        self.error_block = None
        self.symbols = {"dc": 0, "ac": 0, "eob": 0, "zrl": 0}
        self.padding_bits = 0

    def total_symbols(self):
        return sum(self.symbols.values())

    def blocks_total(self):
        return self.mcus * len(self.layout.components)


def wrap_dc(value):
    value = (value + 1024) % 2048
    return value - 1024


def encode_image(layout, blocks, restart=0, overrides=None, errors=(),
                 markers=None, fill=None, tables=None, tail=b"", padding_ones=True):
    """Entropy-code the blocks.

    overrides maps a block number to its token list, and errors names the
    overridden blocks that the decoder must flag. markers maps an interval
    number to the bytes sent in place of its restart marker, and fill to a
    count of fill bytes before it.
    """
    overrides = overrides or {}
    markers = markers or {}
    fill = fill or {}
    per_mcu = len(layout.components)
    mcus = len(blocks) // per_mcu
    assert mcus * per_mcu == len(blocks)

    # Tokens and table statistics
    token_lists = []
    for number, block in enumerate(blocks):
        token_lists.append(overrides.get(number) or block_tokens(block))
    if tables is None:
        frequencies = {}
        for number, tokens in enumerate(token_lists):
            component = layout.components[number % per_mcu]
            for token in tokens:
                if token[0] is RAW:
                    continue
                key = (token[0], layout.tables[component][token[0]])
                frequencies.setdefault(key, {}).setdefault(token[1], 0)
                frequencies[key][token[1]] += 1
        tables = {key: table_from_frequencies(value) for key, value in frequencies.items()}
    codes = {key: canonical_codes(*value) for key, value in tables.items()}

    image = EncodedImage()
    image.layout = layout
    image.mcus = mcus
    image.restart = restart
    image.tables = tables
    errors = sorted(errors)
    image.error_block = errors[0] if errors else None

    writer = BitWriter()
    predictors = [0, 0, 0, 0]
    for mcu in range(mcus):
        if restart and mcu and mcu % restart == 0:
            interval = mcu // restart - 1
            writer.pad(padding_ones)
            writer.data += b"\xff" * fill.get(interval, 0)
            writer.data += markers.get(interval, bytes([0xFF, 0xD0 + interval % 8]))
            predictors = [0, 0, 0, 0]
        for slot, component in enumerate(layout.components):
            number = mcu * per_mcu + slot
            block = blocks[number]
            predictors[component] = wrap_dc(predictors[component] + block.diff)
            natural = [0] * 64
            natural[0] = predictors[component]
            for position in range(1, 64):
                natural[NATURAL[position]] = block.ac[position - 1]
            image.expected.append(natural)
            image.components.append(component)

            last = None
            for token in token_lists[number]:
                if token[0] is RAW:
                    last = writer.put(token[2], token[3])
                    continue
                table = layout.tables[component][token[0]]
                code, length = codes[(token[0], table)][token[1]]
                last = writer.put(code, length)
                if token[3]:
                    last = writer.put(token[2], token[3])
                image.symbols[symbol_kind(token)] += 1
            image.block_last_byte.append(last)

    image.padding_bits = (8 - writer.count) % 8
    writer.pad(padding_ones)
    image.data = bytes(writer.data) + tail
    return image


def block_error_at_byte(image, cut):
    """First block that needs a byte at or after the cut."""
    for number, last in enumerate(image.block_last_byte):
        if last >= cut:
            return number
    return None
