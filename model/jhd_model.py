# =============================================================================
# jhd_model.py    Port-level reference model of the slice
# =============================================================================

KIND_DATA = 0
KIND_TABLE = 1
KIND_LAYOUT = 2
KIND_CONFIG = 3

DATA_MAX_BYTES = 1024
DC_MAX_CODES = 12
AC_MAX_CODES = 162
DC_MAX_SIZE = 11
AC_MAX_SIZE = 10
LAYOUT_BYTES = 19

UNDEFINED = "undefined"


class SourceError(Exception):
    """Packet stream that breaks a rule the source must keep."""


# -----------------------------------------------------------------------------
# Coefficient order
# -----------------------------------------------------------------------------

def zigzag_to_natural():
    order = []
    for diagonal in range(15):
        cells = [(row, diagonal - row) for row in range(8) if 0 <= diagonal - row < 8]
        if diagonal % 2 == 0:
            cells.reverse()
        order.extend(8 * row + column for row, column in cells)
    return order


ZIGZAG = zigzag_to_natural()


def wrap_dc(value):
    value &= 0x7FF
    return value - 0x800 if value & 0x400 else value


# -----------------------------------------------------------------------------
# Packets
# -----------------------------------------------------------------------------

class Packet:
    def __init__(self, kind, ring, final, count, payload, malformed):
        self.kind = kind
        self.ring = ring
        self.final = final
        self.count = count
        self.payload = payload
        self.malformed = malformed


def beat_bytes(tdata):
    return bytes((tdata >> (8 * lane)) & 0xFF for lane in range(16))


def split_packets(beats):
    packets = []
    index = 0
    while index < len(beats):
        header, _, last = beats[index]
        index += 1
        body = []
        while not last:
            if index >= len(beats):
                raise SourceError("packet without tlast at the end of the stream")
            body.append(beats[index])
            last = beats[index][2]
            index += 1

        kind = header & 0x3
        ring = (header >> 4) & 1
        final = bool((header >> 5) & 1)
        count = (header >> 16) & 0x7FF

        # Payload bytes by position, tkeep only decides malformed
        expected_beats = (count + 15) // 16
        malformed = len(body) != expected_beats
        payload = bytearray()
        for number, (tdata, tkeep, _) in enumerate(body):
            payload += beat_bytes(tdata)
            remaining = count - 16 * number
            if remaining >= 16:
                expected_keep = 0xFFFF
            elif remaining > 0:
                expected_keep = (1 << remaining) - 1
            else:
                expected_keep = None
            if tkeep != expected_keep:
                malformed = True
        if not malformed:
            payload = payload[:count]
        if kind == KIND_DATA:
            if count > DATA_MAX_BYTES or (not final and count % 16):
                malformed = True
        packets.append(Packet(kind, ring, final, count, bytes(payload), malformed))
    return packets


# -----------------------------------------------------------------------------
# Huffman tables
# -----------------------------------------------------------------------------

class HuffmanTable:
    def __init__(self, counts, symbols):
        self.counts = list(counts)
        self.symbols = list(symbols)
        self.limit = [0] * 17
        self.offset = [0] * 17
        code = 0
        index = 0
        for length in range(1, 17):
            self.offset[length] = index - code
            code += self.counts[length - 1]
            index += self.counts[length - 1]
            self.limit[length] = code
            code <<= 1

    def symbol(self, code, length):
        if code < self.limit[length]:
            return self.symbols[code + self.offset[length]]
        return None


def code_space_fault(counts):
    code = 0
    for length in range(1, 17):
        code += counts[length - 1]
        if counts[length - 1] and code >= (1 << length):
            return "all-ones code" if code == (1 << length) else "over-filled code space"
        code <<= 1
    return None


def table_fault(packet):
    """Reason why a TABLE packet is bad, or None."""
    payload = packet.payload
    if packet.malformed:
        return "malformed packet"
    if len(payload) < 17:
        return "count below 17"
    table_class = payload[0] >> 4
    identifier = payload[0] & 0xF
    if table_class > 1 or identifier > 1:
        return "bad class or identifier"
    counts = payload[1:17]
    codes = sum(counts)
    if packet.count != 17 + codes:
        return "count disagrees with the code counts"
    if codes > (DC_MAX_CODES if table_class == 0 else AC_MAX_CODES):
        return "too many codes"
    return code_space_fault(counts)


# -----------------------------------------------------------------------------
# Entropy data reader
# -----------------------------------------------------------------------------

class DecodeError(Exception):
    pass


class BitReader:
    """Reads entropy-coded bits. Markers and the data end stop the data."""

    def __init__(self, data):
        self.data = data
        self.position = 0
        self.byte = 0
        self.next_position = 0
        self.bits_left = 0

    def load(self):
        data = self.data
        position = self.position
        while True:
            if position >= len(data):
                raise DecodeError("symbol past the end of the data")
            if data[position] != 0xFF:
                self.byte = data[position]
                self.next_position = position + 1
                break
            if position + 1 >= len(data):
                raise DecodeError("symbol past the end of the data")
            follower = data[position + 1]
            if follower == 0x00:
                self.byte = 0xFF
                self.next_position = position + 2
                break
            if follower == 0xFF:
                position += 1
                continue
            raise DecodeError("marker where data is expected")
        self.position = position
        self.bits_left = 8

    def bit(self):
        if self.bits_left == 0:
            self.load()
        self.bits_left -= 1
        value = (self.byte >> self.bits_left) & 1
        if self.bits_left == 0:
            self.position = self.next_position
        return value

    def bits(self, count):
        value = 0
        for _ in range(count):
            value = (value << 1) | self.bit()
        return value

    def restart(self, number):
        # Padding bits to the byte boundary are skipped unchecked
        if self.bits_left:
            self.position = self.next_position
            self.bits_left = 0
        data = self.data
        position = self.position
        while position + 1 < len(data) and data[position] == 0xFF and data[position + 1] == 0xFF:
            position += 1
        if position + 1 >= len(data):
            raise DecodeError("restart marker missing at the data end")
        if data[position] != 0xFF or data[position + 1] == 0x00:
            raise DecodeError("restart marker missing")
        if data[position + 1] != 0xD0 + number:
            raise DecodeError("wrong marker 0x%02X for RST%d" % (data[position + 1], number))
        self.position = position + 2


def extend(value, size):
    if size and value < (1 << (size - 1)):
        return value - (1 << size) + 1
    return value


def decode_symbol(reader, table):
    code = 0
    for length in range(1, 17):
        code = (code << 1) | reader.bit()
        symbol = table.symbol(code, length)
        if symbol is not None:
            return symbol
    raise DecodeError("code matches no table entry")


# -----------------------------------------------------------------------------
# Image decode
# -----------------------------------------------------------------------------

class Layout:
    def __init__(self, payload, malformed):
        blocks = payload[0] if len(payload) > 0 else 0
        self.error = malformed or len(payload) < LAYOUT_BYTES
        if not 1 <= blocks <= 10:
            self.error = True
            blocks = 1
        self.blocks = blocks
        self.components = [payload[1 + b] & 3 if len(payload) > 1 + b else 0 for b in range(blocks)]
        self.dc_table = []
        self.ac_table = []
        for component in range(4):
            selector = payload[11 + component] if len(payload) > 11 + component else 0
            self.dc_table.append((selector >> 4) & 1)
            self.ac_table.append(selector & 1)
        mcus = payload[15] | (payload[16] << 8) if len(payload) > 16 else 0
        if mcus == 0:
            self.error = True
            mcus = 1
        self.mcus = mcus
        self.restart = payload[17] | (payload[18] << 8) if len(payload) > 18 else 0

        # Error blocks of a bad LAYOUT carry component 0
        if self.error:
            self.components = [0] * blocks


class ImageResult:
    def __init__(self, ring, layout):
        self.ring = ring
        self.layout = layout
        self.blocks = []
        self.components = []
        self.error_block = None
        self.error_reason = None
        self.symbols = {"dc": 0, "ac": 0, "eob": 0, "zrl": 0}
        self.interval = None

    def total_symbols(self):
        return sum(self.symbols.values())


def decode_block(reader, dc_table, ac_table, predictor, symbols):
    coefficients = [0] * 64
    size = decode_symbol(reader, dc_table)
    if size > DC_MAX_SIZE:
        raise DecodeError("DC size %d" % size)
    predictor = wrap_dc(predictor + extend(reader.bits(size), size))
    coefficients[0] = predictor
    symbols["dc"] += 1

    position = 1
    while position < 64:
        symbol = decode_symbol(reader, ac_table)
        run = symbol >> 4
        size = symbol & 0xF
        if size == 0:
            if run == 15:
                if position + 15 > 63:
                    raise DecodeError("zero run past coefficient 63")
                position += 16
                symbols["zrl"] += 1
                continue
            # Any other size-0 symbol ends the block, as in the JPEG decoding procedure
            symbols["eob"] += 1
            break
        if size > AC_MAX_SIZE:
            raise DecodeError("AC size %d" % size)
        position += run
        if position > 63:
            raise DecodeError("run past coefficient 63")
        coefficients[ZIGZAG[position]] = extend(reader.bits(size), size)
        position += 1
        symbols["ac"] += 1
    return coefficients, predictor


def decode_image(ring, layout, tables, data, in_error):
    result = ImageResult(ring, layout)
    total = layout.mcus * layout.blocks
    result.components = [layout.components[b % layout.blocks] for b in range(total)]
    if in_error:
        result.error_block = 0
        result.error_reason = "bad table or LAYOUT"
        result.blocks = [[0] * 64 for _ in range(total)]
        return result

    reader = BitReader(data)
    predictors = [0, 0, 0, 0]
    block = 0
    try:
        for mcu in range(layout.mcus):
            if layout.restart and mcu and mcu % layout.restart == 0:
                reader.restart((mcu // layout.restart - 1) % 8)
                predictors = [0, 0, 0, 0]
            for component in layout.components:
                dc_table = tables[(0, layout.dc_table[component])]
                ac_table = tables[(1, layout.ac_table[component])]
                coefficients, predictors[component] = decode_block(
                    reader, dc_table, ac_table, predictors[component], result.symbols)
                result.blocks.append(coefficients)
                block += 1
    except DecodeError as error:
        result.error_block = block
        result.error_reason = str(error)
        result.blocks = result.blocks[:block]
        result.blocks += [[0] * 64 for _ in range(total - block)]
    return result


# -----------------------------------------------------------------------------
# Ring
# -----------------------------------------------------------------------------

class RingModel:
    def __init__(self, ring):
        self.ring = ring
        self.tables = {}
        self.bad_table = False
        self.interval = 2
        self.layout = None
        self.image_error = False
        self.data = bytearray()
        self.data_closed = False
        self.images = []

    def packet(self, packet):
        if packet.ring != self.ring:
            raise SourceError("packet for ring %d in the stream of ring %d" % (packet.ring, self.ring))
        if packet.kind == KIND_DATA:
            self.data_packet(packet)
            return
        if self.layout is not None:
            raise SourceError("TABLE, LAYOUT or CONFIG while the ring's image is open")
        if packet.kind == KIND_TABLE:
            self.table_packet(packet)
        elif packet.kind == KIND_LAYOUT:
            self.layout_packet(packet)
        elif not packet.malformed and packet.count == 1:
            self.interval = packet.payload[0] or 1

    def table_packet(self, packet):
        fault = table_fault(packet)
        if fault is None:
            payload = packet.payload
            counts = payload[1:17]
            self.tables[(payload[0] >> 4, payload[0] & 0xF)] = HuffmanTable(counts, payload[17:])
            return
        self.bad_table = True
        if packet.payload:
            table_class = packet.payload[0] >> 4
            identifier = packet.payload[0] & 0xF
            if table_class <= 1 and identifier <= 1:
                self.tables[(table_class, identifier)] = UNDEFINED

    def layout_packet(self, packet):
        layout = Layout(packet.payload, packet.malformed or packet.count != LAYOUT_BYTES)
        self.image_error = layout.error or self.bad_table
        self.bad_table = False
        if not self.image_error:
            for component in set(layout.components):
                for key in ((0, layout.dc_table[component]), (1, layout.ac_table[component])):
                    if self.tables.get(key, UNDEFINED) is UNDEFINED:
                        raise SourceError("image uses table %s, which is not loaded" % (key,))
        self.layout = layout
        self.data = bytearray()
        self.data_closed = False

    def data_packet(self, packet):
        if self.layout is None:
            return
        if packet.malformed:
            self.data_closed = True
        elif not self.data_closed:
            self.data += packet.payload
        if packet.final:
            result = decode_image(self.ring, self.layout, self.tables, bytes(self.data), self.image_error)
            result.interval = self.interval
            self.images.append(result)
            self.layout = None


def run_ring(beats, ring):
    model = RingModel(ring)
    for packet in split_packets(beats):
        model.packet(packet)
    if model.layout is not None:
        raise SourceError("ring %d ends with an open image" % ring)
    return model.images


# -----------------------------------------------------------------------------
# Egress beats
# -----------------------------------------------------------------------------

def block_beats(coefficients, user, last):
    beats = []
    for beat in range(4):
        tdata = 0
        for lane in range(16):
            tdata |= (coefficients[16 * beat + lane] & 0xFFFF) << (16 * lane)
        beats.append((tdata, user, last and beat == 3))
    return beats


def egress_beats(images):
    beats = []
    for image in images:
        total = len(image.blocks)
        for number, coefficients in enumerate(image.blocks):
            error = image.error_block is not None and number >= image.error_block
            user = image.ring | (image.components[number] << 1) | (int(error) << 3)
            beats += block_beats(coefficients, user, number == total - 1)
    return beats


def run_case(ring_beats):
    """Both rings' ingress beats in, per-ring images and egress beats out."""
    images = [run_ring(ring_beats[ring], ring) for ring in range(2)]
    return images, [egress_beats(images[ring]) for ring in range(2)]
