#!/usr/bin/env python3
# Copy of a synthesized netlist in which the D pin of each named register is cut from its logic and
# driven by a new input port, so that a register-by-register proof no longer compares those registers'
# next state.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--register", action="append", required=True, help="instance name, without the backslash")
args = parser.parse_args()

text = open(args.netlist).read()
header = re.search(r"^module\s+(\w+)\s*\(", text, re.M)
if not header:
    sys.exit(f"cut: no module header in {args.netlist}")

ports = []
for index, register in enumerate(args.register):
    port = f"extent_cut_{index}"
    pattern = re.compile(r"(\\" + re.escape(register) + r"\s+\((?:[^;]*?))\.D\(([^()]*)\)", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + f".D({port})", text, count=1)
    if count != 1:
        sys.exit(f"cut: no D pin of register {register} in {args.netlist}")
    ports.append(port)

start = header.end()
text = text[:start] + " ".join(f"{port}," for port in ports) + " " + text[start:]
declarations = "".join(f"  input {port};\n" for port in ports)
end_of_header = text.index(");", start) + 2
text = text[:end_of_header] + "\n" + declarations + text[end_of_header:]
open(args.output, "w").write(text)
print(f"cut {len(ports)} registers: {', '.join(args.register)}")
