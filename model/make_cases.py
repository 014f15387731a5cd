"""Scripts of the top-level testbench with the model's expected results.

Run from the repository root: python3 model/make_cases.py [NAME...]
"""

import math
import os
import sys
from copy import deepcopy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mcr_model as m  # noqa: E402

OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_POLL = 0x03
OP_FRAME = 0x04
OP_MARKERS = 0x05
OP_OVERLAY = 0x06
OP_WAIT_PIX = 0x07
OP_DELAY = 0x08
OP_MEMORY = 0x09
OP_DISPLAY = 0x0A
OP_HOOK = 0x0B
OP_NOTE = 0x0C
OP_RANGE = 0x0D
OP_ADDRESS_STALL = 0x0E

MAGIC = 0x4D435242

FRAME_BACKGROUND = 1
FRAME_LOOP_START = 2

OVERLAY_LOOP_END = 1
OVERLAY_LATENCY = 2
OVERLAY_DURING_FETCH = 4
OVERLAY_PIPELINED = 8
OVERLAY_FETCHES = 16
OVERLAY_BLANK = 32
OVERLAY_RECORD = 64
OVERLAY_COMPARE = 128
OVERLAY_LAST_ROW = 256
OVERLAY_WRITE_CTRL = 512

HOOK_PIX_RESET_AT_BEAT = 1
HOOK_PIX_RESET_IN_TRANSFER = 2
HOOK_CORE_RESET_IN_TILE = 3
HOOK_CORE_RESET_AFTER = 4
HOOK_LITE_RESET_IN_TRAFFIC = 5
HOOK_ALL_RESETS = 6
HOOK_PIX_RESET_SECOND_FRAME = 7
HOOK_CORE_RESETS_IN_TRANSFER = 8
HOOK_LITE_RESET_AFTER_CLEARS = 9
HOOK_RESET_IN_OVERLAY = 10

RESET_LITE = 1
RESET_PIX = 2

BLANK = 1 << m.CTRL_BLANK_UNTRACKED
ZERO_TILE = m.tile_crc([0] * 256)

ALL = 0xFFFFFFFF
IDENTITY = (4096, 0, 0, 4096, 0, 0)

# status bits whose setting the model predicts in every case
STATUS_MASK = 0x27

OUT = os.path.join("tests", "cases", "bench")


def rotation(degrees, centre_x, centre_y, shift_x=0.0, shift_y=0.0, shear=0.0):
    """Frame-to-scene transform: rotate about the centre, shear along x, then shift."""
    angle = math.radians(degrees)
    a = math.cos(angle)
    b = -math.sin(angle) + shear
    c = math.sin(angle)
    d = math.cos(angle)
    m00, m01, m10, m11 = (round(4096 * v) for v in (a, b, c, d))
    t0 = round(4096 * (centre_x - a * centre_x - b * centre_y + shift_x))
    t1 = round(4096 * (centre_y - c * centre_x - d * centre_y + shift_y))
    return (m00, m01, m10, m11, t0, t1)


def translation(dx, dy):
    """Transform that moves the scene content by (dx, dy) pixels in the frame."""
    return (4096, 0, 0, 4096, round(-4096 * dx), round(-4096 * dy))


class Script:
    def __init__(self, name, watchdog_us):
        self.name = name
        self.words = [MAGIC, watchdog_us]
        self.engine = m.Engine()
        self.clock_ns = 0.0
        self.frame_phase = 0
        self.frames = 0

    def op(self, code, count, *args):
        self.words.append((code << 24) | (count & 0xFFFFFF))
        self.words.extend(a & 0xFFFFFFFF for a in args)

    # registers

    def write(self, address, data):
        self.op(OP_WRITE, 2, address, data)
        self.engine.write(address, data)
        self.clock_ns += 15

    def read(self, address, mask=ALL):
        self.engine.settle(self.clock_ns)
        self.op(OP_READ, 3, address, mask, self.engine.read(address) & mask)
        self.clock_ns += 15

    def range(self, address, mask, low, high):
        self.op(OP_RANGE, 4, address, mask, low, high)
        self.clock_ns += 15

    def poll(self, address, mask, value, timeout_cycles):
        self.op(OP_POLL, 4, address, mask, value, timeout_cycles)
        self.engine.settle()
        self.clock_ns = max(self.clock_ns, self.engine.busy_until_ns) + 1000

    def note(self, number):
        self.op(OP_NOTE, number)

    def delay(self, cycles):
        self.op(OP_DELAY, cycles)
        self.clock_ns += cycles * m.CORE_NS

    def memory(self, latency=140, error_low=0, error_high=0):
        self.op(OP_MEMORY, 3, latency, error_low, error_high)
        self.engine.error_ranges.clear()
        if error_high > error_low:
            self.engine.error_ranges.append((error_low, error_high))

    def display(self, stall_percent):
        self.op(OP_DISPLAY, stall_percent)

    def address_stall(self, percent):
        self.op(OP_ADDRESS_STALL, percent)

    def hook(self, kind, argument=0):
        self.op(OP_HOOK, kind, argument)

    def end(self):
        self.op(OP_END, 0)

    # scene and frames

    def markers(self, markers):
        self.op(OP_MARKERS, len(markers), *[v for marker in markers for v in marker])
        self.engine.markers = list(markers)

    def frame(self, phase, transform=IDENTITY, background=False, loop_start=False, line_gap=0, gap_before=0,
              model=True, rows=None, stop_beat=None, copy=None):
        """rows: send only the first rows of the frame, which the next start of frame aborts.
        stop_beat: send only the beats before this one, likewise.
        copy: (x, y, to_x, to_y, width, height), a block of the frame shown again at (to_x, to_y).
        """
        size = self.engine.registers[m.FRAME_SIZE]
        width = size & 0x7FF
        height = (size >> 16) & 0x7FF
        flags = (FRAME_BACKGROUND if background else 0) | (FRAME_LOOP_START if loop_start else 0)
        if rows is not None:
            flags |= rows << 16
            height = rows
            model = False
        words = [width, height if rows is None else (size >> 16) & 0x7FF, phase, flags, *transform, line_gap, gap_before]
        if stop_beat is not None or copy is not None:
            words += [stop_beat or 0, *(copy or (0,) * 6)]
        if stop_beat is not None:
            model = False
        self.op(OP_FRAME, len(words), *words)
        start = self.clock_ns + gap_before * m.PIX_NS
        if model:
            self.engine.frame(width, height, phase, transform, start_ns=start, line_gap=line_gap, copy=copy)
        else:
            self.engine.time_ns = start
        beats = height * (width // 4) + (height - 1) * line_gap
        if stop_beat is not None:
            beats = stop_beat
        self.clock_ns = start + beats * m.PIX_NS + m.PIX_NS
        self.frames += 1
        return width, height

    def wait_pixels(self):
        self.op(OP_WAIT_PIX, 0)

    # overlay

    def overlay(self, tiles, flags=0, fetched=None):
        """tiles: list of (x, y, first).

        fetched: tiles whose read beats are the whole traffic of the read port from the
        first request until the port has been idle after the last tile.
        """
        words = []
        for x, y, first in tiles:
            beats, crc = self.engine.tile(x, y, first)
            words += [x | (y << 8) | (int(first) << 16), crc]
        if fetched is not None:
            flags |= OVERLAY_FETCHES
            count = sum(len(self.engine.overlay.fetched_beats(x, y)) for x, y in fetched)
            words = [count] + words
        self.op(OP_OVERLAY, len(tiles), flags, *words)
        self.clock_ns = max(self.clock_ns, self.engine.busy_until_ns) + len(tiles) * 256 * m.CORE_NS + 500

    def overlay_last_row(self, phase, mode):
        """A background frame whose first tile is requested at its last row.

        mode 0 is a step of the bench's search for the cycle in which the overlay hold rises,
        mode 1 offers the request in that cycle. The tile must be the same whether the request
        latches the frame before or is held for this one.
        """
        _, before = self.engine.tile(0, 0, True)
        self.frame(phase, background=True)
        _, after = self.engine.tile(0, 0, True)
        if before != after:
            raise SystemExit(f"{self.name}: the last-row tile depends on the frame that it latches")
        self.op(OP_OVERLAY, 1, OVERLAY_LAST_ROW, mode, 1 << 16, after)
        self.wait_pixels()
        self.clock_ns = max(self.clock_ns, self.engine.busy_until_ns) + 256 * m.CORE_NS + 500

    def overlay_write_ctrl(self, x, y, value, delta):
        """First tile requested against a CTRL write whose response rises delta cycles after the
        start of the acceptance cycle; the request takes the new value for delta at most 0."""
        if delta <= 0:
            self.engine.write(m.CTRL, value)
        _, crc = self.engine.tile(x, y, True)
        if delta > 0:
            self.engine.write(m.CTRL, value)
        self.op(OP_OVERLAY, 1, OVERLAY_WRITE_CTRL, value, delta, x | (y << 8) | (1 << 16), crc)
        self.clock_ns = max(self.clock_ns, self.engine.busy_until_ns) + 256 * m.CORE_NS + 500
        return crc

    def raster(self, start=(0, 0), count=None):
        size = self.engine.registers[m.FRAME_SIZE]
        columns = ((size & 0x7FF) + 31) // 32
        rows = (((size >> 16) & 0x7FF) + 31) // 32
        x, y = start
        count = columns * rows if count is None else count
        tiles = []
        for n in range(count):
            tiles.append((x, y, n == 0))
            x, y = m.warp.next_tile(x, y, columns * 32, rows * 32)
        return tiles

    # checks

    def check_frame(self, phase, windows, tiles=1, settle=300):
        """After a tracked frame: the first tile, the phase entry, results and counters.

        settle: core cycles between the last beat and the first-tile request.
        """
        if settle:
            self.delay(settle)
        self.overlay(self.raster(count=tiles), OVERLAY_LATENCY)
        for i, word in enumerate(self.engine.entry_words(phase)):
            self.read(m.PHASE_BASE + 32 * phase + 4 * i)
        for k in windows:
            self.read(m.RESULT_BASE + 4 * k)
        self.check_counters()

    def check_counters(self):
        self.read(m.FIT_STATUS)
        self.read(m.FRAME_COUNT)
        self.read(m.UNTRACKED_COUNT)
        self.read(m.STATUS, STATUS_MASK)

    def save(self):
        self.end()
        os.makedirs(OUT, exist_ok=True)
        path = os.path.join(OUT, self.name + ".hex")
        with open(path, "w") as f:
            f.write(f"// generated by model/make_cases.py, {len(self.words)} words\n")
            for word in self.words:
                f.write(f"{word & 0xFFFFFFFF:08x}\n")
        print(f"{path}: {len(self.words)} words, {self.frames} frames")


# geometry of the small cases: 128 x 128 frames, templates around four markers

SMALL = 128
TEMPLATES = [(24, 24), (72, 24), (24, 72), (72, 72)]
MARKER_RADIUS = 24
MARKER_GAIN = 110


def small_markers(templates=TEMPLATES):
    return [(4 * (x + 16), 4 * (y + 16), MARKER_RADIUS, MARKER_GAIN) for x, y in templates]


def setup(s, width=SMALL, height=SMALL, update_shift=0, base=0x0010_0000):
    s.write(m.FRAME_SIZE, (height << 16) | width)
    s.write(m.ROADMAP_BASE, base)
    s.write(m.ROADMAP_PHASE, 0x0001_0000)
    s.write(m.ROADMAP_ROW, 0x400 if width > 256 else 0x100)
    s.write(m.CTRL, 1 | (update_shift << 4))


def place(s, templates, windows=None, weights=None, diaphragm=()):
    """Template positions and windows centred on them (window = template - 24)."""
    for k, (x, y) in enumerate(templates):
        s.write(m.TEMPLATE_BASE + 4 * k, (y << 16) | x)
        if windows is None:
            wx, wy = max(x - 24, 0), max(y - 24, 0)
        else:
            wx, wy = windows[k]
        s.write(m.WINDOW_BASE + 8 * k, (wy << 16) | wx)


def enable_windows(s, count, weights=None, diaphragm=(), enable=True):
    for k in range(8):
        weight = 16 if weights is None else weights[k]
        config = (int(enable and k < count)) | (int(k in diaphragm) << 1) | (weight << 8)
        s.write(m.WINDOW_BASE + 8 * k + 4, config if k < count else 0)


def reference(s, count, phase=0):
    """Capture templates 0..count-1 from an identity frame, with every window off."""
    enable_windows(s, count, enable=False)
    s.write(m.COMMAND, (1 << count) - 1)
    s.frame(phase, IDENTITY)
    s.poll(m.FRAME_COUNT, 0xFFFF, s.engine.frames & 0xFFFF, 200000)


def live(s, count, phase, transform, tiles=1, **frame_options):
    enable_windows(s, count)
    s.frame(phase, transform, **frame_options)
    s.check_frame(phase, range(count), tiles)


def expect_displacement(s, k, dx, dy):
    word = s.engine.results[k]
    got = (m.fit.signed(word, 8), m.fit.signed(word >> 8, 8))
    if got != (dx, dy) or not (word >> 16) & 1:
        raise SystemExit(f"{s.name}: model found {got} for window {k}, expected ({dx}, {dy})")


def expect_job_order(s, order, before):
    """Reads RESULT_k in the middle of each job after the first, after the last frame.

    A window scored already shows its new result and the others their results before
    the frame (before), which must differ from the new ones.
    """
    _, jobs, _ = s.engine.pending_jobs[-1]
    if [k for k, _, _ in jobs] != order:
        raise SystemExit(f"{s.name}: model orders the jobs {[k for k, _, _ in jobs]}")
    job_ns = m.correlation.job_cycles(s.engine.lanes) * m.CORE_NS
    finish = max(s.engine.busy_until_ns, jobs[0][2])
    middles = []
    for _, _, ready in jobs[:-1]:
        finish = max(finish, ready) + job_ns
        middles.append(finish + job_ns / 2)
    s.engine.settle()
    after = list(s.engine.results)
    for k in order:
        if after[k] == before[k]:
            raise SystemExit(f"{s.name}: window {k} gives the same result as before")
    for n, middle in enumerate(middles):
        if middle > s.clock_ns:
            s.delay(int((middle - s.clock_ns) / m.CORE_NS))
        for k in order:
            word = after[k] if k in order[:n + 1] else before[k]
            s.op(OP_READ, 3, m.RESULT_BASE + 4 * k, 0xFFFFF, word)
            s.clock_ns += 15


def case_track():
    s = Script("track", 4000)
    setup(s, update_shift=2)

    # templates and windows at byte offsets 1, 3 and 2 of a beat
    templates = [(25, 24), (27, 72), (70, 24)]
    s.markers(small_markers(templates))
    place(s, templates)
    reference(s, 3)
    s.note(1)

    # known displacement, checked to the quarter pixel; the entry of phase 5 is empty.
    # Window 2 completes in the last row of window 0 and waits while window 0 is scored.
    # Window 1 completes 48 rows later and is scored after window 2, though its index is lower.
    enable_windows(s, 3)
    s.frame(5, translation(3.25, -5.75))
    expect_job_order(s, [0, 2, 1], [0] * 8)
    s.check_frame(5, range(3))
    for k in range(3):
        expect_displacement(s, k, 13, -23)

    # a second update of the same entry with shift 2, from one point
    s.note(2)
    live(s, 1, 5, translation(1.5, 2.0))

    # degenerate fits: two points fall back to a translation, none leaves the entry unchanged
    s.note(3)
    live(s, 2, 6, translation(-2.0, 1.25))
    s.note(4)
    enable_windows(s, 1, weights=[0, 0, 0, 0, 0, 0, 0, 0])
    s.frame(6, translation(0.5, 0.5))
    s.check_frame(6, range(1))

    # determinant below the threshold
    s.note(5)
    s.write(m.DET_THRESHOLD, 0xFFFFFFFF)
    live(s, 3, 7, translation(1.0, -1.0))
    s.write(m.DET_THRESHOLD, 0)

    # a first-tile request one cycle after the last beat waits for this frame's fit
    s.note(6)
    enable_windows(s, 1)
    s.frame(8, translation(-2.5, 3.75))
    s.check_frame(8, range(1), settle=0)

    # a 256 x 160 frame with three windows: window 0 a cardiac point, window 3 a diaphragm
    # window over a bright disc that drives the filter output to 0 and 255, and window 4
    # with its template written at (1000, 1000), clamped to the bottom-right corner, whose
    # peak lies on the edge of the range in x and y. The respiratory shift is added to the
    # translation of the single point, and STATUS bit 7 is set and then cleared.
    s.note(7)
    wide, high = 256, 160
    s.write(m.FRAME_SIZE, (high << 16) | wide)
    extra = [(150, 20), (1000, 1000)]
    s.markers(small_markers(templates) + [bright_disc(150 + 16, 20 + 16, 10), small_markers([(224, 128)])[0]])
    for k, (x, y) in zip((3, 4), extra):
        s.write(m.TEMPLATE_BASE + 4 * k, (y << 16) | x)
        s.write(m.WINDOW_BASE + 8 * k, (max(y - 24, 0) << 16) | max(x - 24, 0))
    enable_windows(s, 0)
    s.write(m.COMMAND, 0x18)
    s.frame(0, IDENTITY)
    s.poll(m.FRAME_COUNT, 0xFFFF, s.engine.frames & 0xFFFF, 200000)
    s.write(m.RESP_SCALE, (0xFF80 << 16) | 0x0180)
    s.write(m.CTRL, 1 | (2 << 4) | (1 << 8))
    for k in range(8):
        config = 0
        if k in (0, 3, 4):
            config = 1 | (16 << 8) | (int(k == 3) << 1)
        s.write(m.WINDOW_BASE + 8 * k + 4, config)
    shift = translation(-1.0, -1.25)
    s.frame(9, shift)
    filtered = m.np.asarray(m.prefilter.prefilter_frame(m.scene(wide, high, shift, s.engine.markers).tolist()))
    window = filtered[0:80, 126:206]
    if window.min() != 0 or window.max() != 255:
        raise SystemExit(f"track: diaphragm window spans {window.min()} to {window.max()}")
    s.check_frame(9, (0, 3, 4))
    expect_displacement(s, 0, -4, -5)
    expect_displacement(s, 3, -4, -21)
    word = s.engine.results[4]
    if (word >> 16) & 7 != 7:
        raise SystemExit(f"track: window 4 result {word:05x}, expected a peak on both edges")
    s.read(m.STATUS, 1 << m.STATUS_PEAK_EDGE)
    s.write(m.STATUS, 1 << m.STATUS_PEAK_EDGE)
    s.read(m.STATUS, 1 << m.STATUS_PEAK_EDGE)
    s.save()


def case_warp():
    s = Script("warp", 6000)
    setup(s)
    s.markers(small_markers())
    place(s, TEMPLATES[:3])
    reference(s, 3)
    centre = SMALL / 2

    # +2 and -2 degrees, each in its own phase, whole overlays
    s.note(1)
    live(s, 3, 1, rotation(2.0, centre, centre))
    tiles = s.raster()
    s.overlay(tiles[:8], OVERLAY_LATENCY)

    # the -2 degree frame is fitted while the overlay frame of +2 degrees is half sent,
    # whose later tiles keep the entry latched at its first tile
    enable_windows(s, 3)
    s.frame(2, rotation(-2.0, centre, centre))
    s.poll(m.PHASE_BASE + 32 * 2 + 24, 1, 1, 2000000)
    s.overlay(tiles[8:], OVERLAY_LATENCY)

    # the second overlay frame starts on tile (0, 0), held from the wrapped prefetch of the first
    s.note(2)
    s.overlay(s.raster(), OVERLAY_LATENCY)
    for i in range(7):
        s.read(m.PHASE_BASE + 32 * 2 + 4 * i)
    s.check_counters()

    # a first tile while a prefetch is in flight, with a slow memory
    s.note(3)
    s.memory(latency=600)
    s.overlay(s.raster(count=2))
    s.overlay(s.raster(start=(1, 2), count=3), OVERLAY_DURING_FETCH)
    s.memory()

    # an overlay frame 120 pixels wide, so the last beat of each roadmap row is half
    # outside it, with the read port's address ready low half the time. A miss while the
    # tile after next is being filled cancels that fill, whose error response marks no
    # tile. The cancelled tile requested again is sent as zeros with STATUS bit 5.
    s.note(4)
    s.write(m.FRAME_SIZE, (SMALL << 16) | 120)
    s.address_stall(50)
    s.engine.tile(0, 0, True)
    frame = s.engine.overlay
    others = set()
    for x, y in ((0, 0), (1, 0), (3, 2), (0, 3), (1, 3)):
        others |= set(frame.fetched_beats(x, y))
    marked = sorted(set(frame.fetched_beats(2, 0)) - others)
    if not marked:
        raise SystemExit("warp: no beat of tile (2, 0) is read for that tile alone")
    s.memory(error_low=marked[0], error_high=marked[0] + 16)
    s.overlay([(0, 0, True), (3, 2, False), (2, 0, False)])
    s.read(m.STATUS, STATUS_MASK)
    s.memory()
    s.address_stall(0)
    s.write(m.FRAME_SIZE, (SMALL << 16) | SMALL)

    # a first tile away from the raster successor of the last overlay frame's tile, with the
    # port idle before it. Only the tile and the two prefetches after it are read.
    s.note(5)
    s.overlay([(0, 0, True)])
    s.overlay([(2, 1, True)], fetched=[(2, 1), (3, 1), (0, 2)])
    s.save()


def case_warp_steep():
    s = Script("warp_steep", 6000)
    setup(s)
    s.markers(small_markers())
    place(s, TEMPLATES[:3])
    reference(s, 3)
    centre = SMALL / 2

    # 5 degrees and a shear, whole overlays with display stalls
    s.note(1)
    live(s, 3, 3, rotation(5.0, centre, centre))
    s.display(40)
    s.overlay(s.raster(), OVERLAY_LATENCY)
    s.display(0)
    s.note(2)
    live(s, 3, 4, rotation(0.0, centre, centre, shear=0.08))
    s.overlay(s.raster(), OVERLAY_LATENCY)

    # read errors on a band of roadmap rows, then a clear of the sticky bit
    s.note(3)
    base = 0x0010_0000 + 4 * 0x0001_0000
    s.memory(error_low=base + 40 * 0x100, error_high=base + 48 * 0x100)
    s.overlay(s.raster())
    s.read(m.STATUS, STATUS_MASK)
    s.write(m.STATUS, 1 << m.STATUS_READ_ERROR)
    s.read(m.STATUS, STATUS_MASK)
    s.memory()
    s.overlay(s.raster(count=4))
    s.read(m.STATUS, STATUS_MASK)

    # a live frame mirrored about column 64, from three markers of different sizes near
    # that column, so the fit gives a = -1 and the overlay steps u downwards along each line
    s.note(4)
    mirrored = [(40, 14), (56, 46), (44, 79)]
    s.markers([(4 * (x + 16), 4 * (y + 16), radius, 400) for (x, y), radius in zip(mirrored, (16, 28, 40))])
    for k, (x, y) in enumerate(mirrored, start=3):
        s.write(m.TEMPLATE_BASE + 4 * k, (y << 16) | x)
        s.write(m.WINDOW_BASE + 8 * k, (max(y - 24, 0) << 16) | max(x - 24, 0))
    enable_windows(s, 0)
    s.write(m.COMMAND, 0x38)
    s.frame(0, IDENTITY)
    s.poll(m.FRAME_COUNT, 0xFFFF, s.engine.frames & 0xFFFF, 200000)
    for k in range(8):
        s.write(m.WINDOW_BASE + 8 * k + 4, (1 | (16 << 8)) if k in (3, 4, 5) else 0)
    s.frame(5, (-4096, 0, 0, 4096, 4096 * 128, 0))
    s.check_frame(5, (3, 4, 5), tiles=6)
    a = s.engine.table.entries[5].coefficients()[0]
    if not -1.02 * 16384 < a < -0.98 * 16384:
        raise SystemExit(f"warp_steep: mirrored entry a is {a / 16384:.4f}")
    s.save()


def case_size():
    s = Script("size", 6000)
    setup(s)

    # a window ending on the last row of a 128 x 160 frame, and one clamped at the bottom edge
    s.note(1)
    s.write(m.FRAME_SIZE, (160 << 16) | SMALL)
    bottom = [(24, 104), (64, 104)]
    s.markers(small_markers(TEMPLATES[:1]) + small_markers(bottom))
    place(s, TEMPLATES[:3] + bottom, windows=[(0, 0), (48, 0), (24, 24), (0, 80), (40, 100)])
    enable_windows(s, 5, enable=False)
    s.write(m.COMMAND, 0x18)
    s.frame(0, IDENTITY)
    s.poll(m.FRAME_COUNT, 0xFFFF, s.engine.frames & 0xFFFF, 200000)
    for k in (3, 4):
        s.write(m.WINDOW_BASE + 8 * k + 4, 1 | (16 << 8))
    s.frame(8, translation(-1.5, -2.25))
    s.check_frame(8, (3, 4), tiles=4)

    # back to 128 x 128: the clamped windows move up, the next frame tracks and
    # captures templates 2 and 7
    s.note(2)
    s.write(m.FRAME_SIZE, (SMALL << 16) | SMALL)
    s.write(m.TEMPLATE_BASE + 4 * 2, (24 << 16) | 48)
    s.write(m.TEMPLATE_BASE + 4 * 7, (88 << 16) | 48)
    s.write(m.COMMAND, 0x84)
    s.frame(9, translation(0.75, -1.0))
    s.check_frame(9, (3, 4), tiles=4)

    # windows 3 and 7 at one position inside a flat disc, so neither is found, and window 2
    # 64 rows above them: its last rows and the first rows of window 3 complete their words
    # with the same beats in the macro they share, and window 3's words there are held for a
    # cycle. Windows 3 and 7 complete together while window 2 is scored, and window 3 goes
    # first. Any stale word in window 3 or 7 would make an offset eligible.
    s.note(3)
    s.write(m.FRAME_SIZE, (160 << 16) | SMALL)
    s.markers(small_markers(TEMPLATES[:1]) + small_markers(bottom) + [flat_disc(64, 104, 64)])
    for k, (x, y) in ((2, (24, 0)), (3, (24, 64)), (7, (24, 64))):
        s.write(m.WINDOW_BASE + 8 * k, (y << 16) | x)
    for k in range(8):
        s.write(m.WINDOW_BASE + 8 * k + 4, (1 | (16 << 8)) if k in (2, 3, 7) else 0)
    before = list(s.engine.results)
    s.frame(10, IDENTITY)
    filtered = m.prefilter.prefilter_frame(m.scene(SMALL, 160, IDENTITY, s.engine.markers).tolist())
    expect_flat(filtered, 24, 64, size=80)
    expect_job_order(s, [2, 3, 7], before)
    s.check_frame(10, (2, 3, 7))
    expect_found(s, 3, 0)
    expect_found(s, 7, 0)
    s.save()


def case_untracked():
    s = Script("untracked", 8000)
    setup(s)

    # the cycle in which the overlay hold rises, searched on 64 x 64 frames in phase 15, whose
    # entry stays empty, then the timing of zero tiles from that empty entry
    s.note(5)
    s.write(m.FRAME_SIZE, (64 << 16) | 64)
    for _ in range(6):
        s.overlay_last_row(15, 0)
    tiles = [(0, 0, True), (1, 0, False), (0, 1, False)]
    s.overlay(tiles, OVERLAY_RECORD, fetched=[])
    s.write(m.FRAME_SIZE, (SMALL << 16) | SMALL)
    s.write(m.STATUS, 0xFF)
    s.markers(small_markers())
    place(s, TEMPLATES[2:3])
    reference(s, 1)
    enable_windows(s, 1)

    # the window ends on the last row, so the stated interval runs from the end of a frame
    interval_ns = m.search_store.tracking_gap(m.LANES, 1) * m.CORE_NS

    # frames back to back, each start one pixel cycle after the last line: while the
    # first is scored the next ones are not tracked
    s.note(1)
    for n in range(4):
        s.frame(10, translation(0.25 * n, 0.0), background=True)
    s.wait_pixels()
    s.check_frame(10, [0])
    if not s.engine.overlay_untracked or not s.engine.table.entries[10].valid:
        raise SystemExit("untracked: the last frame of phase 10 must be untracked with a valid entry")

    # the same frame with blank_untracked set: zero tiles with the empty entry's timing, no read
    # and no event
    s.note(6)
    s.write(m.CTRL, 1 | BLANK)
    s.overlay(tiles, OVERLAY_BLANK | OVERLAY_COMPARE, fetched=[])
    s.read(m.STATUS, 0xFF)

    # CTRL written against a first-tile request: a response that rises at the start of the
    # acceptance cycle applies to it, one a cycle later only to the next overlay frame
    s.note(7)
    if s.overlay_write_ctrl(0, 0, 1, 0) == ZERO_TILE:
        raise SystemExit("untracked: tile (0, 0) of phase 10 is zero")
    s.overlay_write_ctrl(0, 0, 1 | BLANK, 1)

    # a write during an overlay frame waits for the next first tile
    s.overlay(tiles[1:])
    s.overlay(tiles[:1], OVERLAY_BLANK)
    s.write(m.CTRL, 1)
    s.overlay(tiles[1:], OVERLAY_BLANK)
    s.overlay(tiles[:1])

    # lite reset alone during a blanked overlay frame, then the first access: the frame stays
    # blank, the field reads 0 and the next overlay frame is drawn
    s.note(8)
    s.write(m.CTRL, 1 | BLANK)
    s.hook(HOOK_RESET_IN_OVERLAY, RESET_LITE | (100 << 8))
    s.overlay(tiles, OVERLAY_BLANK, fetched=[])
    s.engine.reset_lite()
    s.engine.write(m.DET_THRESHOLD, 0x13579BDF)
    s.read(m.CTRL)
    setup(s)
    place(s, TEMPLATES[2:3])
    enable_windows(s, 1)
    s.overlay(tiles[:1])

    # pixel reset alone during a blanked overlay frame, then the first access: the flag and
    # the latched blank are kept
    s.note(9)
    s.write(m.CTRL, 1 | BLANK)
    s.hook(HOOK_RESET_IN_OVERLAY, RESET_PIX | (100 << 8))
    s.overlay(tiles, OVERLAY_BLANK, fetched=[])
    s.engine.write(m.DET_THRESHOLD, 0x13579BDF)
    s.overlay(tiles[:1], OVERLAY_BLANK, fetched=[])
    s.check_counters()

    # a first tile accepted in the cycle in which the next frame's last row arrives latches the
    # untracked frame before it, so it is blank. Held, it latches the new frame of phase 15,
    # whose entry is empty. The search above found that cycle.
    s.note(10)
    s.write(m.FRAME_SIZE, (64 << 16) | 64)
    s.overlay_last_row(15, 1)
    s.write(m.FRAME_SIZE, (SMALL << 16) | SMALL)

    # frames at 1.25 times the stated interval are all tracked
    s.note(2)
    slow = int(math.ceil(1.25 * interval_ns / m.PIX_NS))
    for n in range(3):
        s.frame(11, translation(-0.5 * n, 0.25), background=True, gap_before=slow)
    s.wait_pixels()
    s.check_frame(11, [0])
    s.write(m.CTRL, 1)

    # at half the stated interval every other frame is lost
    s.note(3)
    fast = int(math.ceil(0.5 * interval_ns / m.PIX_NS))
    for n in range(4):
        s.frame(12, translation(0.25, -0.5 * n), background=True, gap_before=fast)
    s.wait_pixels()
    s.check_frame(12, [0])
    if not s.engine.overlay_untracked:
        raise SystemExit("untracked: the last frame of phase 12 must be untracked")

    # the engine disabled after that untracked frame: the overlay is blank, a frame sent while
    # disabled changes neither phase nor flag, and the tracked frame after the enable is drawn
    s.note(11)
    s.write(m.CTRL, BLANK)
    s.overlay(tiles[:1], OVERLAY_BLANK, fetched=[])
    s.frame(11, translation(0.5, 0.5))
    s.delay(2000)
    s.overlay(tiles[:1], OVERLAY_BLANK, fetched=[])
    s.check_counters()
    s.write(m.CTRL, 1 | BLANK)

    # a frame 80 wide right after one 1,024 wide overruns the pixel FIFO while the filter
    # flushes: its beats are lost from the first full FIFO on, its fifth row never completes,
    # it ends untracked when the next start of frame arrives, and the frame after it tracks
    s.note(4)
    s.write(m.FRAME_SIZE, (64 << 16) | 1024)
    s.frame(13, IDENTITY, background=True)
    s.delay(200)
    s.write(m.FRAME_SIZE, (64 << 16) | 80)
    s.frame(13, IDENTITY, background=True, model=False)
    s.wait_pixels()
    s.write(m.FRAME_SIZE, (SMALL << 16) | SMALL)
    s.engine.frames += 1
    s.engine.untracked += 1
    s.engine.status |= (1 << m.STATUS_UNTRACKED) | (1 << m.STATUS_FIFO_OVERRUN)
    s.frame(14, translation(0.5, -0.25))
    s.check_frame(14, [0])
    s.read(m.STATUS, STATUS_MASK | (1 << m.STATUS_FIFO_OVERRUN))
    s.save()


def case_resets():
    s = Script("resets", 8000)
    setup(s)
    s.markers(small_markers())
    place(s, TEMPLATES[2:3])
    reference(s, 1)
    live(s, 1, 1, translation(2.0, 1.0))

    # pixel reset alone in the middle of a frame: aborted and untracked
    s.note(1)
    s.write(m.CTRL, 1 | BLANK)
    s.frame(2, translation(1.0, 1.0), background=True, model=False)
    s.hook(HOOK_PIX_RESET_AT_BEAT, 20 * 32)
    s.wait_pixels()
    s.engine.abort_frame(translation(1.0, 1.0), 20 * 32, phase=2)
    s.delay(2000)
    s.check_counters()

    # a frame cut in its third line by a pixel reset is untracked, but the overlay with
    # blank_untracked set stays that of the fitted frame before it
    s.frame(2, translation(1.0, 1.0), background=True, model=False)
    s.hook(HOOK_PIX_RESET_AT_BEAT, 2 * 32 + 10)
    s.wait_pixels()
    s.engine.abort_frame(translation(1.0, 1.0), 2 * 32 + 10, phase=2)
    if s.engine.store.frame_ends[-1]["tracked"]:
        raise SystemExit("resets: the frame cut in its third line must be untracked")
    s.delay(2000)
    s.check_counters()
    s.overlay(s.raster(count=2))

    # frames cut short by the next start of frame: one after two lines, before its first
    # filtered row, is untracked, and one after 40 lines is fitted without its window, which
    # had not completed. The start of frame that aborts each frame begins the next one.
    s.frame(2, translation(0.5, 0.0), background=True, rows=2)
    s.frame(2, translation(0.0, 0.5), background=True, rows=40)
    s.engine.abort_frame(translation(0.5, 0.0), 2 * 32, phase=2)
    s.engine.abort_frame(translation(0.0, 0.5), 40 * 32, phase=2)
    live(s, 1, 2, translation(-1.0, 2.5))

    # lite reset alone during register traffic: the registers return to their defaults
    s.note(2)
    s.hook(HOOK_LITE_RESET_IN_TRAFFIC, 7)
    s.engine.reset_lite()
    s.engine.write(m.DET_THRESHOLD, 0x13579BDF)
    for address in (m.CTRL, m.FRAME_SIZE, m.RESP_SCALE, m.ROADMAP_ROW, m.WINDOW_BASE, m.TEMPLATE_BASE):
        s.read(address)
    s.check_counters()
    s.read(m.PHASE_BASE + 32 * 2 + 24)
    setup(s)
    place(s, TEMPLATES[2:3])
    live(s, 1, 3, translation(0.5, -0.75))

    # core reset alone in the middle of a tile: the phase table and counters are cleared,
    # CTRL with blank_untracked is kept
    s.note(3)
    s.write(m.CTRL, 1 | BLANK)
    s.hook(HOOK_CORE_RESET_IN_TILE, 40)
    s.engine.reset_core()
    s.engine.write(m.DET_THRESHOLD, 0x13579BDF)
    s.check_counters()
    s.read(m.CTRL)
    for phase in (1, 2, 3):
        s.read(m.PHASE_BASE + 32 * phase + 24)
    s.read(m.RESULT_BASE)
    reference(s, 1)
    live(s, 1, 1, translation(2.0, 1.0))

    # core reset alone while a window is scored
    s.note(4)
    enable_windows(s, 1)
    s.frame(4, translation(1.0, 0.0), model=False)
    s.hook(HOOK_CORE_RESET_AFTER, 20000)
    s.engine.reset_core()
    s.engine.write(m.DET_THRESHOLD, 0x13579BDF)
    s.check_counters()
    reference(s, 1)
    live(s, 1, 4, translation(-3.0, 0.5))

    # a frame cut after two lines right behind a frame whose window ends on its last row,
    # so it is aborted while the filter flushes the frame before, which still completes its
    # window and is fitted; the frame after the cut one has no window and is fitted unchanged
    s.note(5)
    enable_windows(s, 1)
    s.frame(5, translation(1.5, -1.0), background=True)
    s.delay(2000)
    s.write(m.WINDOW_BASE + 4, 0)
    s.frame(5, translation(0.5, 0.5), background=True, rows=2)
    s.engine.abort_frame(translation(0.5, 0.5), 2 * 32, phase=5)
    s.frame(5, IDENTITY, background=True)
    s.wait_pixels()
    s.check_frame(5, [0])
    s.save()


def case_reset_min():
    s = Script("reset_min", 10000)
    setup(s)
    s.markers(small_markers())
    place(s, TEMPLATES[2:3])
    reference(s, 1)

    # every reset together at its minimum length
    s.note(1)
    s.hook(HOOK_ALL_RESETS, 3)
    s.engine.reset_core()
    s.engine.reset_lite()
    s.engine.write(m.DET_THRESHOLD, 0x13579BDF)
    for address in (m.CTRL, m.FRAME_SIZE, m.STATUS, m.FRAME_COUNT):
        s.read(address)
    setup(s)
    place(s, TEMPLATES[2:3])
    reference(s, 1)

    # a pixel reset at its minimum length in each core cycle of a beat's crossing
    s.note(2)
    for offset in range(12):
        enable_windows(s, 1)
        s.frame(1, translation(0.5, 0.5), background=True, model=False)
        s.hook(HOOK_PIX_RESET_IN_TRANSFER, offset)
        s.wait_pixels()
        s.engine.abort_frame(translation(0.5, 0.5), 64, phase=1)
    s.check_counters()

    # a pixel reset at each beat of a frame that follows another by one cycle, while the
    # filter flushes the first frame's last lines; 64 x 64 frames capture no window
    s.note(3)
    s.write(m.FRAME_SIZE, (64 << 16) | 64)
    # A second frame whose start is still in the FIFO at the reset is never seen by the
    # engine, so each such frame counts once or not at all.
    frames = s.engine.frames
    untracked = s.engine.untracked
    for beat in range(16):
        s.frame(2, IDENTITY, background=True)
        s.frame(2, IDENTITY, background=True, model=False)
        s.hook(HOOK_PIX_RESET_SECOND_FRAME, beat)
        s.wait_pixels()
        s.engine.abort_frame(IDENTITY, beat, phase=2)
    s.delay(4000)
    s.engine.settle()
    s.range(m.FRAME_COUNT, 0xFFFF, frames + 16, s.engine.frames)
    s.range(m.UNTRACKED_COUNT, 0xFFFF, untracked, s.engine.untracked)
    s.read(m.STATUS, STATUS_MASK)
    s.write(m.FRAME_SIZE, (SMALL << 16) | SMALL)

    # an odd number of status clears, then a lite reset in each cycle of the last one
    s.note(4)
    for offset in range(4):
        s.hook(HOOK_LITE_RESET_AFTER_CLEARS, offset)
        s.engine.write(m.STATUS, 1)
        s.engine.reset_lite()
        s.engine.write(m.DET_THRESHOLD, 0x13579BDF)
        s.read(m.STATUS, STATUS_MASK)
        s.read(m.CTRL)
        setup(s)
        place(s, TEMPLATES[2:3])

    # core resets at their minimum length in each core cycle of a beat's crossing
    s.note(5)
    enable_windows(s, 1)
    s.frame(3, IDENTITY, background=True, model=False)
    s.hook(HOOK_CORE_RESETS_IN_TRANSFER, 0)
    s.wait_pixels()
    s.engine.reset_core()
    s.engine.write(m.DET_THRESHOLD, 0x13579BDF)
    s.check_counters()
    reference(s, 1)
    live(s, 1, 1, translation(1.25, -0.5))

    # a core reset alone at its minimum length, then a tracked frame
    s.note(6)
    s.hook(HOOK_CORE_RESET_AFTER, 5)
    s.engine.reset_core()
    s.engine.write(m.DET_THRESHOLD, 0x13579BDF)
    reference(s, 1)
    live(s, 1, 4, translation(-0.75, 1.5))
    s.save()


def case_workload():
    s = Script("workload", 12000)
    full = 1024
    setup(s, width=full, height=full)

    # eight templates in the bottom rows; the reference frame is only as wide as they need
    templates = [(24 + 24 * (k % 4), 912 + 48 * (k // 4)) for k in range(8)]
    templates = [(x, min(y, full - 56)) for x, y in templates]
    s.markers(small_markers(templates))
    place(s, templates)
    s.write(m.FRAME_SIZE, (full << 16) | 128)
    reference(s, 8)
    s.write(m.FRAME_SIZE, (full << 16) | full)
    enable_windows(s, 8)

    # the live frame, its first tile requested one cycle after its last beat
    s.note(1)
    s.frame(3, rotation(1.0, 512, 960, shift_x=1.25, shift_y=-0.5), loop_start=True)
    s.overlay(s.raster(), OVERLAY_LOOP_END | OVERLAY_PIPELINED)
    for i in range(7):
        s.read(m.PHASE_BASE + 32 * 3 + 4 * i)
    for k in range(8):
        s.read(m.RESULT_BASE + 4 * k)
    s.check_counters()
    s.save()


def bright_disc(x, y, radius):
    """A marker of negative gain that clips the scene at full scale."""
    return (4 * x, 4 * y, 4 * radius, -4000)


def flat_disc(x, y, radius):
    """A marker deep enough to clip the scene to zero, so the filtered image is flat inside it."""
    return (4 * x, 4 * y, 4 * radius, 4000)


def expect_flat(filtered, x, y, size=32):
    patch = m.np.asarray(filtered)[y:y + size, x:x + size]
    if patch.min() != patch.max():
        raise SystemExit(f"patch at ({x}, {y}) is not flat: {patch.min()} to {patch.max()}")


def expect_found(s, k, found):
    word = s.engine.results[k]
    if (word >> 16) & 1 != found:
        raise SystemExit(f"{s.name}: window {k} found {(word >> 16) & 1}, expected {found}")
    return m.fit.signed(word, 8), m.fit.signed(word >> 8, 8)


def case_midframe():
    s = Script("midframe", 6000)
    height = 320
    setup(s, height=height)

    # windows 0 and 1 at the top, 3 and 2 lower down; template 3 and the top-left
    # search patch of window 0 lie in flat discs, so template 3 gives no point and
    # the flat patch must not take window 0's peak
    templates = [(28, 28), (72, 24), (72, 264), (24, 184)]
    windows = [(4, 4), (48, 0), (48, 240), (0, 160)]
    s.markers(small_markers(templates[:3]) + [flat_disc(20, 20, 32), flat_disc(40, 200, 32)])
    place(s, templates, windows=windows)
    reference(s, 4)
    expect_flat(m.unpack_block(s.engine.store.template_words(3), 32), 0, 0)

    # a line gap of 100 beats makes a row 0.75 us long, so window 0 is scored about
    # 80 rows before the frame ends and window 1 is still being scored at its end
    s.note(1)
    enable_windows(s, 4)
    shift = translation(1.25, -0.75)
    s.frame(9, shift, line_gap=100)
    filtered = m.prefilter.prefilter_frame(m.scene(SMALL, height, shift, s.engine.markers).tolist())
    expect_flat(filtered, windows[0][0], windows[0][1])
    row_ns = (SMALL // 4 + 100) * m.PIX_NS
    first_ready = (windows[0][1] + 86) * row_ns
    if first_ready + m.correlation.job_cycles(m.LANES) * m.CORE_NS > (height - 40) * row_ns:
        raise SystemExit("midframe: window 0 is not scored well before the frame ends")
    s.check_frame(9, range(4))
    for k in range(3):
        dx, dy = expect_found(s, k, 1)
        # the disc's edge crosses template 0, which moves its peak by a fraction
        if abs(dx - 5) > 4 or abs(dy + 3) > 4:
            raise SystemExit(f"midframe: window {k} found ({dx}, {dy}), expected (5, -3) within a pixel")
    expect_found(s, 3, 0)
    if (s.engine.fit_status >> 8) & 0xFF != 3 or s.engine.fit_status & 3 != 0:
        raise SystemExit(f"midframe: fit status {s.engine.fit_status:04x}, expected three points, affine")

    # then, every window off and frames of 128 x 128, template captures cut by a start of frame
    enable_windows(s, 8, enable=False)
    cut_capture(s, 2)
    s.save()


def scale_x(factor, centre_x, shift_x=0.0, shift_y=0.0):
    """Horizontal scale of the frame about a column, then a shift."""
    m00 = round(4096 * factor)
    t0 = round(4096 * (centre_x - factor * centre_x + shift_x))
    return (m00, 0, 0, 4096, t0, round(4096 * shift_y))


def case_scale():
    s = Script("scale", 6000)
    setup(s)
    s.markers(small_markers())
    place(s, TEMPLATES[:3])
    reference(s, 3)

    # a = 1.1: four output pixels span more than four source pixels, and the four tiles
    # of a row start in different quarters of a read word
    s.note(1)
    live(s, 3, 6, scale_x(1.1, 64, shift_x=0.5, shift_y=-0.25))
    a = s.engine.table.entries[6].coefficients()[0]
    if not 1.05 * 16384 < a < 1.15 * 16384:
        raise SystemExit(f"scale: entry a is {a / 16384:.4f}")

    # roadmap rows of 272 bytes from 64 bytes below a 4 KB boundary, so that every few
    # rows a row segment crosses a boundary, at a different beat each time
    s.write(m.ROADMAP_BASE, 0x0010_0FC0)
    s.write(m.ROADMAP_ROW, 0x110)
    tiles = s.raster()
    s.overlay(tiles[:6], OVERLAY_LATENCY)

    # settings written during an overlay frame wait for its next first tile
    s.write(m.FRAME_SIZE, (64 << 16) | 64)
    s.write(m.ROADMAP_BASE, 0x0030_0000)
    s.write(m.ROADMAP_PHASE, 0x0002_0000)
    s.write(m.ROADMAP_ROW, 0x200)
    s.overlay(tiles[6:], OVERLAY_LATENCY)
    s.read(m.STATUS, STATUS_MASK | 0x18)
    s.write(m.FRAME_SIZE, (SMALL << 16) | SMALL)
    s.overlay(s.raster(count=2), OVERLAY_LATENCY)

    # template 3 in a flat disc at the bottom-left corner, captured from a frame that the next
    # one follows at once; the flush of its last rows then meets the next frame's first line in
    # the line buffers, and an unpadded tap below the last row would make the template uneven
    s.note(2)
    s.markers(small_markers(TEMPLATES[:3]) + [flat_disc(16, 112, 34)])
    s.write(m.TEMPLATE_BASE + 4 * 3, (127 << 16) | 0)
    s.write(m.WINDOW_BASE + 8 * 3, (24 << 16) | 48)
    s.write(m.COMMAND, 0x08)
    enable_windows(s, 0)
    s.frame(7, IDENTITY, background=True)
    s.frame(7, IDENTITY, background=True)
    s.wait_pixels()
    expect_flat(m.unpack_block(s.engine.store.template_words(3), 32), 0, 0)
    s.write(m.WINDOW_BASE + 8 * 3 + 4, 1 | (16 << 8))
    s.frame(7, translation(0.5, 0.5))
    s.check_frame(7, [3])
    expect_found(s, 3, 0)
    s.save()


def case_overlap():
    s = Script("overlap", 6000)
    setup(s)
    s.markers(small_markers())
    place(s, TEMPLATES)
    reference(s, 4)

    # frame A scores windows 0 and 1 with unequal weights
    s.note(1)
    weights = [16, 48, 0, 0, 0, 0, 0, 0]
    enable_windows(s, 2, weights=weights)
    s.frame(1, translation(1.75, -1.0))

    # while A is scored, windows 0 and 1 and their templates move, their weights change,
    # and both templates are to be captured again; B tracks window 3 alone
    s.note(2)
    s.write(m.TEMPLATE_BASE + 0, (72 << 16) | 24)
    s.write(m.TEMPLATE_BASE + 4, (72 << 16) | 72)
    s.write(m.WINDOW_BASE + 0, (48 << 16) | 0)
    s.write(m.WINDOW_BASE + 8, (48 << 16) | 48)
    s.write(m.COMMAND, 0x03)
    s.write(m.WINDOW_BASE + 4, 200 << 8)
    s.write(m.WINDOW_BASE + 12, 5 << 8)
    s.write(m.WINDOW_BASE + 28, 1 | (16 << 8))
    s.frame(2, translation(-1.0, 0.5))
    if s.engine.store.pending != 0x03:
        raise SystemExit("overlap: the template captures were not deferred")
    s.check_frame(2, [3])
    for i in range(7):
        s.read(m.PHASE_BASE + 32 * 1 + 4 * i)
    for k in (0, 1):
        s.read(m.RESULT_BASE + 4 * k)

    # frame C takes the deferred templates and scores the moved windows against them,
    # so both are found at no displacement
    s.note(3)
    enable_windows(s, 2, weights=[200, 5, 0, 0, 0, 0, 0, 0])
    s.frame(3, translation(0.5, 1.25))
    s.check_frame(3, [0, 1])
    expect_displacement(s, 0, 0, 0)
    expect_displacement(s, 1, 0, 0)

    # frames D, E and F back to back. D scores window 1 after its last row, reading
    # template 1 from the macro that it shares with template 0, while E captures template 0
    # into that macro, so reads wait for capture writes. E's lines are one beat longer than
    # 32 beats, so its writes fall in every phase of the fetch schedule. F finds both slots
    # taken, D's waiting for its fit and E's open, and is untracked. G then scores window 0
    # against the template that E captured.
    s.note(4)
    s.write(m.WINDOW_BASE + 4, 0)
    s.write(m.WINDOW_BASE + 12, 1 | (16 << 8))
    s.frame(4, translation(0.25, -0.5), background=True)
    s.delay(2000)
    s.write(m.WINDOW_BASE + 12, 0)
    s.write(m.COMMAND, 0x01)
    s.frame(4, translation(1.0, 0.5), background=True, line_gap=1)
    s.frame(4, translation(0.0, 0.0), background=True)
    s.wait_pixels()
    if s.engine.store.frame_ends[-1]["tracked"] or not s.engine.store.frame_ends[-2]["tracked"]:
        raise SystemExit("overlap: frame E must be tracked and frame F untracked")
    s.check_frame(4, [1])
    enable_windows(s, 1)
    s.frame(5, translation(-0.75, 1.5))
    s.check_frame(5, [0])
    expect_displacement(s, 0, -7, 4)
    s.save()


def cut_capture(s, first_note):
    setup(s)
    shift = translation(0.75, -0.5)
    template = (73, 60)
    window = (4, 28)

    # A start of frame right after beat 17 of input row 70 cuts frame A before template 7's rows
    # 60 to 91 are filtered. B, which that start of frame begins, must capture the template from
    # its own rows and score window 7 against it. Rows 56 to 95, columns 69 to 108 of B (the
    # template and the filter's margin) are shown again with the template's corner at (23, 38),
    # five pixels left of and fourteen above the centre of window 7's search. The other cuts
    # fall before the template's rows, in its first rows and in its middle, and the last one
    # before input row 95, which gives its last filtered row.
    for note, row in enumerate((70, 10, 40, 63, 66, 80, 94), start=first_note):
        s.note(note)
        s.write(m.TEMPLATE_BASE + 4 * 7, (template[1] << 16) | template[0])
        s.write(m.WINDOW_BASE + 8 * 7 + 4, 0)
        s.write(m.COMMAND, 0x80)
        stop = row * (SMALL // 4) + 18
        s.frame(1, IDENTITY, background=True, stop_beat=stop)
        s.engine.abort_frame(IDENTITY, stop, phase=1)
        if s.engine.store.pending != 0x80:
            raise SystemExit(f"cut_capture: the cut in row {row} leaves template 7 captured")
        s.delay(400)
        s.write(m.WINDOW_BASE + 8 * 7, (window[1] << 16) | window[0])
        s.write(m.WINDOW_BASE + 8 * 7 + 4, 1 | (9 << 8))
        s.frame(2, shift, copy=(69, 56, 19, 34, 40, 40))
        s.check_frame(2, [7])
        if s.engine.results[7] != 0x0009C8EC:
            raise SystemExit(f"cut_capture: model gives RESULT_7 {s.engine.results[7]:08x}")

    # the command gives one capture only: C, with template 7 moved, scores window 7 against
    # B's template, shown in C with its corner at (8, 62)
    s.note(first_note + 7)
    s.write(m.TEMPLATE_BASE + 4 * 7, (90 << 16) | 10)
    copied = (69, 56, 4, 58, 40, 40)
    again = deepcopy(s.engine)
    again.store.capture_command(0x80)
    again.frame(SMALL, SMALL, 3, shift, start_ns=s.clock_ns, copy=copied)
    again.settle()
    s.frame(3, shift, copy=copied)
    s.check_frame(3, [7])
    if again.results[7] == s.engine.results[7]:
        raise SystemExit("cut_capture: a second capture of template 7 would not change RESULT_7")
    expect_displacement(s, 7, -80, 40)


CASES = {
    "track": case_track,
    "warp": case_warp,
    "warp_steep": case_warp_steep,
    "size": case_size,
    "untracked": case_untracked,
    "resets": case_resets,
    "reset_min": case_reset_min,
    "midframe": case_midframe,
    "scale": case_scale,
    "overlap": case_overlap,
    "workload": case_workload,
}


if __name__ == "__main__":
    for name in sys.argv[1:] or CASES:
        CASES[name]()
