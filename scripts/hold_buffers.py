#!/usr/bin/env python3
"""Hold buffers of a routed netlist by the path they pad.

A string of hold buffers, with the plain buffers among them, is followed from its first hold buffer to
the pins it feeds. It counts for the scan
inputs when it feeds a scan flop's SI, for the SRAM inputs when it feeds a macro, for the input ports when
its first buffer hangs on a port, and for the other functional paths otherwise. With --against, the
share of hold buffers among all cells is compared with another build's, and growing faster fails. With
--limit, a share above that many percent of the cells fails.
"""
import argparse
import collections
import json
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w[\w\[\]\.$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}
CLASSES = ("input ports", "scan inputs", "SRAM inputs", "other functional paths")


def read_netlist(path):
    text = open(path).read()
    ports = set()
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
        for name in match.group(3).split(","):
            name = name.strip()
            if match.group(1) is None:
                ports.add(name)
            else:
                high, low = int(match.group(1)), int(match.group(2))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
    cells = {}
    loads = collections.defaultdict(list)
    drivers = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = dict(PIN.findall(body))
        cells[name] = (cell, pins)
        for pin, connection in pins.items():
            for net in connection.strip("{}").split(","):
                net = net.strip()
                if not net:
                    continue
                if pin in OUTPUTS:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    return ports, cells, loads, drivers


def is_hold(name):
    return re.match(r"\\?hold\d+", name) is not None


def is_repeater(cells, name):
    return name in cells and re.match(r"(BUF|HB)", cells[name][0]) is not None and "Y" in cells[name][1]


def classify(path):
    ports, cells, loads, drivers = read_netlist(path)
    holds = [name for name in cells if is_hold(name)]
    if not cells:
        sys.exit(f"{path}: no cells read")
    counts = collections.Counter()
    for first in holds:
        source = cells[first][1].get("A")
        if source is None:
            sys.exit(f"{path}: hold buffer {first} has no input A")
        upstream = drivers.get(source, "")
        while is_repeater(cells, upstream) and not is_hold(upstream):
            upstream = drivers.get(cells[upstream][1]["A"], "")
        if is_hold(upstream):
            continue
        string, sinks, todo, seen = 0, [], [first], set()
        while todo:
            name = todo.pop()
            if name in seen:
                continue
            seen.add(name)
            string += is_hold(name)
            for load, pin in loads.get(cells[name][1].get("Y", ""), []):
                if is_hold(load) or is_repeater(cells, load):
                    todo.append(load)
                else:
                    sinks.append((load, pin))
        while is_repeater(cells, drivers.get(source, "")) and not is_hold(drivers[source]):
            source = cells[drivers[source]][1]["A"]
        masters = [(cells[load][0] if load in cells else "", pin) for load, pin in sinks]
        if any(pin == "SI" for _, pin in masters):
            kind = "scan inputs"
        elif any(master.startswith("fakeram") for master, _ in masters):
            kind = "SRAM inputs"
        elif source in ports:
            kind = "input ports"
        else:
            kind = "other functional paths"
        counts[kind] += string
    total = sum(counts.values())
    if total != len(holds):
        sys.exit(f"{path}: {len(holds)} hold buffers, {total} on strings from a first buffer")
    return {"netlist": path, "cells": len(cells), "hold": total, "classes": dict(counts)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--name", default="")
    parser.add_argument("--json", help="write the counts here")
    parser.add_argument("--against", help="counts of the build that the share may not outgrow")
    parser.add_argument("--limit", type=float, help="largest share of hold buffers among the cells, in percent")
    parser.add_argument("--figures", action="store_true", help="the first argument holds counts written by --json")
    args = parser.parse_args()

    if args.figures:
        figures = json.load(open(args.netlist))
    else:
        figures = classify(args.netlist)
        figures["name"] = args.name
    print(f"hold buffers of {args.name or args.netlist}: {figures['hold']} of {figures['cells']} cells "
          f"({100.0 * figures['hold'] / figures['cells']:.1f} %)")
    for kind in CLASSES:
        print(f"  {kind:24}{figures['classes'].get(kind, 0):8}")
    if args.json:
        json.dump(figures, open(args.json, "w"), indent=1)
    failed = False
    if args.limit is not None:
        share = 100.0 * figures["hold"] / figures["cells"]
        if share > args.limit:
            print(f"FAIL hold buffers {share:.2f} % of the cells, above {args.limit:g} %")
            failed = True
        else:
            print(f"pass hold buffers {share:.2f} % of the cells, within {args.limit:g} %")
    if args.against:
        other = json.load(open(args.against))
        share = figures["hold"] / figures["cells"]
        other_share = other["hold"] / other["cells"]
        line = (f"hold share {100 * share:.2f} % against {100 * other_share:.2f} % of {other.get('name') or other['netlist']}")
        if share > other_share:
            print(f"FAIL {line}: hold padding grows faster than the design")
            failed = True
        else:
            print(f"pass {line}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
