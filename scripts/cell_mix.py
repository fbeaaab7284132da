#!/usr/bin/env python3
"""Holds a synthesized netlist's cell report to the threshold mix and to flops that have a scan twin."""
import re
import sys

SLVT_LIMIT = 0.25
NO_SCAN_TWIN = re.compile(r"^(DFFHQx4|DFFLQ|DFFASRHQN|DHL|DLL)")

counts = {}
for line in open(sys.argv[1]):
    match = re.match(r"\s*(\d+)\s+[\d.]+\s+(\S+_ASAP7_75t_\S+)$", line)
    if match:
        counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
if not counts:
    sys.exit("cell mix: no cells found in " + sys.argv[1])

total = sum(counts.values())
by_vt = {"R": 0, "L": 0, "SL": 0}
for cell, count in counts.items():
    by_vt[cell.rsplit("_", 1)[1]] += count
flops = sum(count for cell, count in counts.items() if cell.startswith(("DFF", "SDF")))
bad = sorted(cell for cell in counts if NO_SCAN_TWIN.match(cell))
slvt = by_vt["SL"] / total

print(f"cells {total}, flops {flops}, RVT {by_vt['R']}, LVT {by_vt['L']}, SLVT {by_vt['SL']} ({100 * slvt:.1f} %)")
failed = False
if slvt > SLVT_LIMIT:
    print(f"FAIL: SLVT share {100 * slvt:.1f} % is over {100 * SLVT_LIMIT:.0f} %")
    failed = True
if bad:
    print("FAIL: cells without a scan twin: " + " ".join(bad))
    failed = True
sys.exit(1 if failed else 0)
