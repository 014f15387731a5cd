"""Correlation array: one window search, bit-exact, with its cycle count."""

import numpy as np

RANGE = 48
ORIGIN = 24
TEMPLATE = 32
WINDOW = 80
PIXELS = TEMPLATE * TEMPLATE

PASS_GAP = 64
PASS_RUN = PIXELS
PASS_PERIOD = PASS_GAP + PASS_RUN

# fixed latencies of the pipeline, in cycles
PEAK_DELAY = 25
RESULT_DELAY = 8

SHAPES = {16: (16, 1), 24: (24, 1), 32: (16, 2), 48: (48, 1), 64: (16, 4)}
REFINE_PASSES = {1: 3, 2: 2, 4: 1}

EXPONENT_BIAS = 34
MANTISSA_BITS = 15


def shape(lanes):
    if lanes not in SHAPES:
        raise ValueError(f"unsupported lane count {lanes}")
    return SHAPES[lanes]


def passes(lanes):
    lanes_x, lanes_y = shape(lanes)
    return (RANGE // lanes_x) * (RANGE // lanes_y), REFINE_PASSES[lanes_y]


def job_cycles(lanes):
    """Cycles from job acceptance to res_valid with a store that keeps up."""
    search, refine = passes(lanes)
    return (search + refine) * PASS_PERIOD + 2 * (lanes + PEAK_DELAY) + RESULT_DELAY


def sums(window, template):
    """Stw, Sw and Sw2 of every offset, indexed [y][x] with x = dx + 24, y = dy + 24."""
    window = np.asarray(window, dtype=np.int64)
    template = np.asarray(template, dtype=np.int64)
    stw = np.zeros((RANGE, RANGE), dtype=np.int64)
    sw = np.zeros((RANGE, RANGE), dtype=np.int64)
    sw2 = np.zeros((RANGE, RANGE), dtype=np.int64)
    for y in range(RANGE):
        for x in range(RANGE):
            patch = window[y:y + TEMPLATE, x:x + TEMPLATE]
            stw[y, x] = int((patch * template).sum())
            sw[y, x] = int(patch.sum())
            sw2[y, x] = int((patch * patch).sum())
    return stw, sw, sw2


def normalize(value):
    """Leading-one position and the 16-bit mantissa truncated from it."""
    exponent = value.bit_length() - 1
    mantissa = (value << 15) >> exponent
    return exponent, mantissa


def score_key(stw, sw, sw2, st):
    """Signed ranking key of one offset, or None when var_w is zero."""
    cov = 1024 * stw - st * sw
    var = 1024 * sw2 - sw * sw
    assert -(1 << 34) < cov < (1 << 34)
    assert 0 <= var < (1 << 34)
    if var == 0:
        return None
    if cov == 0:
        return 0
    exp_c, man_c = normalize(abs(cov))
    exp_v, man_v = normalize(var)
    quotient = (man_c * man_c) // man_v
    exp_q = quotient.bit_length() - 1
    assert 14 <= exp_q <= 16
    mantissa = quotient >> (exp_q - 14)
    exponent = 2 * exp_c - exp_v - 15 + exp_q + EXPONENT_BIAS
    assert 0 <= exponent < 128
    key = (exponent << MANTISSA_BITS) | mantissa
    return key if cov > 0 else -key


def template_flat(st, st2):
    return 1024 * st2 - st * st == 0


def split_key(key):
    magnitude = abs(key)
    sign = -1 if key < 0 else 1
    return sign, magnitude >> MANTISSA_BITS, magnitude & ((1 << MANTISSA_BITS) - 1)


def fraction(left, centre, right):
    """Quarter-pixel vertex offset of the parabola through three keys."""
    parts = [split_key(k) for k in (left, centre, right)]
    top = max(p[1] for p in parts)
    linear = []
    for sign, exponent, mantissa in parts:
        shift = min(top - exponent, 15)
        linear.append(sign * (mantissa >> shift))
    a = linear[1] - linear[0]
    b = linear[1] - linear[2]
    if a > 7 * b:
        return 2
    if 3 * a > 5 * b:
        return 1
    if b > 7 * a:
        return -2
    if 3 * b > 5 * a:
        return -1
    return 0


def search(window, template, st, st2):
    """Return found, dx, dy (quarter pixels), edge_x, edge_y for one window."""
    stw, sw, sw2 = sums(window, template)
    keys = [[score_key(int(stw[y, x]), int(sw[y, x]), int(sw2[y, x]), st)
             for x in range(RANGE)] for y in range(RANGE)]

    best = None
    for y in range(RANGE):
        for x in range(RANGE):
            key = keys[y][x]
            if key is None:
                continue
            if best is None or key > best[0]:
                best = (key, x, y)

    if best is None or template_flat(st, st2):
        return {"found": 0, "dx": 0, "dy": 0, "edge_x": 0, "edge_y": 0}

    key, x, y = best
    edge_x = int(x == 0 or x == RANGE - 1)
    edge_y = int(y == 0 or y == RANGE - 1)

    frac_x = 0
    if not edge_x and keys[y][x - 1] is not None and keys[y][x + 1] is not None:
        frac_x = fraction(keys[y][x - 1], key, keys[y][x + 1])
    frac_y = 0
    if not edge_y and keys[y - 1][x] is not None and keys[y + 1][x] is not None:
        frac_y = fraction(keys[y - 1][x], key, keys[y + 1][x])

    return {
        "found": 1,
        "dx": 4 * (x - ORIGIN) + frac_x,
        "dy": 4 * (y - ORIGIN) + frac_y,
        "edge_x": edge_x,
        "edge_y": edge_y,
    }


def refine_origins(lanes, x, y):
    """Block origins (window column, window row) of the refinement passes."""
    lanes_x, lanes_y = shape(lanes)
    column = 0 if x == 0 else ((x - 1) // 8) * 8
    column = min(column, RANGE - lanes_x)
    rows = []
    for k in range(REFINE_PASSES[lanes_y]):
        rows.append(min(max(y - 1 + k * lanes_y, 0), RANGE - lanes_y))
    return [(column, row) for row in rows]
