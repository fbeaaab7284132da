import argparse
import re

from layout_files import notch_of, read_def

parser = argparse.ArgumentParser()
parser.add_argument("abstract", help="abstract LEF with every used layer blocked over the die")
parser.add_argument("layout", help="routed DEF")
parser.add_argument("output")
parser.add_argument("--layers", nargs="+", required=True, help="layers to block over the L")
arguments = parser.parse_args()

design = read_def(arguments.layout)
dbu = design["dbu"]
x0, y0, x1, y1 = design["die"]
notch_x, notch_y, _, _ = notch_of(design)

# The writer blocks every used layer over the whole die, the notch and M8 and M9 included. The chip places
# the stereo engine's SRAM column in the notch and runs its grid on M8 and M9, so the obstructions are
# redrawn as the L on the signal and grid layers of the block alone.
limb = (x0, y0, notch_x, y1)
foot = (notch_x, y0, x1, notch_y)
lines = ["  OBS"]
for layer in arguments.layers:
    lines.append(f"    LAYER {layer} ;")
    for box in (limb, foot):
        lines.append("      RECT " + " ".join(f"{value / dbu:.3f}" for value in box) + " ;")
lines.append("  END")

text = open(arguments.abstract).read()
text, count = re.subn(r"^  OBS\n.*?^  END\n", "\n".join(lines) + "\n", text, flags=re.S | re.M)
if count != 1:
    raise SystemExit(f"{arguments.abstract}: expected one OBS section, found {count}")
with open(arguments.output, "w") as output:
    output.write(text)
print(f"abstract: obstructions on {' '.join(arguments.layers)} over the L, notch from "
      f"({notch_x / dbu:.3f}, {notch_y / dbu:.3f}) to ({x1 / dbu:.3f}, {y1 / dbu:.3f}) left free")
