#!/usr/bin/env python3
"""Fails on router DRC markers or negative slack of a routed stage unless signoff/pending lists them."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--timing", required=True, help="stage timing report with slow and fast rows")
parser.add_argument("--drc", required=True, help="router DRC report of the last detailed route")
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()


def listed(key):
    try:
        return any(row.split() and row.split()[0] == key for row in open(args.pending))
    except FileNotFoundError:
        return False


failures = []
opens = []

# slack at both corners
row = re.compile(r"(slow|fast)\s+setup WNS\s+(-?[0-9.]+) ps\s+TNS\s+(-?[0-9.]+) ps\s+"
                 r"hold WNS\s+(-?[0-9.]+) ps\s+hold TNS\s+(-?[0-9.]+) ps")
try:
    lines = open(args.timing).read().splitlines()
except OSError as error:
    sys.exit(f"route: FAIL ({error})")
corners = {}
for line in lines:
    if not line.strip() or line.startswith("cells "):
        continue
    match = row.fullmatch(line.strip())
    if not match:
        sys.exit(f"route: FAIL (unparsed line in {args.timing}: {line!r})")
    corners[match.group(1)] = (float(match.group(2)), float(match.group(4)))
if set(corners) != {"slow", "fast"}:
    sys.exit(f"route: FAIL ({args.timing} lacks the slow or fast row)")
for corner, (setup, hold) in corners.items():
    for kind, slack in (("setup", setup), ("hold", hold)):
        key = f"route_{kind}_{corner}"
        if slack < 0:
            (opens if listed(key) else failures).append(f"{key} {slack} ps")

# router markers
try:
    drc_text = open(args.drc).read()
except OSError as error:
    sys.exit(f"route: FAIL ({error})")
markers = len(re.findall(r"^violation type:", drc_text, re.M))
if drc_text.strip() and markers == 0:
    sys.exit(f"route: FAIL (unparsed router DRC report {args.drc})")
if markers:
    (opens if listed("route_drc") else failures).append(f"route_drc {markers} markers")

summary = ", ".join(f"{c} setup {s} ps hold {h} ps" for c, (s, h) in sorted(corners.items()))
if failures:
    sys.exit(f"route: FAIL ({'; '.join(failures)}; not in {args.pending}) {summary}, {markers} router markers")
state = "OPEN" if opens else "PASS"
print(f"route: {state} ({summary}, {markers} router markers{'; listed: ' + '; '.join(opens) if opens else ''})")
