#!/usr/bin/env python3
import argparse
import sys

from check_common import CheckFailure, def_statements, lef_layers

NAME = "pin_order"

# (x, y) of a shape point after the pin's orientation
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

EDGE_ORDER = ("S", "E", "N", "W")


def points(tokens):
    values = [token for token in tokens if token not in ("(", ")")]
    found = []
    last = None
    for x, y in zip(values[0::2], values[1::2]):
        # a star repeats the coordinate of the point before
        point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
        found.append(point)
        last = point
    return found


def clauses(statement):
    clause = []
    for token in statement[2:]:
        if token == "+":
            if clause:
                yield clause
            clause = []
        else:
            clause.append(token)
    if clause:
        yield clause


def read_pin(statement):
    pin = {"name": statement[1], "net": statement[1], "direction": "", "use": "SIGNAL", "special": False,
           "ports": []}
    port = None
    for clause in clauses(statement):
        keyword = clause[0]
        if keyword == "PORT" or port is None and keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"):
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            if keyword == "PORT":
                continue
        if keyword == "NET":
            pin["net"] = clause[1]
        elif keyword == "DIRECTION":
            pin["direction"] = clause[1].lower()
        elif keyword == "USE":
            pin["use"] = clause[1]
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword in ("LAYER", "POLYGON"):
            start = clause.index("(")
            corners = points(clause[start:])
            xs = [x for x, _ in corners]
            ys = [y for _, y in corners]
            port["shapes"].append((clause[1], min(xs), min(ys), max(xs), max(ys)))
        elif keyword == "VIA":
            raise CheckFailure(f"pin {pin['name']} has a VIA shape, which is not handled")
        elif keyword in ("PLACED", "FIXED", "COVER"):
            (x, y), = points(clause[1:5])
            port["place"] = (x, y, clause[5])
    return pin


def placed_shapes(pin):
    if not pin["ports"]:
        raise CheckFailure(f"pin {pin['name']} has no shape")
    shapes = []
    for port in pin["ports"]:
        if not port["shapes"]:
            raise CheckFailure(f"pin {pin['name']} has no shape")
        if port["place"] is None:
            raise CheckFailure(f"pin {pin['name']} is not placed")
        x, y, orientation = port["place"]
        turn = TURNS.get(orientation)
        if turn is None:
            raise CheckFailure(f"pin {pin['name']} has an unknown orientation {orientation}")
        for layer, x0, y0, x1, y1 in port["shapes"]:
            (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
            shapes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return shapes


def read_def(path):
    units = None
    die = None
    pins = []
    stripes = {}
    for section, statement in def_statements(path):
        if section == "NETS":
            break
        if section is None and statement[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(statement[3])
        elif section is None and statement[0] == "DIEAREA":
            corners = points(statement[1:])
            die = (min(x for x, _ in corners), min(y for _, y in corners),
                   max(x for x, _ in corners), max(y for _, y in corners))
        elif section == "PINS" and statement[0] == "-":
            pins.append(read_pin(statement))
        elif section == "SPECIALNETS" and statement[0] == "-":
            net = statement[1]
            words = statement
            for at, word in enumerate(words):
                # ROUTED or NEW LAYER WIDTH ... ( x y ) ( x y ): a straight wire of that width
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and at + 2 < len(words) \
                        and words[at + 2].isdigit():
                    layer, width = words[at + 1], int(words[at + 2])
                    start = words.index("(", at)
                    stop = start
                    while stop < len(words) and words[stop] == "(":
                        stop += 4
                    corners = points(words[start:stop])
                    if len(corners) == 2 and width > 0:
                        (x0, y0), (x1, y1) = corners
                        half = width // 2
                        if x0 == x1:
                            rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                        else:
                            rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                        stripes.setdefault((net, layer), set()).add(rect)
    if units is None:
        raise CheckFailure(f"{path}: no UNITS DISTANCE MICRONS")
    if die is None:
        raise CheckFailure(f"{path}: no DIEAREA")
    if not pins:
        raise CheckFailure(f"{path}: no pins in the PINS section")
    return units, die, pins, stripes


def edge_of(name, box, die):
    layer, x0, y0, x1, y1 = box
    edges = [edge for edge, touches in (("W", x0 <= die[0]), ("E", x1 >= die[2]), ("S", y0 <= die[1]),
                                        ("N", y1 >= die[3])) if touches]
    if not edges:
        raise CheckFailure(f"pin {name} lies on no edge of the die (box {x0} {y0} {x1} {y1})")
    if len(edges) > 1:
        raise CheckFailure(f"pin {name} lies on a corner of the die, on edges {' and '.join(edges)}")
    return edges[0]


def main():
    parser = argparse.ArgumentParser(
        description="Write the pin order of a block from its DEF: every signal pin by edge, counter-clockwise, and "
                    "the supply straps of its power and ground pins.")
    parser.add_argument("--def", dest="layout", required=True, help="the block's final DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF of the layers")
    parser.add_argument("--output", required=True, help="file to write")
    arguments = parser.parse_args()

    layers = lef_layers(arguments.tech_lef)
    units, die, pins, stripes = read_def(arguments.layout)
    digits = len(str(units)) - 1

    def um(value):
        return f"{value / units:.{digits}f}"

    signals = []
    supplies = {}
    for pin in pins:
        shapes = placed_shapes(pin)
        for layer, *_ in shapes:
            if layers.get(layer, {}).get("type") != "ROUTING":
                raise CheckFailure(f"pin {pin['name']} is on {layer}, no routing layer of the technology LEF")
        if pin["use"] in ("POWER", "GROUND"):
            for shape in shapes:
                supplies.setdefault((pin["net"], shape[0]), []).append(shape)
            continue
        box = (shapes[0][0], min(s[1] for s in shapes), min(s[2] for s in shapes), max(s[3] for s in shapes),
               max(s[4] for s in shapes))
        if len({s[0] for s in shapes}) > 1:
            raise CheckFailure(f"pin {pin['name']} has shapes on several layers")
        signals.append((edge_of(pin["name"], box, die), pin, box))

    if not signals:
        raise CheckFailure(f"{arguments.layout}: no signal pins")
    if not supplies:
        raise CheckFailure(f"{arguments.layout}: no power or ground pins in the PINS section")

    # counter-clockwise from the south-west corner
    def along(item):
        edge, pin, (_, x0, y0, x1, y1) = item
        centre_x, centre_y = x0 + x1, y0 + y1
        key = {"S": centre_x, "E": centre_y, "N": -centre_x, "W": -centre_y}[edge]
        return EDGE_ORDER.index(edge), key, pin["name"]

    signals.sort(key=along)

    straps = []
    for (net, layer), shapes in sorted(supplies.items()):
        widths = {min(x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in shapes}
        if len(widths) > 1:
            raise CheckFailure(f"the {net} straps on {layer} have several widths")
        vertical = all(y1 - y0 > x1 - x0 for _, x0, y0, x1, y1 in shapes)
        horizontal = all(x1 - x0 > y1 - y0 for _, x0, y0, x1, y1 in shapes)
        if vertical == horizontal:
            raise CheckFailure(f"the {net} straps on {layer} do not all run in one direction")
        centres = sorted((x0 + x1) / 2 if vertical else (y0 + y1) / 2 for _, x0, y0, x1, y1 in shapes)
        steps = {round(b - a) for a, b in zip(centres, centres[1:])}
        if len(steps) > 1:
            raise CheckFailure(f"the {net} straps on {layer} are not evenly spaced (steps {sorted(steps)})")
        for shape in shapes:
            if shape[1:] not in stripes.get((net, layer), set()):
                raise CheckFailure(f"pin {net} has a shape on {layer} at {shape[1:]} with no {net} stripe under it "
                                   "in SPECIALNETS")
        low = min(s[2] if vertical else s[1] for s in shapes)
        high = max(s[4] if vertical else s[3] for s in shapes)
        pitch = steps.pop() if steps else 0
        tracks = layers[layer].get("pitch")
        straps.append((net, layer, "vertical" if vertical else "horizontal", widths.pop(), pitch,
                       centres[0] - (die[0] if vertical else die[1]), len(shapes), low, high,
                       f"{round(pitch / units / tracks, 1):g}" if tracks and pitch else "-"))

    design = ""
    with open(arguments.layout) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design = line.split()[1]
                break

    rows = [("# edge", "order", "pin", "direction", "layer", "x", "y", "width", "height")]
    counts = {}
    for edge, pin, (layer, x0, y0, x1, y1) in signals:
        counts[edge] = counts.get(edge, 0) + 1
        rows.append((edge, str(counts[edge]), pin["name"], pin["direction"] or "-", layer, um((x0 + x1) / 2),
                     um((y0 + y1) / 2), um(x1 - x0), um(y1 - y0)))
    strap_rows = [("# net", "layer", "direction", "width", "pitch", "tracks", "offset", "count", "from", "to")]
    for net, layer, direction, width, pitch, offset, count, low, high, tracks in straps:
        strap_rows.append((net, layer, direction, um(width), um(pitch) if pitch else "-", tracks, um(offset),
                           str(count), um(low), um(high)))

    def table(lines):
        widths = [max(len(line[column]) for line in lines) for column in range(len(lines[0]))]
        return ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]

    text = [
        f"# Pin order of {design}, generated by make views (scripts/pin_order.py) from the final DEF; do not edit.",
        f"# Die {um(die[2] - die[0])} x {um(die[3] - die[1])} um, lengths in um from its lower left corner.",
        "# Signal pins run counter-clockwise from the south-west corner: the south edge from west to east, the east",
        "# edge from south to north, the north edge from east to west and the west edge from north to south.",
        "# x and y give the centre of the pin's shape, width and height its size.",
        "",
        *table(rows),
        "",
        "# Supply straps: the power and ground pins. The offset is the first strap's centre from the die's west edge",
        "# (vertical straps) or south edge (horizontal straps), the pitch is between strap centres and is also given",
        "# in routing tracks of the layer, and from and to give the extent of every strap.",
        "",
        *table(strap_rows),
    ]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(text) + "\n")

    summary = ", ".join(f"{counts.get(edge, 0)} {edge}" for edge in EDGE_ORDER)
    print(f"{NAME}: wrote {len(signals)} signal pins ({summary}) and "
          f"{sum(strap[6] for strap in straps)} supply straps to {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except CheckFailure as error:
        print(f"{NAME}: FAIL ({error})")
        sys.exit(1)
