#!/usr/bin/env python3
"""Fails on a negative worst slack unless signoff/pending lists the key."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="worst-slack report of a layout stage")
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--key", required=True, help="row key in the pending list, e.g. place_setup")
args = parser.parse_args()

try:
    text = open(args.report).read()
except OSError as error:
    sys.exit(f"FAIL {args.key}: {error}")

numbers = []
for line in text.splitlines():
    if not line.strip():
        continue
    match = re.fullmatch(r"\s*worst slack(?: max| min)?\s+(-?[0-9.]+(?:e-?[0-9]+)?)\s*", line)
    if not match:
        sys.exit(f"FAIL {args.key}: unparsed line in {args.report}: {line!r}")
    numbers.append(float(match.group(1)))
if len(numbers) != 1:
    sys.exit(f"FAIL {args.key}: expected one slack in {args.report}, found {len(numbers)}")
slack = numbers[0]

listed = False
try:
    for row in open(args.pending):
        if row.split() and row.split()[0] == args.key:
            listed = True
except FileNotFoundError:
    pass

if slack >= 0:
    print(f"PASS {args.key}: worst slack {slack}")
elif listed:
    print(f"OPEN {args.key}: worst slack {slack}, listed in {args.pending}")
else:
    sys.exit(f"FAIL {args.key}: worst slack {slack} and no row in {args.pending}")
