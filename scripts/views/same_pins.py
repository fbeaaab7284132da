#!/usr/bin/env python3
# Pins of a hand-off LEF against an earlier release's: the same macro, size, pins in the same order, each
# with its direction, use and shapes.
import argparse
import re
import sys


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"FAIL no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (.*?) ;", body, re.M)
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        lines = [" ".join(line.split()) for line in match.group(2).splitlines() if line.strip()]
        pins.append((match.group(1), lines))
    return macro.group(1), size.group(1) if size else None, pins


parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("released")
args = parser.parse_args()

name, size, pins = read_lef(args.lef)
released_name, released_size, released_pins = read_lef(args.released)
failures = []
if name != released_name:
    failures.append(f"macro {name}, released {released_name}")
if size != released_size:
    failures.append(f"size {size}, released {released_size}")
if [pin for pin, _ in pins] != [pin for pin, _ in released_pins]:
    failures.append("the pins or their order differ")
released_shapes = dict(released_pins)
for pin, lines in pins:
    if pin in released_shapes and lines != released_shapes[pin]:
        failures.append(f"pin {pin} differs")
for failure in failures[:20]:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print(f"pass pins: {len(pins)} pins of {name} ({size}) equal the released LEF's, in the same order")
