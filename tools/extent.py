#!/usr/bin/env python3
# points where the released netlist differs from the patched one, against the registers that the CONFIG
# register change may alter: ack_err, and the ack_rdata bits of the ID revision and of the lane count.
# The checker may stop short of deciding every point, so a second proof with those registers cut shows
# that no other point differs.
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", nargs="?", help="report.json of the register-by-register job")
parser.add_argument("--lanes", type=int, required=True)
parser.add_argument("--registers", action="store_true", help="print the registers that may differ, and stop")
args = parser.parse_args()

bits = {0, 1} | {bit for bit in range(4) if (args.lanes >> bit) & 1}
expected = {f"u_regs.ack_rdata[{bit}]$_DFF_P_:data" for bit in bits} | {"u_regs.ack_err$_DFF_P_:data"}
if args.registers:
    print(" ".join(sorted(point[:-len(":data")] for point in expected)))
    sys.exit(0)
report = json.load(open(args.report))
comparison = report.get("comparison") or {}
if report.get("verdict") != "NOT-EQUIVALENT" or report.get("exit_code") != 1:
    print(f"FAIL extent: the equivalence checker gave {report.get('verdict')} (exit {report.get('exit_code')}), not a list of differences")
    sys.exit(1)
if "differences" not in comparison:
    print("FAIL extent: the report has no list of differences")
    sys.exit(1)

found = set()
for difference in comparison["differences"]:
    if difference.get("golden") != difference.get("candidate"):
        print(f"FAIL extent: {difference.get('golden')} is compared with {difference.get('candidate')}")
        sys.exit(1)
    found.add(difference["golden"])

for point in sorted(found | expected):
    state = "differs" if point in found else "equal"
    print(f"  {point:40s} {state}")
missing = expected - found
extra = found - expected
if missing:
    print(f"FAIL extent: the change does not reach {', '.join(sorted(missing))}")
if extra:
    print(f"FAIL extent: the change reaches {', '.join(sorted(extra))}, which it should leave as released")
if missing or extra:
    sys.exit(1)
print(f"pass extent: the released netlist differs from the patched design at {len(found)} points that the "
      f"change names, of {comparison.get('compare_points_compared')} compared")
