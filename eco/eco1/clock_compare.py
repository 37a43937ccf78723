#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_compare.py
# SRAM clock arrivals of the ECO against the release
# ----------------------------------------------------------------------------

import re
import sys

TOLERANCE_PS = 0.5

SRAM_LINE = re.compile(r"^SRAM (\S+)\s+(-?[\d.]+) ps,")
FAIL_LINE = re.compile(r"^FAIL (?:SRAM )?(\S+)")
DONE_LINE = re.compile(r"^CLOCK TREE (DONE|FAIL)")


def read(path):
    arrivals = {}
    failures = set()
    finished = False
    for line in open(path):
        match = SRAM_LINE.match(line)
        if match:
            arrivals[match.group(1)] = float(match.group(2))
        match = FAIL_LINE.match(line)
        if match:
            failures.add(match.group(1))
        if DONE_LINE.match(line):
            finished = True
    if not finished:
        print(f"CLOCK COMPARE FAIL {path} has no CLOCK TREE line")
        sys.exit(1)
    return arrivals, failures


release_path, eco_path = sys.argv[1], sys.argv[2]
release, release_failures = read(release_path)
eco, eco_failures = read(eco_path)

errors = []
if not release:
    errors.append(f"{release_path} lists no SRAM")
for name in sorted(release):
    if name not in eco:
        errors.append(f"{name} is missing from {eco_path}")
    elif abs(eco[name] - release[name]) > TOLERANCE_PS:
        errors.append(f"{name} at {eco[name]:+.1f} ps against {release[name]:+.1f} ps in the release")
for name in sorted(eco_failures - release_failures):
    errors.append(f"{name} fails in the ECO only")

# failures that the release has as well
for name in sorted(eco_failures & release_failures):
    print(f"CLOCK COMPARE known {name} fails in the release too")

for error in errors:
    print(f"CLOCK COMPARE FAIL {error}")
if errors:
    sys.exit(1)
print(f"CLOCK COMPARE PASS {len(release)} SRAM arrivals within {TOLERANCE_PS} ps of the release, no new failure")
