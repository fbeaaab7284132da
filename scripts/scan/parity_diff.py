#!/usr/bin/env python3
"""Scan chain parities of two netlists of one layout, and the cells behind each chain whose parity differs."""

import argparse
import collections
import re
import sys

from trace_chains import kind, read_netlist


def trace(path):
    """Each chain as a list of hops (source, target, repeaters), the repeaters as (name, cell), and the
    chain's parity."""
    ports, instances = read_netlist(path)
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("A", "D", "SI"):
                loads[net].append((name, pin))

    def next_stage(net):
        found = []
        pending = [(net, [])]
        while pending:
            net, repeaters = pending.pop()
            port = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if port:
                found.append((f"scan_out[{port.group(1)}]", repeaters))
            for name, pin in loads[net]:
                cell, pins = instances[name]
                role = kind(cell)
                if (role == "flop" and pin == "SI") or (role == "latch" and pin == "D" and name.startswith("scan_lockup_")):
                    found.append((name, repeaters))
                elif role in ("buffer", "inverter") and pin == "A":
                    pending.append((pins["Y"], repeaters + [(name, cell)]))
        return found

    chain_count = ports.get("scan_in", ("input", 0))[1]
    chains = []
    for index in range(chain_count):
        hops = []
        source = f"scan_in[{index}]"
        net = source
        while True:
            found = next_stage(net)
            if len(found) != 1:
                sys.exit(f"parity diff: {path}: chain {index} has {len(found)} scan loads after {source}")
            target, repeaters = found[0]
            hops.append((source, target, repeaters))
            if target.startswith("scan_out"):
                break
            pins = instances[target][1]
            net = pins["QN"] if "QN" in pins else pins["Q"]
            source = target
        flops = sum(1 for _, target, _ in hops if target in instances and kind(instances[target][0]) == "flop")
        chains.append((hops, (flops + sum(inversions(repeaters) for _, _, repeaters in hops)) % 2))
    return chains


def inversions(repeaters):
    return sum(1 for _, cell in repeaters if kind(cell) == "inverter")


def describe(repeaters):
    return " ".join(f"{name} ({cell})" for name, cell in repeaters) or "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="netlist of the earlier stage")
    parser.add_argument("after", help="netlist of the later stage")
    arguments = parser.parse_args()

    before, before_parity = zip(*trace(arguments.before))
    after, after_parity = zip(*trace(arguments.after))
    if len(before) != len(after):
        sys.exit(f"parity diff: {len(before)} chains before and {len(after)} after")

    changed = [index for index in range(len(after)) if before_parity[index] != after_parity[index]]
    print(f"{'chain':>5} {'before':>6} {'after':>6}")
    for index in range(len(after)):
        mark = "  changed" if index in changed else ""
        print(f"{index:>5} {'odd' if before_parity[index] else 'even':>6} {'odd' if after_parity[index] else 'even':>6}{mark}")

    # Stitching joins every scan input to a QN net, so a hop with an odd count of inverters was made by a
    # step that did not keep the polarity of the net it rewired.
    for index in changed:
        print(f"chain {index}:")
        earlier = {target: (source, repeaters) for source, target, repeaters in before[index]}
        for source, target, repeaters in after[index]:
            if inversions(repeaters) % 2 == 0:
                continue
            print(f"  after:  {source} -> {target} through {describe(repeaters)}")
            if target in earlier:
                old_source, old_repeaters = earlier[target]
                kept = {name for name, _ in repeaters}
                left = [(name, cell) for name, cell in old_repeaters if name not in kept]
                print(f"  before: {old_source} -> {target} through {describe(old_repeaters)}")
                print(f"  no longer on the chain: {describe(left)}, {inversions(left)} inverters")
    sys.exit(1 if changed else 0)


if __name__ == "__main__":
    main()
