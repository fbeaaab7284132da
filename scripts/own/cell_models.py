import re
import sys
from pathlib import Path

# the kit's behavioural models are written for the R flavour only, and each file repeats the primitives
kit = Path(sys.argv[1])
output = Path(sys.argv[2])

primitives = {}
modules = []
for path in sorted(kit.glob("asap7sc7p5t_*.v")) + [kit / "empty.v"]:
    text = path.read_text()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
        modules.append(match.group(0))
if not modules or not primitives:
    sys.exit(f"no cell models under {kit}")

with output.open("w") as out:
    out.write("`timescale 1ns/1ps\n")
    out.write("`celldefine\n")
    for body in primitives.values():
        out.write(body + "\n")
    names = set()
    for flavour in ("R", "L", "SL"):
        for body in modules:
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", body)
            name = re.match(r"module\s+(\w+)", renamed).group(1)
            if name in names:
                continue
            names.add(name)
            out.write(renamed + "\n")
    out.write("`endcelldefine\n")
print(f"{len(names)} cell models, {len(primitives)} primitives")
