#!/usr/bin/env python3
# ==============================================================================
# plant_name.py: built views with another top name planted
# ==============================================================================
#
# $PYTHON_EXE tests/cases/check_views/plant_name.py VIEWS_DIR DEF GDS OUT_DIR --top TOP --name NAME
#     --view lef|ss|tt|ff|netlist|spef|def|gds [...]

import argparse
import os
import re
import sys

import klayout.db as db

CORNERS = ("ss", "tt", "ff")

# Where each view names its top, and how often
PATTERNS = {
    "lef":     [(r"^(\s*MACRO\s+){top}(\s*)$", (1,)), (r"^(\s*FOREIGN\s+){top}(\s)", (0, 1)),
                (r"^(\s*END\s+){top}(\s*)$", (1,))],
    "netlist": [(r"^(\s*module\s+){top}(\s*[(;#])", (1,))],
    "spef":    [(r'^(\*DESIGN\s+"){top}(")', (1,))],
    "def":     [(r"^(\s*DESIGN\s+){top}(\s*;)", (1,))],
}
for corner in CORNERS:
    PATTERNS[corner] = [(r'^(\s*library\s*\(\s*"?){top}(_' + corner + r'"?\s*\))', (1,)),
                        (r'^(\s*cell\s*\(\s*"?){top}("?\s*\))', (1,))]


def fail(message):
    sys.exit(f"plant_name FAIL: {message}")


# Each pattern must match exactly the given number of times, so that the
# built view is known to carry the top where the name is planted.
def rename_text(source, target, patterns, top, name):
    with open(source) as file:
        text = file.read()
    for pattern, counts in patterns:
        text, count = re.subn(pattern.format(top=re.escape(top)), rf"\g<1>{name}\g<2>", text, flags=re.M)
        if count not in counts:
            fail(f"{source}: '{pattern.format(top=top)}' matches {count} times, not {' or '.join(map(str, counts))}")
    with open(target, "w") as file:
        file.write(text)


def rename_gds(source, target, top, name):
    layout = db.Layout()
    layout.read(source)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        fail(f"{source}: top cells {tops}, not [{top}]")
    layout.cell(top).name = name
    layout.write(target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views_dir")
    parser.add_argument("design_def", metavar="DEF")
    parser.add_argument("gds")
    parser.add_argument("out_dir")
    parser.add_argument("--top", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--view", nargs="+", required=True,
                        choices=["lef", *CORNERS, "netlist", "spef", "def", "gds"])
    args = parser.parse_args()
    top = args.top

    sources = {"lef": os.path.join(args.views_dir, f"{top}.lef"),
               "netlist": os.path.join(args.views_dir, f"{top}.v"),
               "spef": os.path.join(args.views_dir, f"{top}.spef"),
               "def": args.design_def,
               "gds": args.gds}
    for corner in CORNERS:
        sources[corner] = os.path.join(args.views_dir, f"{top}_{corner}.lib")
    targets = {view: os.path.join(args.out_dir, os.path.basename(path)) for view, path in sources.items()}
    targets["def"] = os.path.join(args.out_dir, "14_final.def")
    targets["gds"] = os.path.join(args.out_dir, f"{top}.gds")
    for view, path in sources.items():
        if not os.path.isfile(path):
            fail(f"no {view} view at {path}")

    # Views left as built
    os.makedirs(args.out_dir, exist_ok=True)
    for view, path in sources.items():
        if view not in args.view:
            os.symlink(os.path.abspath(path), targets[view])

    # Planted names
    for view in args.view:
        if view == "gds":
            rename_gds(sources[view], targets[view], top, args.name)
        else:
            rename_text(sources[view], targets[view], PATTERNS[view], top, args.name)
        print(f"plant_name: {targets[view]} names {args.name} where the built view names {top}")


if __name__ == "__main__":
    main()
