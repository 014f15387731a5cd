"""Bit-exact model of the warp engine.

A frame is the state latched by a first-tile request: the phase-table entry,
the frame size and the roadmap address registers. tile() returns the 256
overlay beats of one tile and the status events that sending it raises.
"""

FRACTION = 14
LINEAR_WIDTH = 18
OFFSET_WIDTH = 26
ENTRY_WIDTH = 4 * LINEAR_WIDTH + 2 * OFFSET_WIDTH + 1

# largest |a| and |d| that the read window covers, in units of 2^-14
A_LIMIT = 27306
D_LIMIT = 5461

# buffer size in pixels, columns and rows
BUFFER_SPAN = 64
BEAT_PIXELS = 16
TILE = 32


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def decode_entry(entry):
    return {
        "valid": (entry >> (ENTRY_WIDTH - 1)) & 1,
        "a": signed(entry >> 106, LINEAR_WIDTH),
        "b": signed(entry >> 88, LINEAR_WIDTH),
        "c": signed(entry >> 62, OFFSET_WIDTH),
        "d": signed(entry >> 44, LINEAR_WIDTH),
        "e": signed(entry >> 26, LINEAR_WIDTH),
        "f": signed(entry, OFFSET_WIDTH),
    }


def encode_entry(valid, a, b, c, d, e, f):
    lin = (1 << LINEAR_WIDTH) - 1
    off = (1 << OFFSET_WIDTH) - 1
    entry = valid & 1
    for value, mask, width in ((a, lin, LINEAR_WIDTH), (b, lin, LINEAR_WIDTH),
                               (c, off, OFFSET_WIDTH), (d, lin, LINEAR_WIDTH),
                               (e, lin, LINEAR_WIDTH), (f, off, OFFSET_WIDTH)):
        entry = (entry << width) | (value & mask)
    return entry


def roadmap_byte(address):
    """Procedural roadmap contents shared with the testbench memory model."""
    x = address & 0xFFFFFFFF
    x ^= x >> 7
    x = (x * 0x9E3779B1) & 0xFFFFFFFF
    x ^= x >> 15
    return (x >> 8) & 0xFF


class Frame:
    """State latched by a first-tile request."""

    def __init__(self, entry, width, height, base, phase_stride, row_stride,
                 phase, memory=roadmap_byte, error_ranges=()):
        self.coef = decode_entry(entry)
        self.width = width
        self.height = height
        self.plane = (base + phase * phase_stride) & 0xFFFFFFFF
        self.row_stride = row_stride
        self.memory = memory
        self.error_ranges = tuple(error_ranges)

    def pixel(self, u, v):
        if 0 <= u < self.width and 0 <= v < self.height:
            return self.memory((self.plane + v * self.row_stride + u) & 0xFFFFFFFF)
        return 0

    def region(self, tx, ty):
        """Buffer region of a tile: (uo, vo, beats, rows) or None if it exceeds a buffer."""
        k = self.coef
        a, b, c, d, e, f = k["a"], k["b"], k["c"], k["d"], k["e"], k["f"]
        u00 = (a * tx + b * ty) * TILE + c
        v00 = (d * tx + e * ty) * TILE + f
        span = TILE - 1
        u_low = u00 + min(0, span * a) + min(0, span * b)
        u_high = u00 + max(0, span * a) + max(0, span * b)
        v_low = v00 + min(0, span * d) + min(0, span * e)
        v_high = v00 + max(0, span * d) + max(0, span * e)
        uo = (u_low >> FRACTION) & ~(BEAT_PIXELS - 1)
        u_last = (u_high >> FRACTION) + 1
        vo = v_low >> FRACTION
        v_last = (v_high >> FRACTION) + 1
        if u_last - uo > BUFFER_SPAN - 1 or v_last - vo > BUFFER_SPAN - 1:
            return None
        beats = ((u_last - uo) >> 4) + 1
        rows = v_last - vo + 1
        rows += rows & 1
        return uo, vo, beats, rows

    def fetched_beats(self, tx, ty):
        """Byte addresses of the 16-byte beats read for a tile, in order."""
        region = self.region(tx, ty)
        if region is None:
            return []
        uo, vo, beats, rows = region
        addresses = []
        for r in range(rows):
            v = vo + r
            if not 0 <= v < self.height:
                continue
            for j in range(beats):
                col = uo + BEAT_PIXELS * j
                if 0 <= col < self.width:
                    addresses.append((self.plane + v * self.row_stride + col) & 0xFFFFFFFF)
        return addresses

    def sample(self, x, y):
        k = self.coef
        u = k["a"] * x + k["b"] * y + k["c"]
        v = k["d"] * x + k["e"] * y + k["f"]
        iu = u >> FRACTION
        iv = v >> FRACTION
        fu = (u >> 6) & 0xFF
        fv = (v >> 6) & 0xFF
        p00 = self.pixel(iu, iv)
        p01 = self.pixel(iu + 1, iv)
        p10 = self.pixel(iu, iv + 1)
        p11 = self.pixel(iu + 1, iv + 1)
        top = (256 * p00 + (p01 - p00) * fu + 8) >> 4
        bottom = (256 * p10 + (p11 - p10) * fu + 8) >> 4
        return (256 * top + (bottom - top) * fv + 2048) >> 12

    def tile(self, tx, ty):
        """256 beats of tile (tx, ty) and the set of events raised when it is sent."""
        zero = [0] * (TILE * TILE // 4)
        k = self.coef
        if not k["valid"]:
            return zero, set()
        if abs(k["a"]) > A_LIMIT or abs(k["d"]) > D_LIMIT:
            return zero, {"range"}
        if self.region(tx, ty) is None:
            return zero, {"region"}
        for address in self.fetched_beats(tx, ty):
            for low, high in self.error_ranges:
                if low <= address < high:
                    return zero, {"read_error"}
        beats = []
        for y in range(TILE * ty, TILE * ty + TILE):
            for x in range(TILE * tx, TILE * tx + TILE, 4):
                word = 0
                for i in range(4):
                    word |= self.sample(x + i, y) << (8 * i)
                beats.append(word)
        return beats, set()


def next_tile(tx, ty, width, height):
    """Raster successor of a tile, wrapping to (0, 0) after the last tile."""
    columns = (width + TILE - 1) // TILE
    rows = (height + TILE - 1) // TILE
    if tx + 1 < columns:
        return tx + 1, ty
    if ty + 1 < rows:
        return 0, ty + 1
    return 0, 0
