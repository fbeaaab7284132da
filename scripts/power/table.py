import argparse
import os
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="folder of the power results, one file a corner")
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--run", required=True, help="name of the run that made the layout")
parser.add_argument("--limits", default="signoff/merapi_ofr.limits.toml")
arguments = parser.parse_args()

LOADS = ("idle", "partial", "sustained")
LEVELS = (("trunk", "clk trunk, to gates and registers"), ("feed", "trunk to the clock gates"),
          ("free", "trunk to free-running registers"), ("sram", "SRAM clock chains"), ("gate", "clock gates"),
          ("leaf", "clock gates to the registers"), ("pclk", "pclk tree"), ("other", "rest of the clock network"))

power = {}
tree = {}
for corner in arguments.corners:
    with open(os.path.join(arguments.folder, f"{corner}.txt")) as lines:
        for line in lines:
            words = line.split()
            kind, name, load, fields = words[0], words[1], words[2], words[3:]
            if kind == "power":
                power[name, load] = {key: float(value) for key, value in zip(fields[0::2], fields[1::2])}
                power[name, load]["macros"] = int(fields[fields.index("macros") + 1])
            elif kind == "tree":
                tree[name, load] = {fields[index]: (float(fields[index + 1]), int(fields[index + 2]))
                                    for index in range(0, len(fields), 3)}

missing = [f"{corner} {load}" for corner in arguments.corners for load in LOADS if (corner, load) not in power]
if missing:
    raise SystemExit(f"power: no figures for {', '.join(missing)}")

limits = tomllib.load(open(arguments.limits, "rb"))
macro_mw = limits["power"]["macro_mw"]


def table(header, widths, rows):
    text = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(text)


rows = []
for corner in arguments.corners:
    sustained = power[corner, "sustained"]["cells"]
    for load in LOADS:
        figures = power[corner, load]
        rows.append([corner, load] + [f"{figures[key]:.2f}" for key in ("clock", "sequential", "combinational", "leakage", "cells")]
                    + [f"{100.0 * figures['cells'] / sustained:.1f} %", f"{figures['srams']:.1f} (estimate)"])
print(f"Power of the routed layout of run ``{arguments.run}`` in mW, from extracted parasitics and the gate-level")
print("activity of each bench load. Clock, sequential and combinational are dynamic power, and leakage is that of")
print("every standard cell.\n")
print(table(["Corner", "Load", "Clock network", "Sequential", "Combinational", "Leakage", "Standard cells",
             "Of sustained", "SRAMs"], [10, 10, 10, 10, 12, 9, 10, 9, 14], rows))

count = power[arguments.corners[0], "idle"]["macros"]
each = sorted(set(macro_mw.values()))
assumed = sum(macro_mw.values()) / len(macro_mw) * count
print(f"\nThe SRAM figures rest on the macros' one typical model at every corner, so they are estimates. The grid")
print(f"was checked with each of the {count} SRAMs drawing {', '.join(f'{value:g}' for value in each)} mW when active, "
      f"{assumed:g} mW in all.\n")

rows = []
for key, label in LEVELS:
    cells = tree[arguments.corners[0], "idle"][key][1]
    rows.append([label, str(cells) if key != "other" else ""] +
                [f"{abs(tree[corner, 'idle'][key][0]) if key == 'other' else tree[corner, 'idle'][key][0]:.3f}"
                 for corner in arguments.corners])
rows.append(["clock network", str(sum(tree[arguments.corners[0], "idle"][key][1] for key, _ in LEVELS))] +
            [f"{sum(tree[corner, 'idle'][key][0] for key, _ in LEVELS):.3f}" for corner in arguments.corners])
print("Idle clock power by level of the tree, in mW, each cell with its leakage and the wires that it drives.")
print("The clock pins of registers and SRAMs count as sequential and SRAM power.\n")
print(table(["Level", "Cells"] + [corner.capitalize() for corner in arguments.corners],
            [40, 12] + [16] * len(arguments.corners), rows))
