#!/usr/bin/env python3
"""Write a copy of a stitched netlist in which one scan flop has its SI pin cut."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True, help="flop order written by the stitching step")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, help="flop along the chain, the middle one by default")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    members = []
    for line in Path(arguments.order).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and int(fields[0]) == arguments.chain:
            members.append(fields[3])
    if not members:
        sys.exit(f"chain {arguments.chain} is not in {arguments.order}")
    position = len(members) // 2 if arguments.position is None else arguments.position
    name = members[position].replace("\\", "")

    # the instance, then its SI connection, left open
    text = Path(arguments.netlist).read_text()
    start = text.find(f"\\{name} ")
    if start < 0:
        start = text.find(f" {name} (")
    if start < 0:
        sys.exit(f"no instance {name} in {arguments.netlist}")
    end = text.find(";", start)
    cut, count = re.subn(r"\.SI\([^)]*\)", ".SI()", text[start:end])
    if count != 1:
        sys.exit(f"{name} has no SI connection")
    Path(arguments.output).write_text(text[:start] + cut + text[end:])
    print(f"chain {arguments.chain} cut at flop {position}: {name}")


if __name__ == "__main__":
    main()
