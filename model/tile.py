import mq

TILE_W = 128
CONTEXT_COUNT = 1024


# Tiles are flat lists of W*W pixels, pixel (y, x) at y*W + x, 1 black.
def blank(width=TILE_W):
    return [0] * (width * width)


def get_pixel(pixels, y, x, width=TILE_W):
    return pixels[y * width + x]


def set_pixel(pixels, y, x, value=1, width=TILE_W):
    pixels[y * width + x] = value


# CONTEXT FORMATION

# Template offsets (dy, dx) in context bit order, bit 0 first
TEMPLATE = (
    (0, -1), (0, -2),
    (-1, 1), (-1, 0), (-1, -1), (-1, -2), (-1, 2),
    (-2, 1), (-2, 0), (-2, -1),
)

# The padded image has two white rows above the tile and two white columns on either side, so
# every template pixel outside the tile reads as 0 without a bounds check.
def _padded_width(width):
    return width + 4


def _padded_index(y, x, width):
    return (y + 2) * _padded_width(width) + x + 2


# Template 2 with the nominal A1 = (x+2, y-1), ITU-T T.88, section 6.2.5.3.
# Bit 0 is the pixel just coded, (x-1, y). The order of the other bits only names the contexts
# (every context starts at index 0, MPS 0), so it changes no coded byte, but it does fix which
# pixel pattern is context 0x2A8 in the test cases and which SRAM word holds it.
def _context(padded, base, stride):
    above = base - stride
    above2 = above - stride
    return (padded[base - 1]
            | padded[base - 2] << 1
            | padded[above + 1] << 2
            | padded[above] << 3
            | padded[above - 1] << 4
            | padded[above - 2] << 5
            | padded[above + 2] << 6
            | padded[above2 + 1] << 7
            | padded[above2] << 8
            | padded[above2 - 1] << 9)


def context_at(pixels, y, x, width=TILE_W):
    padded = _pad(pixels, width)
    return _context(padded, _padded_index(y, x, width), _padded_width(width))


def _pad(pixels, width):
    stride = _padded_width(width)
    padded = [0] * (stride * (width + 2))
    for y in range(width):
        base = _padded_index(y, 0, width)
        padded[base:base + width] = pixels[y * width:(y + 1) * width]
    return padded


# Every pixel is one decision in raster order with TPGDON = 0, ITU-T T.88, section 6.2.5.
def tile_contexts(pixels, width=TILE_W):
    padded = _pad(pixels, width)
    stride = _padded_width(width)
    contexts = []
    for y in range(width):
        base = _padded_index(y, 0, width)
        for x in range(width):
            contexts.append(_context(padded, base + x, stride))
    return contexts


# TILE CODING

def encode_states(pixels, width=TILE_W):
    padded = _pad(pixels, width)
    stride = _padded_width(width)
    encoder = mq.Encoder(CONTEXT_COUNT)
    for y in range(width):
        base = _padded_index(y, 0, width)
        for x in range(width):
            encoder.encode(_context(padded, base + x, stride), padded[base + x])
    return encoder.flush(), encoder.contexts


def encode_tile(pixels, width=TILE_W):
    return encode_states(pixels, width)[0]


# The source gives the code byte at a position and 0xFF past the end of the data.
def decode_tile(source, width=TILE_W):
    if isinstance(source, (bytes, bytearray)):
        source = mq.byte_source(source)
    stride = _padded_width(width)
    padded = [0] * (stride * (width + 2))
    decoder = mq.Decoder(source, CONTEXT_COUNT)
    pixels = []
    for y in range(width):
        base = _padded_index(y, 0, width)
        for x in range(width):
            pixel = decoder.decode(_context(padded, base + x, stride))
            padded[base + x] = pixel
            pixels.append(pixel)
    return pixels


# ROTATION, CLOCKWISE BY CODE R

def rotate(pixels, rotation, width=TILE_W):
    last = width - 1
    out = [0] * (width * width)
    for y in range(width):
        for x in range(width):
            if rotation == 0:
                source_y, source_x = y, x
            elif rotation == 1:
                source_y, source_x = last - x, y
            elif rotation == 2:
                source_y, source_x = last - y, last - x
            elif rotation == 3:
                source_y, source_x = x, last - y
            else:
                raise ValueError(f"rotation code {rotation}")
            out[y * width + x] = pixels[source_y * width + source_x]
    return out


def invert(pixels):
    return [1 - pixel for pixel in pixels]


# BANK IMAGE, ONE 8 X 8 BLOCK A WORD

def bank_image(pixels, width=TILE_W):
    blocks = width // 8
    words = []
    for row in range(blocks):
        for column in range(blocks):
            word = 0
            for y in range(8):
                for x in range(8):
                    if pixels[(8 * row + y) * width + 8 * column + x]:
                        word |= 1 << (8 * y + x)
            words.append(word)
    return words
