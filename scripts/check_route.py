"""Fails on router DRC markers or negative routed slack that signoff/pending does not list."""
import argparse
import re
import sys


parser = argparse.ArgumentParser()
parser.add_argument("--drc", required=True, help="the router's violation report")
parser.add_argument("--timing", required=True, help="lines of check, corner and worst slack in ns")
parser.add_argument("--pending", required=True)
parser.add_argument("--design", default="rake_rx")
args = parser.parse_args()

pending = {}
for line in open(args.pending):
    if line.strip():
        key, _, reason = line.partition(" ")
        pending[key] = reason.strip()

failures = []

markers = 0
for line in open(args.drc):
    if re.match(r"\s*violation type:", line, re.IGNORECASE):
        markers += 1
print(f"route check: {markers} router DRC markers")
if markers and f"{args.design}:routing" not in pending:
    failures.append(f"{markers} router DRC markers, and signoff/pending has no {args.design}:routing row")

rows = 0
for line in open(args.timing):
    fields = line.split()
    if not fields:
        continue
    if len(fields) != 3:
        sys.exit(f"route check: unreadable timing line: {line.rstrip()}")
    check, corner, slack = fields[0], fields[1], float(fields[2])
    rows += 1
    print(f"route check: {check} at {corner}: worst slack {slack:.3f} ns")
    if slack < 0 and f"{args.design}:slack" not in pending:
        failures.append(f"{check} at {corner} misses by {-slack:.3f} ns, and signoff/pending has no {args.design}:slack row")
if rows != 4:
    failures.append(f"{rows} timing lines in {args.timing}, 4 expected (setup and hold at two corners)")

for failure in failures:
    print(f"route check: FAIL {failure}")
sys.exit(1 if failures else 0)
