import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="folder of the block and model results")
parser.add_argument("--corners", nargs="+", required=True)
arguments = parser.parse_args()


def read(path):
    rows = {}
    with open(path) as lines:
        for line in lines:
            port, direction, clock, first, second = line.split()
            rows[port] = (direction, clock, first, second)
    return rows


lines = [
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Corner",
    "     - Port",
    "     - Clock",
    "     - Arc",
    "     - Block (ps)",
    "     - Model (ps)",
    "     - Difference (ps)",
]
worst = 0.0
missing = []
for corner in arguments.corners:
    block = read(os.path.join(arguments.folder, f"{corner}_block.txt"))
    model = read(os.path.join(arguments.folder, f"{corner}_model.txt"))
    for port, (direction, clock, *block_values) in block.items():
        model_values = model[port][2:]
        arcs = ("setup", "hold") if direction == "in" else ("clock to output, late", "clock to output, early")
        for arc, block_value, model_value in zip(arcs, block_values, model_values):
            if block_value == "none" or model_value == "none":
                if block_value != model_value:
                    missing.append(f"{corner} {port} {arc}: block {block_value}, model {model_value}")
                difference = "no path"
                lines.append(f"   * - {corner}\n     - ``{port}``\n     - {clock}\n     - {arc}\n     - {block_value}\n"
                             f"     - {model_value}\n     - {difference}")
                continue
            difference = float(model_value) - float(block_value)
            worst = max(worst, abs(difference))
            lines.append(f"   * - {corner}\n     - ``{port}``\n     - {clock}\n     - {arc}\n     - {block_value}\n"
                         f"     - {model_value}\n     - {difference:+.1f}")
print("\n".join(lines))
print(f"\nlargest difference {worst:.1f} ps")
for entry in missing:
    print(f"FAIL {entry}")
sys.exit(1 if missing else 0)
