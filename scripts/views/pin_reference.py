#!/usr/bin/env python3
# Writes the macro size and pins of a hand-off LEF, without obstructions, as the reference that later
# views are compared with (same_pins.py).
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--release", required=True)
args = parser.parse_args()

text = open(args.lef).read()
macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
if not macro:
    sys.exit(f"no MACRO in {args.lef}")
body = macro.group(2)
size = re.search(r"^\s*SIZE .*? ;\s*$", body, re.M)
if not size:
    sys.exit(f"no SIZE in {args.lef}")
blocks = [match.group(0) for match in re.finditer(r"^  PIN (\S+)\s*$.*?^  END \1\s*$", body, re.M | re.S)]
print(f"# pins of {macro.group(1)} in release {args.release}, written by scripts/views/pin_reference.py")
print(f"MACRO {macro.group(1)}")
print(size.group(0).rstrip())
for block in blocks:
    print(block)
print(f"END {macro.group(1)}")
