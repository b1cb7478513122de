# =============================================================================
# test_model.py    Self-test of the reference model and encoder
# =============================================================================

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import jhd_model as model
import jpeg_encode as encode

# Hand-made tables: DC codes 00, 01, 10 for sizes 0 to 2; AC codes 00 (0x01),
# 01 (EOB), 100 (ZRL), 1010 (0x11) and 1011 (0x08)
DC_COUNTS = [0, 3] + [0] * 14
DC_SYMBOLS = [0, 1, 2]
AC_COUNTS = [0, 2, 1, 2] + [0] * 12
AC_SYMBOLS = [0x01, 0x00, 0xF0, 0x11, 0x08]

# Block A: DC +3, +1 at zigzag 1, -1 at zigzag 3, EOB (14 bits)
# Block B: DC +0, ZRL, +1 at zigzag 17, EOB (10 bits)
BLOCK_A = "10" "11" "00" "1" "1010" "0" "01"
BLOCK_B = "00" "100" "00" "1" "01"


def pack(bits):
    bits += "1" * (-len(bits) % 8)
    return bytes(int(bits[i:i + 8], 2) for i in range(0, len(bits), 8))


def hand_tables():
    return {(0, 0): model.HuffmanTable(DC_COUNTS, DC_SYMBOLS),
            (1, 0): model.HuffmanTable(AC_COUNTS, AC_SYMBOLS)}


def gray_layout(mcus, restart=0):
    return model.Layout(gen_cases.layout_payload(encode.GRAY, mcus, restart), False)


def natural(values):
    block = [0] * 64
    for zigzag, value in values.items():
        block[model.ZIGZAG[zigzag]] = value
    return block


class HandStreams(unittest.TestCase):
    def test_two_blocks(self):
        data = pack(BLOCK_A + BLOCK_B)
        self.assertEqual(data, bytes([0xB3, 0x44, 0x85]))
        result = model.decode_image(0, gray_layout(2), hand_tables(), data, False)
        self.assertIsNone(result.error_block)
        self.assertEqual(result.blocks[0], natural({0: 3, 1: 1, 3: -1}))
        self.assertEqual(result.blocks[1], natural({0: 3, 17: 1}))
        self.assertEqual(result.symbols, {"dc": 2, "ac": 3, "eob": 2, "zrl": 1})

    def test_restart_and_fill(self):
        data = pack(BLOCK_A) + b"\xff\xff\xd0" + pack(BLOCK_B)
        result = model.decode_image(0, gray_layout(2, restart=1), hand_tables(), data, False)
        self.assertIsNone(result.error_block)
        self.assertEqual(result.blocks[1], natural({0: 0, 17: 1}))

    def test_wrong_marker(self):
        data = pack(BLOCK_A) + b"\xff\xd1" + pack(BLOCK_B)
        result = model.decode_image(0, gray_layout(2, restart=1), hand_tables(), data, False)
        self.assertEqual(result.error_block, 1)
        self.assertEqual(result.blocks[1], [0] * 64)

    def test_stuffed_byte(self):
        # DC +3, then +255 at zigzag 1 puts eight ones in the second byte
        data = bytes([0xBB, 0xFF, 0x00, 0x7F])
        self.assertEqual(pack("10" "11" "1011" "11111111" "01"), bytes([0xBB, 0xFF, 0x7F]))
        result = model.decode_image(0, gray_layout(1), hand_tables(), data, False)
        self.assertIsNone(result.error_block)
        self.assertEqual(result.blocks[0], natural({0: 3, 1: 255}))

    def test_data_end(self):
        data = pack(BLOCK_A + BLOCK_B)
        result = model.decode_image(0, gray_layout(2), hand_tables(), data[:2], False)
        self.assertEqual(result.error_block, 1)
        self.assertEqual(result.symbols["dc"], 2)


class Tables(unittest.TestCase):
    def fault(self, table_class, identifier, counts):
        payload = gen_cases.table_payload(table_class, identifier, counts, [0] * sum(counts))
        packets = model.split_packets(gen_cases.packet_beats(model.KIND_TABLE, 0, payload))
        return model.table_fault(packets[0])

    def test_faults(self):
        self.assertIsNone(self.fault(0, 0, DC_COUNTS))
        self.assertIsNotNone(self.fault(0, 0, [0, 0, 2, 11] + [0] * 12))
        self.assertIsNotNone(self.fault(1, 0, [0] * 7 + [100, 63] + [0] * 7))
        self.assertIsNotNone(self.fault(0, 1, [0, 5] + [0] * 14))
        self.assertEqual(self.fault(1, 1, [1, 1, 2] + [0] * 13), "all-ones code")
        self.assertIsNotNone(self.fault(2, 0, DC_COUNTS))

    def test_malformed(self):
        payload = gen_cases.table_payload(0, 0, DC_COUNTS, DC_SYMBOLS)
        for options in ({"last_keep": 0x0001}, {"extra_beat": True}, {"beats_kept": 1}):
            beats = gen_cases.packet_beats(model.KIND_TABLE, 0, payload, **options)
            self.assertTrue(model.split_packets(beats)[0].malformed, options)

    def test_statistics_table(self):
        rng = random.Random(3)
        frequencies = {symbol: rng.randint(1, 5000) for symbol in range(162)}
        counts, symbols = encode.table_from_frequencies(frequencies)
        self.assertEqual(sum(counts), 162)
        self.assertIsNone(model.code_space_fault(counts))


class Layouts(unittest.TestCase):
    PLACES = encode.Layout("places", [1, 2, 3, 1, 2, 3, 1, 2, 3, 1], {})

    def layout(self, mcus, blocks, **options):
        payload = gen_cases.layout_payload(self.PLACES, mcus, 0, blocks)
        packet = model.split_packets(gen_cases.packet_beats(model.KIND_LAYOUT, 0, payload, **options))[0]
        return model.Layout(packet.payload, packet.malformed or packet.count != model.LAYOUT_BYTES)

    def test_bad_layout_component(self):
        for mcus, blocks, options in ((0, 3, {}), (5, 0, {}), (4, 11, {}), (4, 3, {"last_keep": 0x00FF})):
            layout = self.layout(mcus, blocks, **options)
            self.assertTrue(layout.error)
            self.assertEqual(layout.components, [0] * layout.blocks, (mcus, blocks, options))
        self.assertEqual(self.layout(4, 3).components, [1, 2, 3])


class RoundTrip(unittest.TestCase):
    def case(self, seed=7):
        rng = random.Random(seed)
        streams = [gen_cases.RingStream(0), gen_cases.RingStream(1)]
        streams[0].image(gen_cases.make_image(rng, encode.YUV420, 4, "high", restart=3), note="4:2:0")
        streams[1].image(gen_cases.make_image(rng, encode.GRAY, 9, "medium"), note="grayscale")
        return streams

    def test_round_trip(self):
        streams = self.case()
        images, egress = model.run_case([stream.beats for stream in streams])
        gen_cases.check_case("round trip", streams, images)
        self.assertEqual(len(egress[0]), 4 * 24)
        self.assertTrue(egress[0][-1][2])
        self.assertFalse(any(beat[2] for beat in egress[0][:-1]))

    def test_egress_format(self):
        block = list(range(-32, 32))
        beats = model.block_beats(block, 0b1101, True)
        self.assertEqual(beats[0][0] & 0xFFFF, 0x10000 - 32)
        self.assertEqual((beats[2][0] >> 16 * 15) & 0xFFFF, 15)
        self.assertEqual([beat[1] for beat in beats], [0b1101] * 4)
        self.assertEqual([beat[2] for beat in beats], [False, False, False, True])
        line = gen_cases.egress_line(beats[3])
        self.assertEqual(len(line), 66)
        self.assertEqual(int(line, 16) >> 256, 0b11101)

    def test_dc_modulo(self):
        blocks = [encode.Block(1000, [0] * 63), encode.Block(500, [0] * 63)]
        image = encode.encode_image(encode.GRAY, blocks)
        tables = {key: model.HuffmanTable(*value) for key, value in image.tables.items()}
        result = model.decode_image(0, gray_layout(2), tables, image.data, False)
        self.assertEqual([block[0] for block in result.blocks], [1000, -548])

    def test_corrupted_expectation_fails(self):
        streams = self.case()
        images, _ = model.run_case([stream.beats for stream in streams])
        streams[1].expects[0].image.expected[5][9] += 1
        with self.assertRaises(gen_cases.CrossCheckError):
            gen_cases.check_case("corrupted", streams, images)

    def test_missed_error_fails(self):
        streams = self.case()
        images, _ = model.run_case([stream.beats for stream in streams])
        streams[0].expects[0].error_block = 10
        with self.assertRaises(gen_cases.CrossCheckError):
            gen_cases.check_case("missed error", streams, images)


if __name__ == "__main__":
    unittest.main()
