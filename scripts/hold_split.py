#!/usr/bin/env python3
"""Hold buffers of a routed layout split by the paths they pad, the corner that needs them and the clock
branches of the registers at either end, with each string's slack without it taken from openroad's timing."""
import argparse
import collections
import concurrent.futures
import json
import math
import os
import re
import subprocess
import sys
import time

from hold_buffers import is_hold, is_repeater, read_netlist

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(HERE)
SCENES = ("fast_func", "slow_func", "fast_shift", "slow_shift")
CLASSES = ("input ports", "scan inputs", "SRAM inputs", "other functional paths")
SETUP_BINS = (0, 25, 50, 100, 200, 400)
FINAL_BINS = (0, 5, 10, 20, 40, 80)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def is_register(master):
    return re.match(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)", master) is not None


def is_clock_gate(master):
    return master.startswith("ICG")


def is_macro(master):
    return master.startswith("fakeram")


# libraries as the flow's configuration selects them
def flow_libraries(config, flow_home):
    platform = os.path.join(flow_home, "platforms", "asap7")
    text = (f"FLOW_HOME={flow_home}\nPLATFORM_DIR={platform}\ninclude {config}\ninclude {platform}/config.mk\n"
            "all:\n\t@echo SLOW $(SLOW_LIB_FILES)\n\t@echo FAST $(FAST_LIB_FILES)\n\t@echo LEFS $(TECH_LEF) $(SC_LEF) "
            "$(ADDITIONAL_LEFS)\n\t@echo MARGIN $(HOLD_SLACK_MARGIN)\n")
    result = subprocess.run(["make", "-s", "-f", "-"], input=text, capture_output=True, text=True,
                            env=dict(os.environ, FLOW_HOME=flow_home))
    if result.returncode:
        sys.exit(f"split: the flow configuration {config} did not evaluate:\n{result.stderr}")
    found = {}
    for line in result.stdout.splitlines():
        key, *values = line.split()
        found[key] = values
    for key in ("SLOW", "FAST", "LEFS", "MARGIN"):
        if not found.get(key):
            sys.exit(f"split: {config} gives no {key}")
        for path in found[key] if key != "MARGIN" else []:
            if not os.path.exists(path):
                sys.exit(f"split: {path} of {key} is missing")
    return found


class Layout:
    def __init__(self, path):
        self.ports, self.cells, self.loads, self.drivers = read_netlist(path)
        if not self.cells:
            sys.exit(f"split: no cells read from {path}")
        self.tree = {}

    def master(self, name):
        return self.cells[name][0] if name in self.cells else ""

    def pin_net(self, name, pin):
        return self.cells[name][1].get(pin, "").strip()

    # clock cells from the root down to a net, each a (cell, kind) pair
    def clock_path(self, net):
        chain = []
        while net not in self.tree:
            driver = self.drivers.get(net)
            master = self.master(driver) if driver else ""
            if re.match(r"(BUF|HB|INV|CKINV)", master):
                upstream = self.pin_net(driver, "A")
            elif is_clock_gate(master):
                upstream = self.pin_net(driver, "CLK")
            else:
                self.tree[net] = ()
                break
            chain.append((net, (plain(driver), "gate" if is_clock_gate(master) else "buffer")))
            net = upstream
        path = self.tree[net]
        for below, cell in reversed(chain):
            path = path + (cell,)
            self.tree[below] = path
        return path

    # a bus pin is named by the bit that the net joins, the first in the list being the highest
    def bit(self, name, pin, net):
        connection = self.cells[name][1][pin].strip()
        if not connection.startswith("{"):
            return pin
        members = [member.strip() for member in connection.strip("{}").split(",")]
        return f"{pin}[{len(members) - 1 - members.index(net)}]"

    def register_clock(self, name):
        pin = "clk" if is_macro(self.master(name)) else "CLK"
        return self.pin_net(name, pin)


def strings_of(layout):
    cells = layout.cells
    found = []
    for first in cells:
        if not is_hold(first):
            continue
        source = cells[first][1].get("A", "").strip()
        upstream = layout.drivers.get(source, "")
        while is_repeater(cells, upstream) and not is_hold(upstream):
            upstream = layout.drivers.get(cells[upstream][1]["A"].strip(), "")
        if is_hold(upstream):
            continue
        count, sinks, todo, seen = 0, [], [first], set()
        while todo:
            name = todo.pop()
            if name in seen:
                continue
            seen.add(name)
            count += is_hold(name)
            net = cells[name][1].get("Y", "").strip()
            for load, pin in layout.loads.get(net, []):
                if is_hold(load) or is_repeater(cells, load):
                    todo.append(load)
                else:
                    sinks.append((load, layout.bit(load, pin, net)))
        origin = source
        while is_repeater(cells, layout.drivers.get(origin, "")) and not is_hold(layout.drivers[origin]):
            origin = cells[layout.drivers[origin]][1]["A"].strip()
        masters = [(layout.master(load), pin.split("[")[0]) for load, pin in sinks]
        if any(pin == "SI" for _, pin in masters):
            kind = "scan inputs"
        elif any(is_macro(master) for master, _ in masters):
            kind = "SRAM inputs"
        elif origin in layout.ports:
            kind = "input ports"
        else:
            kind = "other functional paths"
        found.append({"head": f"{plain(first)}/A", "buffers": count, "class": kind,
                      "members": [plain(name) for name in seen if is_hold(name)],
                      "sinks": [f"{plain(load)}/{pin}" for load, pin in sinks if load in cells],
                      "origin": plain(layout.drivers.get(origin, origin))})
    total = sum(item["buffers"] for item in found)
    holds = sum(1 for name in cells if is_hold(name))
    if total != holds:
        sys.exit(f"split: {holds} hold buffers, {total} on strings from a first buffer")
    return found


# each scan input with the register that shifts into it, through buffers and inverters
def scan_steps(layout):
    steps = []
    for name, (master, pins) in layout.cells.items():
        if "SI" not in pins or not is_register(master):
            continue
        net, buffers = pins["SI"].strip(), 0
        while True:
            driver = layout.drivers.get(net)
            if driver is None or not re.match(r"(BUF|HB|INV)", layout.master(driver)):
                break
            buffers += is_hold(driver)
            net = layout.pin_net(driver, "A")
        if driver is None or not is_register(layout.master(driver)):
            continue
        steps.append({"from": plain(driver), "to": plain(name), "hold": buffers,
                      "from_clock": layout.register_clock(driver), "to_clock": layout.register_clock(name)})
    return steps


def branch(layout, launch_net, capture_net):
    launch = layout.clock_path(launch_net)
    capture = layout.clock_path(capture_net)
    shared = 0
    for one, other in zip(launch, capture):
        if one != other:
            break
        shared += 1
    gates = [cell for cell, kind in launch if kind == "gate"], [cell for cell, kind in capture if kind == "gate"]
    if launch_net == capture_net:
        relation = "same leaf"
    elif gates[0] and gates[1] and gates[0][-1] == gates[1][-1]:
        relation = "same gate, other leaf"
    elif gates[0] and gates[1] and re.sub(r"_copy\d+$", "", gates[0][-1]) == re.sub(r"_copy\d+$", "", gates[1][-1]):
        relation = "copies of one gate"
    elif gates[0] and gates[1] and gates[0][0] == gates[1][0]:
        relation = "same unit gate, other gate"
    else:
        relation = "other unit gate"
    return {"relation": relation, "shared": shared, "launch_depth": len(launch), "capture_depth": len(capture)}


# register group from a flat instance name: the unit path with the lane kept and other indices dropped,
# and the register name stem
def group_of(name):
    name = re.sub(r"\$_\w+$", "", name.split("/")[0])
    parts = name.split(".")
    unit = []
    for part in parts[:-1]:
        unit.append(part if part.startswith("g_lane[") else re.sub(r"\[\d+\]", "[]", part))
    stem = re.sub(r"(\[\d+\])+$", "", parts[-1])
    stem = re.sub(r"\[\d+\]", "[]", stem)
    unit_name = ".".join(unit[:2] if unit and unit[0].startswith("g_lane[") else unit[:1]) or "top"
    return unit_name, ".".join(unit + [stem])


def run_scene(scene, args, pins_file, libraries, out_dir):
    corner, mode = scene.split("_")
    out = os.path.join(out_dir, f"{scene}.tsv")
    if args.reuse and os.path.exists(out):
        return out, 0.0
    env = dict(os.environ, SPLIT_LIBS=" ".join(libraries["SLOW" if corner == "slow" else "FAST"]),
               SPLIT_SPEF=args.spef_slow if corner == "slow" else args.spef_fast,
               SPLIT_SDC=args.sdc_func if mode == "func" else args.sdc_shift,
               SPLIT_PINS=pins_file, SPLIT_OUT=out,
               SPLIT_ODB=args.odb or "", SPLIT_DEF=args.def_file or "", SPLIT_LEFS=" ".join(libraries["LEFS"]))
    start = time.time()
    with open(os.path.join(out_dir, f"{scene}.log"), "w") as log:
        status = subprocess.run([args.openroad, "-no_splash", "-no_init", "-threads", "1", "-exit",
                                 os.path.join(HERE, "hold_split.tcl")], env=env, stdout=log, stderr=subprocess.STDOUT,
                                cwd=PROJECT).returncode
    if status or not os.path.exists(out):
        sys.exit(f"split: timing of {scene} failed, see {out_dir}/{scene}.log")
    return out, time.time() - start


def read_scene(path, expected):
    figures = {"clock": {}, "head": {}, "sink": {}}
    ended = None
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = int(fields[1])
                continue
            values = [None if value == "-" else value for value in fields[2:]]
            if fields[0] == "clock":
                figures["clock"][fields[1]] = [None if v is None else float(v) for v in values]
            elif fields[0] == "head":
                figures["head"][fields[1]] = [None if v is None else float(v) for v in values]
            elif fields[0] in ("sink", "path"):
                numbers = [None if v is None else float(v) for v in values[:5]]
                figures["sink"][fields[1]] = numbers + values[5:]
            else:
                sys.exit(f"split: {path}: unparsed line {line.strip()}")
    if ended != expected:
        sys.exit(f"split: {path} reports {ended} pins of {expected}")
    # In shift, with scan_en and test_mode at 1, openroad drops the rising arc of every clock gate (the gate's
    # conditional arc is then true, and the unconditioned one goes), so most registers lose their clock.
    clocked = sum(1 for values in figures["clock"].values() if values[0] is not None)
    if clocked < 0.99 * len(figures["clock"]):
        sys.exit(f"split: {path}: only {clocked} of {len(figures['clock'])} clock pins see a clock")
    return figures


def without(figures, head, sink):
    arrival = figures["head"].get(head)
    values = figures["sink"].get(sink)
    if arrival is None or values is None:
        return None, None, None
    slack_rise, slack_fall, sink_rise, sink_fall = values[:4]
    worst = None
    delay = None
    for slack, at_sink, at_head in ((slack_rise, sink_rise, arrival[0]), (slack_fall, sink_fall, arrival[1])):
        if None in (slack, at_sink, at_head):
            continue
        gone = slack - (at_sink - at_head)
        if worst is None or gone < worst:
            worst, delay = gone, at_sink - at_head
    finals = [value for value in (slack_rise, slack_fall) if value is not None]
    return worst, delay, min(finals) if finals else None


def binned(value, bins):
    if value is None:
        return "unconstrained"
    for low, high in zip(bins, bins[1:]):
        if value < high:
            return f"{low} to {high}" if value >= low else f"below {low}"
    return f"{bins[-1]} and over"


def analyse(layout, strings, steps, scenes, margin):
    figures = {"classes": {}, "other": {}, "scan": {}}
    for item in strings:
        best = None
        for scene, timing in scenes.items():
            for sink in item["sinks"]:
                slack, delay, final = without(timing, item["head"], sink)
                if slack is not None and (best is None or slack < best[0]):
                    best = (slack, scene, sink, delay, final)
        item["binding"] = best
        left = [min(value for value in scenes[scene]["sink"][sink][:2] if value is not None) for scene in scenes
                for sink in item["sinks"] if sink in scenes[scene]["sink"]
                and any(value is not None for value in scenes[scene]["sink"][sink][:2])]
        item["left"] = min(left) if left else None
        setup = [scenes[scene]["sink"][sink][4] for scene in ("slow_func", "slow_shift") if scene in scenes
                 for sink in item["sinks"] if sink in scenes[scene]["sink"] and scenes[scene]["sink"][sink][4] is not None]
        item["setup"] = min(setup) if setup else None
        if best is None:
            item["need"] = "unconstrained"
            item["needed_buffers"] = 0
            item["needed_at_margin"] = 0
            continue
        slack, scene, sink, delay, final = best
        item["need"] = ("fails without" if slack < 0 else "within the margin" if slack < margin else "not needed")
        per_buffer = delay / item["buffers"] if delay and item["buffers"] else None
        item["per_buffer"] = per_buffer
        item["needed_buffers"] = (min(item["buffers"], math.ceil(-slack / per_buffer)) if slack < 0 and per_buffer
                                  else 0 if slack >= 0 else item["buffers"])
        item["needed_at_margin"] = (min(item["buffers"], math.ceil((margin - slack) / per_buffer)) if slack < margin
                                    and per_buffer else 0 if slack >= margin else item["buffers"])

    # every class: need, binding scene, slack left at sign-off
    for kind in CLASSES:
        members = [item for item in strings if item["class"] == kind]
        entry = {"buffers": sum(item["buffers"] for item in members), "strings": len(members)}
        for key, label in (("need", "need"), ("scene", "binding"), ("final", "final")):
            counter = collections.Counter()
            for item in members:
                if key == "need":
                    counter[item["need"]] += item["buffers"]
                elif item["binding"] is None:
                    counter["unconstrained"] += item["buffers"]
                elif key == "scene":
                    counter[item["binding"][1]] += item["buffers"]
                else:
                    counter[binned(item["left"], FINAL_BINS)] += item["buffers"]
            entry[label] = dict(counter.most_common())
        entry["needed_at_signoff"] = sum(item["needed_buffers"] for item in members)
        entry["needed_at_margin"] = sum(item.get("needed_at_margin", 0) for item in members)
        setup = collections.Counter()
        for item in members:
            setup[binned(item["setup"], SETUP_BINS)] += item["buffers"]
        entry["setup"] = dict(setup.most_common())
        stage_need = collections.Counter()
        for item in members:
            for label, count in item["stages"].items():
                stage_need[f"{label}, {item['need']}"] += count
        entry["stage"] = dict(sorted(stage_need.items()))
        delays = [item["per_buffer"] for item in members if item.get("per_buffer")]
        entry["delay_per_buffer"] = round(sum(delays) / len(delays), 2) if delays else None
        figures["classes"][kind] = entry

    # launching and capturing registers of the padded functional paths
    units = collections.Counter()
    groups = collections.Counter()
    relations = collections.Counter()
    depths = collections.Counter()
    skews = collections.defaultdict(list)
    excess = collections.Counter()
    for item in strings:
        if item["class"] != "other functional paths" or item["binding"] is None:
            continue
        slack, scene, sink, delay, final = item["binding"]
        values = scenes[scene]["sink"].get(sink, [])
        start, end = (values[5], values[6]) if len(values) > 6 else (None, None)
        launch_cell = start and next((name for name in (start.split("/")[0], "\\" + start.split("/")[0])
                                      if name in layout.cells), None)
        if launch_cell and is_macro(layout.master(launch_cell)):
            item["cause"] = "SRAM read data"
        if not start or not end:
            units[("unknown", "unknown")] += item["buffers"]
            continue
        launch_name, capture_name = start.split("/")[0], end.split("/")[0]
        launch_unit, launch_group = group_of(start)
        capture_unit, capture_group = group_of(end)
        units[(launch_unit, capture_unit)] += item["buffers"]
        groups[(launch_group, capture_group)] += item["buffers"]
        excess[(launch_group, capture_group)] += item["buffers"] - item["needed_buffers"]
        launch_cell = next((name for name in (launch_name, "\\" + launch_name) if name in layout.cells), None)
        capture_cell = next((name for name in (capture_name, "\\" + capture_name) if name in layout.cells), None)
        if launch_cell is None or capture_cell is None:
            relations["port or unknown"] += item["buffers"]
            continue
        relation = branch(layout, layout.register_clock(launch_cell), layout.register_clock(capture_cell))
        if is_macro(layout.master(launch_cell)):
            relation["relation"] = "SRAM clock tap"
        relations[relation["relation"]] += item["buffers"]
        depths[(relation["relation"], relation["shared"],
                max(relation["launch_depth"], relation["capture_depth"]))] += item["buffers"]
        clocks = scenes[scene]["clock"]
        launch_pin = f"{launch_name}/{'clk' if is_macro(layout.master(launch_cell)) else 'CLK'}"
        capture_pin = f"{capture_name}/CLK"
        if launch_pin in clocks and capture_pin in clocks and None not in (clocks[launch_pin][0], clocks[capture_pin][1]):
            skews[relation["relation"]].append((clocks[capture_pin][1] - clocks[launch_pin][0], item["buffers"]))
    # causes: each string once, by class and, for the functional paths, by launching register
    causes = collections.defaultdict(lambda: [0, 0, 0])
    for item in strings:
        cause = item.get("cause") or {"other functional paths": "other register paths"}.get(item["class"], item["class"])
        causes[cause][0] += item["buffers"]
        causes[cause][1] += item["needed_buffers"]
        causes[cause][2] += item.get("needed_at_margin", 0)
    figures["causes"] = sorted([[cause, *values] for cause, values in causes.items()], key=lambda row: -row[1])
    figures["other"]["units"] = [[a, b, n] for (a, b), n in units.most_common()]
    figures["other"]["groups"] = [[a, b, n, excess[(a, b)]] for (a, b), n in groups.most_common(40)]
    figures["other"]["relations"] = dict(relations.most_common())
    figures["other"]["depths"] = [[r, s, d, n] for (r, s, d), n in sorted(depths.items())]
    figures["other"]["skew"] = {relation: {"buffers": sum(n for _, n in values),
                                           "mean": round(sum(s * n for s, n in values) / sum(n for _, n in values), 1),
                                           "over 20": sum(n for s, n in values if s > 20)}
                                for relation, values in skews.items()}

    # scan steps by the clock branch the two flops share
    table = collections.defaultdict(lambda: [0, 0, 0])
    for step in steps:
        relation = branch(layout, step["from_clock"], step["to_clock"])
        key = (relation["relation"], relation["shared"])
        table[key][0] += 1
        table[key][1] += step["hold"] > 0
        table[key][2] += step["hold"]
    # crossing steps by how much later the capturing flop is clocked than the launching one, mid of early and late
    fast = scenes.get("fast_func", scenes.get("fast_shift"))["clock"]
    order = collections.defaultdict(lambda: [0, 0, 0])
    for step in steps:
        launch, capture = fast.get(f"{step['from']}/CLK"), fast.get(f"{step['to']}/CLK")
        if step["from_clock"] == step["to_clock"] or not launch or not capture or None in launch + capture:
            continue
        later = (capture[0] + capture[1] - launch[0] - launch[1]) / 2
        key = next((bound for bound in (-20, -10, 0, 10, 20) if later < bound), 99)
        order[key][0] += 1
        order[key][1] += step["hold"] > 0
        order[key][2] += step["hold"]
    figures["scan"]["order"] = [[key, *values] for key, values in sorted(order.items())]
    figures["scan"]["steps"] = [[r, s, *values] for (r, s), values in sorted(table.items())]
    leaves = {step["to_clock"] for step in steps}
    depth = [len(layout.clock_path(step["to_clock"])) for step in steps]
    figures["scan"]["flops"] = len(steps)
    figures["scan"]["leaves"] = len(leaves)
    figures["scan"]["mean_depth"] = round(sum(depth) / len(depth), 2) if depth else None
    figures["scan"]["buffers"] = sum(step["hold"] for step in steps)
    return figures


def summary(name, figures, margin):
    lines = [f"hold split of {name}: {figures['hold']} hold buffers of {figures['cells']} cells, "
             f"hold margin {margin} ps"]
    for kind, entry in figures["classes"].items():
        lines.append(f"\n{kind}: {entry['buffers']} buffers in {entry['strings']} strings, "
                     f"{entry['delay_per_buffer']} ps a buffer, {entry['needed_at_signoff']} needed at sign-off, "
                     f"{entry['needed_at_margin']} at the hold margin")
        for key in [key for key in ("need", "binding", "final", "setup", "stage") if entry[key]]:
            lines.append(f"  {key:10}" + ", ".join(f"{label} {count}" for label, count in entry[key].items()))
    lines.append("\nby cause: buffers, needed at sign-off, needed at the margin, beyond the margin")
    lines += [f"  {cause:28}{buffers:7}{signoff:7}{at_margin:7}{buffers - at_margin:7}"
              for cause, buffers, signoff, at_margin in figures["causes"]]
    other = figures["other"]
    lines.append("\nother functional paths by launching and capturing unit")
    lines += [f"  {a:28} -> {b:28}{n:7}" for a, b, n in other["units"][:20]]
    lines.append("\nother functional paths by register group (buffers, beyond sign-off's need)")
    lines += [f"  {a:44} -> {b:44}{n:7}{e:7}" for a, b, n, e in other["groups"][:25]]
    lines.append("\nother functional paths by clock relation")
    lines += [f"  {label:28}{count:7}" for label, count in other["relations"].items()]
    lines += [f"  skew {label:23} mean {value['mean']} ps, {value['over 20']} of {value['buffers']} buffers over 20 ps"
              for label, value in other["skew"].items()]
    lines.append("\nother functional paths by relation, shared cells, deeper side")
    lines += [f"  {r:28}{s:4}{d:4}{n:7}" for r, s, d, n in other["depths"]]
    scan = figures["scan"]
    lines.append(f"\nscan steps: {scan['flops']} flops on {scan['leaves']} leaves, clock path {scan['mean_depth']} "
                 f"cells deep, {scan['buffers']} hold buffers on steps")
    lines.append("  relation, shared cells, steps, padded steps, buffers")
    lines += [f"  {r:28}{s:4}{a:7}{b:7}{c:7}" for r, s, a, b, c in scan["steps"]]
    lines.append("  crossing steps by capture clock less launch clock at the fast corner: below, steps, padded, buffers")
    lines += [f"  {'over 20' if key == 99 else key:>8}{a:7}{b:7}{c:7}" for key, a, b, c in scan["order"]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed netlist")
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--odb", help="routed database that openroad reads")
    design.add_argument("--def", dest="def_file", help="routed DEF")
    parser.add_argument("--spef-slow", required=True)
    parser.add_argument("--spef-fast", required=True)
    parser.add_argument("--config", default=os.path.join(PROJECT, "flow", "config.mk"))
    parser.add_argument("--sdc-func", default=os.path.join(PROJECT, "constraints", "func.sdc"))
    parser.add_argument("--sdc-shift", default=os.path.join(PROJECT, "constraints", "shift.sdc"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4, help="scenes timed at once, one thread each")
    parser.add_argument("--work", required=True, help="folder for the pin lists, timing files and logs")
    parser.add_argument("--reuse", action="store_true", help="keep timing files already in the work folder")
    parser.add_argument("--scenes", default="fast_func,slow_func",
                        help="corner and mode pairs to time, from " + ", ".join(SCENES))
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="an earlier stage's DEF, in flow order; hold buffers found there are counted to it")
    parser.add_argument("--name", default="")
    parser.add_argument("--json", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    start = time.time()
    for path in (args.netlist, args.odb or args.def_file, args.spef_slow, args.spef_fast, args.sdc_func,
                 args.sdc_shift, args.config):
        if not os.path.exists(path):
            sys.exit(f"split: {path} is missing")
    chosen = args.scenes.split(",")
    if not chosen or any(scene not in SCENES for scene in chosen):
        sys.exit(f"split: scenes {args.scenes} are not among {', '.join(SCENES)}")
    libraries = flow_libraries(args.config, args.flow_home)
    margin = float(libraries["MARGIN"][0])
    layout = Layout(args.netlist)
    strings = strings_of(layout)
    steps = scan_steps(layout)

    # pins to time: string heads, sinks (with their worst hold path outside the scan class) and every clock pin
    os.makedirs(args.work, exist_ok=True)
    pins_file = os.path.join(args.work, "pins.txt")
    pins = []
    for item in strings:
        pins.append(("head", item["head"]))
        kind = "sink" if item["class"] == "scan inputs" else "path"
        pins += [(kind, sink) for sink in item["sinks"]]
    for name, (master, cell_pins) in layout.cells.items():
        if is_register(master) and "CLK" in cell_pins:
            pins.append(("clock", f"{plain(name)}/CLK"))
        elif is_macro(master):
            pins.append(("clock", f"{plain(name)}/clk"))
    pins = list(dict.fromkeys(pins))
    with open(pins_file, "w") as file:
        file.writelines(f"{kind} {{{name}}}\n" for kind, name in pins)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        jobs = {scene: pool.submit(run_scene, scene, args, pins_file, libraries, args.work) for scene in chosen}
        results = {scene: job.result() for scene, job in jobs.items()}
    scenes = {scene: read_scene(path, len(pins)) for scene, (path, _) in results.items()}

    stages = []
    for entry in args.stage:
        label, _, path = entry.partition("=")
        if not os.path.exists(path):
            sys.exit(f"split: stage {label}: {path} is missing")
        with open(path) as file:
            stages.append((label, set(re.findall(r"^\s*-\s+(hold\d+)\s", file.read(), re.M))))
        if not stages[-1][1]:
            sys.exit(f"split: stage {label}: no hold buffer in {path}")
    for item in strings:
        item["stages"] = collections.Counter()
        for name in item["members"] if stages else []:
            item["stages"][next((label for label, names in stages if name in names), "later")] += 1

    figures = analyse(layout, strings, steps, scenes, margin)
    figures.update({"name": args.name or args.netlist, "netlist": args.netlist, "cells": len(layout.cells),
                    "hold": sum(item["buffers"] for item in strings), "margin": margin,
                    "scene_seconds": {scene: round(seconds) for scene, (_, seconds) in results.items()},
                    "seconds": round(time.time() - start)})
    with open(args.json, "w") as file:
        json.dump(figures, file, indent=1)
    text = summary(figures["name"], figures, margin)
    with open(args.summary, "w") as file:
        file.write(text)
    print(text, end="")
    print(f"split: {figures['seconds']} s")


if __name__ == "__main__":
    main()
