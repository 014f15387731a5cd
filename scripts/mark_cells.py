#!/usr/bin/env python3
"""Outline chosen cells of a DEF on a layout picture of a window of it.

The picture is one written by flow/picture.tcl with MCR_WINDOWS, at RESOLUTION um a pixel over the window
X0 Y0 X1 Y1 (um). Each component whose name starts with one of the prefixes is outlined in red, with
ImageMagick's convert. The script fails if no component matches, if a master has no SIZE in the LEF files,
or if the picture's size is not the window's.
"""
import argparse
import re
import subprocess
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def components(path, prefixes):
    found = []
    units = None
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = pattern.match(line)
            if match and match.group(1).startswith(tuple(prefixes)):
                name, master, x, y, orient = match.groups()
                found.append((name, master, int(x), int(y), orient))
    if units is None:
        sys.exit("mark_cells: no UNITS line in %s" % path)
    return units, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", action="append", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--resolution", type=float, default=0.02)
    parser.add_argument("image")
    parser.add_argument("output")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    units, cells = components(args.def_file, args.prefix)
    if not cells:
        sys.exit("mark_cells: no component starts with %s" % " or ".join(args.prefix))
    x0, y0, x1, y1 = args.window
    width = round((x1 - x0) / args.resolution)
    height = round((y1 - y0) / args.resolution)
    size = subprocess.run(["identify", "-format", "%w %h", args.image], capture_output=True, text=True, check=True)
    if size.stdout.split() != [str(width), str(height)]:
        sys.exit("mark_cells: %s is %s pixels, the window %d x %d" % (args.image, size.stdout, width, height))
    draws = []
    inside = 0
    for name, master, x, y, orient in cells:
        if master not in sizes:
            sys.exit("mark_cells: no SIZE of %s in the LEF files" % master)
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        left, bottom = x / units, y / units
        if left + w < x0 or left > x1 or bottom + h < y0 or bottom > y1:
            continue
        inside += 1
        px0 = (left - x0) / args.resolution
        px1 = (left + w - x0) / args.resolution
        py0 = (y1 - bottom - h) / args.resolution
        py1 = (y1 - bottom) / args.resolution
        draws += ["-draw", "rectangle %.0f,%.0f %.0f,%.0f" % (px0, py0, px1, py1)]
    if inside == 0:
        sys.exit("mark_cells: none of the %d matching cells lies in the window" % len(cells))
    subprocess.run(["convert", args.image, "-fill", "none", "-stroke", "red", "-strokewidth", "4"] + draws
                   + [args.output], check=True)
    print("mark_cells: %d cells outlined in %s" % (inside, args.output))


if __name__ == "__main__":
    main()
