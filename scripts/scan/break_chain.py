#!/usr/bin/env python3
"""Copy of a netlist in which two chains swap their scan inputs at one position, for the scan self-test."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--table", required=True, help="chain table written by trace_chains.py")
    parser.add_argument("--chains", type=int, nargs=2, default=[7, 8])
    parser.add_argument("--position", type=int, default=300)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    elements = {}
    for line in open(arguments.table):
        index, role, name = line.split(None, 2)
        elements.setdefault(int(index), []).append((role, name.strip()))
    flops = []
    for index in arguments.chains:
        role, name = elements[index][arguments.position]
        if role != "flop":
            sys.exit(f"break chain: element {arguments.position} of chain {index} is a {role}")
        flops.append(name)

    # find both scan inputs, then exchange them
    statements = open(arguments.netlist).read().split(";")
    found = {}
    for number, statement in enumerate(statements):
        match = re.match(r"\s*\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) in flops:
            found[match.group(1)] = number
    if len(found) != 2:
        sys.exit(f"break chain: found {len(found)} of the two flops")
    scan_inputs = [re.search(r"\.SI\(([^()]*)\)", statements[found[name]]).group(1) for name in flops]
    for name, scan_input in zip(flops, reversed(scan_inputs)):
        statements[found[name]] = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({scan_input})", statements[found[name]])

    open(arguments.output, "w").write(";".join(statements))
    first, second = arguments.chains
    print(f"break chain: scan inputs of {flops[0]} (chain {first}) and {flops[1]} (chain {second}) "
          f"swapped at position {arguments.position}")


if __name__ == "__main__":
    main()
