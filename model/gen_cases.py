import math
import pathlib
import random
import sys

import packets
import tile

CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
LANES = 4

# Context pair of the back-to-back case, in the model's context bit order
CONTEXT_WRITTEN = 0x2A8
CONTEXT_READ = 0x2A9


# TILE CONTENT

def bayer_matrix(size=8):
    matrix = [[0]]
    while len(matrix) < size:
        half = len(matrix)
        grown = [[0] * (2 * half) for _ in range(2 * half)]
        for y in range(half):
            for x in range(half):
                value = 4 * matrix[y][x]
                grown[y][x] = value
                grown[y][x + half] = value + 2
                grown[y + half][x] = value + 3
                grown[y + half][x + half] = value + 1
        matrix = grown
    return matrix


BAYER = bayer_matrix()


def blank_tile(width=tile.TILE_W):
    return tile.blank(width)


def near_blank_tile(rng, count=6, width=tile.TILE_W):
    pixels = tile.blank(width)
    for position in rng.sample(range(width * width), count):
        pixels[position] = 1
    return pixels


def noise_tile(rng, width=tile.TILE_W):
    bits = rng.getrandbits(width * width)
    return [(bits >> position) & 1 for position in range(width * width)]


# Ordered dither of a grey image made of a linear gradient and a few radial discs. Grey levels
# run from 0 (white) to 64 (black) and are compared with the 8 x 8 Bayer threshold matrix.
def mid_tile(rng, width=tile.TILE_W, low=0, high=64):
    slope_x = rng.randint(-6, 6)
    slope_y = rng.randint(1, 6) * rng.choice((-1, 1))
    corners = [slope_x * x + slope_y * y for x in (0, width - 1) for y in (0, width - 1)]
    ramp_low, ramp_high = min(corners), max(corners)

    discs = []
    for _ in range(rng.randint(1, 3)):
        radius = rng.randint(width // 10, width // 3)
        strength = rng.randint(24, 48) * rng.choice((-1, 1)) * (high - low) // 64
        discs.append((rng.randrange(width), rng.randrange(width), radius, strength))

    pixels = []
    for y in range(width):
        for x in range(width):
            level = low + (slope_x * x + slope_y * y - ramp_low) * (high - low) // (ramp_high - ramp_low)
            for center_x, center_y, radius, strength in discs:
                distance = math.isqrt((x - center_x) ** 2 + (y - center_y) ** 2)
                if distance < radius:
                    level += strength * (radius - distance) // radius
            level = min(max(level, low), high)
            pixels.append(1 if level > BAYER[y & 7][x & 7] else 0)
    return pixels


# One black pixel at (0, 0) and a short run further along row 0, so that every rotation and
# every mirror image of the tile differs from the others.
def asymmetric_tile(width=tile.TILE_W):
    pixels = tile.blank(width)
    tile.set_pixel(pixels, 0, 0, 1, width)
    for x in range(4, 10):
        tile.set_pixel(pixels, 0, x, 1, width)
    return pixels


# Clears a window around (y, x) and sets the template pixels so that coding (y, x) uses the
# given context. The window is wide enough that no template pixel of (y, x) lies outside it.
def stamp_context(pixels, y, x, context, width=tile.TILE_W):
    for row in range(y - 4, y + 3):
        for column in range(x - 6, x + 7):
            if 0 <= row < width and 0 <= column < width:
                tile.set_pixel(pixels, row, column, 0, width)
    for bit, (dy, dx) in enumerate(tile.TEMPLATE):
        tile.set_pixel(pixels, y + dy, x + dx, (context >> bit) & 1, width)


# BACK-TO-BACK TILES

def white_ending_tile(rng, width=tile.TILE_W):
    pixels = mid_tile(rng, width)
    for position in range((width - 16) * width, width * width):
        pixels[position] = 0
    return pixels


def context_pair_tiles(rng, width=tile.TILE_W):
    writer = mid_tile(rng, width, 0, 16)
    for y, x in ((40, 30), (70, 90), (100, 50)):
        stamp_context(writer, y, x, CONTEXT_WRITTEN, width)

    reader = mid_tile(rng, width, 0, 16)
    stamp_context(reader, 30, 60, CONTEXT_WRITTEN, width)
    stamp_context(reader, 90, 40, CONTEXT_READ, width)
    return writer, reader


def check(condition, message):
    if not condition:
        raise RuntimeError(f"back2back: {message}")


def check_back_to_back(white_ending, follower, writer, reader, width=tile.TILE_W):
    contexts = tile.tile_contexts(white_ending, width)
    states = tile.encode_states(white_ending, width)[1]
    check(contexts[-1] == 0, "the first tile does not end with context 0")
    check(states.index[0] != 0, "the first tile leaves context 0 at index 0")

    contexts = tile.tile_contexts(follower, width)
    states = tile.encode_states(follower, width)[1]
    check(contexts[0] == 0, "the second tile does not start with context 0")
    check(CONTEXT_READ in contexts and states.index[CONTEXT_READ] != 0,
          f"the second tile does not leave context {CONTEXT_READ:#x} at a nonzero index")

    contexts = tile.tile_contexts(writer, width)
    check(CONTEXT_WRITTEN in contexts, f"tile A never codes with context {CONTEXT_WRITTEN:#x}")
    check(CONTEXT_READ not in contexts, f"tile A touches context {CONTEXT_READ:#x}")

    contexts = tile.tile_contexts(reader, width)
    check(CONTEXT_READ in contexts, f"tile B never codes with context {CONTEXT_READ:#x}")
    check(CONTEXT_WRITTEN in contexts and CONTEXT_READ in contexts
          and contexts.index(CONTEXT_WRITTEN) < contexts.index(CONTEXT_READ),
          f"tile B does not write context {CONTEXT_WRITTEN:#x} before it reads {CONTEXT_READ:#x}")


# CASES

# A packet is a dict with the tile's pixels (or None for a bad header), its rotation, tile
# number, kind for the size report, and the input_packet options.
def packet(kind, pixels, rotation, number, **options):
    return {"kind": kind, "pixels": pixels, "rotation": rotation, "tile": number,
            "options": options}


def tile_number(case_id, lane, index):
    return case_id << 8 | lane << 4 | index


def case_rotations(case_id, lane, rng):
    packets_out = []
    for rotation in range(4):
        if lane == 0 and rotation == 1:
            kind, pixels = "asymmetric", asymmetric_tile()
        else:
            kind, pixels = "mid", mid_tile(rng)
        packets_out.append(packet(kind, pixels, rotation, tile_number(case_id, lane, rotation)))
    return packets_out


def case_workload(case_id, lane, rng):
    kinds = ["blank", "mid", "noise", "mid", "blank", "noise"]
    order = [kinds[(index + lane) % len(kinds)] for index in range(len(kinds))]
    if lane % 2:
        order.reverse()
    packets_out = []
    for index, kind in enumerate(order):
        if kind == "blank":
            pixels = blank_tile()
        elif kind == "mid":
            pixels = mid_tile(rng)
        else:
            pixels = noise_tile(rng)
        packets_out.append(packet(kind, pixels, (index + lane) % 4, tile_number(case_id, lane, index)))
    return packets_out


def case_mid_tiles(count):
    def build(case_id, lane, rng):
        return [packet("mid", mid_tile(rng), (index + lane) % 4, tile_number(case_id, lane, index))
                for index in range(count)]
    return build


def case_back_to_back(case_id, lane, rng):
    white_ending = white_ending_tile(rng)
    follower = mid_tile(rng)
    writer, reader = context_pair_tiles(rng)
    check_back_to_back(white_ending, follower, writer, reader)
    kinds = ("white-ending", "mid", "context-pair", "context-pair")
    return [packet(kind, pixels, 0, tile_number(case_id, lane, index))
            for index, (kind, pixels) in enumerate(zip(kinds, (white_ending, follower, writer, reader)))]


def short_beats(lane, beats):
    return (0, 1, beats // 2, beats - 1)[lane]


def case_malformed(case_id, lane, rng):
    extra_beats = (1, 2, 3, 5)[lane]
    bad_kind = ("tag", "reserved", "zero", "over")[lane]

    short_pixels = mid_tile(rng)
    short_code_beats = packets.beat_count(len(tile.encode_tile(short_pixels)))

    def number(index):
        return tile_number(case_id, lane, index)

    return [
        packet("mid", short_pixels, lane, number(0), short=short_beats(lane, short_code_beats)),
        packet("mid", mid_tile(rng), (lane + 1) % 4, number(1), fill=0x5A),
        packet("mid", mid_tile(rng), (lane + 2) % 4, number(2), long=extra_beats),
        packet("mid", mid_tile(rng), (lane + 3) % 4, number(3), fill=0x5A),
        packet("mid", mid_tile(rng), lane, number(4), bad_header=bad_kind,
               short=0 if bad_kind == "zero" else None),
        packet("mid", mid_tile(rng), (lane + 1) % 4, number(5), fill=0x5A),
    ]


def case_near_blank(case_id, lane, rng):
    return [packet("near-blank", near_blank_tile(rng), lane, tile_number(case_id, lane, 0))]


# name, id, lanes, builder, lane with invert set, description
CASES = (
    ("rotations", 1, range(LANES), case_rotations, None,
     "four mid tiles with rotation codes 0 to 3, the asymmetric tile at code 1 on lane 0"),
    ("workload", 2, range(LANES), case_workload, None,
     "six tiles a lane mixing blank, mid and near-incompressible, in a different order on each lane"),
    ("backpressure", 3, range(LANES), case_mid_tiles(2), None,
     "two mid tiles a lane, for runs with output backpressure"),
    ("back2back", 4, range(1), case_back_to_back, None,
     "a tile ending on white with context 0 at a nonzero index, a tile that leaves context 0x2A9 "
     "at a nonzero index, tile A that codes with 0x2A8 and never with 0x2A9, and tile B that codes "
     "with 0x2A8 before 0x2A9, all at rotation 0"),
    ("malformed", 5, range(LANES), case_malformed, None,
     "a short packet, a good tile, a long packet, a good tile, a bad-header packet and a good tile"),
    ("single", 6, range(LANES), case_mid_tiles(1), None,
     "one mid tile a lane, a one-tile job"),
    ("nearblank", 7, range(LANES), case_near_blank, None,
     "one near-blank tile a lane, which codes to a few bytes"),
    ("invert", 8, range(LANES), case_mid_tiles(2), 0,
     "two mid tiles a lane, expected with invert set on lane 0 and clear on the others"),
    ("reset", 9, range(LANES), case_mid_tiles(3), None,
     "three mid tiles a lane, for a core reset during the first"),
)


# GENERATION

def input_beats(packets_in):
    beats = []
    for spec in packets_in:
        code = tile.encode_tile(spec["pixels"])
        if tile.decode_tile(code) != spec["pixels"]:
            raise RuntimeError(f"tile {spec['tile']:#06x} does not survive its own coding")
        spec["size"] = len(code)
        beats += packets.input_packet(code, spec["tile"], spec["rotation"], **spec["options"])
    return beats


def readme_text():
    lines = [
        "Test vectors",
        "============",
        "",
        "The files in this folder are generated by ``model/gen_cases.py`` from fixed seeds and",
        "must not be edited by hand. Run ``python3 model/gen_cases.py`` from the top of the",
        "repository to write them again.",
        "",
        "Each case has a pair of files for every lane that it uses, ``<case>.lane<n>.in.hex``",
        "with the input beats and ``<case>.lane<n>.out.hex`` with the expected output beats.",
        "A line holds one beat as 17 hex digits, ``{3'b000, tlast, tdata[63:0]}``, and every",
        "file ends with the line ``F0000000000000000``. Packets and pixels follow",
        "doc/interface.rst. In a short packet, m is the number of data beats that arrive, so",
        "TLAST on the header gives m = 0 and the decoder sees bytes 0 to min(N, 8m) - 1.",
        "",
        "Tile numbers are ``case << 8 | lane << 4 | index``, with the index counting packets",
        "on the lane from 0.",
        "",
        "The malformed case breaks its packets differently on each lane. The short packet ends",
        "after 0 data beats (TLAST on the header) on lane 0, 1 beat on lane 1, half its beats on",
        "lane 2 and all but one on lane 3. The long packet carries 1, 2, 3 and 5 extra beats on",
        "lanes 0 to 3. The bad header has tag 0xC0 on lane 0, reserved bit 50 set on lane 1, a",
        "byte count of 0 with TLAST on the header on lane 2 and a byte count of 4096 on lane 3.",
        "The unused bytes of the good tiles' last beats are 0x5A.",
        "",
        "Cases",
        "-----",
        "",
    ]
    for name, case_id, lanes, _, _, description in CASES:
        lane_text = "lane 0" if len(lanes) == 1 else f"lanes 0 to {len(lanes) - 1}"
        lines.append(f"- ``{name}`` (id {case_id}, {lane_text}): {description}.")
    return "\n".join(lines) + "\n"


def generate(directory=CASES_DIR):
    directory = pathlib.Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    sizes = {}
    case_beats = {}
    for name, case_id, lanes, build, invert_lane, _ in CASES:
        case_beats[name] = []
        for lane in lanes:
            rng = random.Random(1000 * case_id + lane)
            packets_in = build(case_id, lane, rng)
            beats_in = input_beats(packets_in)
            beats_out = packets.run_lane(beats_in, invert=int(lane == invert_lane))
            packets.write_hex(directory / f"{name}.lane{lane}.in.hex", beats_in)
            packets.write_hex(directory / f"{name}.lane{lane}.out.hex", beats_out)
            case_beats[name].append(len(beats_in))
            for spec in packets_in:
                sizes.setdefault(spec["kind"], []).append(spec["size"])
    (directory / "README.rst").write_text(readme_text())
    return sizes, case_beats


def main():
    directory = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else CASES_DIR
    sizes, case_beats = generate(directory)

    print("coded size of each tile kind (bytes)")
    for kind, values in sorted(sizes.items()):
        print(f"  {kind:12s} tiles {len(values):3d}  min {min(values):5d}  "
              f"mean {sum(values) // len(values):5d}  max {max(values):5d}")

    print("input beats per case (lanes 0 to 3)")
    for name, counts in case_beats.items():
        print(f"  {name:12s} total {sum(counts):5d}  per lane {' '.join(str(count) for count in counts)}")


if __name__ == "__main__":
    main()
