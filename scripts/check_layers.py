#!/usr/bin/env python3
import argparse
import collections
import os
import re

from check_common import CheckFailure, def_statements, need_file, run

REMOVED = ("M8", "M9", "V7", "V8")
ROUTE_KEYWORDS = ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD")
ROUTE_WORDS = {"(", ")", "+", "NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", "MASK", "RECT", "VIRTUAL",
               "POLYGON", "SHAPE", "STYLE", "TAPER", "TAPERRULE", "USE", "WEIGHT", "SOURCE", "PROPERTY", "*"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def gds_layer_numbers(layer_map):
    with open(need_file(layer_map)) as handle:
        text = handle.read()
    entries = [entry for body in re.findall(r"layer_map\(([^<]*?)\)\s*</layer-map>", text)
               for entry in re.findall(r"'([^']+)'", body)]
    if not entries:
        raise CheckFailure(f"{layer_map}: no layer_map entry")
    numbers = collections.defaultdict(set)
    for entry in entries:
        name, _, spec = entry.partition(":")
        layer = re.match(r"\s*(\d+)/(\d+)\s*$", spec)
        if not layer:
            raise CheckFailure(f"{layer_map}: unparsed layer map entry {entry}")
        base = name.strip().split(".")[0]
        if base in REMOVED:
            numbers[base].add(int(layer.group(1)))
    missing = [name for name in REMOVED if name not in numbers]
    if missing:
        raise CheckFailure(f"{layer_map}: no layer number for {', '.join(missing)}")
    return numbers


def check_gds(path, numbers):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(need_file(path))
    counts = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for name, layer_numbers in numbers.items():
            if info.layer in layer_numbers:
                counts[name] += sum(cell.shapes(index).size() for cell in layout.each_cell())
    return counts, layout.cells()


def lef_via_layers(path):
    vias = {}
    current = None
    with open(need_file(path)) as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if len(words) >= 2 and words[0] == "VIA" and current is None:
                current = words[1]
                vias[current] = set()
            elif current is not None and words[:2] == ["END", current]:
                current = None
            elif current is not None and words and words[0] == "LAYER":
                vias[current].add(words[1])
    return vias


def check_def(path, tech_lef):
    vias = lef_via_layers(tech_lef)
    counts = collections.Counter()
    unknown_vias = set()
    statements = collections.Counter()

    def hit(section, layer):
        if layer in REMOVED:
            counts[(section or "TRACKS", layer)] += 1

    for section, tokens in def_statements(path):
        if section is None and tokens[:1] == ["TRACKS"]:
            statements["TRACKS"] += 1
        else:
            statements[section] += 1
        if section is None and tokens and tokens[0] == "TRACKS":
            for layer in tokens[tokens.index("LAYER") + 1:] if "LAYER" in tokens else []:
                hit(None, layer)
            continue
        if section not in ("VIAS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "FILLS"):
            continue
        if section == "VIAS":
            layers = set()
            for position, token in enumerate(tokens):
                if token == "LAYERS":
                    layers.update(tokens[position + 1:position + 4])
                elif token in ("RECT", "POLYGON") and tokens[position + 1] != "(":
                    layers.add(tokens[position + 1])
            if not layers:
                raise CheckFailure(f"via definition without layers: {' '.join(tokens)[:80]}")
            vias[tokens[1]] = layers
            for layer in layers:
                hit(section, layer)
            continue
        for position, token in enumerate(tokens[:-1]):
            following = tokens[position + 1]
            if token == "LAYER" or token in ROUTE_KEYWORDS and following != "(":
                hit(section, following)
            elif token == "SHIELD" and position + 2 < len(tokens):
                hit(section, tokens[position + 2])
            elif token in ("RECT", "POLYGON") and following != "(":
                hit(section, following)
        if section in ("SPECIALNETS", "NETS", "PINS"):
            for position, token in enumerate(tokens[1:], 1):
                previous = tokens[position - 1]
                via = None
                if previous == ")" and token not in ROUTE_WORDS and token not in ORIENTATIONS \
                        and not re.match(r"^-?\d", token):
                    via = token
                elif previous == "VIA" and tokens[position - 2] == "+":
                    via = token
                if via is None:
                    continue
                if via not in vias:
                    unknown_vias.add(via)
                    continue
                for layer in vias[via]:
                    if layer in REMOVED:
                        counts[(f"{section} via {via}", layer)] += 1
    if not statements:
        raise CheckFailure(f"{path}: no DEF statement")
    return counts, unknown_vias, statements


def main():
    parser = argparse.ArgumentParser(description="no shape on M8, M9, V7 or V8")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--def", dest="defs", action="append", default=[])
    parser.add_argument("--tech-lef", help="technology LEF whose vias the DEF may name")
    default_map = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyt")
    parser.add_argument("--layer-map", default=default_map)
    options = parser.parse_args()

    def body():
        if not options.gds and not options.defs:
            raise CheckFailure("give a GDS, a DEF or both")
        rows = [("file", "where", "layer", "shapes")]
        total = 0
        numbers = gds_layer_numbers(options.layer_map) if options.gds else {}
        for path in options.gds:
            counts, cells = check_gds(path, numbers)
            for name in REMOVED:
                layer_text = f"{name} ({','.join(str(number) for number in sorted(numbers[name]))}/*)"
                rows.append((os.path.basename(path), f"GDS, {cells} cells", layer_text, counts[name]))
                total += counts[name]
        unknown = set()
        for path in options.defs:
            if not options.tech_lef:
                raise CheckFailure("a DEF needs --tech-lef for the vias that it names")
            counts, unknown_vias, statements = check_def(path, options.tech_lef)
            unknown |= unknown_vias
            for section in ("TRACKS", "VIAS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "FILLS"):
                found = sum(count for (where, layer), count in counts.items() if where.split()[0] == section)
                rows.append((os.path.basename(path), f"DEF {section}, {statements[section]} statements",
                             "/".join(REMOVED), found))
            for (where, layer), count in sorted(counts.items()):
                rows.append((os.path.basename(path), where, layer, count))
                total += count
        if unknown:
            rows.append(("", "vias defined nowhere", " ".join(sorted(unknown))[:60], len(unknown)))
        passed = total == 0 and not unknown
        summary = f"{total} shapes or references on {', '.join(REMOVED)}"
        if unknown:
            summary += f", {len(unknown)} vias with unknown layers"
        return passed, summary, rows

    run("layers", body)


if __name__ == "__main__":
    main()
