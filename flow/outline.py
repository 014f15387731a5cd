#!/usr/bin/env python3
import argparse
import json
import math
import re

UTILIZATION = 0.66
ASPECT = 1.4
MACRO = "fakeram_256x64"
MACRO_COUNT = 45

# core edges on the 0.27 um rows and the 0.048 um M4 and M5 tracks, x also on the 0.054 um sites
HEIGHT_STEP = 2.16
WIDTH_STEP = 0.432
MARGIN = 2.16


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                start = re.match(r"^MACRO\s+(\S+)", line)
                if start:
                    name = start.group(1)
                size = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if size and name:
                    sizes[name] = float(size.group(1)) * float(size.group(2))
    return sizes


def netlist_cells(path, sizes):
    counts = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", line)
            if found and found.group(1) in sizes:
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--make", required=True, help="make include to write")
    parser.add_argument("--json", required=True, help="figures to write")
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lef)
    counts = netlist_cells(arguments.netlist, sizes)
    macros = counts.pop(MACRO, 0)
    if macros != MACRO_COUNT:
        raise SystemExit(f"the netlist has {macros} {MACRO} instances, not {MACRO_COUNT}")
    cell_area = sum(sizes[name] * count for name, count in counts.items())
    macro_area = macros * sizes[MACRO]

    # the grid steps move utilization and aspect apart, so the nearest pair on the grid is taken
    core_area = (cell_area + macro_area) / UTILIZATION
    ideal = math.sqrt(core_area / ASPECT)
    candidates = []
    for height_steps in range(math.floor(ideal / HEIGHT_STEP) - 1, math.ceil(ideal / HEIGHT_STEP) + 2):
        height = height_steps * HEIGHT_STEP
        for width in (math.floor(core_area / height / WIDTH_STEP) * WIDTH_STEP, math.ceil(core_area / height / WIDTH_STEP) * WIDTH_STEP):
            error = abs(width * height / core_area - 1) + abs(width / height / ASPECT - 1)
            candidates.append((error, width, height))
    _, width, height = min(candidates)

    figures = {
        "cells": sum(counts.values()),
        "cell_area_um2": round(cell_area, 3),
        "macro_area_um2": round(macro_area, 3),
        "core_width_um": round(width, 3),
        "core_height_um": round(height, 3),
        "margin_um": MARGIN,
        "utilization": round((cell_area + macro_area) / (width * height), 4),
        "aspect": round(width / height, 4),
    }
    die = (0, 0, round(width + 2 * MARGIN, 3), round(height + 2 * MARGIN, 3))
    core = (MARGIN, MARGIN, round(MARGIN + width, 3), round(MARGIN + height, 3))
    with open(arguments.make, "w") as handle:
        handle.write(f"export DIE_AREA = {' '.join(str(value) for value in die)}\n")
        handle.write(f"export CORE_AREA = {' '.join(str(value) for value in core)}\n")
    with open(arguments.json, "w") as handle:
        json.dump(figures, handle, indent=2)
        handle.write("\n")
    print(json.dumps(figures))


if __name__ == "__main__":
    main()
