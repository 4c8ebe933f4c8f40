import unittest

import mq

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


if __name__ == "__main__":
    unittest.main()
