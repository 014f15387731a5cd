#!/usr/bin/env python3
import argparse
import collections
import os

from check_common import CheckFailure, def_statements, lef_layers, run, spacing_for

LIMITS = {"M3": 0.15, "M4": 0.15, "M5": 0.15, "M6": 0.15, "M7": 0.25}
FORMULA = """share = sum of (w + s(w)) x l over the straps / (p x floor(C / p) x L)
  w, l   width and length of a supply wire inside the core, overlaps counted once
  s(w)   the layer's spacing for that width (SPACING or SPACINGTABLE), half on each side
  p      the layer's track pitch
  C, L   core span across and along the layer's direction"""


def points(tokens, start):
    found = []
    position = start
    while position < len(tokens) and tokens[position] == "(":
        closing = tokens.index(")", position)
        values = tokens[position + 1:closing]
        x = found[-1][0] if values[0] == "*" else int(values[0])
        y = found[-1][1] if values[1] == "*" else int(values[1])
        found.append((x, y))
        position = closing + 1
    return found, position


def supply_wires(path):
    # rectangles (layer, width, x1, y1, x2, y2) of the special wires in DEF units
    wires = []
    facts = {"units": None, "rows": [], "nets": 0}
    for section, tokens in def_statements(path):
        if section is None and tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            facts["units"] = int(tokens[3])
        elif section is None and tokens[:1] == ["ROW"]:
            sites = int(tokens[tokens.index("DO") + 1])
            step = int(tokens[tokens.index("STEP") + 1])
            x, y = int(tokens[3]), int(tokens[4])
            facts["rows"].append((x, y, x + sites * step))
        if section != "SPECIALNETS":
            continue
        facts["nets"] += 1
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                layer = tokens[position + (2 if token == "SHIELD" else 1)]
                position += 3 if token == "SHIELD" else 2
                try:
                    width = int(tokens[position])
                except ValueError:
                    raise CheckFailure(f"unparsed special wire: {' '.join(tokens[position - 2:position + 6])}")
                position += 1
                while position < len(tokens) and tokens[position] == "+":
                    position += 3 if tokens[position + 1] in ("SHAPE", "STYLE", "MASK") else 2
                path_points, position = points(tokens, position)
                if not path_points:
                    raise CheckFailure(f"special wire without points: {' '.join(tokens[position - 4:position + 4])}")
                for (x1, y1), (x2, y2) in zip(path_points, path_points[1:]):
                    if x1 != x2 and y1 != y2:
                        raise CheckFailure(f"diagonal special wire on {layer} at ({x1} {y1})")
                    half = width // 2
                    if x1 == x2:
                        wires.append((layer, width, x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
                    else:
                        wires.append((layer, width, min(x1, x2), y1 - half, max(x1, x2), y1 + half))
            elif token == "RECT" and tokens[position + 1] != "(":
                layer = tokens[position + 1]
                corners, position = points(tokens, position + 2)
                (x1, y1), (x2, y2) = corners
                width = min(abs(x2 - x1), abs(y2 - y1))
                wires.append((layer, width, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif token == "POLYGON":
                raise CheckFailure("special net polygons are not measured")
            else:
                position += 1
    if not facts["units"]:
        raise CheckFailure(f"{path}: no UNITS statement")
    if not facts["rows"]:
        raise CheckFailure(f"{path}: no ROW statement for the core span")
    if not facts["nets"]:
        raise CheckFailure(f"{path}: no special net")
    return wires, facts


def main():
    parser = argparse.ArgumentParser(description="share of routing tracks taken by the power grid")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    options = parser.parse_args()

    def body():
        import klayout.db

        layers = lef_layers(options.tech_lef)
        wires, facts = supply_wires(options.def_path)
        units = facts["units"]
        # the DEF gives no row height, so it is taken as the least distance between rows
        heights = sorted({row[1] for row in facts["rows"]})
        if len(heights) < 2:
            raise CheckFailure("one row only, so the core height is unknown")
        height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
        core = klayout.db.Box(min(row[0] for row in facts["rows"]), heights[0],
                              max(row[2] for row in facts["rows"]), heights[-1] + height)
        shapes = collections.defaultdict(list)
        for layer, width, x1, y1, x2, y2 in wires:
            if layer in LIMITS:
                shapes[layer].append((width, x1, y1, x2, y2))
        rows = [("layer", "dir", "pitch", "tracks", "span", "wires", "share", "limit", "verdict")]
        passed = True
        for name, limit in LIMITS.items():
            layer = layers.get(name)
            if not layer or "pitch" not in layer or "direction" not in layer or "spacing" not in layer:
                raise CheckFailure(f"{options.tech_lef}: no pitch, direction or spacing for {name}")
            vertical = layer["direction"] == "VERTICAL"
            across = core.width() if vertical else core.height()
            along = core.height() if vertical else core.width()
            pitch = round(layer["pitch"] * units)
            tracks = across // pitch
            region = klayout.db.Region()
            for width, x1, y1, x2, y2 in shapes[name]:
                grow = round(spacing_for(layer, width / units) * units / 2)
                if vertical:
                    region.insert(klayout.db.Box(x1 - grow, y1, x2 + grow, y2))
                else:
                    region.insert(klayout.db.Box(x1, y1 - grow, x2, y2 + grow))
            region.merge()
            occupied = (region & klayout.db.Region(core)).area()
            share = occupied / (pitch * tracks * along)
            verdict = "ok" if share <= limit else "over"
            passed &= share <= limit
            rows.append((name, "V" if vertical else "H", f"{pitch / units:.3f}", tracks, f"{along / units:.1f}",
                         len(shapes[name]), f"{100 * share:.2f}%", f"{100 * limit:.0f}%", verdict))
        over = [row[0] for row in rows[1:] if row[-1] == "over"]
        rows.append(FORMULA)
        summary = f"over the limit on {', '.join(over)}" if over else "every layer within its share"
        summary += f", core {core.width() / units:.1f} x {core.height() / units:.1f} um from {os.path.basename(options.def_path)}"
        return passed, summary, rows

    run("grid_tracks", body)


if __name__ == "__main__":
    main()
