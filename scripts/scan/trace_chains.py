#!/usr/bin/env python3
"""Scan chains of a netlist, traced from each scan_in port to its scan_out port."""

import argparse
import collections
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]$.]+)\s*=\s*(\\\S+|[\w\[\]$.]+)\s*$")


def read_netlist(path):
    ports = {}
    instances = {}
    for number, statement in enumerate(open(path).read().split(";")):
        # a plain assignment joins two nets like a buffer
        assign = ASSIGN.match(statement)
        if assign:
            instances[f"assign {number}"] = ("assign", {"A": assign.group(2), "Y": assign.group(1)})
            continue
        port = PORT.match(statement)
        if port:
            direction, high, low, name = port.groups()
            ports[name] = (direction, int(high) + 1 if high else 0)
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "wire", "assign"):
            continue
        cell, name, body = match.groups()
        instances[name.strip()] = (cell, {pin: net.strip() for pin, net in CONNECTION.findall(body)})
    return ports, instances


def kind(cell):
    if cell.startswith("SDFH"):
        return "flop"
    if cell.startswith("DLL"):
        return "latch"
    if re.match(r"(BUF|HB|assign)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--table", required=True)
    parser.add_argument("--include", required=True)
    arguments = parser.parse_args()

    ports, instances = read_netlist(arguments.netlist)
    chain_count = ports.get("scan_in", ("input", 0))[1]
    if chain_count == 0 or ports.get("scan_out", ("output", 0))[1] != chain_count:
        sys.exit("scan trace: scan_in and scan_out ports missing or of different widths")

    # loads of every net
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("A", "D", "SI"):
                loads[net].append((name, pin))

    def next_stage(net):
        """Scan loads reached from a net through buffers and inverters, with their inversions."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            port = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if port:
                found.append(("port", int(port.group(1)), inversions))
            for name, pin in loads[net]:
                cell, pins = instances[name]
                role = kind(cell)
                if role == "flop" and pin == "SI":
                    found.append(("flop", name, inversions))
                elif role == "latch" and pin == "D" and name.startswith("scan_lockup_"):
                    found.append(("latch", name, inversions))
                elif role in ("buffer", "inverter") and pin == "A":
                    pending.append((pins["Y"], inversions + (role == "inverter")))
        return found

    # walk every chain
    errors = []
    chains = []
    owner = {}
    for index in range(chain_count):
        net = f"scan_in[{index}]"
        elements = []
        inversions = 0
        while True:
            found = next_stage(net)
            if len(found) != 1:
                where = elements[-1] if elements else net
                errors.append(f"chain {index}: {len(found)} scan loads after {where}")
                break
            role, target, extra = found[0]
            inversions += extra
            if role == "port":
                if target != index:
                    errors.append(f"chain {index}: ends on scan_out[{target}]")
                break
            if target in owner:
                errors.append(f"chain {index}: {target} is already on chain {owner[target]}")
                break
            owner[target] = index
            elements.append(target)
            cell, pins = instances[target]
            if role == "flop":
                inversions += 1
                net = pins["QN"]
            else:
                net = pins["Q"]
        flops = [name for name in elements if kind(instances[name][0]) == "flop"]
        chains.append((index, elements, flops, inversions))

    # coverage and balance
    all_flops = [name for name, (cell, _) in instances.items() if kind(cell) == "flop"]
    missing = [name for name in all_flops if name not in owner]
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    lengths = [len(flops) for _, _, flops, _ in chains]
    if max(lengths) - min(lengths) > 1:
        errors.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one flop")

    with open(arguments.table, "w") as table:
        for index, elements, flops, inversions in chains:
            for name in elements:
                table.write(f"{index} {kind(instances[name][0])} {name}\n")

    with open(arguments.include, "w") as include:
        include.write(f"// generated by scripts/scan/trace_chains.py from {arguments.netlist}\n")
        include.write(f"localparam int CHAINS = {chain_count};\n")
        include.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(n) for n in lengths))
        include.write("localparam bit CHAIN_PARITY [CHAINS] = '{%s};\n"
                      % ", ".join(str(inversions % 2) for _, _, _, inversions in chains))
        srams = [name for name, (cell, _) in instances.items() if cell.startswith("fakeram")]
        include.write(f"localparam int SRAMS = {len(srams)};\n")
        include.write("wire [SRAMS-1:0] sram_enable = {%s};\n"
                      % ", ".join(f"dut.{name} .ce_in" for name in reversed(srams)))

    print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'inversions':>10} {'parity':>6}")
    for index, elements, flops, inversions in chains:
        latches = len(elements) - len(flops)
        print(f"{index:>5} {len(flops):>6} {latches:>7} {inversions:>10} {'odd' if inversions % 2 else 'even':>6}")
    print(f"scan trace: {len(all_flops)} scan flops, {len(owner)} elements on {chain_count} chains of "
          f"{min(lengths)} to {max(lengths)} flops")
    for error in errors:
        print(f"FAIL {error}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
