#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

# V9 and Pad go too, since the router stops on a cut layer that has no via
REMOVED = {"M8", "M9", "V7", "V8", "V9", "Pad"}
TECH_LEF = "lef/asap7_tech_1x_201209.lef"

# the layout tool's own set-up names every layer, and stops on a layer that the LEF no longer has
SETUP_SCRIPTS = ["openRoad/make_tracks.tcl", "setRC.tcl"]


def split_blocks(text):
    """Yield (kind, name, lines) for LAYER, VIA and VIARULE blocks and (None, None, line) for other lines."""
    lines = text.splitlines(keepends=True)
    index = 0
    while index < len(lines):
        start = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)", lines[index])
        if not start:
            yield None, None, [lines[index]]
            index += 1
            continue
        kind, name = start.groups()
        end = re.compile(r"^END\s+" + re.escape(name) + r"\s*$")
        stop = index + 1
        while stop < len(lines) and not end.match(lines[stop]):
            stop += 1
        if stop == len(lines):
            sys.exit(f"unterminated {kind} {name} in the technology LEF")
        yield kind, name, lines[index:stop + 1]
        index = stop + 1


def trim(text):
    kept, dropped = [], []
    for kind, name, block in split_blocks(text):
        if kind == "LAYER" and name in REMOVED:
            dropped.append(f"LAYER {name}")
            continue
        if kind in ("VIA", "VIARULE"):
            named = {m.group(1) for m in re.finditer(r"^\s*LAYER\s+(\S+)\s*;", "".join(block), re.M)}
            if named & REMOVED:
                dropped.append(f"{kind} {name}")
                continue
        kept.extend(block)
    return "".join(kept), dropped


def main():
    parser = argparse.ArgumentParser(
        description="Copy an installed ASAP7 platform of OpenROAD-flow-scripts and remove M8, M9, V7 and V8, with "
                    "V9, Pad and every via and via rule that names them, from the copy's technology LEF and from the "
                    "layout tool's track and RC set-up. Nothing else in the copy is changed.",
        epilog="example: trim_platform.py $FLOW_HOME/platforms/asap7 /tmp/asap7_m7 "
               "(then give the flow PLATFORM_DIR=/tmp/asap7_m7)")
    parser.add_argument("source", help="the installed platform folder, such as $FLOW_HOME/platforms/asap7")
    parser.add_argument("target", help="folder of the trimmed copy; an existing folder there is replaced")
    arguments = parser.parse_args()

    source = os.path.realpath(arguments.source)
    target = os.path.realpath(arguments.target)
    for name in [TECH_LEF] + SETUP_SCRIPTS:
        if not os.path.isfile(os.path.join(source, name)):
            sys.exit(f"{arguments.source} is no ASAP7 platform folder: it has no {name}")
    # the target is removed first, so it must not hold the source or lie inside it
    if os.path.commonpath([source, target]) in (source, target):
        sys.exit(f"the target {arguments.target} and the source {arguments.source} overlap")

    if os.path.exists(arguments.target):
        shutil.rmtree(arguments.target)
    shutil.copytree(arguments.source, arguments.target, symlinks=False)

    path = os.path.join(arguments.target, TECH_LEF)
    with open(path) as handle:
        original = handle.read()
    trimmed, dropped = trim(original)

    # every removed layer must have been found, and none may be named afterwards
    missing = {f"LAYER {name}" for name in REMOVED} - set(dropped)
    if missing:
        sys.exit(f"not found in the technology LEF: {sorted(missing)}")
    for name in REMOVED:
        if re.search(r"\bLAYER\s+" + name + r"\b", trimmed):
            sys.exit(f"{name} is still named in the trimmed technology LEF")

    with open(path, "w") as handle:
        handle.write(trimmed)
    for item in dropped:
        print(f"removed {item}")

    for script in SETUP_SCRIPTS:
        path = os.path.join(arguments.target, script)
        with open(path) as handle:
            lines = handle.readlines()
        kept = [line for line in lines if not set(re.findall(r"\b(?:[MV]\d|Pad)\b", line)) & REMOVED]
        with open(path, "w") as handle:
            handle.writelines(kept)
        for line in lines:
            if line not in kept:
                print(f"removed from {script}: {line.strip()}")
    print(f"kept {len(trimmed.splitlines())} of {len(original.splitlines())} lines of {TECH_LEF}")


if __name__ == "__main__":
    main()
