#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

UTILIZATION = 0.66
UTILIZATION_TOLERANCE = 0.003
ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
MACRO = "fakeram_256x64"
MACRO_COUNT = 45
KEEP_OUT = 1.08
ROW_LEAST = 14.0
# the SRAMs of a column stand six M4 tracks apart (physical design chapter, floorplan)
STACK_GAP = 0.288
REMOVED_LAYERS = {"M8", "M9", "V7", "V8"}
TOP_LAYER = "M7"
GROUP_ORDER = ["u_prefilter", "u_search_store", "u_warp"]
PIN_SIDES = [
    (r"^(s_pix_|s_axil_|pix_clk$|pix_rst_n$|lite_clk$|lite_rst_n$)", "west"),
    (r"^m_axi_", "north"),
    (r"^(m_ovl_|s_req_)", "east"),
    (r"^(core_clk$|core_rst_n$|scan_)", "south"),
]


class Check:
    def __init__(self):
        self.failures = []
        self.figures = {}

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def statements(lines, section):
    """The ';'-ended statements of one DEF section, or None if the section is missing."""
    inside = False
    found = None
    current = ""
    for line in lines:
        text = line.strip()
        if not inside:
            if re.match(rf"^{section}\s+\d+\s*;", text):
                inside = True
                found = []
            continue
        if text == f"END {section}":
            break
        if not text:
            continue
        current = f"{current} {text}".strip()
        if current.endswith(";"):
            found.append(current)
            current = ""
    return found


def read_def(path, check):
    with open(path) as handle:
        lines = handle.readlines()
    design = {"units": None, "die": None, "components": [], "pins": [], "rows": []}
    for line in lines:
        units = re.match(r"^UNITS DISTANCE MICRONS (\d+)\s*;", line)
        if units:
            design["units"] = int(units.group(1))
        die = re.match(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
        if die:
            design["die"] = [int(value) for value in die.groups()]
        row = re.match(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;", line)
        if row:
            design["rows"].append(row.groups())
        elif line.startswith("ROW"):
            check.expect(False, f"unparsed row: {line.strip()}")
        for layer in REMOVED_LAYERS:
            if re.search(rf"(LAYER|\+|\s){layer}(\s|$)", line) and not line.lstrip().startswith("-"):
                check.expect(False, f"geometry on {layer}: {line.strip()[:80]}")
    if not check.expect(design["units"] and design["die"], f"{path}: no UNITS or DIEAREA"):
        return None

    components = statements(lines, "COMPONENTS")
    if not check.expect(components is not None, f"{path}: no COMPONENTS section"):
        return None
    for text in components:
        head = re.match(r"^- (\S+) (\S+)", text)
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not check.expect(head is not None, f"unparsed component: {text[:80]}"):
            continue
        if not check.expect(place is not None, f"unplaced component {head.group(1)}"):
            continue
        design["components"].append((head.group(1), head.group(2), int(place.group(2)), int(place.group(3)), place.group(4)))

    pins = statements(lines, "PINS")
    if not check.expect(pins is not None, f"{path}: no PINS section"):
        return None
    for text in pins:
        head = re.match(r"^- (\S+) \+ NET (\S+)", text)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        layers = re.findall(r"\+ LAYER (\S+)", text)
        if not check.expect(head is not None and layers, f"unparsed pin: {text[:80]}"):
            continue
        if not check.expect(place is not None, f"unplaced pin {head.group(1)}"):
            continue
        design["pins"].append((head.group(1), int(place.group(2)), int(place.group(3)), layers))
    return design


def macro_size(lef_path):
    with open(lef_path) as handle:
        text = handle.read()
    found = re.search(rf"MACRO {MACRO}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        raise SystemExit(f"{lef_path}: no SIZE for {MACRO}")
    return float(found.group(1)), float(found.group(2))


def read_config(path, check):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            setting = re.match(r"^export\s+(\w+)\s*\??=\s*(.*)$", text)
            if setting:
                settings[setting.group(1)] = setting.group(2).strip()
            elif not re.match(r"^include\s+\S+$", text):
                check.expect(False, f"{path}:{number}: unparsed line: {text}")
    return settings


def read_report(path, key, check):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError:
        check.expect(False, f"missing report {path}")
        return None
    values = [line for line in text.splitlines() if line.strip() and not line.startswith("generated-by")]
    found = re.match(rf"^{key}\s+(-?[\d.]+)$", values[0].strip()) if len(values) == 1 else None
    if not check.expect(found is not None, f"{path}: unparsed report: {text.strip()[:80]}"):
        return None
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--reports", required=True, help="folder with the placed wns.rpt and tns.rpt")
    arguments = parser.parse_args()
    check = Check()

    # flow settings and technology
    settings = read_config(arguments.config, check)
    check.expect(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER, f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")
    check.expect(settings.get("MIN_ROUTING_LAYER") == "M2", f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, not M2")
    with open(arguments.tech_lef) as handle:
        tech = handle.read()
    for layer in sorted(REMOVED_LAYERS):
        check.expect(not re.search(rf"^\s*LAYER\s+{layer}\b", tech, re.M), f"the technology LEF still has {layer}")

    # outline
    try:
        with open(arguments.outline) as handle:
            outline = json.load(handle)
    except (OSError, ValueError) as error:
        check.expect(False, f"outline: {error}")
        outline = {}
    keys = ["cell_area_um2", "macro_area_um2", "core_width_um", "core_height_um", "margin_um", "utilization", "aspect"]
    if check.expect(all(key in outline for key in keys), f"outline lacks one of {keys}"):
        utilization = (outline["cell_area_um2"] + outline["macro_area_um2"]) / (outline["core_width_um"] * outline["core_height_um"])
        check.figures["utilization_floorplan"] = round(utilization, 4)
        check.figures["aspect"] = round(outline["core_width_um"] / outline["core_height_um"], 4)
        check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, f"utilization at the floorplan is {utilization:.4f}, not {UTILIZATION}")
        check.expect(abs(check.figures["aspect"] - ASPECT) <= ASPECT_TOLERANCE, f"outline aspect is {check.figures['aspect']}, not {ASPECT}")

    design = read_def(arguments.def_path, check)
    width, height = macro_size(arguments.macro_lef)
    if design and outline:
        unit = design["units"]
        die = [value / unit for value in design["die"]]
        margin = outline.get("margin_um", 0)
        core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
        check.expect(abs((core[2] - core[0]) - outline["core_width_um"]) < 0.01 and abs((core[3] - core[1]) - outline["core_height_um"]) < 0.01,
                     f"DEF die {die} does not hold the outline's core")

        # SRAM columns
        macros = [(name, x / unit, y / unit, orient) for name, master, x, y, orient in design["components"] if master == MACRO]
        check.figures["macros"] = len(macros)
        check.expect(len(macros) == MACRO_COUNT, f"{len(macros)} SRAMs, not {MACRO_COUNT}")
        tops = {round(y + height, 3) for _, _, y, _ in macros}
        for name, x, y, orient in macros:
            top = y + height
            stacked = any(abs(other_x - x) < 0.01 and abs(other_y - top - STACK_GAP) < 0.01 for _, other_x, other_y, _ in macros)
            check.expect(abs(top - core[3]) < 0.01 or stacked, f"{name} is neither flush with the north core edge nor {STACK_GAP} um below another SRAM")
            check.expect(orient in ("N", "FN"), f"{name} has orientation {orient}, not R0 or MY")

        # pin edges face channels, and the backs face backs or the core edge
        columns = sorted({round(x, 3) for _, x, _, _ in macros})
        orient_of = {round(x, 3): orient for _, x, _, orient in macros}
        for index, x in enumerate(columns):
            west_space = x - (columns[index - 1] + width if index else core[0])
            east_space = (columns[index + 1] if index + 1 < len(columns) else core[2]) - (x + width)
            pins_east = orient_of[x] == "FN"
            pin_space, back_space = (east_space, west_space) if pins_east else (west_space, east_space)
            check.expect(pin_space >= ROW_LEAST + KEEP_OUT - 0.01, f"column at {x} um faces a space of {pin_space:.2f} um with its pins")
            check.expect(back_space < 0.01 or back_space >= ROW_LEAST + KEEP_OUT - 0.01, f"column at {x} um leaves a gap of {back_space:.2f} um at its back")
        group_x = {}
        for name, x, _, _ in macros:
            group = name.split(".")[0]
            group_x.setdefault(group, []).append(x)
        order = sorted(group_x, key=lambda group: sum(group_x[group]) / len(group_x[group]))
        check.expect(order == GROUP_ORDER, f"SRAM groups run {order} from west to east, not {GROUP_ORDER}")

        # keep-outs and short rows
        short = 0
        intruding = 0
        for name, site, row_x, row_y, orient, count, _, step, _ in design["rows"]:
            x0, y0 = int(row_x) / unit, int(row_y) / unit
            x1 = x0 + int(count) * int(step) / unit
            y1 = y0 + 0.27
            if x1 - x0 < ROW_LEAST - 0.01:
                short += 1
            for _, mx, my, _ in macros:
                if x0 < mx + width + KEEP_OUT - 0.01 and x1 > mx - KEEP_OUT + 0.01 and y0 < my + height + KEEP_OUT - 0.01 and y1 > my - KEEP_OUT + 0.01:
                    intruding += 1
                    break
        check.figures["rows"] = len(design["rows"])
        check.expect(design["rows"], "no rows")
        check.expect(short == 0, f"{short} rows under {ROW_LEAST} um")
        check.expect(intruding == 0, f"{intruding} rows inside an SRAM keep-out of {KEEP_OUT} um")

        # pin sides
        wrong = []
        for name, x, y, layers in design["pins"]:
            x, y = x / unit, y / unit
            if name in ("VDD", "VSS"):
                check.expect(set(layers) == {TOP_LAYER}, f"supply pin {name} on {sorted(set(layers))}, not {TOP_LAYER}")
                continue
            sides = {"west": abs(x - die[0]) < 0.5, "east": abs(x - die[2]) < 0.5, "south": abs(y - die[1]) < 0.5, "north": abs(y - die[3]) < 0.5}
            wanted = [side for pattern, side in PIN_SIDES if re.match(pattern, name.replace("\\", ""))]
            if not check.expect(wanted, f"pin {name} has no assigned edge"):
                continue
            if not sides[wanted[0]]:
                wrong.append(name)
            if name == "core_clk":
                check.expect(abs(x - (die[0] + die[2]) / 2) < 1.0, f"core_clk at x = {x:.2f}, not the middle of the south edge")
        check.figures["pins"] = len(design["pins"])
        check.expect(not wrong, f"{len(wrong)} pins off their edge, such as {wrong[:3]}")

        # scan flops
        plain = [name for name, master, _, _, _ in design["components"] if re.match(r"^DFF[HL]Q", master)]
        scan = [name for name, master, _, _, _ in design["components"] if master.startswith("SDFH")]
        check.figures["scan_flops"] = len(scan)
        check.expect(scan, "no scan flops")
        check.expect(not plain, f"{len(plain)} flops without scan, such as {plain[:3]}")

    # placed timing
    check.figures["wns_ps"] = read_report(f"{arguments.reports}/wns.rpt", "worst slack max", check)
    check.figures["tns_ps"] = read_report(f"{arguments.reports}/tns.rpt", "tns max", check)

    for key, value in check.figures.items():
        print(f"{key} {value}")
    for failure in check.failures:
        print(f"FAIL {failure}")
    print("floorplan check " + ("failed" if check.failures else "passed"))
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
