#!/usr/bin/env python3
"""Coefficient design of the pre-filter's 9-tap band-pass.

Prints the prototype, the scale search and the canonic signed-digit taps
that rtl/mcr_prefilter_fir.sv implements. Run: python3 model/csd_design.py
"""

import math

TAPS = 9
HALF = TAPS // 2
PASS_LOW = 0.08
PASS_HIGH = 0.30
FRACTION_BITS = 8
DIGITS = 2
SCALE_STEP = 1.0 / 1024


def prototype():
    # difference of two windowed-sinc low-passes, Hamming window
    taps = []
    for n in range(-HALF, HALF + 1):
        if n == 0:
            ideal = 2.0 * (PASS_HIGH - PASS_LOW)
        else:
            ideal = (math.sin(2.0 * math.pi * PASS_HIGH * n) - math.sin(2.0 * math.pi * PASS_LOW * n)) / (math.pi * n)
        window = 0.54 + 0.46 * math.cos(math.pi * n / (HALF + 1))
        taps.append(ideal * window)

    # remove the residual dc so that the prototype itself has zero dc gain
    mean = sum(taps) / TAPS
    taps = [value - mean for value in taps]
    peak = max(abs(value) for value in taps)
    return [value / peak for value in taps]


def csd_digits(value):
    # non-adjacent form of an integer, least significant digit first
    digits = []
    while value != 0:
        if value % 2:
            digit = 2 - (value % 4)
            value -= digit
        else:
            digit = 0
        digits.append(digit)
        value //= 2
    return digits


def nonzero(value):
    return sum(1 for digit in csd_digits(value) if digit)


def csd_table(limit):
    table = {}
    for value in range(-limit, limit + 1):
        table.setdefault(nonzero(value), []).append(value)
    return table


def nearest(target, allowed):
    return min(allowed, key=lambda value: (abs(value - target), abs(value)))


def quantize(normalized, scale, table):
    # outer taps by nearest csd, centre tap from the zero-dc condition
    one = 1 << FRACTION_BITS
    side = []
    for k in range(1, HALF + 1):
        target = scale * normalized[HALF + k] * one
        budget = DIGITS + 1 if abs(target) >= one / 2 else DIGITS
        allowed = [value for count in range(budget + 1) for value in table.get(count, [])]
        side.append(nearest(target, allowed))
    centre = -2 * sum(side)
    taps = list(reversed(side)) + [centre] + side
    error = sum((scale * normalized[i] * one - taps[i]) ** 2 for i in range(TAPS)) / TAPS / one ** 2
    return taps, error, nonzero(centre) <= DIGITS + 1


def search(normalized):
    table = csd_table(2 << FRACTION_BITS)
    best = None
    trials = []
    steps = int(round(0.5 / SCALE_STEP))
    for step in range(steps + 1):
        scale = 1.0 - step * SCALE_STEP
        taps, error, legal = quantize(normalized, scale, table)
        trials.append((scale, error, legal, taps))
        if legal and (best is None or error < best[1]):
            best = (scale, error, taps)
    return best, trials


def csd_text(value):
    terms = []
    for position, digit in enumerate(csd_digits(abs(value))):
        if digit:
            terms.append(("+" if digit > 0 else "-") + "2^%d" % (position - FRACTION_BITS))
    sign = "-" if value < 0 else "+"
    return "%s(%s)" % (sign, " ".join(reversed(terms)))


def response(taps, frequency):
    return sum(t * math.cos(2 * math.pi * frequency * (i - HALF)) for i, t in enumerate(taps))


def design():
    best, _ = search(prototype())
    return tuple(best[2][HALF:])


def main():
    normalized = prototype()
    print("prototype, pass band %.2f to %.2f cycles a pixel, normalized to the centre tap" % (PASS_LOW, PASS_HIGH))
    for k in range(HALF + 1):
        print("  h[%d] = % .6f" % (k, normalized[HALF + k]))

    best, trials = search(normalized)
    print("scale search, %d fraction bits, %d digits (one more at or above 1/2), step 1/%d" % (FRACTION_BITS, DIGITS, round(1 / SCALE_STEP)))
    for scale, error, legal, taps in trials[:: 64]:
        print("  scale %.4f  mse %.3e  %s  %s" % (scale, error, "legal" if legal else "centre needs more digits", taps[HALF:]))
    scale, error, taps = best
    print("chosen scale %.6f, mse %.3e" % (scale, error))
    for k in range(HALF + 1):
        value = taps[HALF + k]
        print("  c[%d] = %4d / %d  %s" % (k, value, 1 << FRACTION_BITS, csd_text(value)))
    print("dc gain %d" % sum(taps))
    peak = max((abs(response(taps, f / 1000.0)), f / 1000.0) for f in range(501))
    print("peak gain %.1f / %d at %.3f cycles a pixel" % (peak[0], 1 << FRACTION_BITS, peak[1]))
    for frequency in (0.0, 0.05, 0.08, 0.15, 0.2, 0.3, 0.4, 0.5):
        print("  gain at %.2f: % .3f" % (frequency, response(taps, frequency) / (1 << FRACTION_BITS)))


if __name__ == "__main__":
    main()
