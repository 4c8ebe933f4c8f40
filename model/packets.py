import tile

INPUT_TAG = 0xC1
OUTPUT_TAG = 0xC2
TRAILER_TAG = 0xC3
MAX_COUNT = 4095

STATUS_BAD_HEADER = 0x01
STATUS_SHORT = 0x02
STATUS_LONG = 0x04

END_MARKER = "F0000000000000000"


# A beat is a pair (tlast, tdata).

# HEADERS AND TRAILER

def input_header(count, rotation, tile_number, tag=INPUT_TAG, reserved=0):
    return (tag << 56 | (count & 0xFFFF) << 32 | (rotation & 3) << 16 | (tile_number & 0xFFFF)
            | reserved)


def output_header(rotation, tile_number):
    return OUTPUT_TAG << 56 | (rotation & 3) << 16 | (tile_number & 0xFFFF)


def trailer(count, status, tile_number):
    return TRAILER_TAG << 56 | (count & 0xFFFF) << 32 | (status & 0xFF) << 16 | (tile_number & 0xFFFF)


def header_fields(word):
    return {
        "tag": word >> 56,
        "count": (word >> 32) & 0xFFFF,
        "rotation": (word >> 16) & 3,
        "tile": word & 0xFFFF,
        "reserved": word & (0xFF << 48 | 0x3FFF << 18),
    }


def header_is_bad(word):
    fields = header_fields(word)
    return (fields["tag"] != INPUT_TAG or fields["reserved"] != 0
            or fields["count"] == 0 or fields["count"] > MAX_COUNT)


# DATA BEATS, FIRST BYTE IN THE LOWEST BYTE LANE

def data_words(code, fill=0):
    words = []
    for start in range(0, len(code), 8):
        chunk = bytes(code[start:start + 8])
        chunk += bytes([fill]) * (8 - len(chunk))
        words.append(int.from_bytes(chunk, "little"))
    return words


def words_to_bytes(words):
    return b"".join(word.to_bytes(8, "little") for word in words)


def beat_count(count):
    return (count + 7) // 8


# INPUT PACKETS

# Malformed packets:
#   short = m sends only the first m data beats with TLAST on the last of them (m = 0 puts TLAST
#   on the header), long = k adds k extra beats after the last data beat, and bad_header names
#   how the header breaks its rules ("tag", "reserved", "zero" or "over").
def input_packet(code, tile_number, rotation, short=None, long=0, bad_header=None,
                 fill=0, extra_words=None):
    count = len(code)
    tag = INPUT_TAG
    reserved = 0
    if bad_header == "tag":
        tag = 0xC0
    elif bad_header == "reserved":
        reserved = 1 << 50
    elif bad_header == "zero":
        count = 0
    elif bad_header == "over":
        count = MAX_COUNT + 1
    elif bad_header is not None:
        raise ValueError(f"bad header kind {bad_header}")

    words = data_words(code, fill)
    if short is not None:
        if not 0 <= short < len(words):
            raise ValueError("a short packet sends fewer beats than the count needs")
        words = words[:short]
    if long:
        if extra_words is None:
            extra_words = [0xA5A5_0000_0000_5A5A ^ index for index in range(long)]
        words = words + list(extra_words[:long])

    header = input_header(count, rotation, tile_number, tag, reserved)
    beats = [(0, header)] + [(0, word) for word in words]
    beats[-1] = (1, beats[-1][1])
    return beats


# OUTPUT PACKETS

def output_packet(code, tile_number, rotation, status=0):
    beats = [(0, output_header(rotation, tile_number))]
    beats += [(0, word) for word in data_words(code)]
    beats.append((1, trailer(len(code), status, tile_number)))
    return beats


def bad_header_output(header):
    fields = header_fields(header)
    return [(0, output_header(fields["rotation"], fields["tile"])),
            (1, trailer(0, STATUS_BAD_HEADER, fields["tile"]))]


# LANE MODEL

def _read_packet(beats, position):
    start = position
    while position < len(beats):
        tlast = beats[position][0]
        position += 1
        if tlast:
            return beats[start:position], position
    raise ValueError(f"packet at beat {start} has no TLAST")


def lane_tile(packet_beats, invert=0, width=tile.TILE_W):
    header = packet_beats[0][1]
    if header_is_bad(header):
        return bad_header_output(header), None

    fields = header_fields(header)
    count = fields["count"]
    received = [word for _, word in packet_beats[1:]]
    expected = beat_count(count)
    status = 0
    if len(received) < expected:
        status = STATUS_SHORT
    elif len(received) > expected:
        status = STATUS_LONG

    # The decoder sees bytes 0..min(N, 8m)-1 and then 0xFF for ever.
    code = words_to_bytes(received)[:min(count, 8 * len(received))]
    pixels = tile.decode_tile(code, width)
    turned = tile.rotate(pixels, fields["rotation"], width)
    if invert:
        turned = tile.invert(turned)
    out_code = tile.encode_tile(turned, width)
    return output_packet(out_code, fields["tile"], fields["rotation"], status), turned


def run_lane(beats, invert=0, width=tile.TILE_W):
    out = []
    position = 0
    while position < len(beats):
        packet, position = _read_packet(beats, position)
        out += lane_tile(packet, invert, width)[0]
    return out


# VECTOR FILES

def hex_lines(beats):
    return [f"{tlast & 1:01X}{data:016X}" for tlast, data in beats] + [END_MARKER]


def write_hex(path, beats):
    with open(path, "w", newline="\n") as handle:
        handle.write("\n".join(hex_lines(beats)) + "\n")


def read_hex(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line == END_MARKER:
                break
            value = int(line, 16)
            beats.append((value >> 64, value & (1 << 64) - 1))
    return beats
