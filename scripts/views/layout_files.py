import re

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def normal(box):
    x0, y0, x1, y1 = box
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_def(path):
    """Die, pins and blockages of a DEF, in database units."""
    design = {"pins": {}, "blockages": [], "obstructions": []}
    section = None
    pin = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) != 4:
                    raise ValueError(f"{path}: die area is not a rectangle")
                design["die"] = normal(points)
            elif words[0] in ("PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "shapes": [], "direction": None, "use": "SIGNAL", "origin": None}
                    design["pins"][words[1]] = pin
                pin_words(pin, words)
            elif section == "BLOCKAGES" and words[0] == "-":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                box = normal(numbers[-4:])
                if words[1] == "PLACEMENT":
                    design["blockages"].append(box)
                elif words[1] == "LAYER":
                    design["obstructions"].append((words[2], box))
    for pin in design["pins"].values():
        pin["placed"] = placed_shapes(pin)
    return design


def pin_words(pin, words):
    for index, word in enumerate(words):
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            numbers = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
            pin["shapes"].append((words[index + 1], tuple(numbers[:4])))
        elif word in ("PLACED", "FIXED"):
            pin["origin"] = (int(words[index + 2]), int(words[index + 3]))
            pin["orientation"] = words[index + 5]
            # each port of a pin carries its own placement
            pin.setdefault("ports", []).append((pin["origin"], pin["orientation"], len(pin["shapes"])))


def placed_shapes(pin):
    shapes = set()
    start = 0
    for (x, y), orientation, end in pin.get("ports", []):
        turn = ORIENTATIONS[orientation]
        for layer, (x0, y0, x1, y1) in pin["shapes"][start:end]:
            a = turn(x0, y0)
            b = turn(x1, y1)
            shapes.add((layer, normal((a[0] + x, a[1] + y, b[0] + x, b[1] + y))))
        start = end
    return shapes


def read_lef(path, dbu):
    """Size, pins and obstructions of the one macro of an abstract LEF, in database units."""
    macro = {"pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obstructions = False

    def units(values):
        return tuple(round(float(value) * dbu) for value in values)

    with open(path) as lines:
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = units([words[1], words[3]])
            elif words[0] == "ORIGIN":
                macro["origin"] = units(words[1:3])
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "placed": set()}
                macro["pins"][words[1]] = pin
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                pin = None
            elif words[0] == "OBS":
                in_obstructions = True
            elif words[0] == "END" and in_obstructions and len(words) == 1:
                in_obstructions = False
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = normal(units(words[-4:]))
                if in_obstructions:
                    macro["obstructions"].setdefault(layer, []).append(box)
                elif pin is not None:
                    pin["placed"].add((layer, box))
    return macro


def notch_of(design):
    """The placement blockage that reaches the north-east corner of the die."""
    x0, y0, x1, y1 = design["die"]
    corner = [box for box in design["blockages"] if box[2] >= x1 and box[3] >= y1]
    if len(corner) != 1:
        raise ValueError(f"expected one keep-out at the north-east corner of the die, found {len(corner)}")
    return corner[0]


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))
