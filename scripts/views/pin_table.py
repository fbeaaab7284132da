import argparse
import re
from collections import defaultdict

from layout_files import read_def

BEGIN = ".. pin table begin\n"
END = ".. pin table end\n"

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="routed DEF")
parser.add_argument("document", help="document whose pin table is replaced")
parser.add_argument("--run", required=True, help="name of the run that made the layout")
arguments = parser.parse_args()

design = read_def(arguments.layout)
dbu = design["dbu"]
x0, y0, x1, y1 = design["die"]


def edge_of(box):
    if box[0] <= x0:
        return "west", (box[1] + box[3]) / 2
    if box[2] >= x1:
        return "east", (box[1] + box[3]) / 2
    if box[1] <= y0:
        return "south", (box[0] + box[2]) / 2
    return "north", (box[0] + box[2]) / 2


def bit_key(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


rows = []
ports = defaultdict(list)
for name, pin in design["pins"].items():
    if pin["use"] != "SIGNAL":
        continue
    if len(pin["placed"]) != 1:
        raise SystemExit(f"pin {name} has {len(pin['placed'])} shapes, the table expects one")
    (layer, box), = pin["placed"]
    edge, position = edge_of(box)
    rows.append((edge, position, name, layer))
    ports[bit_key(name)[0]].append((edge, layer, position))

order = {"west": 0, "north": 1, "south": 2, "east": 3}
lines = [BEGIN, "\n"]
lines.append(f"Ports by edge, from the routed layout of run ``{arguments.run}`` (written by\n")
lines.append("``scripts/views/pin_table.py``, ``make pin-table``). Positions are in um from the\n")
lines.append("south-west corner, along the edge, and bits of a bus are spread over the range.\n\n")
lines.append(".. list-table::\n   :header-rows: 1\n   :widths: 24 10 8 10 24 24\n\n")
lines.append("   * - Port\n     - Edge\n     - Layer\n     - Pins\n     - From\n     - To\n")
for port, entries in sorted(ports.items(), key=lambda item: (order[item[1][0][0]], min(e[2] for e in item[1]))):
    edges = sorted({edge for edge, _, _ in entries})
    layers = sorted({layer for _, layer, _ in entries})
    positions = [position / dbu for _, _, position in entries]
    lines.append(f"   * - ``{port}``\n     - {' '.join(edges)}\n     - {' '.join(layers)}\n     - {len(entries)}\n"
                 f"     - {min(positions):.3f}\n     - {max(positions):.3f}\n")
lines.append("\nEvery pin, by edge and position:\n\n")
lines.append(".. csv-table::\n   :header: Edge, Position, Pin, Layer\n   :widths: 15 20 45 20\n\n")
for edge, position, name, layer in sorted(rows, key=lambda row: (order[row[0]], row[1], bit_key(row[2]))):
    lines.append(f"   {edge}, {position / dbu:.3f}, ``{name}``, {layer}\n")
lines.append("\n" + END)

text = open(arguments.document).read()
if text.count(BEGIN) != 1 or text.count(END) != 1:
    raise SystemExit(f"{arguments.document}: expected one pin table between '{BEGIN.strip()}' and '{END.strip()}'")
head, rest = text.split(BEGIN)
_, tail = rest.split(END)
with open(arguments.document, "w") as document:
    document.write(head + "".join(lines) + tail)
print(f"pin table: {len(rows)} signal pins of {len(ports)} ports written to {arguments.document}")
