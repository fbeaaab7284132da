#!/usr/bin/env python3
# Pins of a hand-off LEF against an earlier release's: the same macro, size, pins in the same order, each
# with its direction, use and shapes. With --outline-changed the size may differ, and each pin must keep
# its direction, use, layer and edge, while its place along the edge may move.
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
parser.add_argument("--outline-changed", action="store_true")
args = parser.parse_args()


def edge(lines, size):
    width, height = (float(value) for value in size.split(" BY "))
    rect = next((line for line in lines if line.startswith("RECT")), None)
    if rect is None:
        return None
    x1, y1, x2, y2 = (float(value) for value in rect.split()[1:5])
    sides = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    return min(sides, key=sides.get)


def kept(lines):
    return [line for line in lines if not line.startswith("RECT")]

name, size, pins = read_lef(args.lef)
released_name, released_size, released_pins = read_lef(args.released)
failures = []
if name != released_name:
    failures.append(f"macro {name}, released {released_name}")
if size != released_size and not args.outline_changed:
    failures.append(f"size {size}, released {released_size}")
if [pin for pin, _ in pins] != [pin for pin, _ in released_pins]:
    failures.append("the pins or their order differ")
released_shapes = dict(released_pins)
moved = 0
for pin, lines in pins:
    if pin not in released_shapes or lines == released_shapes[pin]:
        continue
    if not args.outline_changed:
        failures.append(f"pin {pin} differs")
    elif kept(lines) != kept(released_shapes[pin]) or edge(lines, size) != edge(released_shapes[pin], released_size):
        failures.append(f"pin {pin} differs beyond its place along the edge")
    else:
        moved += 1
for failure in failures[:20]:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
if args.outline_changed:
    print(f"pass pins: {len(pins)} pins of {name} ({size}, released {released_size}) in the released order, "
          f"each on its released edge and layer, {moved} moved along it")
else:
    print(f"pass pins: {len(pins)} pins of {name} ({size}) equal the released LEF's, in the same order")
