"""Give a build's hand-off views a cell name of their own.

Both builds have the top module merapi_ofr, which the testbench instantiates, so the flow writes every view
under that name. The four-lane derivative hands its views over as merapi_ofr_x4, so that an integrator cannot
take one build's views for the other's, and so that both can stand in one chip. This script writes the
renamed copy of each view and checks it: each text view must name the cell exactly where expected and
nowhere else, and must give back the original byte for byte when the new name is replaced by the old; the
GDS, renamed back in memory, must equal the original by a KLayout layout comparison.

Usage: rename_cell.py VIEWS_DIR OLD NEW --corners slow fast
Needs the klayout Python module for the GDS.
"""
import argparse
import pathlib
import re
import sys


def rename_text(text, old, new, patterns):
    """Replace OLD by NEW in each pattern, which must match the expected number of times."""
    if re.search(r"\b%s\b" % re.escape(new), text):
        raise ValueError(f"the new name {new} is already in the view")
    for pattern, count in patterns:
        found = len(re.findall(pattern.format(name=re.escape(old)), text, re.M))
        if found != count:
            raise ValueError(f"pattern {pattern!r} matched {found} times, expected {count}")
        text = re.sub(pattern.format(name=re.escape(old)),
                      lambda match: match.group(0).replace(old, new), text, flags=re.M)
    left = re.findall(r"\b%s\b" % re.escape(old), text)
    if left:
        raise ValueError(f"{len(left)} other mentions of {old} are left")
    return text


def text_views(old, corners):
    """(suffix, patterns) for each text view; a pattern counts whole mentions of the cell name."""
    views = [
        (".lef", [(r"^MACRO {name}$", 1), (r"^\s*FOREIGN {name}\b", 1), (r"^END {name}$", 1)]),
        (".v", [(r"^module {name}\b", 1)]),
        (".spef", [(r'^\*DESIGN "{name}"$', 1)]),
        (".func.sdc", []),
        (".shift.sdc", []),
    ]
    for corner in corners:
        views.append((f"_{corner}.lib", [(r"\blibrary \(\"?{name}_%s\"?\)" % corner, 1),
                                         (r"\bcell \(\"?{name}\"?\)", 1)]))
    return views


def rename_gds(source, target, old, new):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(source))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [old]:
        raise ValueError(f"GDS top cells {tops}, expected [{old}]")
    if layout.cell(new) is not None:
        raise ValueError(f"GDS already has a cell {new}")
    layout.cell(old).name = new
    layout.write(str(target))

    original = db.Layout()
    original.read(str(source))
    renamed = db.Layout()
    renamed.read(str(target))
    if [cell.name for cell in renamed.top_cells()] != [new]:
        raise ValueError(f"renamed GDS top cells {[c.name for c in renamed.top_cells()]}")
    renamed.cell(new).name = old
    if not db.LayoutDiff().compare(original, renamed):
        raise ValueError("renamed GDS differs from the original in more than the top cell's name")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=pathlib.Path)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    failures = 0
    for suffix, patterns in text_views(args.old, args.corners):
        source = args.views / f"{args.old}{suffix}"
        target = args.views / f"{args.new}{suffix}"
        try:
            text = source.read_text()
            renamed = rename_text(text, args.old, args.new, patterns)
            if renamed.replace(args.new, args.old) != text:
                raise ValueError("renaming back does not give the original")
            target.write_text(renamed)
            print(f"renamed {source.name} -> {target.name} ({len(patterns)} patterns)")
        except (OSError, ValueError) as error:
            print(f"FAIL {source.name}: {error}")
            failures += 1
    try:
        rename_gds(args.views / f"{args.old}.gds", args.views / f"{args.new}.gds", args.old, args.new)
        print(f"renamed {args.old}.gds -> {args.new}.gds (top cell, layout otherwise equal)")
    except (OSError, ValueError, ImportError) as error:
        print(f"FAIL {args.old}.gds: {error}")
        failures += 1
    if failures:
        print(f"rename: {failures} views failed")
        return 1
    print(f"rename: every view of {args.old} written as {args.new}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
