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


worst = 0.0
missing = []
for corner in arguments.corners:
    block = read(os.path.join(arguments.folder, f"{corner}_block.txt"))
    model = read(os.path.join(arguments.folder, f"{corner}_model.txt"))
    print(f".. list-table:: {corner} corner, ps\n   :header-rows: 1\n")
    print("   * - Port\n     - Clock\n     - Arcs\n     - Setup or late, block\n     - Model\n"
          "     - Hold or early, block\n     - Model\n     - Largest difference")
    for port, (direction, clock, *block_values) in block.items():
        model_values = list(model[port][2:])
        arcs = "setup, hold" if direction == "in" else "clock to output"
        if "none" in block_values + model_values:
            if block_values != model_values:
                missing.append(f"{corner} {port}: block {' '.join(block_values)}, model {' '.join(model_values)}")
            difference = "no path"
        else:
            difference = max((float(m) - float(b) for b, m in zip(block_values, model_values)), key=abs)
            worst = max(worst, abs(difference))
            difference = f"{difference:+.1f}"
        print(f"   * - ``{port}``\n     - {clock}\n     - {arcs}\n     - {block_values[0]}\n     - {model_values[0]}\n"
              f"     - {block_values[1]}\n     - {model_values[1]}\n     - {difference}")
    print()
print(f"largest difference {worst:.1f} ps")
for entry in missing:
    print(f"FAIL {entry}")
sys.exit(1 if missing else 0)
