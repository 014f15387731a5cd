#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", required=True, dest="ports")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+[\w$]+\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"{args.netlist}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]

    for port in args.ports:
        if port not in names:
            sys.exit(f"{args.netlist}: no port {port}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"{args.netlist}: no output declaration of {port}")

    port_list = ",\n    ".join(names)
    text = text[:header.start(1)] + port_list + text[header.end(1):]

    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
