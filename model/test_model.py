import filecmp
import os
import pathlib
import random
import tempfile
import unittest

import gen_cases
import mq
import packets
import tile

# Coder test sequence, ITU-T T.88, Annex H.2
ANNEX_H2_DECISIONS = bytes.fromhex(
    "00 02 00 51 00 00 00 C0 03 52 87 2A AA AA AA AA"
    " 82 C0 20 00 FC D7 9E F6 BF 7F ED 90 4F 46 A3 BF")
ANNEX_H2_CODE = bytes.fromhex(
    "84 C7 3B FC E1 A1 43 04 02 20 00 00 41 0D BB 86"
    " F4 31 7F FF 88 FF 37 47 1A DB 6A DF FF AC")


def unpack_msb_first(data):
    return [(data[i // 8] >> (7 - i % 8)) & 1 for i in range(8 * len(data))]


class AnnexH2Test(unittest.TestCase):
    def test_encoder(self):
        encoder = mq.Encoder(context_count=1)
        for decision in unpack_msb_first(ANNEX_H2_DECISIONS):
            encoder.encode(0, decision)
        self.assertEqual(encoder.flush().hex(" "), ANNEX_H2_CODE.hex(" "))

    def test_decoder(self):
        decoder = mq.Decoder(mq.byte_source(ANNEX_H2_CODE), context_count=1)
        decisions = [decoder.decode(0) for _ in range(256)]
        self.assertEqual(decisions, unpack_msb_first(ANNEX_H2_DECISIONS))


def tile_kinds():
    rng = random.Random(7)
    return {
        "blank": gen_cases.blank_tile(),
        "near-blank": gen_cases.near_blank_tile(rng),
        "mid": gen_cases.mid_tile(rng),
        "noise": gen_cases.noise_tile(rng),
        "asymmetric": gen_cases.asymmetric_tile(),
    }


# Long lists are compared by their first difference, since a full diff of them takes minutes.
def first_difference(actual, expected):
    if len(actual) != len(expected):
        return f"length {len(actual)} against {len(expected)}"
    for position, (left, right) in enumerate(zip(actual, expected)):
        if left != right:
            return f"item {position}: {left!r} against {right!r}"
    return None


def black_pixels(pixels, width=tile.TILE_W):
    return [divmod(position, width) for position, pixel in enumerate(pixels) if pixel]


class ListTestCase(unittest.TestCase):
    def assertSameList(self, actual, expected, message=""):
        difference = first_difference(actual, expected)
        if difference:
            self.fail(f"{message} {difference}".strip())


class TileCodingTest(ListTestCase):
    def test_round_trip(self):
        for kind, pixels in tile_kinds().items():
            with self.subTest(kind=kind):
                code = tile.encode_tile(pixels)
                self.assertEqual(code[-2:], b"\xff\xac")
                self.assertSameList(tile.decode_tile(code), pixels)

    def test_round_trip_narrow_tile(self):
        pixels = gen_cases.noise_tile(random.Random(3), width=96)
        self.assertSameList(tile.decode_tile(tile.encode_tile(pixels, 96), 96), pixels)

    def test_context_bits(self):
        # One black pixel at each template place of (5, 10), in context bit order
        places = [(5, 9), (5, 8), (4, 11), (4, 10), (4, 9), (4, 8), (4, 12), (3, 11), (3, 10), (3, 9)]
        for bit, (y, x) in enumerate(places):
            pixels = tile.blank()
            tile.set_pixel(pixels, y, x)
            self.assertEqual(tile.context_at(pixels, 5, 10), 1 << bit, f"bit {bit}")

    def test_context_outside_tile_is_white(self):
        pixels = [1] * (tile.TILE_W * tile.TILE_W)
        self.assertEqual(tile.context_at(pixels, 0, 0), 0)
        self.assertEqual(tile.context_at(pixels, 1, 127), 0b0000111011)

    def test_stamped_context(self):
        pixels = gen_cases.mid_tile(random.Random(11))
        gen_cases.stamp_context(pixels, 50, 60, 0x2A9)
        self.assertEqual(tile.context_at(pixels, 50, 60), 0x2A9)


class RotationTest(ListTestCase):
    def rotated(self, y, x, rotation, width=tile.TILE_W):
        pixels = tile.blank(width)
        tile.set_pixel(pixels, y, x, 1, width)
        return black_pixels(tile.rotate(pixels, rotation, width), width)

    def test_corner_pixel(self):
        self.assertEqual(self.rotated(0, 0, 0), [(0, 0)])
        self.assertEqual(self.rotated(0, 0, 1), [(0, 127)])
        self.assertEqual(self.rotated(0, 0, 2), [(127, 127)])
        self.assertEqual(self.rotated(0, 0, 3), [(127, 0)])

    def test_off_diagonal_pixel(self):
        # Row 2, column 5 moves to column 125 (= 127 - 2) of row 5 when turned clockwise.
        self.assertEqual(self.rotated(2, 5, 1), [(5, 125)])
        self.assertEqual(self.rotated(2, 5, 2), [(125, 122)])
        self.assertEqual(self.rotated(2, 5, 3), [(122, 2)])

    def test_narrow_tile(self):
        self.assertEqual(self.rotated(0, 0, 1, 96), [(0, 95)])
        self.assertEqual(self.rotated(2, 5, 3, 96), [(90, 2)])

    def test_asymmetric_tile(self):
        rotations = [tile.rotate(gen_cases.asymmetric_tile(), rotation) for rotation in range(4)]
        self.assertEqual(len({tuple(pixels) for pixels in rotations}), 4)
        self.assertEqual(black_pixels(rotations[1]),
                         [(0, 127)] + [(y, 127) for y in range(4, 10)])

    def test_four_quarter_turns(self):
        pixels = tile_kinds()["mid"]
        turned = pixels
        for _ in range(4):
            turned = tile.rotate(turned, 1)
        self.assertSameList(turned, pixels)
        self.assertSameList(tile.rotate(tile.rotate(pixels, 1), 1), tile.rotate(pixels, 2))

    def test_invert(self):
        self.assertEqual(tile.invert([0, 1, 1, 0]), [1, 0, 0, 1])


class BankImageTest(unittest.TestCase):
    def test_single_pixel(self):
        # Pixel (10, 29) is in block (1, 3) at (2, 5).
        pixels = tile.blank()
        tile.set_pixel(pixels, 10, 29)
        words = tile.bank_image(pixels)
        self.assertEqual(len(words), 256)
        self.assertEqual(words[19], 1 << 21)
        self.assertEqual(sum(1 for word in words if word), 1)

    def test_block_row_and_column(self):
        # Row 3 and column 6 of block (2, 5) black
        pixels = tile.blank()
        for offset in range(8):
            tile.set_pixel(pixels, 16 + 3, 40 + offset)
            tile.set_pixel(pixels, 16 + offset, 40 + 6)
        words = tile.bank_image(pixels)
        self.assertEqual(words[37], 0x4040_4040_FF40_4040)

    def test_narrow_tile(self):
        # Pixel (95, 90) is in block (11, 11) at (7, 2).
        pixels = tile.blank(96)
        tile.set_pixel(pixels, 95, 90, 1, 96)
        words = tile.bank_image(pixels, 96)
        self.assertEqual(len(words), 144)
        self.assertEqual(words[143], 1 << 58)


class PacketTest(ListTestCase):
    def setUp(self):
        self.pixels = gen_cases.mid_tile(random.Random(21))
        self.code = tile.encode_tile(self.pixels)
        self.beats = packets.beat_count(len(self.code))

    def good(self, number=0x1234, rotation=1):
        return packets.input_packet(self.code, number, rotation)

    def expected_code(self, code, rotation=1):
        return tile.encode_tile(tile.rotate(tile.decode_tile(code), rotation))

    # Code bytes of an output packet, after checking the beat count and the zero padding
    def sent_code(self, out):
        count = (out[-1][1] >> 32) & 0xFFFF
        data = packets.words_to_bytes([word for _, word in out[1:-1]])
        self.assertEqual(len(out), 2 + packets.beat_count(count))
        self.assertEqual(data[count:], bytes(len(data) - count))
        return data[:count]

    def trailer(self, out):
        word = out[-1][1]
        self.assertEqual(out[-1][0], 1)
        self.assertEqual(word >> 56, 0xC3)
        return (word >> 32) & 0xFFFF, (word >> 16) & 0xFF, word & 0xFFFF

    def test_input_layout(self):
        beats = self.good()
        self.assertEqual(len(beats), 1 + self.beats)
        self.assertEqual(beats[0], (0, 0xC1 << 56 | len(self.code) << 32 | 1 << 16 | 0x1234))
        self.assertEqual(beats[1][1] & 0xFF, self.code[0])
        self.assertEqual(beats[1][1] >> 56, self.code[7])
        self.assertEqual([tlast for tlast, _ in beats], [0] * self.beats + [1])

    def test_good_packet(self):
        out = packets.run_lane(self.good())
        code = self.expected_code(self.code)
        self.assertEqual(out[0], (0, 0xC2 << 56 | 1 << 16 | 0x1234))
        self.assertEqual(self.sent_code(out), code)
        self.assertEqual(self.trailer(out), (len(code), 0, 0x1234))

    def test_short_packet(self):
        for received in (0, 1, self.beats // 2, self.beats - 1):
            with self.subTest(received=received):
                beats = packets.input_packet(self.code, 0x0042, 1, short=received)
                self.assertEqual(len(beats), 1 + received)
                out = packets.run_lane(beats)
                code = self.expected_code(self.code[:8 * received])
                self.assertEqual(self.trailer(out), (len(code), 0x02, 0x0042))
                self.assertEqual(self.sent_code(out), code)

    def test_short_packet_reads_ff_past_its_end(self):
        # Past the data the decoder must see 0xFF, not 0x00 and not the rest of the tile.
        beats = packets.input_packet(self.code, 0x0042, 0, short=3)
        out = packets.run_lane(beats)
        sent = self.sent_code(out)
        self.assertNotEqual(sent, self.code)
        self.assertNotEqual(sent, tile.encode_tile(tile.decode_tile(self.code[:24] + bytes(4096))))
        self.assertEqual(sent, tile.encode_tile(tile.decode_tile(self.code[:24])))

    def test_long_packet(self):
        beats = packets.input_packet(self.code, 0x0043, 1, long=3) + self.good(0x0044)
        out = packets.run_lane(beats)
        good = packets.run_lane(self.good(0x0043))
        first = out[:len(good)]
        self.assertSameList(first[:-1], good[:-1])
        self.assertEqual(self.trailer(first), (len(self.expected_code(self.code)), 0x04, 0x0043))
        self.assertEqual(self.trailer(out[len(good):])[1:], (0, 0x0044))

    def test_bad_headers(self):
        for kind in ("tag", "reserved", "zero", "over"):
            with self.subTest(kind=kind):
                beats = packets.input_packet(self.code, 0x0F0F, 3, bad_header=kind) + self.good(0x0045)
                out = packets.run_lane(beats)
                self.assertEqual(out[0], (0, 0xC2 << 56 | 3 << 16 | 0x0F0F))
                self.assertEqual(self.trailer(out[:2]), (0, 0x01, 0x0F0F))
                self.assertSameList(out[2:], packets.run_lane(self.good(0x0045)))

    def test_header_limits(self):
        self.assertFalse(packets.header_is_bad(packets.input_header(4095, 0, 1)))
        self.assertFalse(packets.header_is_bad(packets.input_header(1, 3, 0xFFFF)))
        self.assertTrue(packets.header_is_bad(packets.input_header(4096, 0, 1)))
        self.assertTrue(packets.header_is_bad(packets.input_header(0, 0, 1)))
        self.assertTrue(packets.header_is_bad(packets.input_header(10, 0, 1, reserved=1 << 18)))
        self.assertTrue(packets.header_is_bad(packets.input_header(10, 0, 1, reserved=1 << 31)))
        self.assertTrue(packets.header_is_bad(packets.input_header(10, 0, 1, tag=0x41)))

    def test_invert(self):
        out = packets.run_lane(self.good(), invert=1)
        code = tile.encode_tile(tile.invert(tile.rotate(self.pixels, 1)))
        self.assertEqual(self.trailer(out), (len(code), 0, 0x1234))
        self.assertEqual(self.sent_code(out), code)

    def test_missing_tlast(self):
        beats = self.good()
        beats[-1] = (0, beats[-1][1])
        with self.assertRaises(ValueError):
            packets.run_lane(beats)


class BackToBackTest(unittest.TestCase):
    def test_wrong_order_is_refused(self):
        rng = random.Random(4)
        white_ending = gen_cases.white_ending_tile(rng)
        follower = gen_cases.mid_tile(rng)
        writer, reader = gen_cases.context_pair_tiles(rng)
        gen_cases.check_back_to_back(white_ending, follower, writer, reader)
        with self.assertRaises(RuntimeError):
            gen_cases.check_back_to_back(white_ending, follower, reader, writer)
        with self.assertRaises(RuntimeError):
            gen_cases.check_back_to_back(gen_cases.noise_tile(rng), follower, writer, reader)
        with self.assertRaises(RuntimeError):
            gen_cases.check_back_to_back(white_ending, gen_cases.blank_tile(), writer, reader)


class VectorFilesTest(ListTestCase):
    def test_generator_reproduces_committed_cases(self):
        with tempfile.TemporaryDirectory() as directory:
            gen_cases.generate(directory)
            generated = sorted(os.listdir(directory))
            committed = sorted(os.listdir(gen_cases.CASES_DIR))
            self.assertEqual(generated, committed)
            match, mismatch, errors = filecmp.cmpfiles(directory, gen_cases.CASES_DIR, generated,
                                                       shallow=False)
            self.assertEqual(mismatch + errors, [])

    def test_hex_format(self):
        files = sorted(pathlib.Path(gen_cases.CASES_DIR).glob("*.hex"))
        self.assertTrue(files)
        for path in files:
            lines = path.read_text().split("\n")
            self.assertEqual(lines[-2:], [packets.END_MARKER, ""], path.name)
            for line in lines[:-2]:
                self.assertRegex(line, r"^[01][0-9A-F]{16}$", path.name)

    def test_outputs_follow_from_inputs(self):
        for path in sorted(pathlib.Path(gen_cases.CASES_DIR).glob("*.in.hex")):
            invert = int(path.name.startswith("invert.lane0."))
            expected = packets.read_hex(str(path).replace(".in.hex", ".out.hex"))
            self.assertSameList(packets.run_lane(packets.read_hex(path), invert), expected, path.name)


if __name__ == "__main__":
    unittest.main()
