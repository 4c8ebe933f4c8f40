# Probability estimation table, ITU-T T.88, Annex E, Table E.1
# Each row is (Qe, NMPS, NLPS, SWITCH).
QE_TABLE = (
    (0x5601, 1, 1, 1),
    (0x3401, 2, 6, 0),
    (0x1801, 3, 9, 0),
    (0x0AC1, 4, 12, 0),
    (0x0521, 5, 29, 0),
    (0x0221, 38, 33, 0),
    (0x5601, 7, 6, 1),
    (0x5401, 8, 14, 0),
    (0x4801, 9, 14, 0),
    (0x3801, 10, 14, 0),
    (0x3001, 11, 17, 0),
    (0x2401, 12, 18, 0),
    (0x1C01, 13, 20, 0),
    (0x1601, 29, 21, 0),
    (0x5601, 15, 14, 1),
    (0x5401, 16, 14, 0),
    (0x5101, 17, 15, 0),
    (0x4801, 18, 16, 0),
    (0x3801, 19, 17, 0),
    (0x3401, 20, 18, 0),
    (0x3001, 21, 19, 0),
    (0x2801, 22, 19, 0),
    (0x2401, 23, 20, 0),
    (0x2201, 24, 21, 0),
    (0x1C01, 25, 22, 0),
    (0x1801, 26, 23, 0),
    (0x1601, 27, 24, 0),
    (0x1401, 28, 25, 0),
    (0x1201, 29, 26, 0),
    (0x1101, 30, 27, 0),
    (0x0AC1, 31, 28, 0),
    (0x09C1, 32, 29, 0),
    (0x08A1, 33, 30, 0),
    (0x0521, 34, 31, 0),
    (0x0441, 35, 32, 0),
    (0x02A1, 36, 33, 0),
    (0x0221, 37, 34, 0),
    (0x0141, 38, 35, 0),
    (0x0111, 39, 36, 0),
    (0x0085, 40, 37, 0),
    (0x0049, 41, 38, 0),
    (0x0025, 42, 39, 0),
    (0x0015, 43, 40, 0),
    (0x0009, 44, 41, 0),
    (0x0005, 45, 42, 0),
    (0x0001, 45, 43, 0),
    (0x5601, 46, 46, 0),
)


class Contexts:
    def __init__(self, count):
        self.index = [0] * count
        self.mps = [0] * count


class Encoder:
    # INITENC, ITU-T T.88, Annex E
    def __init__(self, context_count=1024):
        self.contexts = Contexts(context_count)
        self.a = 0x8000
        self.c = 0
        self.ct = 12
        self.b = 0
        self.before_start = True  # BP still points at the byte before the first, which is dropped
        self.out = bytearray()

    # ENCODE with CODEMPS and CODELPS, ITU-T T.88, Annex E
    def encode(self, cx, d):
        contexts = self.contexts
        i = contexts.index[cx]
        qe, nmps, nlps, switch = QE_TABLE[i]
        mps = contexts.mps[cx]
        self.a -= qe
        if d == mps:
            if self.a & 0x8000:
                self.c += qe
                return
            if self.a < qe:
                self.a = qe
            else:
                self.c += qe
            contexts.index[cx] = nmps
        else:
            if self.a < qe:
                self.c += qe
            else:
                self.a = qe
            if switch:
                contexts.mps[cx] = 1 - mps
            contexts.index[cx] = nlps
        self._renorm()

    # RENORME, ITU-T T.88, Annex E
    def _renorm(self):
        while True:
            self.a <<= 1
            self.c <<= 1
            self.ct -= 1
            if self.ct == 0:
                self._byteout()
            if self.a & 0x8000:
                break

    def _advance(self, byte):
        if not self.before_start:
            self.out.append(self.b)
        self.before_start = False
        self.b = byte

    # BYTEOUT with carry and bit stuffing, ITU-T T.88, Annex E
    def _byteout(self):
        if self.b == 0xFF:
            self._advance(self.c >> 20)
            self.c &= 0xFFFFF
            self.ct = 7
            return
        if self.c >= 0x8000000:
            self.b += 1
            self.c &= 0x7FFFFFF
            if self.b == 0xFF:
                self._advance(self.c >> 20)
                self.c &= 0xFFFFF
                self.ct = 7
                return
        self._advance(self.c >> 19)
        self.c &= 0x7FFFF
        self.ct = 8

    # SETBITS and FLUSH with the 0xFF 0xAC marker, ITU-T T.88, Annex E
    def flush(self):
        temp = self.c + self.a
        self.c |= 0xFFFF
        if self.c >= temp:
            self.c -= 0x8000
        self.c <<= self.ct
        self._byteout()
        self.c <<= self.ct
        self._byteout()
        if self.b != 0xFF:
            self._advance(0xFF)
        self._advance(0xAC)
        self.out.append(self.b)
        return bytes(self.out)


class Decoder:
    # INITDEC, ITU-T T.88, Annex E
    # The source is a callable giving the byte at a position, 0xFF past the end of the data.
    def __init__(self, source, context_count=1024):
        self.contexts = Contexts(context_count)
        self.source = source
        self.bp = 0
        self.c = source(0) << 16
        self._bytein()
        self.c = (self.c << 7) & 0xFFFFFFFF
        self.ct -= 7
        self.a = 0x8000

    # BYTEIN with the marker rule, ITU-T T.88, Annex E
    def _bytein(self):
        if self.source(self.bp) == 0xFF:
            if self.source(self.bp + 1) > 0x8F:
                self.c += 0xFF00
                self.ct = 8
            else:
                self.bp += 1
                self.c += self.source(self.bp) << 9
                self.ct = 7
        else:
            self.bp += 1
            self.c += self.source(self.bp) << 8
            self.ct = 8

    # DECODE with MPS_EXCHANGE and LPS_EXCHANGE, ITU-T T.88, Annex E
    def decode(self, cx):
        contexts = self.contexts
        i = contexts.index[cx]
        qe, nmps, nlps, switch = QE_TABLE[i]
        mps = contexts.mps[cx]
        self.a -= qe
        if (self.c >> 16) < qe:
            if self.a < qe:
                d = mps
                contexts.index[cx] = nmps
            else:
                d = 1 - mps
                if switch:
                    contexts.mps[cx] = d
                contexts.index[cx] = nlps
            self.a = qe
        else:
            self.c -= qe << 16
            if self.a & 0x8000:
                return mps
            if self.a < qe:
                d = 1 - mps
                if switch:
                    contexts.mps[cx] = d
                contexts.index[cx] = nlps
            else:
                d = mps
                contexts.index[cx] = nmps
        self._renorm()
        return d

    # RENORMD, ITU-T T.88, Annex E
    def _renorm(self):
        while True:
            if self.ct == 0:
                self._bytein()
            self.a <<= 1
            self.c = (self.c << 1) & 0xFFFFFFFF
            self.ct -= 1
            if self.a & 0x8000:
                break


def byte_source(data):
    length = len(data)

    def source(position):
        return data[position] if position < length else 0xFF

    return source
