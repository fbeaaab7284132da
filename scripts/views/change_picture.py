#!/usr/bin/env python3
# Picture of the CONFIG register change: the cells within a margin of the new ones, from the final DEF,
# with the new cells (u_config_*) in red, the macros dark and the filler and tap cells left pale.
import argparse
import glob
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("svg")
parser.add_argument("--lef", action="append", required=True, help="LEF files or patterns, for the cell sizes")
parser.add_argument("--margin", type=float, default=8.0, help="um around the new cells")
parser.add_argument("--title", default="")
args = parser.parse_args()

sizes = {}
for pattern in args.lef:
    for path in glob.glob(pattern):
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

units = 1000.0
cells = []
with open(args.def_file) as handle:
    inside = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if inside and line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                cells.append((name, master, int(x) / units, int(y) / units, orient))

new = [cell for cell in cells if cell[0].startswith("u_config_")]
if not new:
    sys.exit(f"change picture: no u_config_ cell in {args.def_file}")
missing = sorted({cell[1] for cell in new if cell[1] not in sizes})
if missing:
    sys.exit(f"change picture: no size for {', '.join(missing)}")


def box(cell):
    width, height = sizes.get(cell[1], (0.0, 0.0))
    if cell[4] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return cell[2], cell[3], cell[2] + width, cell[3] + height


x_min = min(box(cell)[0] for cell in new) - args.margin
y_min = min(box(cell)[1] for cell in new) - args.margin
x_max = max(box(cell)[2] for cell in new) + args.margin
y_max = max(box(cell)[3] for cell in new) + args.margin
scale = 900.0 / (x_max - x_min)
height = (y_max - y_min) * scale


def to_svg(x, y):
    return (x - x_min) * scale, height - (y - y_min) * scale


shapes = []
for cell in cells:
    left, bottom, right, top = box(cell)
    if right < x_min or left > x_max or top < y_min or bottom > y_max:
        continue
    sx, sy = to_svg(left, top)
    width = (right - left) * scale
    tall = (top - bottom) * scale
    if cell[0].startswith("u_config_"):
        style = 'fill="#d62728" stroke="#000000" stroke-width="1"'
    elif cell[1].startswith("fakeram"):
        style = 'fill="#555555" stroke="#333333" stroke-width="1"'
    elif cell[0].startswith("FILLER_") or cell[1].startswith("TAPCELL"):
        style = 'fill="#f2f2f2" stroke="#cccccc" stroke-width="0.5"'
    else:
        style = 'fill="#9fb7d0" stroke="#4a6a8a" stroke-width="0.5"'
    shapes.append(f'<rect x="{sx:.1f}" y="{sy:.1f}" width="{width:.1f}" height="{tall:.1f}" {style}/>')

with open(args.svg, "w") as out:
    out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="900" height="{height + 30:.0f}">\n')
    out.write('<rect width="100%" height="100%" fill="#ffffff"/>\n')
    out.write("\n".join(shapes) + "\n")
    out.write(f'<text x="4" y="{height + 20:.0f}" font-size="13" font-family="DejaVu Sans">{args.title} '
              f'x {x_min:.1f} to {x_max:.1f} um, y {y_min:.1f} to {y_max:.1f} um</text>\n')
    out.write("</svg>\n")
print(f"change picture: {len(new)} new cells among {len(shapes)} in x {x_min:.1f} to {x_max:.1f}, "
      f"y {y_min:.1f} to {y_max:.1f} um")
