#!/usr/bin/env python3
"""Fails on router DRC markers or negative slack of a routed stage unless signoff/pending lists them."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--timing", required=True,
                    help="stage timing report with slow and fast rows, or rows of each mode and corner")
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

# slack at every corner, of the functional mode or of each mode that the report names
row = re.compile(r"(?:(func|shift)\s+)?(slow|typical|fast)\s+setup WNS\s+(-?[0-9.]+) ps\s+TNS\s+(-?[0-9.]+) ps\s+"
                 r"hold WNS\s+(-?[0-9.]+) ps\s+hold TNS\s+(-?[0-9.]+) ps")
# the ECO report's lines on the clock leaves of its new registers
leaf = re.compile(r"\S+ on \S+: clock arrival -?[0-9.]+ ps, leaf from .* from the mean")
try:
    lines = open(args.timing).read().splitlines()
except OSError as error:
    sys.exit(f"route: FAIL ({error})")
corners = {}
for line in lines:
    if not line.strip() or line.startswith("cells "):
        continue
    if leaf.fullmatch(line.strip()):
        continue
    match = row.fullmatch(line.strip())
    if not match:
        sys.exit(f"route: FAIL (unparsed line in {args.timing}: {line!r})")
    mode = match.group(1) or "func"
    corner = match.group(2) if mode == "func" else f"{mode}_{match.group(2)}"
    corners[corner] = (float(match.group(3)), float(match.group(5)))
if not {"slow", "fast"} <= set(corners):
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
