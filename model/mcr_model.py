"""Top-level model of the roadmap engine, composed of the unit models.

Engine follows what is seen at the ports: register writes, frames of the
procedural scene, tile requests. It keeps the register file, the search
store, the correlation results, the phase table and the warp state, and
gives the value of every register and the beats of every tile.
"""

import os
import re
import zlib

import numpy as np

import correlation
import fit
import prefilter
import search_store
import warp



def default_lanes():
    """LANES as the top level sets it."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "mcr.sv")
    with open(path) as f:
        return int(re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", f.read()).group(1))


LANES = default_lanes()
CORE_NS = 0.714
PIX_NS = 5.71

# register offsets
ID = 0x000
CTRL = 0x004
FRAME_SIZE = 0x008
COMMAND = 0x00C
STATUS = 0x010
UNTRACKED_COUNT = 0x014
FRAME_COUNT = 0x018
FIT_STATUS = 0x01C
RESP_SCALE = 0x020
DET_THRESHOLD = 0x024
ROADMAP_BASE = 0x028
ROADMAP_PHASE = 0x02C
ROADMAP_ROW = 0x030
WINDOW_BASE = 0x040
TEMPLATE_BASE = 0x080
RESULT_BASE = 0x0A0
PHASE_BASE = 0x100

ID_VALUE = 0x4D435230

STATUS_UNTRACKED = 0
STATUS_FALLBACK = 1
STATUS_UNCHANGED = 2
STATUS_WARP_RANGE = 3
STATUS_WARP_REGION = 4
STATUS_READ_ERROR = 5
STATUS_FIFO_OVERRUN = 6
STATUS_PEAK_EDGE = 7

CTRL_BLANK_UNTRACKED = 12

# read-write registers: reset value and writable bits
WRITABLE = {
    CTRL: (0, 0x00001171),
    FRAME_SIZE: (0x04000400, 0x07FF07FF),
    RESP_SCALE: (0, 0xFFFFFFFF),
    DET_THRESHOLD: (0, 0xFFFFFFFF),
    ROADMAP_BASE: (0, 0xFFFFFFF0),
    ROADMAP_PHASE: (0, 0xFFFFF000),
    ROADMAP_ROW: (0x400, 0x0000FFF0),
}
for _k in range(8):
    WRITABLE[WINDOW_BASE + 8 * _k] = (0, 0x03FF03FF)
    WRITABLE[WINDOW_BASE + 8 * _k + 4] = (0, 0x0000FF03)
    WRITABLE[TEMPLATE_BASE + 4 * _k] = (0, 0x03FF03FF)


def triangle(s, period):
    return np.abs(np.mod(s, period) - period // 2)


def scene(width, height, transform, markers, copy=None):
    """Live frame of 16-bit pixels.

    transform (m00, m01, m10, m11, t0, t1) maps a frame pixel to its scene
    position with 12 fraction bits; the scene is sampled at that position in
    quarter pixels. markers are (x, y, radius, gain) in quarter pixels.
    copy (x, y, to_x, to_y, width, height) shows the block at (x, y) of the
    frame also at (to_x, to_y).
    """
    m00, m01, m10, m11, t0, t1 = transform
    x = np.arange(width, dtype=np.int64)[None, :]
    y = np.arange(height, dtype=np.int64)[:, None]
    sx = (m00 * x + m01 * y + t0 + 512) >> 10
    sy = (m10 * x + m11 * y + t1 + 512) >> 10
    mask = 0xFFFFFFFF
    noise = ((((x * 73856093) & mask) ^ ((y * 19349663) & mask)) >> 11) & 31
    value = 1200 + noise + 3 * triangle(sx + 3 * sy, 152) + 2 * triangle(5 * sx - 2 * sy, 216)
    for mx, my, radius, gain in markers:
        d2 = (sx - mx) ** 2 + (sy - my) ** 2
        r2 = radius * radius
        value = value - np.where(d2 < r2, (gain * (r2 - d2)) >> 6, 0)
    value = np.clip(value, 0, 65535)
    if copy is not None:
        x0, y0, to_x, to_y, w, h = copy
        value[to_y:to_y + h, to_x:to_x + w] = value[y0:y0 + h, x0:x0 + w].copy()
    return value


def unpack_block(words, size):
    block = np.zeros((size, size), dtype=np.int64)
    per_row = size // 8
    for n, word in enumerate(words):
        row, column = divmod(n, per_row)
        for b in range(8):
            block[row, 8 * column + b] = (word >> (8 * b)) & 0xFF
    return block


def tile_crc(beats):
    data = b"".join(int(beat).to_bytes(4, "little") for beat in beats)
    return zlib.crc32(data) & 0xFFFFFFFF


class Engine:
    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.registers = {address: value for address, (value, _) in WRITABLE.items()}
        self.reset_core()
        self.markers = []
        self.error_ranges = []
        self.time_ns = 0.0

    # resets

    def reset_core(self):
        self.store = search_store.search_store()
        self.table = fit.PhaseTable()
        self.status = 0
        self.untracked = 0
        self.frames = 0
        self.fit_status = 0
        self.results = [0] * 8
        self.scored = {0: [], 1: []}
        self.ended = {}
        self.overlay = None
        self.overlay_phase = 0
        self.overlay_untracked = 0
        self.busy_until_ns = 0.0
        self.pending_jobs = []

    def reset_lite(self):
        self.registers = {address: value for address, (value, _) in WRITABLE.items()}

    # register port

    def write(self, address, data):
        address &= 0xFFC
        if address in WRITABLE:
            self.registers[address] = data & WRITABLE[address][1]
        elif address == COMMAND:
            self.store.capture_command(data & 0xFF)
        elif address == STATUS:
            self.status &= ~(data & 0xFF)

    def read(self, address):
        address &= 0xFFC
        if address in WRITABLE:
            return self.registers[address]
        if address == ID:
            return ID_VALUE
        if address == STATUS:
            return self.status
        if address == UNTRACKED_COUNT:
            return min(self.untracked, 0xFFFF)
        if address == FRAME_COUNT:
            return self.frames & 0xFFFF
        if address == FIT_STATUS:
            return self.fit_status
        if RESULT_BASE <= address < RESULT_BASE + 32:
            return self.results[(address - RESULT_BASE) // 4]
        if PHASE_BASE <= address < PHASE_BASE + 16 * 32:
            entry = self.table.entries[(address - PHASE_BASE) // 32]
            word = ((address - PHASE_BASE) % 32) // 4
            if word < 6:
                return entry.coefficients()[word] & 0xFFFFFFFF
            if word == 6:
                return entry.valid
        return 0

    def settings(self):
        s = search_store.Settings()
        for k in range(8):
            position = self.registers[WINDOW_BASE + 8 * k]
            config = self.registers[WINDOW_BASE + 8 * k + 4]
            template = self.registers[TEMPLATE_BASE + 4 * k]
            s.window_x[k] = position & 0x3FF
            s.window_y[k] = (position >> 16) & 0x3FF
            s.window_enable[k] = config & 1
            s.window_diaphragm[k] = (config >> 1) & 1
            s.window_weight[k] = (config >> 8) & 0xFF
            s.template_x[k] = template & 0x3FF
            s.template_y[k] = (template >> 16) & 0x3FF
        return s

    def fit_registers(self):
        ctrl = self.registers[CTRL]
        scale = self.registers[RESP_SCALE]
        return fit.Registers(
            update_shift=(ctrl >> 4) & 7,
            resp_enable=(ctrl >> 8) & 1,
            resp_scale_x=fit.signed(scale, 16),
            resp_scale_y=fit.signed(scale >> 16, 16),
            det_threshold=self.registers[DET_THRESHOLD])

    # frames

    def frame(self, width, height, phase, transform, start_ns=None, line_gap=0, copy=None):
        """One whole frame on the pixel port; start_ns is when its first beat arrives."""
        if start_ns is not None:
            self.time_ns = start_ns
        self.settle(self.time_ns)
        size = self.registers[FRAME_SIZE]
        width = size & 0x7FF
        height = (size >> 16) & 0x7FF
        pixels = scene(width, height, transform, self.markers, copy)
        beats = height * (width // 4) + (height - 1) * line_gap
        end_ns = self.time_ns + beats * PIX_NS
        self.last_line_ns = end_ns
        if not self.registers[CTRL] & 1:
            self.time_ns = end_ns
            return None
        filtered = np.array(prefilter.prefilter_frame(pixels.tolist()), dtype=np.int64)
        self.store.frame_start(self.settings(), phase)
        before = len(self.store.frame_ends)
        self.store.frame(filtered)
        self.overlay_phase = phase
        self.overlay_untracked = int(not self.store.frame_ends[-1]["tracked"])
        row_ns = (width // 4 + line_gap) * PIX_NS
        for end in self.store.frame_ends[before:]:
            self.frames += 1
            if not end["tracked"]:
                self.untracked += 1
                self.status |= 1 << STATUS_UNTRACKED
                continue
            ctx = self.store.context[end["slot"]]
            jobs = []
            while self.store.jobs:
                k, slot = self.store.jobs.popleft()
                ready = self.time_ns + (ctx.window_y[k] + 80 + 6) * row_ns
                jobs.append((k, slot, ready))
            self.pending_jobs.append((end, jobs, end_ns))
        self.time_ns = end_ns
        return filtered

    def abort_frame(self, transform, stop_beat, phase=0):
        """A frame that a pixel reset aborts at input beat stop_beat.

        The vertical filter holds four lines, so filtered rows lag the input by
        about five lines; a reset within a line of that boundary is refused.
        """
        self.settle(self.time_ns)
        if not self.registers[CTRL] & 1:
            return
        size = self.registers[FRAME_SIZE]
        width = size & 0x7FF
        height = (size >> 16) & 0x7FF
        row = stop_beat // (width // 4)
        if 3 <= row <= 6:
            raise ValueError(f"a reset in input row {row} is too near the filter delay")
        delivered = max(0, row - 5) * (width // 4)
        self.store.frame_start(self.settings(), phase)
        before = len(self.store.frame_ends)
        if delivered == 0:
            self.store.abort()
        else:
            pixels = scene(width, height, transform, self.markers)
            filtered = np.array(prefilter.prefilter_frame(pixels.tolist()), dtype=np.int64)
            self.store.frame(filtered, stop=delivered)
        for end in self.store.frame_ends[before:]:
            self.frames += 1
            if not end["tracked"]:
                self.untracked += 1
                self.status |= 1 << STATUS_UNTRACKED
            else:
                self.pending_jobs.append((end, [], self.time_ns))
        assert not self.store.jobs, "an aborted frame completed a window"

    def settle(self, until_ns=None):
        """Score the jobs and run the fits that finish before until_ns (None: all)."""
        while self.pending_jobs:
            end, jobs, end_ns = self.pending_jobs[0]
            if not jobs:
                if until_ns is not None and until_ns < end_ns:
                    return
                self.pending_jobs.pop(0)
                self.score(end, [])
                continue
            clock = max(self.busy_until_ns, jobs[0][2] if jobs else end_ns)
            finish = clock
            for k, slot, ready in jobs:
                finish = max(finish, ready) + correlation.job_cycles(self.lanes) * CORE_NS
            finish = max(finish, end_ns)
            if until_ns is not None:
                margin = 0.05 * (finish - clock) + 2000.0
                if finish > until_ns - margin:
                    if finish < until_ns + margin:
                        raise ValueError(f"frame at {until_ns:.0f} ns starts too near the end of scoring "
                                         f"at {finish:.0f} ns")
                    return
            self.pending_jobs.pop(0)
            self.busy_until_ns = finish
            self.score(end, [(k, slot) for k, slot, _ in jobs])

    def score(self, end, jobs):
        slot = end["slot"]
        ctx = self.store.context[slot]
        outcome = {}
        for k, job_slot in jobs:
            self.store.jobs.appendleft((k, job_slot))
            window = unpack_block(self.store.window_words(k), search_store.WINDOW_SIZE)
            template = unpack_block(self.store.template_words(k), search_store.TEMPLATE_SIZE)
            result = correlation.search(window, template, self.store.tpl_sum[k], self.store.tpl_sumsq[k])
            self.store.result(k)
            outcome[k] = result
            w = fit.Window(complete=1, found=result["found"], dx=result["dx"], dy=result["dy"],
                           edge_x=result["edge_x"], edge_y=result["edge_y"])
            self.results[k] = fit.result_word(w)
            if result["found"] and (result["edge_x"] or result["edge_y"]):
                self.status |= 1 << STATUS_PEAK_EDGE
        windows = []
        for k in range(8):
            r = outcome.get(k, {"found": 0, "dx": 0, "dy": 0, "edge_x": 0, "edge_y": 0})
            windows.append(fit.Window(
                complete=(end["complete"] >> k) & 1, found=r["found"],
                dx=fit.signed(r["dx"], 8), dy=fit.signed(r["dy"], 8),
                edge_x=r["edge_x"], edge_y=r["edge_y"],
                wx=ctx.window_x[k], wy=ctx.window_y[k], tx=ctx.template_x[k], ty=ctx.template_y[k],
                weight=ctx.window_weight[k], diaphragm=ctx.window_diaphragm[k]))
        entry, status, solution = self.table.apply(windows, self.fit_registers(), end["phase"])
        self.fit_status = status.word()
        if status.case == fit.CASE_TRANSLATION:
            self.status |= 1 << STATUS_FALLBACK
        if status.case == fit.CASE_UNCHANGED:
            self.status |= 1 << STATUS_UNCHANGED
        self.store.fit_done(slot)
        self.last_solution = solution
        self.last_outcome = outcome

    # overlay

    def tile(self, x, y, first):
        if first:
            self.settle()
            size = self.registers[FRAME_SIZE]
            entry = self.table.entries[self.overlay_phase].pack()
            # a blanked overlay frame takes the entry as empty
            if (self.registers[CTRL] >> CTRL_BLANK_UNTRACKED) & 1 and self.overlay_untracked:
                entry &= ~(1 << (warp.ENTRY_WIDTH - 1))
            self.overlay = warp.Frame(entry, size & 0x7FF, (size >> 16) & 0x7FF,
                                      self.registers[ROADMAP_BASE], self.registers[ROADMAP_PHASE],
                                      self.registers[ROADMAP_ROW], self.overlay_phase,
                                      error_ranges=self.error_ranges)
        if self.overlay is None:
            beats, events = [0] * 256, set()
        else:
            beats, events = self.overlay.tile(x, y)
        if "range" in events:
            self.status |= 1 << STATUS_WARP_RANGE
        if "region" in events:
            self.status |= 1 << STATUS_WARP_REGION
        if "read_error" in events:
            self.status |= 1 << STATUS_READ_ERROR
        return beats, tile_crc(beats)

    def entry_words(self, phase):
        entry = self.table.entries[phase]
        return [v & 0xFFFFFFFF for v in entry.coefficients()] + [entry.valid]
