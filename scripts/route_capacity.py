#!/usr/bin/env python3
"""Share of each routing layer's tracks that detailed routing filled, tile by tile, in a routed DEF.

Only wires along a layer's preferred direction count, on the tracks of that direction. The share that
routing reached in its fullest tiles, without a violation, is the capacity that global routing may count
on, so the layer adjustment is one less that share.
"""
import argparse
import re
import sys

import numpy

DIRECTION = {"M2": "H", "M3": "V", "M4": "H", "M5": "V", "M6": "H", "M7": "V"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path):
    tracks = {layer: set() for layer in DIRECTION}
    wires = {layer: [] for layer in DIRECTION}
    die = None
    units = None
    in_nets = False
    with open(path) as text:
        for line in text:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word == "UNITS":
                units = int(line.split()[3])
            elif word == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            elif word == "TRACKS":
                fields = line.split()
                axis, start, count, step, layer = fields[1], int(fields[2]), int(fields[4]), int(fields[6]), fields[8]
                if layer in DIRECTION and (axis == "Y") == (DIRECTION[layer] == "H"):
                    tracks[layer].update(range(start, start + count * step, step))
            elif word == "NETS":
                in_nets = True
            elif word == "END" and line.split()[1:2] == ["NETS"]:
                in_nets = False
            elif in_nets:
                match = re.search(r"(?:ROUTED|NEW)\s+(M\d)\b(.*)", line)
                if not match or match.group(1) not in DIRECTION:
                    continue
                layer, rest = match.group(1), match.group(2)
                points = []
                for x, y in POINT.findall(rest):
                    last = points[-1] if points else (None, None)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    horizontal = y0 == y1 and x0 != x1
                    vertical = x0 == x1 and y0 != y1
                    if (DIRECTION[layer] == "H" and horizontal) or (DIRECTION[layer] == "V" and vertical):
                        wires[layer].append((x0, y0, x1, y1))
    if die is None or units is None:
        sys.exit(f"{path}: no DIEAREA or UNITS")
    return units, die, tracks, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--tile", type=float, default=4.32, help="tile edge in um")
    parser.add_argument("--share", type=float, default=99.9, help="percentile of tiles that sets the capacity")
    args = parser.parse_args()

    units, (width, height), tracks, wires = read_def(args.def_file)
    tile = int(round(args.tile * units))
    columns, rows = -(-width // tile), -(-height // tile)
    print(f"layout {args.def_file}")
    print(f"tiles {columns} x {rows} of {args.tile} um, capacity at the {args.share} percentile of used tiles")
    print(f"{'layer':6}{'dir':>4}{'wire um':>12}{'median':>8}{'p90':>8}{'p99':>8}{'p' + format(args.share, 'g'):>8}{'max':>8}{'adjust':>8}")
    for layer, direction in DIRECTION.items():
        if not tracks[layer]:
            sys.exit(f"{args.def_file}: no tracks on {layer}")
        across = numpy.zeros(rows if direction == "H" else columns)
        for track in tracks[layer]:
            across[min(track // tile, len(across) - 1)] += 1
        used = numpy.zeros((rows, columns))
        length = 0
        for x0, y0, x1, y1 in wires[layer]:
            if direction == "H":
                row = min(y0 // tile, rows - 1)
                low, high = sorted((x0, x1))
                for column in range(low // tile, min(high // tile, columns - 1) + 1):
                    used[row, column] += min(high, (column + 1) * tile) - max(low, column * tile)
            else:
                column = min(x0 // tile, columns - 1)
                low, high = sorted((y0, y1))
                for row in range(low // tile, min(high // tile, rows - 1) + 1):
                    used[row, column] += min(high, (row + 1) * tile) - max(low, row * tile)
            length += abs(x1 - x0) + abs(y1 - y0)
        capacity = (across[:, None] if direction == "H" else across[None, :]) * tile
        share = used / capacity
        busy = share[used > 0]
        if busy.size == 0:
            sys.exit(f"{args.def_file}: no wires on {layer}")
        figures = [numpy.percentile(busy, p) for p in (50, 90, 99, args.share)] + [busy.max()]
        adjust = max(0.0, numpy.floor((1.0 - figures[3]) * 20) / 20)
        print(f"{layer:6}{direction:>4}{length / units:12.0f}" + "".join(f"{value:8.2f}" for value in figures)
              + f"{adjust:8.2f}")


if __name__ == "__main__":
    main()
