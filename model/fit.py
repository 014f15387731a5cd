"""Bit-exact model of the fit unit.

fit() takes the eight windows of one frame (their latched context and
results), the phase-table entry of the frame's phase bin and the registers,
and returns the new entry and the fit status. PhaseTable keeps the 16 entries
and applies fit() frame after frame.
"""

from dataclasses import dataclass, field

FRACTION = 14
LINEAR_WIDTH = 18
OFFSET_WIDTH = 26
ENTRY_WIDTH = 4 * LINEAR_WIDTH + 2 * OFFSET_WIDTH + 1
PHASE_BINS = 16
WINDOWS = 8

# normalised widths of the solve
MOMENT_BITS = 25
DIVISOR_BITS = 26
NUMERATOR_BITS = 42
THRESHOLD_SHIFT = 16

CASE_AFFINE = 0
CASE_TRANSLATION = 1
CASE_UNCHANGED = 2

ONE = 1 << FRACTION


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def bit_length(value):
    return value.bit_length()


def divide_round(numerator, divisor):
    """Quotient rounded to nearest, halves away from zero; divisor > 0."""
    assert divisor > 0
    magnitude = abs(numerator)
    quotient, remainder = divmod(magnitude, divisor)
    if 2 * remainder >= divisor:
        quotient += 1
    return -quotient if numerator < 0 else quotient


@dataclass
class Window:
    complete: int = 0
    found: int = 0
    dx: int = 0
    dy: int = 0
    edge_x: int = 0
    edge_y: int = 0
    wx: int = 0
    wy: int = 0
    tx: int = 0
    ty: int = 0
    weight: int = 0
    diaphragm: int = 0

    def usable(self):
        return bool(self.complete and self.found and not self.edge_x and not self.edge_y)

    def cardiac(self):
        return self.usable() and not self.diaphragm and self.weight != 0

    def live(self):
        # quarter pixels: window corner + 24 + 16 pixels, plus the displacement
        return 4 * self.wx + 160 + self.dx, 4 * self.wy + 160 + self.dy

    def roadmap(self):
        return 4 * self.tx + 64, 4 * self.ty + 64


@dataclass
class Registers:
    update_shift: int = 0
    resp_enable: int = 0
    resp_scale_x: int = 0
    resp_scale_y: int = 0
    det_threshold: int = 0


@dataclass
class Entry:
    valid: int = 0
    a: int = 0
    b: int = 0
    c: int = 0
    d: int = 0
    e: int = 0
    f: int = 0

    def coefficients(self):
        return [self.a, self.b, self.c, self.d, self.e, self.f]

    def pack(self):
        lin = (1 << LINEAR_WIDTH) - 1
        off = (1 << OFFSET_WIDTH) - 1
        word = self.valid & 1
        for value, mask, width in ((self.a, lin, LINEAR_WIDTH), (self.b, lin, LINEAR_WIDTH),
                                   (self.c, off, OFFSET_WIDTH), (self.d, lin, LINEAR_WIDTH),
                                   (self.e, lin, LINEAR_WIDTH), (self.f, off, OFFSET_WIDTH)):
            word = (word << width) | (value & mask)
        return word

    @classmethod
    def unpack(cls, word):
        return cls(valid=(word >> (ENTRY_WIDTH - 1)) & 1,
                   a=signed(word >> 106, LINEAR_WIDTH),
                   b=signed(word >> 88, LINEAR_WIDTH),
                   c=signed(word >> 62, OFFSET_WIDTH),
                   d=signed(word >> 44, LINEAR_WIDTH),
                   e=signed(word >> 26, LINEAR_WIDTH),
                   f=signed(word, OFFSET_WIDTH))


@dataclass
class Status:
    case: int
    phase: int
    points: int

    def word(self):
        return (self.points << 8) | (self.phase << 4) | self.case


@dataclass
class Solution:
    """Intermediate figures, kept for the testbench's diagnostics."""
    case: int = CASE_UNCHANGED
    points: int = 0
    sums: tuple = ()
    moments: tuple = ()
    moment_shift: int = 0
    determinant: int = 0
    threshold: int = 0
    guard: int = 0
    divisor_shift: int = 0
    fit: Entry = field(default_factory=Entry)


def solve(windows, regs):
    """Weighted least-squares affine from live to roadmap quarter pixels."""
    points = [w for w in windows if w.cardiac()]
    result = Solution(points=len(points))
    if not points:
        return result

    # weighted sums
    s = sum(p.weight for p in points)
    sx = sum(p.weight * p.live()[0] for p in points)
    sy = sum(p.weight * p.live()[1] for p in points)
    su = sum(p.weight * p.roadmap()[0] for p in points)
    sv = sum(p.weight * p.roadmap()[1] for p in points)
    result.sums = (s, sx, sy, su, sv)

    # integer centroids and their remainders
    rx, qx = divmod(sx, s)
    ry, qy = divmod(sy, s)
    ru, qu = divmod(su, s)
    rv, qv = divmod(sv, s)

    affine = len(points) >= 3
    if affine:
        centred = []
        for p in points:
            x, y = p.live()
            u, v = p.roadmap()
            centred.append((p.weight, x - rx, y - ry, u - ru, v - rv))

        def moment(i, j, qi, qj):
            raw = sum(c[0] * c[i] * c[j] for c in centred)
            return raw - divide_round(qi * qj, s)

        mxx = moment(1, 1, qx, qx)
        mxy = moment(1, 2, qx, qy)
        myy = moment(2, 2, qy, qy)
        mxu = moment(1, 3, qx, qu)
        myu = moment(2, 3, qy, qu)
        mxv = moment(1, 4, qx, qv)
        myv = moment(2, 4, qy, qv)
        moments = (mxx, mxy, myy, mxu, myu, mxv, myv)
        result.moments = moments

        # common shift so that every moment fits 26 bits signed
        magnitude = 0
        for m in moments:
            magnitude |= abs(m)
        shift = max(0, bit_length(magnitude) - MOMENT_BITS)
        result.moment_shift = shift
        mxx, mxy, myy, mxu, myu, mxv, myv = (m >> shift for m in moments)

        det = mxx * myy - mxy * mxy
        threshold = (regs.det_threshold << THRESHOLD_SHIFT) >> (2 * shift)
        result.determinant = det
        result.threshold = threshold
        # rounding noise of the moments can leave a collinear set a determinant
        # of up to about mxx + myy, so four times that is taken as zero
        guard = 4 * (mxx + myy) + 8
        result.guard = guard
        if det <= 0 or det < threshold or det < guard:
            affine = False

    if affine:
        na = mxu * myy - myu * mxy
        nb = myu * mxx - mxu * mxy
        nd = mxv * myy - myv * mxy
        ne = myv * mxx - mxv * mxy
        shift = max(0, bit_length(det) - DIVISOR_BITS)
        result.divisor_shift = shift
        divisor = det >> shift

        def coefficient(numerator):
            numerator = saturate(numerator >> shift, NUMERATOR_BITS)
            return saturate(divide_round(numerator << FRACTION, divisor), LINEAR_WIDTH)

        a, b, d, e = (coefficient(n) for n in (na, nb, nd, ne))
        result.case = CASE_AFFINE
    else:
        a, b, d, e = ONE, 0, 0, ONE
        result.case = CASE_TRANSLATION

    # translation through the centroid, in pixels with 14 fraction bits
    sx = rx * s + qx
    sy = ry * s + qy
    su = ru * s + qu
    sv = rv * s + qv
    c = divide_round((su << FRACTION) - a * sx - b * sy, 4 * s)
    f = divide_round((sv << FRACTION) - d * sx - e * sy, 4 * s)

    # respiratory shift from the first usable diaphragm window
    dy = 0
    for w in windows:
        if w.usable() and w.diaphragm:
            dy = w.dy
            break
    if regs.resp_enable:
        c += 16 * dy * regs.resp_scale_x
        f += 16 * dy * regs.resp_scale_y
    c = saturate(c, OFFSET_WIDTH)
    f = saturate(f, OFFSET_WIDTH)

    result.fit = Entry(1, a, b, c, d, e, f)
    return result


def update(old, fit, shift):
    """entry + ((fit - entry) >> k); an invalid entry takes the fit whole."""
    if not old.valid:
        shift = 0
    new = [o + ((n - o) >> shift) for o, n in zip(old.coefficients(), fit.coefficients())]
    return Entry(1, *new)


def fit(windows, old, regs, phase):
    """New entry and status of one frame's fit."""
    solution = solve(windows, regs)
    if solution.points == 0:
        return old, Status(CASE_UNCHANGED, phase, 0), solution
    new = update(old, solution.fit, regs.update_shift)
    return new, Status(solution.case, phase, solution.points), solution


class PhaseTable:
    def __init__(self):
        self.entries = [Entry() for _ in range(PHASE_BINS)]

    def apply(self, windows, regs, phase):
        new, status, solution = fit(windows, self.entries[phase], regs, phase)
        self.entries[phase] = new
        return new, status, solution


def result_word(window):
    """RESULT_k as the register file shows it after a result."""
    return ((1 << 19) | (window.edge_y << 18) | (window.edge_x << 17) | (window.found << 16)
            | ((window.dy & 0xFF) << 8) | (window.dx & 0xFF))
