import argparse
import sys

from layout_files import clip, notch_of, overlap, read_def, read_lef, union_area

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("layout", help="routed DEF")
parser.add_argument("--blocked", nargs="+", required=True, help="layers that must be blocked over the L")
parser.add_argument("--free", nargs="+", required=True, help="layers that must carry no shape")
arguments = parser.parse_args()

design = read_def(arguments.layout)
macro = read_lef(arguments.lef, design["dbu"])
dbu = design["dbu"]
faults = []


def um(value):
    return f"{value / dbu:.3f}"


# outline
x0, y0, x1, y1 = design["die"]
if (x0, y0) != (0, 0):
    faults.append(f"die does not start at the origin: ({um(x0)}, {um(y0)})")
if macro.get("size") != (x1 - x0, y1 - y0):
    size = macro.get("size", (0, 0))
    faults.append(f"LEF size {um(size[0])} x {um(size[1])} against the die {um(x1 - x0)} x {um(y1 - y0)}")
if macro.get("origin", (0, 0)) != (0, 0):
    faults.append("LEF origin is not 0 0")
print(f"outline: die {um(x1 - x0)} x {um(y1 - y0)} um, LEF size {' x '.join(um(v) for v in macro.get('size', (0, 0)))} um")

# notch
notch = notch_of(design)
print(f"notch: ({um(notch[0])}, {um(notch[1])}) to ({um(notch[2])}, {um(notch[3])}), "
      f"{100.0 * (x1 - notch[0]) / (x1 - x0):.1f} % of the width and {100.0 * (y1 - notch[1]) / (y1 - y0):.1f} % of the height")
for layer, boxes in sorted(macro["obstructions"].items()):
    inside = [box for box in boxes if overlap(box, notch)]
    if inside:
        faults.append(f"{len(inside)} obstructions on {layer} reach into the notch")
for name, pin in macro["pins"].items():
    if any(overlap(box, notch) for _, box in pin["placed"]):
        faults.append(f"pin {name} reaches into the notch")

# layers
limb = (x0, y0, notch[0], y1)
foot = (notch[0], y0, x1, notch[1])
l_area = union_area([limb, foot])
for layer in arguments.blocked:
    boxes = [clip(box, design["die"]) for box in macro["obstructions"].get(layer, [])]
    covered = union_area([clip(box, limb) for box in boxes if overlap(box, limb)] +
                         [clip(box, foot) for box in boxes if overlap(box, foot)])
    print(f"blocked {layer}: {100.0 * covered / l_area:.2f} % of the L")
    if covered != l_area:
        faults.append(f"{layer} blocked over {100.0 * covered / l_area:.2f} % of the L, not all of it")
for layer in arguments.free:
    count = len(macro["obstructions"].get(layer, []))
    count += sum(1 for pin in macro["pins"].values() for shape_layer, _ in pin["placed"] if shape_layer == layer)
    print(f"free {layer}: {count} shapes")
    if count:
        faults.append(f"{count} shapes on {layer}, which belongs to the chip")
extra = sorted(set(macro["obstructions"]) - set(arguments.blocked))
if extra:
    faults.append(f"obstructions on layers that should be open: {' '.join(extra)}")

# pins
lef_names = set(macro["pins"])
def_names = set(design["pins"])
for name in sorted(def_names - lef_names):
    faults.append(f"pin {name} of the DEF is missing from the LEF")
for name in sorted(lef_names - def_names):
    faults.append(f"pin {name} of the LEF is not in the DEF")
matched = 0
for name in sorted(lef_names & def_names):
    lef_pin = macro["pins"][name]
    def_pin = design["pins"][name]
    if lef_pin["placed"] != def_pin["placed"]:
        only_lef = sorted(lef_pin["placed"] - def_pin["placed"])
        only_def = sorted(def_pin["placed"] - lef_pin["placed"])
        faults.append(f"pin {name} differs: LEF {only_lef[:2]} against DEF {only_def[:2]}")
        continue
    if lef_pin["direction"] != def_pin["direction"] or lef_pin["use"] != def_pin["use"]:
        faults.append(f"pin {name}: LEF {lef_pin['direction']} {lef_pin['use']} against DEF {def_pin['direction']} {def_pin['use']}")
        continue
    matched += 1
print(f"pins: {matched} of {len(def_names)} match the DEF in layer, shape and direction")

# signal pins sit on the edge of the L
for name, pin in design["pins"].items():
    if pin["use"] != "SIGNAL":
        continue
    for layer, box in pin["placed"]:
        on_edge = box[0] <= x0 or box[2] >= x1 or box[1] <= y0 or box[3] >= y1
        if not on_edge:
            faults.append(f"pin {name} on {layer} is not on the outline")

for fault in faults[:20]:
    print(f"  {fault}")
if faults:
    print(f"FAIL abstract against layout: {len(faults)} faults")
    sys.exit(1)
print("PASS abstract against layout")
