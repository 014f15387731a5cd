#!/usr/bin/env python3
"""Draw a gcell usage map (from flow/congestion_map.tcl) as a PNG, north up."""

import argparse
import subprocess
import sys
import tempfile

import numpy


def colour(share):
    # white when empty, through green and yellow to red at full use, dark red above it
    stops = numpy.array([0.0, 0.5, 0.8, 1.0, 1.2])
    red = numpy.interp(share, stops, [255, 90, 255, 230, 120])
    green = numpy.interp(share, stops, [255, 200, 220, 30, 0])
    blue = numpy.interp(share, stops, [255, 90, 60, 30, 0])
    return numpy.stack([red, green, blue], axis=-1).astype(numpy.uint8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("map")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    with open(arguments.map) as handle:
        columns, rows = (int(word) for word in handle.readline().split())
        share = numpy.array([[float(word) for word in line.split()] for line in handle])
    if share.shape != (rows, columns):
        sys.exit(f"{arguments.map}: {share.shape} cells for {rows} x {columns}")
    image = colour(share[::-1])
    print(f"gcells {columns} x {rows}, over 80%: {int((share > 0.8).sum())}, full or over: {int((share >= 1.0).sum())}")

    with tempfile.NamedTemporaryFile(suffix=".ppm") as raw:
        raw.write(f"P6 {columns} {rows} 255\n".encode())
        raw.write(image.tobytes())
        raw.flush()
        subprocess.run(["convert", raw.name, "-resize", f"{arguments.width}x", "-colors", "64",
                        f"PNG8:{arguments.png}"], check=True)


if __name__ == "__main__":
    main()
